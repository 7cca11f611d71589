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


def read_contacts(path):
    """Each net of a DEF with the places of its li1-to-met1 contacts (L1M1_PR vias)."""
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = unescape(tokens[1])
        contacts = set()
        instances = set()
        point = None
        routing = False
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                routing = routing or index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            elif token == "(":
                close = tokens.index(")", index) if ")" in tokens[index:] else -1
                if close < 0:
                    raise ValueError(f"unclosed group in net {name} of {path}")
                group = tokens[index + 1:close]
                after_rect = index > 0 and tokens[index - 1] == "RECT"
                if not routing:
                    if len(group) != 2:
                        raise ValueError(f"unparsed connection {group} in net {name} of {path}")
                    if group[0] != "PIN":
                        instances.add(unescape(group[0]))
                elif not after_rect:
                    if len(group) not in (2, 3):
                        raise ValueError(f"unparsed point {group} in net {name} of {path}")
                    x, y = group[0], group[1]
                    if point is None and "*" in (x, y):
                        raise ValueError(f"point with * and none before it in net {name} of {path}")
                    point = (point[0] if x == "*" else x, point[1] if y == "*" else y)
                index = close + 1
                continue
            elif routing and token.startswith("L1M1_PR"):
                if point is None:
                    raise ValueError(f"contact with no point in net {name} of {path}")
                contacts.add((token, point))
            index += 1
        nets[name] = (contacts, instances)
    return nets


def contact_changes(start_path, final_path):
    """The nets whose contacts are new or gone by place, as the frozen layer check counts them."""
    start = read_contacts(start_path)
    final = read_contacts(final_path)
    placed_start = {}
    placed_final = {}
    for nets, placed in ((start, placed_start), (final, placed_final)):
        for name, (contacts, _) in nets.items():
            for via, point in contacts:
                placed.setdefault(point, set()).add(name)
    changed = {}
    for point in set(placed_start) ^ set(placed_final):
        for name in placed_start.get(point, set()) | placed_final.get(point, set()):
            changed.setdefault(name, []).append("gone" if point in placed_start else "new")
    return changed, final


def expected_m1(lines, start_path, final_path):
    names = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "sink":
            names[unescape(fields[1])] = "new clock sink"
    reported = set()
    spares = set()
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "spare":
            spares.add(unescape(fields[1]))
        elif len(fields) >= 2 and fields[0] in ("cut", "split", "pruned", "rejoined", "cleared", "joined"):
            reported.add(unescape(fields[1]))
            if fields[0] in ("cut", "split") and len(fields) >= 5:
                reported.update(unescape(field) for field in fields[3:] if "/" not in field and not field[0].isdigit())
    changed, final = contact_changes(start_path, final_path)
    unaccounted = []
    for name, kinds in sorted(changed.items()):
        instances = final.get(name, (set(), set()))[1]
        if name in reported:
            origin = "named in the report"
        elif instances & spares:
            origin = "on a used spare's pin"
        else:
            unaccounted.append(name)
            continue
        names[name] = f"{kinds.count('new')} contacts new, {kinds.count('gone')} gone, {origin}"
    return names, unaccounted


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

    unaccounted = []
    if arguments.stage == "f1":
        expected = expected_f1(lines)
    else:
        try:
            start_path = config["frozen"]["start"]
            final_path = config["files"]["def"]
            expected, unaccounted = expected_m1(lines, start_path, final_path)
        except (OSError, KeyError, TypeError, ValueError) as error:
            print(f"FAIL layout: cannot compare the li1-to-met1 contacts of start and final: {error}")
            return 1
    print(f"check_except: {len(listed)} names in {arguments.config}, "
          f"{len(expected)} expected from {arguments.report}")
    failures = 0
    if not expected:
        print(f"FAIL report: no name in {arguments.report} that the except list should hold")
        failures += 1
    for name in unaccounted:
        print(f"FAIL unreported {name} (its contacts changed, but the report names neither it nor a used spare on it)")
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
