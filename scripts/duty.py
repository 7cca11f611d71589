import argparse
import collections
import csv
import json
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from simulation import kit_models, simulate

ROOT = pathlib.Path(__file__).resolve().parent.parent
TEMPLATE = ROOT / "tests" / "duty" / "duty_probe.sv.in"
BENCH = "trencher_vr_tb"
DUT = f"{BENCH}.dut"
CLOCKS = ("clk", "ring_clk")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+")
SRAM_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAMS = ["u_bank_even", "u_bank_odd", "u_class", "u_line0_even", "u_line0_odd", "u_line1_even",
         "u_line1_odd", "u_line2_even", "u_line2_odd"]
MIN_BITS = 8

CELL_HEAD = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLOP_KIND = re.compile(r"\$_([A-Z]+)_[A-Z0-9]+_$")

PROBE_CLOCK = re.compile(r"duty_probe clock (\w+) cycles (\d+)")
PROBE_GATE = re.compile(r"duty_probe gate (\S+) enabled (\d+) pulses (\d+)")
PROBE_SRAM = re.compile(r"duty_probe sram (\w+) csb0 (\d+) csb1 (\d+)")
PROBE_END = re.compile(r"duty_probe end gates (\d+) srams (\d+)")


def fail(reason):
    print(f"duty FAIL {reason}")
    sys.exit(1)


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# netlist: the clock gates and SRAMs, with the nets at their pins
def read_netlist(path):
    cells = []
    current = None
    for line in read_text(path, "netlist").splitlines():
        if current is None:
            head = CELL_HEAD.match(line)
            if head and (GATE_CELL.fullmatch(head.group(1)) or BUFFER_CELL.fullmatch(head.group(1))
                         or head.group(1) == SRAM_CELL):
                current = [head.group(1), head.group(2).lstrip("\\"), ""]
        else:
            current[2] += line
            if line.strip().endswith(");"):
                pins = {pin: " ".join(net.split()) for pin, net in PIN.findall(current[2])}
                cells.append((current[0], current[1], pins))
                current = None
    gates = {}
    srams = {}
    buffers = {}
    for kind, name, pins in cells:
        if GATE_CELL.fullmatch(kind):
            if not {"CLK", "GATE", "SCE", "GCLK"} <= set(pins):
                fail(f"clock gate {name} in {path} lacks a pin")
            gates[name] = pins
        elif kind == SRAM_CELL:
            srams[name] = pins
        elif "X" in pins and "A" in pins:
            buffers[pins["X"]] = pins["A"]
    if not gates:
        fail(f"no clock gate in {path}")

    # each gate's clock, through buffers and other gates back to a clock port
    driven_by_gate = {pins["GCLK"]: name for name, pins in gates.items()}
    for name, pins in gates.items():
        net = pins["CLK"]
        behind = []
        for _ in range(100):
            if net in CLOCKS:
                break
            if net in driven_by_gate:
                behind.append(driven_by_gate[net])
                net = gates[driven_by_gate[net]]["CLK"]
            elif net in buffers:
                net = buffers[net]
            else:
                fail(f"clock gate {name}: its clock {pins['CLK']} comes from no clock port")
        pins["domain"] = net
        pins["behind"] = behind
    return gates, srams


