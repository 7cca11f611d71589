import argparse
import pathlib
import re
import sys

HEADER = re.compile(r"^(\S+) (func|shift) at (\S+)$")
ROW = re.compile(r"^(\S+)\s+(setup|hold|late|early)\s+(rise|fall)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([-+][\d.]+)\s+-([\d.]+)/\+([\d.]+)\s+(pass|FAIL)$")
FLOOR_PS = 2.0


def fail(reason):
    print(f"model_excess FAIL {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="The late clock-to-output arcs of each level's models against the "
                                                 "layout, from the model check's reports: how far they lie above it.")
    parser.add_argument("checks", nargs="+", help="the model check's output folders, one per level")
    arguments = parser.parse_args()

    print(f"{'level':<20} {'mode':<5} {'corner':<13} {'late arcs':>9} {'above ps':>9} {'share %':>8} "
          f"{'beyond bound ps':>15} {'beyond share %':>14}  {'arc':<24} {'margin ps':>9}  arc of the least margin")
    overall = (0.0, "")
    for folder in arguments.checks:
        for mode in ("func", "shift"):
            path = pathlib.Path(folder) / f"check_models_{mode}.txt"
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                fail(f"cannot read {path}: {error.strerror}")
            section = None
            figures = {}
            margins = {}
            for line in lines:
                header = HEADER.match(line)
                if header:
                    section = (header.group(1), header.group(2), header.group(3))
                    figures[section] = []
                    continue
                if section is None or line.startswith(("worst at ", "FAIL ", "port ")) or not line.strip() \
                        or re.search(r"\s(held)\s", line):
                    continue
                row = ROW.match(line.strip())
                if not row:
                    fail(f"{path}: cannot parse {line.strip()!r}")
                port, kind, edge, model, layout, difference, low, high, verdict = row.groups()
                margin = min(float(high) - float(difference), float(difference) + float(low))
                margins.setdefault(section, []).append((margin, f"{port} {kind} {edge}"))
                if kind != "late":
                    continue
                # the bound before any allowance: the floor and the interpolation error, the low side's
                beyond = float(difference) - float(low)
                figures[section].append((float(difference), float(difference) / 10 / abs(float(layout)),
                                         beyond, beyond / 10 / abs(float(layout)), f"{port} {edge}"))
            if not figures or any(not rows for rows in figures.values()):
                fail(f"{path}: no late arcs")
            for (level, mode_name, corner), rows in figures.items():
                above = max(rows)
                share = max(row[1] for row in rows)
                beyond = max(rows, key=lambda row: row[2])
                least = min(margins[(level, mode_name, corner)])
                print(f"{level:<20} {mode_name:<5} {corner:<13} {len(rows):9d} {above[0]:+9.1f} {share:8.3f} "
                      f"{beyond[2]:+15.1f} {beyond[3]:14.3f}  {beyond[4]:<24} {least[0]:9.1f}  {least[1]}")
                if beyond[3] > overall[0]:
                    overall = (beyond[3], f"{level} {mode_name} {corner} {beyond[4]}, {beyond[2]:+.1f} ps")
    print(f"largest share of the arc beyond the floor and interpolation bound: {overall[0]:.3f}% ({overall[1]})")


if __name__ == "__main__":
    main()
