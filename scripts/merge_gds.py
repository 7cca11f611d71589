#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file looks for LEF beside the DEF, where a DEF from the build folder has none,
    # and the layout would lose its vias. The files are named outright instead.
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]

    cells = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cells.append(layout)
    config.macro_layouts = cells
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # every placed cell must come with its layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()})
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # Pin shapes of the block go from datatype 16 to 20 as well, or a wire of the top level
    # can stop short of them.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 16:
            continue
        target = layout.layer(info.layer, 20)
        for shape in top.shapes(index).each():
            top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("merge_gds: the block has no pin shapes on datatype 16")

    layout.write(args.out)
    print(f"merge_gds: {args.out}, {len(list(top.each_child_cell()))} cells under {args.top}, {copied} pin shapes copied to datatype 20")


if __name__ == "__main__":
    main()