# register record: the gate before each bit, and the kind of each bit's cell
def read_record(path):
    bits = []
    for number, line in enumerate(read_text(path, "register record").splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: not a record line: {line!r}")
        source, fate, instance, _pin, _polarity, detail = fields
        gate = re.fullmatch(r"behind the clock gate (\S+)", detail)
        kind = FLOP_KIND.search(instance)
        bits.append({
            "source": source,
            "fate": fate,
            "gate": gate.group(1) if gate else None,
            "enable": bool(kind) and (kind.group(1).endswith("E") or kind.group(1) == "SDFFCE"),
            "kind": kind.group(1) if kind else None,
        })
    if not bits:
        fail(f"no register in {path}")
    return bits


def unit_of(source):
    head = source.split(".", 1)[0]
    return head if head.startswith("u_") and "." in source else "top"


def condense(sources):
    """u_x.a[3], u_x.a[2], u_x.b -> a[3:2], b (one unit's prefix left off)."""
    words = collections.OrderedDict()
    for source in sorted(sources, key=natural):
        name = source.split(".", 1)[1] if unit_of(source) != "top" else source
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        words.setdefault(base, []).append(index)
    parts = []
    for base, indexes in words.items():
        if indexes == [None]:
            parts.append(base)
            continue
        indexes = sorted(index for index in indexes if index is not None)
        runs = []
        for index in indexes:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.append(base + "[" + ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)) + "]")
    return ", ".join(parts)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def groups_of(gates, bits):
    """Gates with the same clock, enable and test enable are one group."""
    behind = collections.defaultdict(list)
    for bit in bits:
        if bit["gate"]:
            if bit["gate"] not in gates:
                fail(f"the register record names a clock gate {bit['gate']} that the netlist lacks")
            behind[bit["gate"]].append(bit["source"])
    groups = collections.OrderedDict()
    for name in sorted(behind, key=natural):
        pins = gates[name]
        key = (pins["CLK"], pins["GATE"], pins["SCE"])
        group = groups.setdefault(key, {"gates": [], "sources": [], "domain": pins["domain"],
                                        "behind": pins["behind"]})
        group["gates"].append(name)
        group["sources"] += behind[name]
    for group in groups.values():
        units = sorted({unit_of(source) for source in group["sources"]})
        group["unit"] = "+".join(units)
        group["rtl"] = not all(re.fullmatch(r"clockgate\$_\d+", name) for name in group["gates"])
        group["bits"] = len(group["sources"])
    return list(groups.values())


# probe
def escaped(name):
    return f"{DUT}.\\{name} "


def make_probe(gates, srams, path):
    names = sorted(gates, key=natural)
    samples = {clock: [] for clock in CLOCKS}
    pulses = []
    reports = []
    for index, name in enumerate(names):
        cell = escaped(name)
        samples[gates[name]["domain"]].append(
            f"    if (({cell}.GATE | {cell}.SCE) === 1'b1) enabled[{index}]++;")
        pulses.append(f"  always @(posedge {cell}.GCLK) pulses[{index}]++;")
        reports.append(f'    $display("duty_probe gate {name} enabled %0d pulses %0d", enabled[{index}], pulses[{index}]);')
    for index, sram in enumerate(SRAMS):
        cell = escaped(sram_instance(srams, sram))
        samples["clk"].append(f"    if ({cell}.csb0 === 1'b0) port0[{index}]++;")
        samples["clk"].append(f"    if ({cell}.csb1 === 1'b0) port1[{index}]++;")
        reports.append(f'    $display("duty_probe sram {sram} csb0 %0d csb1 %0d", port0[{index}], port1[{index}]);')
    text = read_text(TEMPLATE, "probe template")
    for field, value in (("GATES", str(len(names))), ("SRAMS", str(len(SRAMS))),
                         ("CLK_SAMPLES", "\n".join(samples["clk"])),
                         ("RING_CLK_SAMPLES", "\n".join(samples["ring_clk"])),
                         ("PULSES", "\n".join(pulses)), ("REPORTS", "\n".join(reports))):
        if f"@{field}@" not in text:
            fail(f"{TEMPLATE} has no field @{field}@")
        text = text.replace(f"@{field}@", value)
    path.write_text(text)


def sram_instance(srams, sram):
    found = [name for name in srams if name.split(".")[0] == sram]
    if len(found) != 1:
        fail(f"{len(found)} SRAM macros under {sram} in the netlist, expected 1")
    return found[0]


