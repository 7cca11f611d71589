#!/usr/bin/env python3

import argparse

import klayout.db as db
import klayout.lay as lay

# drawing layers of the routing, in the kit's GDS numbers
SHOWN = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}
VIAS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of a block's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--box", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="window in um; the whole cell if not given")
    parser.add_argument("--vias", action="store_true", help="draw the contacts and vias too")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)

    # Only the routing layers are drawn, so that the wiring and the SRAMs read at this size.
    shown = set(SHOWN.values())
    if args.vias:
        shown |= set(VIAS.values())
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        layer.next()

    view.max_hier()
    if args.box:
        box = db.DBox(*args.box)
        view.zoom_box(box)
        height = round(args.width * box.height() / box.width())
        window = box
    else:
        view.zoom_fit()
        box = view.active_cellview().cell.bbox()
        height = round(args.width * box.height() / box.width())
        window = db.DBox()
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, window, False)
    print(f"layout_picture: {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
