#!/usr/bin/env python3

import argparse
import re
import struct
import zlib

# a colour for each unit, in the order of the data flow
COLOURS = {
    "u_slice_loader": (230, 57, 70),
    "u_skip_engine": (244, 162, 97),
    "u_resampler": (233, 196, 106),
    "u_classifier": (138, 201, 38),
    "u_compositor": (42, 157, 143),
    "u_line_buffer": (69, 123, 157),
    "u_warp": (131, 56, 236),
    "u_frame_writer": (255, 0, 110),
    "u_ring_node": (255, 255, 255),
    "spare": (120, 120, 120),
}
BACKGROUND = (16, 24, 40)
MACRO = (90, 90, 90)


def lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for colour in pixels[row] for value in colour) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placement's cells by unit, with its macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    sizes = lef_sizes(args.macro_lef, units)
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)
    pixels = [[BACKGROUND] * args.width for _ in range(height)]

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int((y1 - top) * scale)), min(height, int((y1 - bottom) * scale) + 1)):
            for column in range(max(0, int((left - x0) * scale)), min(args.width, int((right - x0) * scale) + 1)):
                pixels[row][column] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        x, y = int(x), int(y)
        if master in sizes:
            width, size_y = sizes[master]
            fill(x, y, x + width, y + size_y, MACRO)
            continue
        unit = re.split(r"[./]", name.replace("\\", ""))[0]
        if unit.startswith("spare"):
            unit = "spare"
        if unit not in COLOURS:
            continue
        counts[unit] = counts.get(unit, 0) + 1
        row = int((y1 - y) * scale)
        column = int((x - x0) * scale)
        if 0 <= row < height and 0 <= column < args.width:
            pixels[row][column] = COLOURS[unit]

    # legend, top right
    for index, (unit, colour) in enumerate(COLOURS.items()):
        top = 8 + 14 * index
        for row in range(top, top + 10):
            for column in range(args.width - 18, args.width - 8):
                pixels[row][column] = colour
    write_png(args.out, args.width, height, pixels)
    print(f"unit_map: {args.out}, {args.width} x {height} px, " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
    print("unit_map: legend from the top: " + ", ".join(COLOURS))


if __name__ == "__main__":
    main()