# raw output
def read_log(path):
    text = read_text(path, "simulation log")
    clocks = {}
    counts = {}
    ports = {}
    ends = []
    verdicts = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("BENCH"):
            verdicts.append(line.strip())
        if not line.startswith("duty_probe"):
            continue
        clock, gate, sram, end = (pattern.fullmatch(line.rstrip())
                                  for pattern in (PROBE_CLOCK, PROBE_GATE, PROBE_SRAM, PROBE_END))
        if clock and clock.group(1) in CLOCKS:
            clocks[clock.group(1)] = int(clock.group(2))
        elif gate:
            counts[gate.group(1)] = (int(gate.group(2)), int(gate.group(3)))
        elif sram and sram.group(1) in SRAMS:
            ports[sram.group(1)] = (int(sram.group(2)), int(sram.group(3)))
        elif end:
            ends.append((int(end.group(1)), int(end.group(2))))
        else:
            fail(f"cannot parse probe line {number} of {path}: {line!r}")
    if not (clocks or counts or ports or ends):
        fail(f"no probe output in {path}")
    if len(ends) != 1:
        fail(f"{len(ends)} probe end lines in {path}, expected 1: the probe output is cut short")
    for clock in CLOCKS:
        if not clocks.get(clock):
            fail(f"no cycle count of {clock} in {path}")
    if sorted(ports) != sorted(SRAMS):
        fail(f"SRAMs counted {sorted(ports)}, expected {SRAMS}")
    verdict = verdicts[-1] if verdicts else "no BENCH line"
    if verdict != "BENCH PASS":
        fail(f"the run did not end with the bench's pass line, BENCH PASS (last: {verdict}), see {path}")
    return clocks, counts, ports, ends[0]


# report
def share(count, total):
    return count / total if total else 0.0


def measure(netlist, record, log):
    """The groups of one netlist with their counts, and the register bits and the run's counts."""
    gates, _ = read_netlist(netlist)
    bits = read_record(record)
    clocks, counts, ports, end = read_log(log)
    groups = groups_of(gates, bits)
    recorded = sorted({name for group in groups for name in group["gates"]}, key=natural)
    missing = [name for name in recorded if name not in counts]
    if missing:
        fail(f"{len(missing)} gates of the register record {record} not counted by the simulation "
             f"({log}), such as {missing[0]}")
    if end != (len(counts), len(ports)):
        fail(f"the probe of {log} ends on {end[0]} gates and {end[1]} SRAMs, {len(counts)} and {len(ports)} read")

    rows = []
    notes = []
    for group in groups:
        enabled = {counts[name][0] for name in group["gates"]}
        pulsed = {counts[name][1] for name in group["gates"]}
        if len(enabled) != 1 or len(pulsed) != 1:
            fail(f"the gates {', '.join(group['gates'])} share one enable but counted {sorted(enabled)}")
        enabled, pulsed = enabled.pop(), pulsed.pop()
        loaded = enabled
        if group["behind"]:
            # a gate behind another gate loads on its own pulses only
            loaded = pulsed
            notes.append(f"{group['gates'][0]} is behind {', '.join(group['behind'])}: counted by its pulses")
        elif pulsed != enabled:
            notes.append(f"{group['gates'][0]}: enable 1 in {enabled} edges, {pulsed} pulses on GCLK")
        total = clocks[group["domain"]]
        rows.append({
            "unit": group["unit"],
            "kind": "rtl gate" if group["rtl"] else "inferred",
            "gates": group["gates"],
            "sources": frozenset(group["sources"]),
            "registers": condense(group["sources"]),
            "bits": group["bits"],
            "domain": group["domain"],
            "enabled": loaded,
            "pulses": pulsed,
            "total": total,
            "share": share(loaded, total),
        })
    rows.sort(key=lambda row: (row["unit"], row["share"], natural(row["registers"])))
    return {"rows": rows, "bits": bits, "clocks": clocks, "ports": ports, "notes": notes}


def table(rows):
    header = f"{'unit':<15} {'bits':>4} {'domain':<8} {'enabled':>7} {'total':>6} {'share':>7}  {'gate':<14} registers"
    lines = [header, "-" * (len(header) + 40)]
    for row in rows:
        kind = row["kind"] if len(row["gates"]) == 1 else f"{row['kind']} x{len(row['gates'])}"
        lines.append(f"{row['unit']:<15} {row['bits']:>4} {row['domain']:<8} {row['enabled']:>7} {row['total']:>6} "
                     f"{100 * row['share']:>6.2f}%  {kind:<14} {row['registers']}")
    return lines


