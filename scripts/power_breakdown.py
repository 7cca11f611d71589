import argparse
import collections
import csv
import json
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01
PHYSICAL_CELL = re.compile(r"(^|__)(tap\w*|fill\w*|decap\w*|diode\w*|fakediode\w*)$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_cap|max_length|split|wire|antbuf|antload)\d+$")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|\w+_buffer\d+|\w+_repeater\d+)$")
TOP_LOGIC = re.compile(r"^_\d+_$")
SPARE = re.compile(r"^spare_")
CLOCK_NAMES = re.compile(r"^(clock_root|clock_hub|clock_branch|clock_tap|clock_leaf|clock_pad|clock_gate_buffer|clkbuf_)")

CLOCK_TREE_UNIT = "clock tree"
SPARE_UNIT = "spare cells"
PHYSICAL_UNIT = "taps/fill/decap/diodes"
TOP_UNIT = "top (drives and is driven by no unit)"


class Failure(Exception):
    pass


def plural(count, word):
    return f"{count:,} {word}{'' if count == 1 else 's'}"


def fsum_mw(values):
    return math.fsum(values) * 1e3


# ---------------------------------------------------------------------------------------------
# the table

def read_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts, checked line by line."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file (the power table)")
    with open(path, newline="") as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Failure(f"{path}: empty, with no header")
    header = lines[0].rstrip("\r").split("\t")
    for column in COLUMNS:
        if column not in header:
            raise Failure(f"{path}: missing column {column} (the header has {', '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\r").split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        name, cell = fields[index["instance"]], fields[index["cell"]]
        if not name or not cell:
            raise Failure(f"{path} line {number}: empty instance or cell name")
        values = []
        for column in POWER_COLUMNS:
            text = fields[index[column]]
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise Failure(f"{path} line {number}: {column} {text!r} is not a number")
            values.append(value)
        if abs(values[0] + values[1] + values[2] - values[3]) > max(1e-9, 1e-6 * abs(values[3])):
            raise Failure(f"{path} line {number}: total_w {values[3]:g} is not internal_w + switching_w + leakage_w"
                          f" ({values[0] + values[1] + values[2]:g})")
        if name in rows:
            raise Failure(f"{path} line {number}: instance {name} is in the table twice")
        rows[name] = (cell, *values)
    if not rows:
        raise Failure(f"{path}: no instances under the header")
    return rows


# ---------------------------------------------------------------------------------------------
# Liberty: pin directions, clock pins, kind of cell

def read_liberty(path, wanted):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file (Liberty)")
    with open(path, errors="replace") as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
    cells = {}
    for number, (start, name) in enumerate(starts):
        if name not in wanted:
            continue
        segment = text[start:starts[number + 1][0] if number + 1 < len(starts) else len(text)]
        # a scan flop's test_cell repeats its pins without their clock attribute
        test = re.search(r"\btest_cell\s*\(", segment)
        if test:
            segment = segment[:test.start()]
        marks = [(m.start(), m.group(1)) for m in re.finditer(r'\b(?:pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', segment)]
        pins = {}
        for mark, (at, pin) in enumerate(marks):
            if "[" in pin or pin in pins:
                continue
            body = segment[at:marks[mark + 1][0] if mark + 1 < len(marks) else len(segment)]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', body)
            clock = re.search(r'\bclock\s*:\s*"?true', body)
            pins[pin] = (direction.group(1) if direction else None, bool(clock))
        if re.search(r"\bclock_gating_integrated_cell\s*:", segment):
            kind = "gate"
        elif re.search(r"\bff\s*\(", segment) or re.search(r"\bff_bank\s*\(", segment):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", segment):
            kind = "flop"
        else:
            kind = "comb"
        cells[name] = {"pins": pins, "kind": kind,
                       "inputs": [p for p, (d, _) in pins.items() if d == "input"],
                       "outputs": [p for p, (d, _) in pins.items() if d == "output"],
                       "clocks": [p for p, (d, c) in pins.items() if d == "input" and c]}
    return cells


