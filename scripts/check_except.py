#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

# The spare flops are placed with their clock pins tied low and are free to change, so the
# frozen check must leave all of them out by pattern, whatever the number of clusters.
SPARE_FLOPS = "spare_*_dff"

FLOP_CELLS = "sky130_fd_sc_hd__*df*"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def expected_f1(lines):
    names = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "added" and fnmatch.fnmatchcase(fields[2], FLOP_CELLS):
            names[unescape(fields[1])] = f"added as {fields[2]}"
        elif len(fields) == 2 and fields[0] == "swept":
            names[unescape(fields[1])] = "swept"
    if names:
        names[SPARE_FLOPS] = "spare flops"
    return names


def expected_m1(lines):
    names = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "sink":
            names[unescape(fields[1])] = "new clock sink"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stage", required=True, choices=["f1", "m1"])
    arguments = parser.parse_args()

    try:
        with open(arguments.config, "rb") as stream:
            config = tomllib.load(stream)
        listed = config["frozen"]["except"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        print(f"FAIL config: cannot read [frozen].except from {arguments.config}: {error}")
        return 1
    if not isinstance(listed, list) or not all(isinstance(name, str) for name in listed):
        print(f"FAIL config: [frozen].except in {arguments.config} is not a list of names")
        return 1
    try:
        with open(arguments.report) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL report: cannot read {arguments.report}: {error}")
        return 1

    expected = (expected_f1 if arguments.stage == "f1" else expected_m1)(lines)
    print(f"check_except: {len(listed)} names in {arguments.config}, "
          f"{len(expected)} expected from {arguments.report}")
    failures = 0
    if not expected:
        print(f"FAIL report: no name in {arguments.report} that the except list should hold")
        failures += 1
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        print(f"FAIL twice {name}")
        failures += 1
    for name in sorted(set(expected) - set(listed)):
        print(f"FAIL missing {name} ({expected[name]} in the report, not in the except list)")
        failures += 1
    for name in sorted(set(listed) - set(expected)):
        print(f"FAIL extra {name} (in the except list, not expected from the report)")
        failures += 1
    if failures:
        print(f"check_except: {failures} failures")
        return 1
    print(f"check_except: the except list matches the report, {len(expected)} names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
