#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# ports of every interface, with their clock and direction
PORTS = [
    ("s_axis_tvalid", "clk", "input"),
    ("s_axis_tdata[0]", "clk", "input"),
    ("s_axis_tdata[63]", "clk", "input"),
    ("s_axis_tlast", "clk", "input"),
    ("s_axis_tready", "clk", "output"),
    ("m_axi_awready", "clk", "input"),
    ("m_axi_wready", "clk", "input"),
    ("m_axi_bvalid", "clk", "input"),
    ("m_axi_awvalid", "clk", "output"),
    ("m_axi_awaddr[31]", "clk", "output"),
    ("m_axi_wvalid", "clk", "output"),
    ("m_axi_wdata[0]", "clk", "output"),
    ("m_axi_wdata[63]", "clk", "output"),
    ("m_axi_bready", "clk", "output"),
    ("ring_in_valid", "ring_clk", "input"),
    ("ring_in_data[0]", "ring_clk", "input"),
    ("ring_in_data[15]", "ring_clk", "input"),
    ("ring_out_valid", "ring_clk", "output"),
    ("ring_out_data[0]", "ring_clk", "output"),
    ("ring_out_data[15]", "ring_clk", "output"),
    ("scan_in[0]", "clk", "input"),
    ("scan_in[7]", "ring_clk", "input"),
    ("scan_out[0]", "clk", "output"),
    ("scan_out[7]", "ring_clk", "output"),
]

# In shift the ports of every chain, and the other ports above, which the shift constraints
# keep at their func budgets. scan_en and test_mode are held at 1 there, so neither the model
# nor the layout may time them.
SHIFT_PORTS = ([(f"scan_in[{chain}]", "clk" if chain < 7 else "ring_clk", "input") for chain in range(8)]
               + [(f"scan_out[{chain}]", "clk" if chain < 7 else "ring_clk", "output") for chain in range(8)]
               + [port for port in PORTS if not port[0].startswith("scan_")])
SHIFT_HELD = ["scan_en", "test_mode"]

MODES = {"func": (PORTS, []), "shift": (SHIFT_PORTS, SHIFT_HELD)}

# An arc passes within the bound of its table's interpolation error at the compared point,
# taken from the table's second differences, plus a floor. Beyond that bound the arcs of
# both revisions lay within 1.3 ps of the layout in either mode, and the floor is above that.
FLOOR_NS = 0.002
# The model's early clock-to-output tables lie a constant 1 to 11 ps below its late ones
# (0.2% of the arc at most, at the slow corner), where the layout's early and late figures
# are equal without derates. An early arc may therefore lie lower by 0.5% of the arc more,
# a tenth of the 5% early derate that the top level puts on it. That side is pessimistic
# for hold at the top level.
EARLY_SHARE = 0.005
# The generator's late clock-to-output tables lie above the layout by up to 0.12% of the arc on
# every level at every corner, one-sided, where its clock tree paths equal the layout's clock
# latencies (the trace in the verification chapter, section Timing model check). A late arc may
# therefore lie higher by 0.2% of the arc more, a twenty-fifth of the 5% late derate that the top
# level puts on it. That side is pessimistic for setup at the top level.
LATE_SHARE = 0.002


class Unparsed(Exception):
    pass