def liberty_of_run(table_path):
    """The Liberty files that the power run read, from power.tcl beside its table."""
    script = os.path.join(os.path.dirname(table_path) or ".", "power.tcl")
    if not os.path.isfile(script):
        return []
    match = re.search(r"set\s+::so::libs\s+\[list\s+([^\]]*)\]", open(script).read())
    if not match:
        return []
    return [quoted or plain for quoted, plain in re.findall(r'"([^"]+)"|(\S+)', match.group(1))]


# ---------------------------------------------------------------------------------------------
# the netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)")
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")


def nets_of(expression):
    nets = []
    for token in TOKEN.finditer(expression):
        if token.group(1):
            nets.append(token.group(1))
        elif token.group(2):
            nets.append(re.sub(r"\s+", "", token.group(2)))
        else:
            nets.append("CONST:" + token.group(3))
    return nets


def read_netlist(path):
    """(ports {name: direction}, instances {name: (cell, {pin: [nets]})}, aliases) of a flat module."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file (the netlist)")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, expected one flat module")
    header = re.search(r"\bmodule\s+\S+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        raise Failure(f"{path}: no module header or endmodule")
    ports, instances, aliases = {}, {}, {}
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            for name in match.group(4).split(","):
                name = name.strip().lstrip("\\").strip()
                if match.group(2) is None:
                    ports[name] = head
                else:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = head
            continue
        if head in ("wire", "tri", "supply0", "supply1", "`timescale"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            left, right = (nets_of(match.group(1)), nets_of(match.group(2))) if match else ([], [])
            if len(left) != len(right) or not left:
                raise Failure(f"{path}: cannot read {statement[:80]!r}")
            aliases.update(zip(left, right))
            continue
        match = re.match(r"(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read {statement[:80]!r}")
        name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
        if name in instances:
            raise Failure(f"{path}: instance {name} twice")
        instances[name] = (match.group(1), {pin.group(1): nets_of(pin.group(2)) for pin in PIN.finditer(match.group(3))})
    return ports, instances, aliases


# ---------------------------------------------------------------------------------------------
# the analysis of one table and netlist

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


class Design:
    def __init__(self, table_path, rows, netlist_path, liberty_paths, periods):
        self.table_path, self.netlist_path = table_path, netlist_path
        self.rows = rows
        if not liberty_paths:
            raise Failure(f"no Liberty files: none are named by power.tcl beside {table_path}; give --liberty")
        self.ports, self.instances, aliases = read_netlist(netlist_path)
        wanted = {cell for cell, _ in self.instances.values()}
        self.lib = {}
        for path in liberty_paths:
            for name, cell in read_liberty(path, wanted).items():
                self.lib.setdefault(name, cell)
        if missing := sorted(wanted - self.lib.keys()):
            raise Failure(f"no Liberty cell for {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}"
                          f" in {', '.join(liberty_paths)}")
        self.periods = periods
        self.check_instances()
        self.connect(aliases)
        self.classify()
        self.assign_units()

    def check_instances(self):
        lost = [name for name, row in self.rows.items() if name not in self.instances and not PHYSICAL_CELL.search(row[0])]
        if lost:
            raise Failure(f"{plural(len(lost), 'instance')} of {self.table_path} not in {self.netlist_path}: "
                          f"{', '.join(lost[:5])}{' ...' if len(lost) > 5 else ''}")
        unpowered = [name for name in self.instances if name not in self.rows]
        if unpowered:
            raise Failure(f"{plural(len(unpowered), 'instance')} of {self.netlist_path} not in {self.table_path}: "
                          f"{', '.join(unpowered[:5])}{' ...' if len(unpowered) > 5 else ''}")
        other = [name for name, (cell, _) in self.instances.items() if self.rows[name][0] != cell]
        if other:
            name = other[0]
            raise Failure(f"{plural(len(other), 'instance')} with another cell in {self.table_path} than in {self.netlist_path}, "
                          f"e.g. {name}: {self.rows[name][0]} and {self.instances[name][0]}")

    def connect(self, aliases):
        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net
        self.driver, self.loads = {}, collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        self.out_nets = {}
        for name, (cell, pins) in self.instances.items():
            library = self.lib[cell]
            outs = []
            for pin, nets in pins.items():
                if pin not in library["pins"]:
                    raise Failure(f"{self.netlist_path}: {name} ({cell}) has pin {pin}, which its Liberty lacks")
                direction = library["pins"][pin][0]
                for net in (resolve(net) for net in nets):
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"{self.netlist_path}: net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                        outs.append(net)
                    elif direction in ("input", "inout"):
                        self.loads[net].append((name, pin))
            self.out_nets[name] = outs
            pins.update({pin: [resolve(net) for net in nets] for pin, nets in pins.items()})

    # --- helpers
    def cell(self, name):
        return self.lib[self.instances[name][0]]

    def is_buffer(self, name):
        library = self.cell(name)
        return library["kind"] == "comb" and len(library["inputs"]) == 1 and len(library["outputs"]) == 1

    def dead(self, name):
        """A cell whose outputs drive nothing: a diode, a load cell, an unused spare."""
        return not any(self.loads.get(net) for net in self.out_nets[name])

    def input_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin in self.lib[cell]["inputs"] for net in pins.get(pin, [])]

    def source(self, net):
        """Where a clock net starts: ('port', name), ('tied', ''), ('undriven', net) or ('logic', cell)."""
        seen = set()
        while True:
            if net.startswith("CONST:"):
                return "tied", ""
            if net not in self.driver:
                return "undriven", net
            name, _ = self.driver[net]
            if name == "PORT":
                return "port", _
            if name in seen:
                return "logic", "loop"
            seen.add(name)
            cell, pins = self.instances[name]
            library = self.lib[cell]
            if not library["inputs"]:
                return "tied", ""
            if self.is_buffer(name):
                net = (pins.get(library["inputs"][0]) or ["CONST:unconnected"])[0]
            elif library["kind"] == "gate" and library["clocks"]:
                net = (pins.get(library["clocks"][0]) or ["CONST:unconnected"])[0]
            else:
                return "logic", cell

    # --- kinds
    def clock_tree(self):
        """Buffers and inverters whose outputs reach clock pins only through other such buffers."""
        tree = {name for name in self.instances if self.is_buffer(name)}
        changed = True
        while changed:
            changed = False
            for name in sorted(tree):
                reaches, only = False, True
                for net in self.out_nets[name]:
                    for load, pin in self.loads.get(net, []):
                        if load == "PORT":
                            only = False
                        elif pin in self.cell(load)["clocks"]:
                            reaches = True
                        elif load in tree:
                            reaches = True
                        elif self.dead(load):
                            continue
                        else:
                            only = False
                if not (reaches and only):
                    tree.discard(name)
                    changed = True
        return tree

    def classify(self):
        self.tree = self.clock_tree()
        self.kind, self.domain = {}, {}
        for name, row in self.rows.items():
            if name not in self.instances:
                self.kind[name] = "taps/fill/decap/diodes"
                continue
            cell, pins = self.instances[name]
            library = self.lib[cell]
            if not library["outputs"]:
                kind = "taps/fill/decap/diodes"
            elif not cell.startswith("sky130_fd_sc_"):
                kind = "SRAMs"
            elif library["kind"] == "gate":
                kind = f"clock gates, {self.clock_name(pins.get(library['clocks'][0]) if library['clocks'] else None)}"
            elif library["kind"] == "flop":
                clock = library["clocks"] or [pin for pin in ("CLK", "CLK_N", "GATE", "GATE_N") if pin in library["pins"]]
                kind = f"flip-flops, {self.clock_name(pins.get(clock[0]) if clock else None)}"
                self.domain[name] = kind
            elif name in self.tree:
                kind = f"clock tree buffers, {self.clock_name(self.input_nets(name)[:1])}"
            elif unit_of(name):
                kind = "units' logic"
            elif SPARE.match(name):
                kind = "spare cells"
            elif TOP_LOGIC.match(name):
                kind = "top-level logic"
            elif HOLD.match(name):
                kind = "hold buffers"
            elif REPAIR.match(name):
                kind = "repair buffers"
            elif PORT_BUFFER.match(name) and not CLOCK_NAMES.match(name):
                kind = "port buffers"
            else:
                kind = "other inserted cells"
            self.kind[name] = kind

    def clock_name(self, nets):
        if not nets:
            return "clock tied"
        kind, what = self.source(nets[0])
        return {"port": what, "tied": "clock tied", "undriven": "clock undriven"}.get(kind, f"clock from {what}")

    # --- units
    def assign_units(self):
        self.unit, self.how = {}, collections.Counter()
        memo_down, memo_up = {}, {}

        def fixed(name):
            if name not in self.instances:
                return PHYSICAL_UNIT
            if unit_of(name):
                return unit_of(name)
            if name in self.tree:
                return CLOCK_TREE_UNIT
            if self.kind[name] == "taps/fill/decap/diodes":
                return PHYSICAL_UNIT
            if SPARE.match(name):
                return SPARE_UNIT
            return None

        def downstream(name, path):
            """Units of the unit cells reached from its outputs, through cells without a unit."""
            if name in memo_down:
                return memo_down[name]
            votes = collections.Counter()
            path.add(name)
            for net in self.out_nets[name]:
                for load, _ in self.loads.get(net, []):
                    if load == "PORT" or load in path:
                        continue
                    unit = fixed(load)
                    if unit in (SPARE_UNIT, PHYSICAL_UNIT):
                        continue
                    if unit:
                        votes[unit] += 1
                    else:
                        votes.update(downstream(load, path))
            path.discard(name)
            memo_down[name] = votes
            return votes

        def upstream(name, path):
            if name in memo_up:
                return memo_up[name]
            votes = collections.Counter()
            path.add(name)
            for net in self.input_nets(name):
                source = self.driver.get(net, ("PORT", ""))[0]
                if source == "PORT" or source in path:
                    continue
                unit = fixed(source)
                if unit in (SPARE_UNIT, PHYSICAL_UNIT):
                    continue
                if unit:
                    votes[unit] += 1
                else:
                    votes.update(upstream(source, path))
            path.discard(name)
            memo_up[name] = votes
            return votes

        def majority(votes):
            return min(votes, key=lambda unit: (-votes[unit], unit))

        for name in self.rows:
            unit = fixed(name)
            if unit:
                how = {CLOCK_TREE_UNIT: "clock tree", SPARE_UNIT: "spare", PHYSICAL_UNIT: "physical"}.get(unit, "prefix")
            else:
                votes = downstream(name, set())
                if votes:
                    unit, how = majority(votes), "loads"
                else:
                    votes = upstream(name, set())
                    unit, how = (majority(votes), "drivers") if votes else (TOP_UNIT, "none")
            self.unit[name] = unit
            self.how[how] += 1

    # --- sums
    def sums(self, key):
        groups = collections.defaultdict(list)
        for name, row in self.rows.items():
            groups[key[name]].append(row)
        return {group: (len(rows), *(fsum_mw(row[column] for row in rows) for column in (1, 2, 3, 4)))
                for group, rows in groups.items()}

    def total_mw(self, column=4):
        return fsum_mw(row[column] for row in self.rows.values())


# ---------------------------------------------------------------------------------------------
# output

KIND_ORDER = ["clock tree buffers", "clock gates", "flip-flops", "SRAMs", "units' logic", "top-level logic",
              "repair buffers", "hold buffers", "port buffers", "spare cells", "other inserted cells",
              "taps/fill/decap/diodes"]


def kind_key(kind):
    base, _, domain = kind.partition(", ")
    return (KIND_ORDER.index(base) if base in KIND_ORDER else len(KIND_ORDER),
            {"clk": 0, "ring_clk": 1}.get(domain, 2), domain)


def unit_key(unit, totals):
    fixed = [CLOCK_TREE_UNIT, TOP_UNIT, SPARE_UNIT, PHYSICAL_UNIT]
    return (fixed.index(unit) + 1 if unit in fixed else 0, -totals.get(unit, (0, 0, 0, 0, 0))[4], unit)


def table(title, header, lines, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *(line for line in lines if line))]
    print(title, file=out)
    print("  ".join(str(cell).ljust(widths[0]) if n == 0 else str(cell).rjust(widths[n])
                    for n, cell in enumerate(header)), file=out)
    print("  ".join("-" * width for width in widths), file=out)
    for line in lines:
        if line is None:
            print("  ".join("-" * width for width in widths), file=out)
            continue
        print("  ".join(str(cell).ljust(widths[0]) if n == 0 else str(cell).rjust(widths[n])
                        for n, cell in enumerate(line)), file=out)
    print(file=out)


def mw(value):
    return f"{value:.4f}"


def summary_lines(sums, order, design):
    lines = [[name, f"{sums[name][0]:,}", *(mw(v) for v in sums[name][1:])] for name in order]
    rows_total = [math.fsum(sums[name][n] for name in order) for n in range(1, 5)]
    lines.append(None)
    lines.append(["sum of the rows", f"{sum(sums[name][0] for name in order):,}", *(mw(v) for v in rows_total)])
    lines.append(["the table's total", f"{len(design.rows):,}", *(mw(design.total_mw(column)) for column in (1, 2, 3, 4))])
    return lines, rows_total[3]


def flop_domains(design, periods):
    sums = design.sums(design.kind)
    out = {}
    for kind, (count, internal, switching, leakage, total) in sums.items():
        if not kind.startswith("flip-flops, "):
            continue
        domain = kind.split(", ", 1)[1]
        mean_uw = total * 1e3 / count
        period = periods.get(domain)
        out[kind] = (domain, count, total, mean_uw, period, mean_uw * period / 1e3 if period else None)
    return out


def report(design, label, out):
    print(f"{label}: {design.table_path} ({len(design.rows):,} instances), netlist {design.netlist_path}"
          f" ({len(design.instances):,} instances)", file=out)
    print(f"clock periods: " + ", ".join(f"{port} {period:g} ns" for port, period in design.periods.items()), file=out)
    print(file=out)
    header = ["kind", "count", "internal_mW", "switching_mW", "leakage_mW", "total_mW"]
    kinds = design.sums(design.kind)
    order = sorted(kinds, key=kind_key)
    lines, kinds_total = summary_lines(kinds, order, design)
    table("By kind", header, lines, out)

    domains = flop_domains(design, design.periods)
    lines = [[kind, f"{count:,}", mw(total), f"{mean:.3f}", f"{period:g}" if period else "-",
              f"{energy:.4f}" if energy is not None else "-"]
             for kind, (domain, count, total, mean, period, energy) in sorted(domains.items(), key=lambda item: kind_key(item[0]))]
    table("Flip-flops by clock domain, each at its own clock's rate",
          ["domain", "flops", "total_mW", "mean_uW_per_flop", "period_ns", "pJ_per_flop_per_cycle"], lines, out)
    print("(a flop's power is its own cell's, the internal power of its clock pin included; the clock nets' switching"
          " power is in the clock tree rows)", file=out)
    print(file=out)

    units = design.sums(design.unit)
    order = sorted(units, key=lambda unit: unit_key(unit, units))
    lines, units_total = summary_lines(units, order, design)
    header[0] = "unit"
    table("By unit", header, lines, out)
    how = design.how
    print(f"units of the cells without a unit prefix: {how['loads']:,} from the unit cells they drive (through other cells"
          f" without one, majority of the loads),", file=out)
    print(f"  {how['drivers']:,} from what drives them (they drive no unit cell), {how['none']:,} with neither"
          f" ('{TOP_UNIT}'),", file=out)
    print(f"  {how['clock tree']:,} clock tree buffers as '{CLOCK_TREE_UNIT}', {how['spare']:,} spare cells as"
          f" '{SPARE_UNIT}', {how['physical']:,} cells without outputs as '{PHYSICAL_UNIT}'; {how['prefix']:,} by their"
          f" prefix", file=out)
    named = {name for name in design.instances if CLOCK_NAMES.match(name)}
    print(f"clock tree by connectivity: {len(design.tree):,} buffers; of the {len(named):,} cells named as clock"
          f" tree cells {len(named & design.tree):,} are in it and {len(named - design.tree):,} not"
          f"{' (' + ', '.join(sorted(named - design.tree)[:5]) + ')' if named - design.tree else ''};"
          f" {len(design.tree - named):,} others are in it"
          f"{' (' + ', '.join(sorted(design.tree - named)[:5]) + ')' if design.tree - named else ''}", file=out)
    others = sorted(name for name, kind in design.kind.items() if kind == "other inserted cells")
    if others:
        print(f"other inserted cells: {', '.join(others[:10])}{' ...' if len(others) > 10 else ''}", file=out)
    return kinds, units, domains, kinds_total, units_total


def signoff_figures(design, report_path, out):
    """How the table's total relates to sign-off's power_mw, and sign-off's groups to these kinds."""
    try:
        figures = json.load(open(report_path))["figures"]
        power = figures["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path}: no figures.power_mw ({error})")
    table_mw = design.total_mw()
    macros = sorted(name for name, kind in design.kind.items() if kind == "SRAMs")
    rest = power - table_mw
    print(f"sign-off {report_path}: power_mw {power:.4f} = the table's total {table_mw:.4f}"
          f" + {rest:.4f} mW that is in no row of the table", file=out)
    if macros:
        cells = sorted({design.instances[name][0] for name in macros})
        print(f"  = {len(macros)} macros ({', '.join(cells)}) x {rest / len(macros):.4f} mW each (power.macro_mw,"
              f" added to each macro's own row by sign-off after the table was written)", file=out)
    kinds = design.sums(design.kind)

    def part(*prefixes):
        return math.fsum(values[4] for kind, values in kinds.items() if kind.startswith(prefixes))
    clock = part("clock tree buffers", "clock gates")
    sequential = part("flip-flops")
    macro = part("SRAMs")
    # Sign-off counts as clock every cell with a clock on an output pin: the trees, the gates, and
    # cells outside the tree that a clock net feeds and whose output carries it (load cells).
    clocked = {name for name, kind in design.kind.items() if kind.startswith(("clock tree buffers", "clock gates"))}
    hanging = sorted(name for name in design.instances
                     if name not in clocked and design.cell(name)["kind"] == "comb" and design.cell(name)["outputs"]
                     and design.kind[name] != "SRAMs"
                     and any(design.driver.get(net, ("PORT", ""))[0] in clocked for net in design.input_nets(name)))
    extra = fsum_mw(design.rows[name][4] for name in hanging)
    extra_text = (f" + {extra:.4f} ({len(hanging)} cells outside the tree fed by a clock net:"
                  f" {', '.join(hanging[:3])}{' ...' if len(hanging) > 3 else ''})") if hanging else ""
    for name, ours, what in (("internal_power_mw", design.total_mw(1), "internal_w column"),
                             ("switching_power_mw", design.total_mw(2), "switching_w column"),
                             ("leakage_power_mw", design.total_mw(3), "leakage_w column"),
                             ("clock_power_mw", clock + extra, "clock tree buffers and clock gates" + extra_text),
                             ("sequential_power_mw", sequential, "flip-flops, tied ones too"),
                             ("macro_power_mw", macro + rest, "SRAM rows + the macro power above"),
                             ("combinational_power_mw", table_mw - clock - extra - sequential - macro,
                              "all other rows" + (f", less those {len(hanging)}" if hanging else ""))):
        if name in figures:
            print(f"  {name:23s} {figures[name]:9.4f}, here {ours:9.4f}, difference {figures[name] - ours:+.4f}: {what}",
                  file=out)
    print(file=out)


