import argparse
import re

from layout import Design, HELD_LAYERS, Library, joined_pins, parse_routing, unescape


def branch_routing(path):
    """Wiring of each branch net in the routed scratch layout."""
    routing = {}
    current = None
    lines = []
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(lines)
            found = re.search(r"\+\s+ROUTED\b", text)
            routing[current] = parse_routing(text[found.start():]) if found else []
    return routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch-report", required=True)
    args = parser.parse_args()

    library = Library(args.lef)
    design = Design(args.patched, library)
    routing = branch_routing(args.routed)
    report = []
    failures = 0
    touched = {}
    checked = set()
    for line in open(args.patch_report):
        words = line.split()
        if words and words[0] in ("pruned", "cut", "cleared", "rejoined", "joined"):
            checked.add(unescape(words[1]))
        elif words and words[0] == "split":
            checked.update({unescape(words[1]), unescape(words[5])})
    for line in open(args.nets):
        branch, name = line.split()
        name = unescape(name)
        checked.add(name)
        elements = routing.get(branch)
        if not elements:
            report.append(f"FAIL branch {branch} of {name} has no wiring")
            failures += 1
            continue
        layers = set()
        for element in elements:
            layers |= element.layers(library)
        if layers & HELD_LAYERS or "li1" in {element.layer for element in elements if element.kind == "segment"}:
            report.append(f"FAIL branch {branch} of {name} is on {sorted(layers)}")
            failures += 1
        net = design.nets[name]
        net.elements = net.elements + elements
        net.changed = True
        length = sum(abs(e.points[0][0] - e.points[1][0]) + abs(e.points[0][1] - e.points[1][1])
                     for e in elements if e.kind == "segment")
        touched.setdefault(name, 0)
        touched[name] += length

    # every changed net must join all of its pins in one piece of wiring
    for name in sorted(checked):
        net = design.nets.get(name)
        if net is None:
            failures += 1
            report.append(f"FAIL missing {name}: named by the patch report, not in the layout")
            continue
        pins = [pin for pin in net.pins]
        if len(pins) < 2:
            continue
        groups = joined_pins(design, net)
        missing = [pin for group in groups[1:] for pin in group]
        if missing:
            failures += 1
            report.append(f"FAIL open {name}: " + " ".join(f"{i}/{p}" for i, p in missing))
        else:
            report.append(f"PASS joined {name} {len(pins)} pins, {touched.get(name, 0) / 1000.0:.1f} um added")
    design.write(args.out)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if line.startswith("FAIL")) or f"m1 splice: {len(report)} nets joined")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
