#!/usr/bin/env python3

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

BANDS = [
    (0.50, "#1d3557", "under 50%"),
    (0.70, "#2a9d8f", "50 to 70%"),
    (0.85, "#e9c46a", "70 to 85%"),
    (1.00, "#f4a261", "85 to 100%"),
    (float("inf"), "#e63946", "over 100%"),
]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pitch = {}
    for axis, step, layer in re.findall(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\w+)", text):
        pitch[(layer, axis)] = int(step)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return units, die, pitch, components


def macro_boxes(components, masters, lef_sizes):
    boxes = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in masters:
            continue
        width, height = lef_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x), int(y), int(x) + width, int(y) + height))
    return boxes


def lef_size(path, units):
    sizes = {}
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


def read_segments(path):
    nets = {}
    name = None
    for line in open(path):
        line = line.strip()
        if line == "(":
            continue
        if line == ")":
            name = None
            continue
        fields = line.split()
        if len(fields) == 6 and name is not None:
            nets[name].append((int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5]))
        elif len(fields) == 1:
            name = fields[0]
            nets[name] = []
    return nets


def main():
    parser = argparse.ArgumentParser(description="Draw the demand of a global route against the adjusted track capacity.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--overflow", help="congestion report of the router, drawn as outlines")
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--adjustments", required=True, help="layer and share pairs, as for the router")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units, die, pitch, components = read_def(args.def_file)
    words = args.adjustments.split()
    adjustment = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}

    nets = read_segments(args.segments)
    centres = sorted({segment[0] for net in nets.values() for segment in net})
    steps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
    gcell = steps.most_common(1)[0][0]
    origin = centres[0] % gcell

    # tracks in a gcell for each layer, less the adjustment
    direction = dict(re.findall(r"LAYER (\w+)\s+TYPE ROUTING ;.*?DIRECTION (\w+)", open(args.tech_lef).read(), re.S))
    capacity = {}
    for layer, share in adjustment.items():
        # a horizontal layer's tracks are given by their y
        axis = "Y" if direction[layer] == "HORIZONTAL" else "X"
        capacity[layer] = gcell / pitch[(layer, axis)] * (1.0 - share)

    demand = collections.defaultdict(float)
    for net in nets.values():
        for x0, y0, layer0, x1, y1, layer1 in net:
            if layer0 != layer1 or layer0 not in capacity:
                continue
            # usage is counted on the edges between gcells, as the router counts it
            if y0 == y1:
                for column in range((min(x0, x1) - origin) // gcell, (max(x0, x1) - origin) // gcell):
                    demand[(column, (y0 - origin) // gcell, layer0)] += 1
            else:
                for row in range((min(y0, y1) - origin) // gcell, (max(y0, y1) - origin) // gcell):
                    demand[((x0 - origin) // gcell, row, layer0)] += 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    band_layers = [layout.layer(100 + index, 0) for index in range(len(BANDS))]
    outline = layout.layer(200, 0)
    macro_layer = layout.layer(201, 0)
    overflow_layer = layout.layer(202, 0)

    columns = (die[2] - origin) // gcell + 1
    rows = (die[3] - origin) // gcell + 1
    for column in range(columns):
        for row in range(rows):
            share = max(demand.get((column, row, layer), 0.0) / capacity[layer] for layer in capacity)
            band = next(index for index, (limit, _, _) in enumerate(BANDS) if share < limit or limit == float("inf"))
            x = origin + column * gcell
            y = origin + row * gcell
            top.shapes(band_layers[band]).insert(db.Box(x, y, min(x + gcell, die[2]), min(y + gcell, die[3])))

    top.shapes(outline).insert(db.Box(*die))
    sizes = {}
    for path in args.macro_lef:
        sizes.update(lef_size(path, units))
    for box in macro_boxes(components, set(sizes), sizes):
        top.shapes(macro_layer).insert(db.Box(*box))

    overflows = 0
    if args.overflow:
        for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.overflow).read()):
            box = db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(gcell / units, gcell / units)
            top.shapes(overflow_layer).insert(box.to_itype(layout.dbu))
            overflows += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "congestion"
    for layer, (_, colour, label) in zip(band_layers, BANDS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.name = label
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, colour, pattern, width in ((macro_layer, 0x9e9e9e, 0, 1), (outline, 0x000000, 1, 2), (overflow_layer, 0x000000, 1, 3)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(), False)

    worst = max(demand[key] / capacity[key[2]] for key in demand)
    print(f"congestion_map: {args.out}, gcell {gcell / units:g} um, largest demand {100 * worst:.0f}% of the adjusted tracks, "
          f"{overflows} overflow places from the router")


if __name__ == "__main__":
    main()