def tokens(text):
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'$]+|[(){}:;,]', re.S)
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if match is None:
            raise Unparsed(f"line {line}: {text[position:text.find(chr(10), position)].strip()!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def parse_liberty(text):
    stream = list(tokens(text))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(stream):
            raise Unparsed("end of file inside a statement")
        word, line = stream[at]
        if expected is not None and word != expected:
            raise Unparsed(f"line {line}: {expected!r} expected, {word!r} found")
        at += 1
        return word

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def statements(closing):
        found = []
        while True:
            if at >= len(stream):
                if closing:
                    raise Unparsed("end of file inside a group")
                return found
            word, line = stream[at]
            if word == "}" and closing:
                take()
                return found
            name = take()
            if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
                raise Unparsed(f"line {line}: {name!r} starts no statement")
            following = take()
            if following == ":":
                found.append((name, value(take()), None))
                take(";")
            elif following == "(":
                arguments = []
                while stream[at][0] != ")":
                    arguments.append(value(take()))
                    if stream[at][0] == ",":
                        take()
                take(")")
                if at < len(stream) and stream[at][0] == "{":
                    take()
                    found.append((name, arguments, statements(True)))
                else:
                    take(";")
                    found.append((name, arguments, None))
            else:
                raise Unparsed(f"line {line}: {following!r} after {name!r}")

    return statements(False)


def groups(body, name):
    return [entry for entry in body if entry[0] == name and entry[2] is not None]


def attribute(body, name):
    for entry in body:
        if entry[0] == name and entry[2] is None:
            return entry[1]
    return None


def numbers(words):
    return [float(number) for word in words for number in word.split(",") if number.strip()]


class Table:
    def __init__(self, group, templates):
        if group[1][0] == "scalar":
            self.variables, self.indexes = [], []
            self.values = [numbers(attribute(group[2], "values"))]
            if len(self.values[0]) != 1:
                raise Unparsed("a scalar table with more than one value")
            return
        template = templates[group[1][0]]
        self.variables = [attribute(template, name) for name in ("variable_1", "variable_2") if attribute(template, name)]
        self.indexes = []
        for number, variable in enumerate(self.variables, 1):
            own = attribute(group[2], f"index_{number}")
            self.indexes.append(numbers(own if own is not None else attribute(template, f"index_{number}")))
        rows = [numbers([row]) for row in attribute(group[2], "values")]
        self.values = rows if len(self.variables) == 2 else [numbers(attribute(group[2], "values"))]
        shape = [len(index) for index in self.indexes]
        if len(self.variables) == 1:
            shape = [1] + shape
        if len(self.values) != shape[0] or any(len(row) != shape[-1] for row in self.values):
            raise Unparsed(f"table {group[1][0]} does not match its indexes")

    @staticmethod
    def bracket(index, x):
        i = max(0, min(len(index) - 2, sum(1 for point in index if point <= x) - 1))
        return i, (x - index[i]) / (index[i + 1] - index[i])

    @staticmethod
    def curvature(index, line, i):
        # second divided differences on the triples that share the bracketing interval
        found = 0.0
        for first in (i - 1, i):
            if first < 0 or first + 2 >= len(index):
                continue
            x0, x1, x2 = index[first:first + 3]
            f0, f1, f2 = line[first:first + 3]
            found = max(found, abs(2 * ((f2 - f1) / (x2 - x1) - (f1 - f0) / (x1 - x0)) / (x2 - x0)))
        return found

    def at(self, point):
        """Value at point (a dict by variable) and the bound of its interpolation error."""
        if not self.variables:
            return self.values[0][0], 0.0
        if len(self.variables) == 1:
            index = self.indexes[0]
            line = self.values[0]
            x = point[self.variables[0]]
            i, share = self.bracket(index, x)
            value = line[i] + share * (line[i + 1] - line[i])
            bound = abs((x - index[i]) * (index[i + 1] - x)) / 2 * self.curvature(index, line, i)
            return value, bound
        rows, columns = self.indexes
        x, y = point[self.variables[0]], point[self.variables[1]]
        i, row_share = self.bracket(rows, x)
        j, column_share = self.bracket(columns, y)
        corner = [[self.values[i + a][j + b] for b in (0, 1)] for a in (0, 1)]
        value = ((1 - row_share) * ((1 - column_share) * corner[0][0] + column_share * corner[0][1])
                 + row_share * ((1 - column_share) * corner[1][0] + column_share * corner[1][1]))
        along_rows = max(self.curvature(rows, [row[j + b] for row in self.values], i) for b in (0, 1))
        along_columns = max(self.curvature(columns, self.values[i + a], j) for a in (0, 1))
        bound = (abs((x - rows[i]) * (rows[i + 1] - x)) / 2 * along_rows
                 + abs((y - columns[j]) * (columns[j + 1] - y)) / 2 * along_columns)
        return value, bound


def model_arcs(path, cell_name):
    """The pins of the model's cell by name, and the library's table templates."""
    with open(path) as file:
        library = parse_liberty(file.read())
    if len(library) != 1 or library[0][0] != "library":
        raise Unparsed("no library group")
    body = library[0][2]
    templates = {group[1][0]: group[2] for group in groups(body, "lu_table_template")}
    cells = [group for group in groups(body, "cell") if group[1] == [cell_name]]
    if len(cells) != 1:
        raise Unparsed(f"no cell {cell_name}")
    pins = {}
    for entry in cells[0][2]:
        if entry[0] == "pin" and entry[2] is not None:
            pins[entry[1][0]] = entry[2]
        elif entry[0] == "bus" and entry[2] is not None:
            for pin in groups(entry[2], "pin"):
                pins[pin[1][0]] = pin[2]
    return pins, templates


def timing_groups(pin_body, clock, timing_type):
    found = []
    for group in groups(pin_body, "timing"):
        if attribute(group[2], "related_pin") == clock and attribute(group[2], "timing_type") == timing_type:
            found.append(group[2])
    return found


def model_name(revision, mode, corner):
    # the func models carry no mode in their names
    return f"{revision}_{corner}.lib" if mode == "func" else f"{revision}_{mode}_{corner}.lib"


def run_layout(layout, step, mode, corner, arguments, sdc, result, slews=None):
    environment = dict(os.environ, CHECK_STEP=step, CHECK_CORNER=corner, CHECK_DATABASE=arguments.database,
                       CHECK_SPEF=os.path.join(arguments.views, f"{arguments.revision}_{corner}.spef"),
                       CHECK_SDC=sdc, CHECK_PORTS=os.path.join(arguments.out, f"ports_{mode}.txt"), CHECK_RESULT=result,
                       CHECK_SLEWS=slews or "")
    log = os.path.join(arguments.out, f"{step}_{mode}_{corner}.log")
    with open(log, "w") as file:
        status = subprocess.run(layout + [os.path.join(os.path.dirname(__file__), "check_models.tcl")],
                                env=environment, stdout=file, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.exists(result):
        raise RuntimeError(f"the layout session {step} of {mode} at {corner} failed, see {log}")
    with open(result) as file:
        return [line.split() for line in file if line.strip()]


def check_mode(arguments, layout, mode):
    """Print the comparison of one mode's models with the layout, and return its failures."""
    ports, held = MODES[mode]
    failures = []

    # every file first
    mode_sdc = os.path.join(arguments.views, f"{arguments.revision}_{mode}.sdc")
    model_sdc = os.path.join(arguments.views, "logs", f"model_{mode}.sdc")
    needed = [arguments.database, mode_sdc, model_sdc]
    for corner in arguments.corners:
        needed += [os.path.join(arguments.views, model_name(arguments.revision, mode, corner)),
                   os.path.join(arguments.views, f"{arguments.revision}_{corner}.spef")]
    for path in needed:
        if not os.path.isfile(path):
            failures.append(f"FAIL {path}: missing")

    # the constraints' load on each output
    loads = {}
    if os.path.isfile(mode_sdc):
        with open(mode_sdc) as file:
            for line in file:
                match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$", line.strip())
                if match:
                    loads[match.group(2)] = float(match.group(1))
    for name, clock, direction in ports:
        if direction == "output" and name not in loads:
            failures.append(f"FAIL {mode_sdc}: no set_load on {name}")

    # the arcs of every model
    models = {}
    for corner in arguments.corners:
        path = os.path.join(arguments.views, model_name(arguments.revision, mode, corner))
        if not os.path.isfile(path):
            continue
        try:
            pins, templates = model_arcs(path, arguments.cell)
        except Unparsed as error:
            failures.append(f"FAIL {path}: unparsed, {error}")
            continue
        arcs = {}
        for name, clock, direction in ports:
            if name not in pins:
                failures.append(f"FAIL {mode} {corner} {name}: no pin in the model")
                continue
            if attribute(pins[name], "direction") != direction:
                failures.append(f"FAIL {mode} {corner} {name}: not an {direction} in the model")
                continue
            wanted = [("setup", "setup_rising"), ("hold", "hold_rising")] if direction == "input" else [("late", "rising_edge"), ("early", "rising_edge")]
            for kind, timing_type in wanted:
                found = timing_groups(pins[name], clock, timing_type)
                if direction == "output":
                    # early times stand in the group with an sdf_cond
                    found = [group for group in found if (attribute(group, "sdf_cond") is not None) == (kind == "early")]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"} if direction == "input" else {"rise": "cell_rise", "fall": "cell_fall"}
                for edge, table_name in tables.items():
                    table_groups = [table for group in found for table in groups(group, table_name)]
                    if len(table_groups) != 1:
                        failures.append(f"FAIL {mode} {corner} {name} {kind} {edge}: {len(table_groups)} {table_name} tables for {clock} in the model")
                        continue
                    try:
                        arcs[(name, kind, edge)] = Table(table_groups[0], templates)
                    except (Unparsed, KeyError, TypeError, ValueError, ZeroDivisionError) as error:
                        failures.append(f"FAIL {mode} {corner} {name} {kind} {edge}: unparsed table, {error}")
            for edge in ("rise", "fall"):
                value = attribute(pins[name], f"{edge}_capacitance") or attribute(pins[name], "capacitance")
                try:
                    arcs[(name, "capacitance", edge)] = float(value)
                except (TypeError, ValueError):
                    failures.append(f"FAIL {mode} {corner} {name}: no {edge} capacitance in the model")
        for name in held:
            if name not in pins or attribute(pins[name], "direction") != "input":
                failures.append(f"FAIL {mode} {corner} {name}: no input pin in the model")
            elif groups(pins[name], "timing"):
                failures.append(f"FAIL {mode} {corner} {name}: {len(groups(pins[name], 'timing'))} timing groups in the model of a held input")
        models[corner] = arcs

    if failures:
        print("\n".join(failures))
        print(f"check_models {arguments.revision} {mode}: FAIL before timing, {len(failures)} faults")
        return failures

    with open(os.path.join(arguments.out, f"ports_{mode}.txt"), "w") as file:
        for name, clock, direction in ports:
            file.write(f"{{{name}}} {clock} {direction}\n")
        for name in held:
            file.write(f"{{{name}}} clk held\n")

    report = []
    worst = {}
    compared = {corner: 0 for corner in arguments.corners}
    for corner in arguments.corners:
        slew_file = os.path.join(arguments.out, f"slews_{mode}_{corner}.txt")
        slew_rows = run_layout(layout, "slews", mode, corner, arguments, mode_sdc, slew_file)
        slews = {(row[0], row[1], row[2]): float(row[3]) for row in slew_rows}
        measured = run_layout(layout, "arcs", mode, corner, arguments, model_sdc,
                              os.path.join(arguments.out, f"arcs_{mode}_{corner}.txt"), slew_file)
        layout_values = {(row[0], row[1], row[2]): row[3:] for row in measured}

        report.append(f"{arguments.revision} {mode} at {corner}")
        report.append(f"{'port':<18} {'arc':<6} {'edge':<5} {'model ns':>9} {'layout ns':>9} {'diff ps':>8} {'limit ps':>11}  result")
        arcs = models[corner]
        worst[corner] = (0.0, "")
        for name, clock, direction in ports:
            kinds = ("setup", "hold") if direction == "input" else ("late", "early")
            for kind in kinds:
                for edge in ("rise", "fall"):
                    key = (name, kind, edge)
                    entry = layout_values.get(key)
                    side = "max" if kind in ("setup", "late") else "min"
                    if entry is None or entry[0] == "none":
                        failures.append(f"FAIL {mode} {corner} {name} {kind} {edge}: no path in the layout")
                        report.append(f"{name:<18} {kind:<6} {edge:<5} {'':>9} {'none':>9} {'':>8} {'':>11}  FAIL")
                        continue
                    if direction == "input" and entry[1] != "rise":
                        failures.append(f"FAIL {mode} {corner} {name} {kind} {edge}: the layout's register captures on the {entry[1]}ing edge")
                    clock_slew = slews.get((clock, "rise", side))
                    if direction == "input":
                        data_slew = slews.get((name, edge, side))
                        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                    else:
                        # as a timer at the top level counts the model pin's own capacitance in the load
                        load = loads[name] + arcs[(name, "capacitance", edge)]
                        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                    table = arcs[key]
                    if any(point.get(variable) is None for variable in table.variables):
                        failures.append(f"FAIL {mode} {corner} {name} {kind} {edge}: the model's table has the variables {table.variables}")
                        continue
                    model, bound = table.at(point)
                    layout_value = float(entry[0])
                    difference = model - layout_value
                    high = FLOOR_NS + bound + (LATE_SHARE * abs(layout_value) if kind == "late" else 0.0)
                    low = FLOOR_NS + bound + (EARLY_SHARE * abs(layout_value) if kind == "early" else 0.0)
                    verdict = "pass" if -low <= difference <= high else "FAIL"
                    limit = f"-{low * 1000:.1f}/+{high * 1000:.1f}"
                    if verdict == "FAIL":
                        failures.append(f"FAIL {mode} {corner} {name} {kind} {edge}: model {model:.4f} ns, layout {layout_value:.4f} ns, "
                                        f"{difference * 1000:+.1f} ps beyond {limit} ps")
                    if abs(difference) >= abs(worst[corner][0]):
                        worst[corner] = (difference, f"{name} {kind} {edge}")
                    compared[corner] += 1
                    report.append(f"{name:<18} {kind:<6} {edge:<5} {model:9.4f} {layout_value:9.4f} {difference * 1000:+8.1f} {limit:>11}  {verdict}")
        for name in held:
            for edge in ("rise", "fall"):
                entry = layout_values.get((name, "held", edge))
                if entry is None:
                    failures.append(f"FAIL {mode} {corner} {name} held {edge}: not counted in the layout")
                    report.append(f"{name:<18} {'held':<6} {edge:<5} {'none':>9} {'':>9} {'':>8} {'':>11}  FAIL")
                    continue
                verdict = "pass" if entry[0] == "0" else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"FAIL {mode} {corner} {name} held {edge}: {entry[0]} paths in the layout from a held input")
                report.append(f"{name:<18} {'held':<6} {edge:<5} {'none':>9} {entry[0] + ' paths':>9} {'':>8} {'':>11}  {verdict}")
        report.append(f"worst at {corner}: {worst[corner][0] * 1000:+.1f} ps, {worst[corner][1]}")
        report.append("")

    path = os.path.join(arguments.out, f"check_models_{mode}.txt")
    with open(path, "w") as file:
        file.write("\n".join(report + failures) + "\n")
    held_note = f", {' and '.join(held)} held" if held else ""
    print(f"{arguments.revision} {mode}: {sum(compared.values())} arcs of {len(ports)} ports{held_note}, each table in {path}")
    print(f"{'corner':<14} {'arcs':>5} {'worst ps':>9}  arc")
    for corner in arguments.corners:
        print(f"{corner:<14} {compared[corner]:5d} {worst[corner][0] * 1000:+9.1f}  {worst[corner][1]}")
    for failure in failures:
        print(failure)
    print(f"check_models {arguments.revision} {mode}: {'FAIL' if failures else 'pass'}, {len(failures)} faults")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models of a revision with its layout's own timing.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--cell", default="trencher_vr")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--database", required=True, help="routed database of the revision")
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    layout = shlex.split(arguments.layout)
    failures = []
    for mode in arguments.modes:
        failures += check_mode(arguments, layout, mode)
    verdict = "FAIL" if failures else "pass"
    print(f"check_models {arguments.revision}: {verdict}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
