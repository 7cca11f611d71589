import argparse
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_models import Table, Unparsed, attribute, groups, model_arcs, model_name, timing_groups

SCRIPT = pathlib.Path(__file__).resolve().parent / "trace_model_arc.tcl"
STAGE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
SOURCE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\(in\)\s*$")
ARRIVAL = re.compile(r"^\s+([-\d.]+)\s+data arrival time\s*$")
VARIANTS = ["as_views", "without_derates", "ideal_clock", "ideal_clock_with_slew", "clock_wires_without_resistance",
            "root_net_without_resistance"]


def fail(reason):
    print(f"trace FAIL {reason}")
    sys.exit(1)


def session(arguments, step, extra, log):
    environment = dict(os.environ, TRACE_STEP=step, TRACE_CORNER=arguments.corner, TRACE_DATABASE=arguments.database,
                       TRACE_CELL=arguments.cell, **extra)
    with open(log, "w") as file:
        status = subprocess.run(shlex.split(arguments.layout) + [str(SCRIPT)], env=environment, stdout=file,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0:
        fail(f"the layout session {step} failed, see {log}")
    return pathlib.Path(log).read_text()


# the late table of one output arc of a model
def late_table(path, cell, port, clock, edge):
    try:
        pins, templates = model_arcs(path, cell)
    except (OSError, Unparsed) as error:
        fail(f"{path}: {error}")
    if port not in pins:
        fail(f"{path}: no pin {port}")
    found = [group for group in timing_groups(pins[port], clock, "rising_edge") if attribute(group, "sdf_cond") is None]
    tables = [table for group in found for table in groups(group, f"cell_{edge}")]
    if len(tables) != 1:
        fail(f"{path}: {len(tables)} late cell_{edge} tables of {port}")
    capacitance = attribute(pins[port], f"{edge}_capacitance") or attribute(pins[port], "capacitance")
    return Table(tables[0], templates), float(capacitance)


def all_late_and_early(path, cell):
    pins, templates = model_arcs(path, cell)
    values = {}
    for name, body in pins.items():
        if attribute(body, "direction") != "output":
            continue
        for group in groups(body, "timing"):
            if attribute(group[2], "timing_type") != "rising_edge":
                continue
            kind = "early" if attribute(group[2], "sdf_cond") is not None else "late"
            for edge in ("rise", "fall"):
                for table in groups(group[2], f"cell_{edge}"):
                    parsed = Table(table, templates)
                    values[(name, kind, edge, attribute(group[2], "related_pin"))] = parsed
    return values


def clock_tree_path(path, cell, clock, row_slew):
    pins, templates = model_arcs(path, cell)
    if clock not in pins:
        return None
    for group in groups(pins[clock], "timing"):
        if attribute(group[2], "timing_type") != "max_clock_tree_path":
            continue
        for table in groups(group[2], "cell_rise"):
            parsed = Table(table, templates)
            rows = [index for index, slew in enumerate(parsed.indexes[0]) if abs(slew - row_slew) < 1e-6]
            if rows:
                return parsed.values[0][rows[0]]
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace one late clock-to-output arc of a revision's timing model "
                                                 "against the layout, stage by stage, and through the generator's variants.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--cell", default="trencher_vr")
    parser.add_argument("--views", required=True)
    parser.add_argument("--checks", required=True, help="the model check's output folder, for its port slews")
    parser.add_argument("--database", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--port", required=True)
    parser.add_argument("--edge", choices=["rise", "fall"], required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--variants", action="store_true", help="also run the generator in each variant")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    views = pathlib.Path(arguments.views)
    model_sdc = views / "logs" / f"model_{arguments.mode}.sdc"
    mode_sdc = views / f"{arguments.revision}_{arguments.mode}.sdc"
    spef = views / f"{arguments.revision}_{arguments.corner}.spef"
    model = views / model_name(arguments.revision, arguments.mode, arguments.corner)
    slews = pathlib.Path(arguments.checks) / f"slews_{arguments.mode}_{arguments.corner}.txt"
    for path in (model_sdc, mode_sdc, spef, model, slews, pathlib.Path(arguments.database)):
        if not path.is_file():
            fail(f"missing {path}")

    # the compared point, as the model check takes it
    clock_slew = None
    for line in slews.read_text().splitlines():
        fields = line.split()
        if fields[:3] == [arguments.clock, "rise", "max"]:
            clock_slew = float(fields[3])
    if clock_slew is None:
        fail(f"{slews}: no rising slew of {arguments.clock}")
    load = None
    for line in mode_sdc.read_text().splitlines():
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$", line.strip())
        if match and match.group(2) == arguments.port:
            load = float(match.group(1))
    if load is None:
        fail(f"{mode_sdc}: no set_load on {arguments.port}")
    table, pin_capacitance = late_table(model, arguments.cell, arguments.port, arguments.clock, arguments.edge)
    model_value, bound = table.at({"input_net_transition": clock_slew, "total_output_net_capacitance": load + pin_capacitance})

    # the layout's path, stage by stage
    text = session(arguments, "path", {"TRACE_SDC": str(model_sdc), "TRACE_SPEF": str(spef), "TRACE_SLEWS": str(slews),
                                       "TRACE_PORT": arguments.port, "TRACE_EDGE": arguments.edge,
                                       "TRACE_CLOCK": arguments.clock}, out / "path.log")
    stages = []
    arrival = None
    pending = None
    for line in text.splitlines():
        if ARRIVAL.match(line) and arrival is None:
            arrival = float(ARRIVAL.match(line).group(1))
            break
        match = STAGE.match(line)
        if not match:
            continue
        fanout, capacitance, slew, delay, time, edge, pin, cell = match.groups()
        if capacitance is None and fanout is None:
            pending = (pin, cell, float(slew), float(delay))
        elif pending and pin.rsplit("/", 1)[0] == pending[0].rsplit("/", 1)[0]:
            stages.append((pending[0].rsplit("/", 1)[0], cell.split("__")[-1], f"{pending[0].rsplit('/', 1)[1]}->{pin.rsplit('/', 1)[1]}",
                           edge, pending[2], pending[3], float(capacitance or 0.0), float(delay), float(time)))
            pending = None
    if arrival is None or not stages:
        fail(f"no path to {arguments.port} in {out / 'path.log'}")
    derates = [line.split("trace: ", 1)[1] for line in text.splitlines() if line.startswith("trace: set_timing_derate")]

    lines = [f"{arguments.revision} {arguments.mode} {arguments.corner}: {arguments.port} late {arguments.edge}, "
             f"clock slew {clock_slew:.4f} ns, load {load:.4f} + {pin_capacitance:.5f} pF",
             "",
             f"{'stage':<44} {'cell':<10} {'arc':<10} {'edge':<4} {'in slew ns':>10} {'wire ns':>8} {'load pF':>8} "
             f"{'derate':>6} {'delay ns':>8} {'arrival ns':>10}"]
    for name, cell, arc, edge, slew, wire, capacitance, delay, time in stages:
        lines.append(f"{name:<44} {cell:<10} {arc:<10} {edge:<4} {slew:10.5f} {wire:8.5f} {capacitance:8.5f} "
                     f"{1.0:6.3f} {delay:8.5f} {time:10.5f}")
    lines += ["",
              f"layout, clk to {arguments.port}: {arrival:.5f} ns",
              f"model, late cell_{arguments.edge} at that point: {model_value:.5f} ns (interpolation bound {bound * 1000:.2f} ps)",
              f"model minus layout: {(model_value - arrival) * 1000:+.2f} ps",
              "derate 1.000: the compared figures leave out the constraints' late derates, which the top level puts on "
              "the model: " + "; ".join(derates)]

    if arguments.variants:
        clock_pin_slew = next(slew for name, cell, arc, edge, slew, *_ in stages if arc.startswith("CLK"))
        variant_spefs = {"clock_wires_without_resistance": out / "clock_wires_without_resistance.spef",
                         "root_net_without_resistance": out / "root_net_without_resistance.spef"}
        write_spef_without_clock_resistance(spef, variant_spefs["clock_wires_without_resistance"])
        root = stages[0][0]
        write_spef_without_clock_resistance(spef, variant_spefs["root_net_without_resistance"], root)
        lines += ["", "generator and timer in one session of each variant, at the tables' second clock slew and first load",
                  f"{'variant':<32} {'model ns':>9} {'timer ns':>9} {'late ps':>8} {'early ps':>9} "
                  f"{'late ps, all arcs of the clock':>32}"]
        for variant in VARIANTS:
            row_slew = table.indexes[0][1]
            model_path = out / f"{variant}.lib"
            result = out / f"{variant}.txt"
            session(arguments, "variant", {"TRACE_SDC": str(model_sdc), "TRACE_VARIANT": variant,
                                           "TRACE_SPEF": str(variant_spefs.get(variant, spef)),
                                           "TRACE_MODEL": str(model_path), "TRACE_RESULT": str(result),
                                           "TRACE_ROW_SLEW": f"{row_slew:.6f}",
                                           "TRACE_CLOCK_SLEW": f"{clock_pin_slew:.5f}", "TRACE_CLOCK": arguments.clock},
                    out / f"{variant}.log")
            timer = {}
            latest = None
            for line in result.read_text().splitlines():
                if line.startswith("clock_tree latest "):
                    latest = line.split()[2:]
                    continue
                name, edge, late, early = line.split()
                timer[(name, edge)] = (late, early)
            if variant == "as_views":
                tree = clock_tree_path(model_path, arguments.cell, arguments.clock, row_slew)
                if latest is None or len(latest) != 2 or tree is None:
                    fail(f"{variant}: no latest register or no max_clock_tree_path of {arguments.clock}")
                clock_tree = (f"clock tree: the model's max_clock_tree_path of {arguments.clock} {tree:.5f} ns, the timer's "
                              f"latest register clock pin {float(latest[0]):.5f} ns ({latest[1]}), "
                              f"{(tree - float(latest[0])) * 1000:+.2f} ps")
            tables = all_late_and_early(model_path, arguments.cell)
            # a port with arcs of another clock too has the timer's arrival of either, so it is left out
            other = {name for (name, kind, edge, clock) in tables if clock != arguments.clock}
            late_offsets = []
            own = {}
            for (name, kind, edge, clock), parsed in tables.items():
                if clock != arguments.clock or name in other or (name, edge) not in timer:
                    continue
                try:
                    figure = float(timer[(name, edge)][0 if kind == "late" else 1])
                except ValueError:
                    continue
                # a table without the session's clock slew among its rows is not compared at a node
                # (with an ideal clock the tables have no clock slew)
                if parsed.variables[:1] == ["input_net_transition"]:
                    rows = [index for index, slew in enumerate(parsed.indexes[0]) if abs(slew - row_slew) < 1e-6]
                    if not rows:
                        continue
                    value = parsed.values[rows[0]][0]
                else:
                    value = parsed.values[0][0]
                if kind == "late":
                    late_offsets.append((value - figure) * 1000)
                if name == arguments.port and edge == arguments.edge:
                    own[kind] = (value, figure)
            if set(own) != {"late", "early"} or not late_offsets:
                fail(f"{variant}: no late and early arc of {arguments.port} {arguments.edge} in {model_path}")
            spread = f"{min(late_offsets):+.2f} to {max(late_offsets):+.2f}, median {statistics.median(late_offsets):+.2f}"
            lines.append(f"{variant:<32} {own['late'][0]:9.5f} {own['late'][1]:9.5f} "
                         f"{(own['late'][0] - own['late'][1]) * 1000:+8.2f} {(own['early'][0] - own['early'][1]) * 1000:+9.2f} "
                         f"{spread:>32}")
        lines += ["", clock_tree]
    (out / "trace.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# The resistance of every net that a clock tree buffer (named clock_*) drives, or of the one
# that the named root drives, scaled by 0.001.
def write_spef_without_clock_resistance(source, target, root=None):
    names = {}
    counted = 0
    driver = re.compile(r"^\*I (\*\d+):\w+ O ", re.M)
    with open(source) as reading, open(target, "w") as writing:
        block = []
        for line in reading:
            if line.startswith("*D_NET") or block:
                block.append(line)
                if line.startswith("*END"):
                    found = driver.search("".join(block))
                    name = names.get(found.group(1), "") if found else ""
                    clock = name == root if root is not None else name.startswith("clock_")
                    counted += clock
                    section = None
                    for entry in block:
                        if entry.startswith("*RES"):
                            section = "res"
                        elif entry.startswith(("*CAP", "*CONN", "*END")):
                            section = None
                        elif clock and section == "res" and entry[:1].isdigit():
                            fields = entry.split()
                            fields[3] = f"{float(fields[3]) * 0.001:g}"
                            entry = " ".join(fields) + "\n"
                        writing.write(entry)
                    block = []
                continue
            match = re.match(r"^(\*\d+) (\S+)$", line.strip())
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
            writing.write(line)
    if counted == 0 or (root is not None and counted != 1):
        fail(f"{source}: {counted} nets driven by {root or 'the clock tree'}")


if __name__ == "__main__":
    main()