def compare(before, after, kinds_b, kinds_a, units_b, units_a, out):
    for title, b, a, key in (("kind", kinds_b, kinds_a, kind_key), ("unit", units_b, units_a, None)):
        names = sorted(set(b) | set(a), key=key if key else (lambda unit: unit_key(unit, a if unit in a else b)))
        zero = (0, 0.0, 0.0, 0.0, 0.0)
        lines = []
        for name in names:
            x, y = b.get(name, zero), a.get(name, zero)
            lines.append([name, f"{x[0]:,}", f"{y[0]:,}", f"{y[0] - x[0]:+,}", mw(x[4]), mw(y[4]), f"{y[4] - x[4]:+.4f}",
                          f"{y[1] - x[1]:+.4f}", f"{y[2] - x[2]:+.4f}", f"{y[3] - x[3]:+.4f}"])
        lines.append(None)
        tb, ta = before.total_mw(), after.total_mw()
        lines.append(["the table's total", f"{len(before.rows):,}", f"{len(after.rows):,}",
                      f"{len(after.rows) - len(before.rows):+,}", mw(tb), mw(ta), f"{ta - tb:+.4f}",
                      f"{after.total_mw(1) - before.total_mw(1):+.4f}", f"{after.total_mw(2) - before.total_mw(2):+.4f}",
                      f"{after.total_mw(3) - before.total_mw(3):+.4f}"])
        table(f"Before and after, by {title} (differences are after - before)",
              [title, "count_before", "count_after", "count_diff", "total_mW_before", "total_mW_after", "total_mW_diff",
               "internal_diff", "switching_diff", "leakage_diff"], lines, out)


