import argparse
import csv
import sys


def read(path):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        sys.exit(f"power_compare: error: {error}")
    table = {}
    for row in rows:
        for column in ("table", "name", "count", "total_mw"):
            if column not in row:
                sys.exit(f"power_compare: error: {path} has no column {column}")
        try:
            table[(row["table"], row["name"])] = (int(row["count"]), float(row["total_mw"]))
        except ValueError:
            sys.exit(f"power_compare: error: {path}: {row['name']} has no count or total")
    return table


def main():
    parser = argparse.ArgumentParser(description="two power breakdowns side by side, by kind and by unit")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--macro-mw", type=float, default=45.0, help="macro power that the tables leave out")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    for table in ("kind", "unit"):
        names = [name for kind, name in before if kind == table]
        names += [name for kind, name in after if kind == table and (kind, name) not in before]
        print(f"{table:<38} {'before':>9} {'after':>9} {'change':>9}")
        sums = [0.0, 0.0]
        for name in names:
            old = before.get((table, name), (0, 0.0))[1]
            new = after.get((table, name), (0, 0.0))[1]
            sums[0] += old
            sums[1] += new
            print(f"{name:<38} {old:9.3f} {new:9.3f} {new - old:+9.3f}")
        label = "SRAMs, 5 mW each by the specification"
        print(f"{label:<38} {args.macro_mw:9.3f} {args.macro_mw:9.3f} {0.0:+9.3f}")
        print(f"{'total':<38} {sums[0] + args.macro_mw:9.3f} {sums[1] + args.macro_mw:9.3f} {sums[1] - sums[0]:+9.3f}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
