import argparse
import collections
import csv
import re
import sys

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"gating_record: error: {message}")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    loads = collections.defaultdict(list)
    for master, name, body in CELL.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"):
                loads[net].append((plain(name), pin))
    if not cells:
        fail(f"no cells in {path}")
    return cells, loads


def sinks_behind(gate, cells, loads, gated):
    master, pins = cells[gate]
    if "GCLK" not in pins:
        fail(f"{gate} has no GCLK connection")
    flops = 0
    macros = 0
    buffers = 0
    frontier = [pins["GCLK"]]
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            load_master, load_pins = cells[name]
            if "clkbuf" in load_master or "clkinv" in load_master:
                buffers += 1
                output = load_pins.get("X") or load_pins.get("Y")
                if output:
                    frontier.append(output)
            elif pin in ("CLK", "CLK_N"):
                flops += 1
                gated.add(name)
            elif pin in ("clk0", "clk1"):
                macros += 1
            elif "diode" in load_master:
                continue
            else:
                fail(f"{gate}: clock reaches {name}/{pin}, neither a clock buffer nor a clock pin")
    return flops, macros, buffers


def group_name(gate):
    return re.sub(r"\[\d+\]", "[k]", gate.removesuffix(".u_gate"))


def main():
    parser = argparse.ArgumentParser(description="the clock gates of clk with their registers and shares")
    parser.add_argument("--duty", required=True, help="duty.csv of the revision's duty run")
    parser.add_argument("--netlist", required=True, help="the revision's final netlist")
    parser.add_argument("--breakdown", required=True, help="the power breakdown's CSV of the revision")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    try:
        duty = list(csv.DictReader(open(args.duty)))
        breakdown = list(csv.DictReader(open(args.breakdown)))
    except OSError as error:
        fail(str(error))
    for column in ("netlist", "kind", "unit", "registers", "bits", "domain", "share", "gates"):
        if not duty or column not in duty[0]:
            fail(f"{args.duty} has no column {column}")

    shares = {}
    domains = {}
    for row in duty:
        if row["kind"] == "rtl gate" and row["netlist"] == "main":
            shares[row["gates"]] = float(row["share"])
            domains[row["gates"]] = row["domain"]

    gates = [name for name, (master, pins) in cells.items()
             if "dlclkp" in master and name.startswith("u_")]
    groups = collections.OrderedDict()
    gated = set()
    for gate in sorted(gates):
        flops, macros, buffers = sinks_behind(gate, cells, loads, gated)
        if gate not in shares and not macros:
            fail(f"{gate} drives {flops} flip-flops but the duty run has no share for it")
        groups.setdefault(group_name(gate), []).append((gate, flops, macros, buffers, shares.get(gate), domains.get(gate, "clk")))

    print(f"{'gate':<70} {'domain':<8} {'gates':>5} {'flops':>6} {'SRAM pins':>9} {'share':>14}")
    total_flops = 0
    total_pins = 0
    for name, members in groups.items():
        flops = sum(member[1] for member in members)
        macros = sum(member[2] for member in members)
        known = [member[4] for member in members if member[4] is not None]
        share = "-" if not known else (f"{100 * min(known):.2f}%" if min(known) == max(known)
                                       else f"{100 * min(known):.2f} to {100 * max(known):.2f}%")
        print(f"{name:<70} {members[0][5]:<8} {len(members):>5} {flops:>6} {macros:>9} {share:>14}")
        total_flops += flops
        total_pins += macros
    print(f"{'total':<70} {'':<8} {len(gates):>5} {total_flops:>6} {total_pins:>9}")

    print()
    print("groups of 8 bits or more with an enable that the duty run gates and the revision does not,")
    print("with that enable's share: behind one of the revision's gates, or on the clock itself")
    for row in duty:
        if row["kind"] == "inferred" and row["netlist"] == "main" and int(row["bits"]) >= 8:
            base = re.sub(r"\[.*$", "", row["registers"].split(",")[0].strip())
            prefix = f"{row['unit']}.{base}"
            inside = any(flop.startswith(prefix + "[") or flop.startswith(prefix + "$") for flop in gated)
            place = "behind a gate" if inside else "on the clock"
            print(f"{row['unit']:<16} {row['bits']:>5} {row['domain']:<9} {100 * float(row['share']):6.2f}%  {place:<14} {row['registers']}")

    print()
    kinds = {row["name"]: row for row in breakdown if row["table"] == "kind"}
    for kind in ("clock tree buffers, clk", "clock tree buffers, ring_clk", "clock gates, clk", "clock gates, ring_clk"):
        if kind not in kinds:
            fail(f"{args.breakdown} has no row for {kind}")
        print(f"{kind:<30} {int(kinds[kind]['count']):>6} cells {float(kinds[kind]['total_mw']):8.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