def write_csv(path, after, kinds_a, units_a, domains_a, before=None, kinds_b=None, units_b=None, domains_b=None):
    header = ["table", "name", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
              "mean_uw_per_flop", "period_ns", "pj_per_flop_per_cycle"]
    if before:
        header += ["before_count", "before_internal_mw", "before_switching_mw", "before_leakage_mw", "before_total_mw",
                   "before_pj_per_flop_per_cycle", "diff_total_mw"]
    zero = (0, 0.0, 0.0, 0.0, 0.0)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        for title, a, b, domains, old_domains, key in (
                ("kind", kinds_a, kinds_b, domains_a, domains_b, kind_key),
                ("unit", units_a, units_b, {}, {}, lambda unit: unit_key(unit, units_a))):
            names = sorted(set(a) | set(b or {}), key=key)
            for name in names:
                y = a.get(name, zero)
                row = [title, name, y[0], *(f"{v:.6f}" for v in y[1:])]
                domain = domains.get(name)
                row += [f"{domain[3]:.4f}", f"{domain[4]:g}" if domain[4] else "", f"{domain[5]:.6f}" if domain[5] is not None else ""] \
                    if domain else ["", "", ""]
                if before:
                    x = b.get(name, zero)
                    old = (old_domains or {}).get(name)
                    row += [x[0], *(f"{v:.6f}" for v in x[1:]),
                            f"{old[5]:.6f}" if old and old[5] is not None else "", f"{y[4] - x[4]:.6f}"]
                writer.writerow(row)


