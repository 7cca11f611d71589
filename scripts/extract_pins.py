import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--source", required=True, help="how the layout was made, for the note on the first line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
header = {}
for key, pattern in (("units", r"\nUNITS DISTANCE MICRONS \d+ ;"), ("die", r"\nDIEAREA \( 0 0 \) \( \d+ \d+ \) ;"),
                     ("design", r"\nDESIGN \S+ ;")):
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"extract_pins: no {key} in {args.def_file}")
    header[key] = match.group(0).strip()
match = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
if not match:
    sys.exit(f"extract_pins: no pins in {args.def_file}")

# signal pins only: the grid adds its own supply pins
pins = ["    - " + pin.rstrip() for pin in re.split(r"^    - ", match.group(2), flags=re.M)[1:]]
signal = [pin for pin in pins if "+ SPECIAL" not in pin.split("\n", 1)[0]]
if len(pins) != int(match.group(1)) or not signal:
    sys.exit(f"extract_pins: {len(pins)} pins read of {match.group(1)}")
with open(args.out, "w") as out:
    out.write(f"# written by scripts/extract_pins.py from the final DEF of {args.source}\n")
    out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
    out.write(f"{header['design']}\n{header['units']}\n{header['die']}\n")
    out.write(f"PINS {len(signal)} ;\n" + "\n".join(signal) + "\nEND PINS\nEND DESIGN\n")
print(f"extract_pins: {len(signal)} signal pins of {len(pins)} written to {args.out}")
