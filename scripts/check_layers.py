import argparse
import sys

import klayout.db as db

# drawing layers of sky130 by name
LAYERS = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}


STORE = db.DeepShapeStore()


def region(layout, top, layer):
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), STORE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--differences", help="GDS of the shapes that differ, on their own layers")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"check_layers: no cell {args.top} in {path}")
        layouts.append((layout, top))

    lines = []
    failures = 0
    changes = db.Layout()
    changes.dbu = layouts[1][0].dbu
    changes_top = changes.create_cell(f"{args.top}_changes")
    for layer in args.held + args.changed:
        before = region(*layouts[0], layer)
        after = region(*layouts[1], layer)
        if before.is_empty():
            lines.append(f"FAIL {layer}: no shapes in {args.start}")
            failures += 1
            continue
        difference = (before ^ after).flatten()
        area = difference.area() / 1e6
        changes_top.shapes(changes.layer(*LAYERS[layer])).insert(difference)
        count = difference.count()
        if layer in args.held:
            ok = difference.is_empty()
            failures += 0 if ok else 1
            where = ""
            if not ok:
                box = difference.bbox()
                where = f", within ({box.left / 1000:.2f} {box.bottom / 1000:.2f}) ({box.right / 1000:.2f} {box.top / 1000:.2f})"
            lines.append(f"{'PASS' if ok else 'FAIL'} held/{layer}: {count} polygons and {area:.4f} um2 differ{where}")
        else:
            lines.append(f"NOTE changed/{layer}: {count} polygons and {area:.4f} um2 differ")
    if args.differences:
        changes.write(args.differences)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