def ungated(bits):
    """Bits without a gate by unit: without an enable, with one, and removed by synthesis."""
    counts = collections.defaultdict(collections.Counter)
    for bit in bits:
        unit = unit_of(bit["source"])
        if bit["fate"] != "kept" or bit["kind"] is None:
            counts[unit]["removed"] += 1
        elif not bit["gate"]:
            counts[unit]["enable" if bit["enable"] else "plain"] += 1
    return counts


def report(args):
    main = measure(args.netlist, args.record, args.log)
    small = measure(args.small_netlist, args.small_record, args.small_log) if args.small_netlist else None
    clocks = main["clocks"]
    lines = [f"Register group and SRAM port duty on +test=workload, whole run: clk {clocks['clk']} cycles, "
             f"ring_clk {clocks['ring_clk']} cycles",
             f"netlist {args.netlist} (a clock gate for each enable of {MIN_BITS} bits or more), "
             f"raw output {args.log}",
             "enabled: rising edges of the domain's clock with the gate's enable at 1; gate: inferred by "
             "synthesis or the RTL's own clock_gate, xN where N gate cells share the enable",
             ""]
    lines += table(main["rows"])
    lines.append(f"{len(main['rows'])} groups, {sum(row['bits'] for row in main['rows'])} bits "
                 f"({sum(1 for row in main['rows'] if row['kind'] == 'rtl gate')} behind the RTL's own gates)")

    total = clocks["clk"]
    ports = main["ports"]
    lines += ["", f"SRAM ports: rising clk edges with the chip select low, of {total}",
              f"{'SRAM':<15} {'csb0':>7} {'share':>7}   {'csb1':>7} {'share':>7}"]
    sram_rows = []
    for sram in SRAMS:
        for port, count in zip(("csb0", "csb1"), ports[sram]):
            sram_rows.append((sram, port, count, total, share(count, total)))
        port0, port1 = ports[sram]
        lines.append(f"{sram:<15} {port0:>7} {100 * share(port0, total):>6.2f}%   {port1:>7} "
                     f"{100 * share(port1, total):>6.2f}%")

    notes = [f"main: {note}" for note in main["notes"]]
    extra = []
    if small is not None:
        known = {row["sources"] for row in main["rows"]}
        extra = [row for row in small["rows"] if row["sources"] not in known]
        lines += ["", f"groups that only the synthesis with every enable gated that can be has "
                  f"({args.small_netlist}, raw output {args.small_log})"]
        lines += table(extra)
        notes += [f"all: {note}" for note in small["notes"]]
        if small["ports"] != ports or small["clocks"] != clocks:
            notes.append("the two runs differ in their SRAM or clock counts")

    counts = ungated(main["bits"])
    units = sorted(set(counts) | {row["unit"] for row in main["rows"]})
    lines += ["", "registers without a gate in the netlist, by unit, in bits: no enable (they load every cycle), "
              "with an enable (a set", f"under {MIN_BITS} bits, or left as a multiplexer), removed by synthesis"]
    head = f"{'unit':<15} {'no enable':>9} {'enable':>7} {'removed':>7}"
    if small is not None:
        small_counts = ungated(small["bits"])
        small_groups = collections.defaultdict(lambda: [0, 0])
        for row in small["rows"]:
            if row["kind"] == "inferred" and row["bits"] < MIN_BITS:
                small_groups[row["unit"]][0] += 1
                small_groups[row["unit"]][1] += row["bits"]
        head += f"   {'groups < ' + str(MIN_BITS) + ' bits':>15} {'bits':>5} {'enable, no gate':>15}"
    lines.append(head)
    sums = [0] * 6
    for unit in units:
        values = [counts[unit]["plain"], counts[unit]["enable"], counts[unit]["removed"]]
        if small is not None:
            values += small_groups[unit] + [small_counts[unit]["enable"]]
        sums = [a + b for a, b in zip(sums, values)]
        lines.append(line_of(unit, values))
    lines.append(line_of("total", sums[:len(values)]))
    if small is not None:
        lines.append(f"the last three from the synthesis with every enable gated that can be: its gated groups under "
                     f"{MIN_BITS} bits, and the enable bits it leaves without a gate")
    if notes:
        lines += [""] + notes

    text = "\n".join(lines) + "\n"
    print(text, end="")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "duty.txt").write_text(text)
    with open(out / "duty.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["netlist", "kind", "unit", "registers", "bits", "domain", "enabled", "pulses", "total",
                         "share", "gates"])
        for netlist, rows in (("main", main["rows"]), ("all", extra)):
            for row in rows:
                writer.writerow([netlist, row["kind"], row["unit"], row["registers"], row["bits"], row["domain"],
                                 row["enabled"], row["pulses"], row["total"], f"{row['share']:.6f}",
                                 " ".join(row["gates"])])
        for sram, port, count, total, fraction in sram_rows:
            writer.writerow(["main", "sram port", sram, port, "", "clk", count, "", total, f"{fraction:.6f}", ""])
    print(f"duty PASS {len(main['rows'])} groups, {len(extra)} more in the other netlist, {len(sram_rows)} SRAM ports, "
          f"in {out / 'duty.txt'} and {out / 'duty.csv'}")