def resolve_input(argument, table, report_path, liberty):
    """The table, report.json and Liberty files of a sign-off power folder or of a table file."""
    if os.path.isdir(argument):
        folder = argument
        table = table or os.path.join(folder, "power", "instances.tsv")
        report_path = report_path or os.path.join(folder, "report.json")
    elif os.path.isfile(argument) or table:
        table = table or argument
        guess = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(table))), "report.json")
        report_path = report_path or (guess if os.path.isfile(guess) else None)
    else:
        raise Failure(f"{argument}: no such file or folder (a sign-off power folder or its instances.tsv)")
    if report_path and not os.path.isfile(report_path):
        raise Failure(f"{report_path}: no such file (sign-off's report.json)")
    if liberty:
        libs = liberty
    elif os.path.isdir(argument):
        libs = liberty_of_run(os.path.join(argument, "power", "instances.tsv"))
    else:
        libs = liberty_of_run(table)
    return table, report_path, libs


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="sign-off's per-instance power table by kind of cell and by unit")
    parser.add_argument("power", help="sign-off power folder (e.g. build/signoff/power_a1) or its power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the routed netlist the table was measured on")
    parser.add_argument("--table", help="the table, instead of the folder's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json, instead of the folder's")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file (repeatable); default: those that power.tcl beside the table read")
    parser.add_argument("--clk-period", type=float, default=12.8, help="clk period in ns (12.8)")
    parser.add_argument("--ring-clk-period", type=float, default=50.0, help="ring_clk period in ns (50)")
    parser.add_argument("--before", help="an earlier layout's sign-off power folder or table, to compare with")
    parser.add_argument("--before-netlist", help="the netlist of the --before table")
    parser.add_argument("--csv", help="write the kind and unit rows to this CSV file")
    args = parser.parse_args()

    try:
        if bool(args.before) != bool(args.before_netlist):
            raise Failure("--before and --before-netlist go together")
        for path in [args.netlist, args.before_netlist] + args.liberty:
            if path and not os.path.isfile(path):
                raise Failure(f"{path}: no such file")
        table_path, report_path, libs = resolve_input(args.power, args.table, args.report, args.liberty)
        periods = {"clk": args.clk_period, "ring_clk": args.ring_clk_period}
        if any(not period > 0 for period in periods.values()):
            raise Failure("clock periods must be above zero")
        # the table is read and checked before anything else
        rows = read_table(table_path)
        before = None
        if args.before:
            before_table, before_report, before_libs = resolve_input(args.before, None, None, args.liberty)
            before_rows = read_table(before_table)
        after = Design(table_path, rows, args.netlist, libs, periods)
        if args.before:
            before = Design(before_table, before_rows, args.before_netlist, before_libs or libs, periods)

        out = sys.stdout
        failures = []
        results = {}
        for label, design, report_file in (("before", before, before_report if before else None),
                                           ("after" if before else "power", after, report_path)):
            if design is None:
                continue
            print("=" * 100, file=out)
            kinds, units, domains, kinds_total, units_total = report(design, label, out)
            if report_file:
                signoff_figures(design, report_file, out)
            total = design.total_mw()
            for what, value in (("kind", kinds_total), ("unit", units_total)):
                verdict = "equal" if abs(value - total) <= TOLERANCE_MW else "DIFFERENT"
                print(f"{label}: rows by {what} sum to {value:.4f} mW, the table's total is {total:.4f} mW:"
                      f" {verdict} (to {TOLERANCE_MW} mW)", file=out)
                if verdict != "equal":
                    failures.append(f"{label}: the rows by {what} sum to {value:.4f} mW, not the table's total {total:.4f} mW")
            print(file=out)
            results[label] = (kinds, units, domains)
        if before:
            print("=" * 100, file=out)
            compare(before, after, results["before"][0], results["after"][0], results["before"][1], results["after"][1], out)
        if failures:
            raise Failure("; ".join(failures))
        if args.csv:
            if before:
                write_csv(args.csv, after, *results["after"], before, *results["before"])
            else:
                write_csv(args.csv, after, *results["power"])
            print(f"CSV: {args.csv}", file=out)
    except Failure as failure:
        if args.csv and os.path.exists(args.csv):
            os.remove(args.csv)
        sys.stdout.flush()
        print(f"power_breakdown: error: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