def line_of(unit, values):
    line = f"{unit:<15} {values[0]:>9} {values[1]:>7} {values[2]:>7}"
    if len(values) > 3:
        line += f"   {values[3]:>15} {values[4]:>5} {values[5]:>15}"
    return line


def run(netlist, record, folder, bench, top, period):
    gates, srams = read_netlist(netlist)
    read_record(record)
    folder.mkdir(parents=True, exist_ok=True)
    probe = folder / "duty_probe.sv"
    make_probe(gates, srams, probe)
    started = time.time()
    code, _ = simulate(folder, kit_models(folder) + [netlist] + bench + [probe], top,
                       ["+test=workload", f"+period_ns={period}"])
    print(f"simulation of +test=workload on {netlist} took {time.time() - started:.0f} s, exit {code}")
    if code != 0:
        read_log(folder / "simulation.log")
        fail(f"the simulator ended with status {code}, see {folder / 'simulation.log'}")


def main():
    global MIN_BITS
    parser = argparse.ArgumentParser(description="duty of the register groups and SRAM ports on the power workload")
    parser.add_argument("mode", choices=("run", "report"))
    parser.add_argument("--netlist", required=True, help="netlist with a gate for each enable of --min-bits bits or more")
    parser.add_argument("--record", required=True, help="its register record")
    parser.add_argument("--small-netlist", help="netlist of a synthesis that gates every enable it can")
    parser.add_argument("--small-record", help="its register record")
    parser.add_argument("--design", default="eco/m1/design.json", help="design file naming the bench")
    parser.add_argument("--period", type=float, default=12.8, help="clk period in ns")
    parser.add_argument("--log", help="raw output of the run on --netlist; default OUT/sim/simulation.log")
    parser.add_argument("--small-log", help="that on --small-netlist; default OUT/sim_all/simulation.log")
    parser.add_argument("--min-bits", type=int, default=MIN_BITS, help="least bits of an enable gated in --netlist")
    parser.add_argument("--out", default="build/duty")
    args = parser.parse_args()
    MIN_BITS = args.min_bits
    if bool(args.small_netlist) != bool(args.small_record):
        fail("--small-netlist and --small-record go together")
    out = pathlib.Path(args.out)
    args.log = args.log or str(out / "sim" / "simulation.log")
    args.small_log = args.small_log or str(out / "sim_all" / "simulation.log")

    if args.mode == "run":
        try:
            design = json.loads(read_text(args.design, "design file"))
            bench = [ROOT / name for name in design["bench"]["files"]]
            top = design["bench"]["top"]
        except (ValueError, KeyError, TypeError) as error:
            fail(f"cannot read {args.design}: {error}")
        if top != BENCH:
            fail(f"the bench top is {top}, the probe binds into {BENCH}")
        missing = [str(path) for path in bench if not path.is_file()]
        if missing:
            fail(f"missing bench source {missing[0]}")
        started = time.time()
        run(args.netlist, args.record, pathlib.Path(args.log).parent, bench, top, args.period)
        if args.small_netlist:
            run(args.small_netlist, args.small_record, pathlib.Path(args.small_log).parent, bench, top, args.period)
        print(f"simulations took {time.time() - started:.0f} s")
    report(args)


if __name__ == "__main__":
    main()
