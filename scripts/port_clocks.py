import argparse
import json
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from simulation import kit_models, simulate

BENCH = "trencher_vr_tb"
PORTS = 18
WATCHED = re.compile(r"^port clocks: (\d+) SRAM ports watched, (\d+) edges with chip select high$", re.M)
FLAGGED = re.compile(r"port clock monitor: (\S+) clocked (\d+) times with chip select high")

# damaged copies of the RTL: kind, instance and port of the changed gate
KINDS = {"test_enable_held": "test enable held at 1", "enable_tied": "enable tied to 1"}
DAMAGE = ["test_enable_held:u_line0_even:1", "enable_tied:u_bank_even:0"]


def fail(reason):
    print(f"port_clocks FAIL {reason}")
    sys.exit(1)


# The damaged gate sits in a copy of the wrapper that only the named instance uses.
def damage(source, folder, name, instance, port):
    shutil.copytree(source, folder)
    top = folder / "trencher_vr.sv"
    instances = re.findall(rf"^  (sram_\w+) {instance} \($", top.read_text(), re.M)
    if len(instances) != 1:
        fail(f"{top}: no single SRAM wrapper instance {instance}")
    module = instances[0]
    wrapper = folder / f"{module}.sv"
    text = wrapper.read_text()
    head = f"  clock_gate u_gate{port} (\n"
    if text.count(head) != 1:
        fail(f"{wrapper}: no single gate u_gate{port}")
    start = text.index(head)
    end = text.index(");", start)
    gate = text[start:end]
    if name == "test_enable_held":
        changed = gate.replace(".test_enable (scan_en)", ".test_enable (1'b1)")
    else:
        changed = re.sub(r"\.enable\s+\([^\n]*\),", ".enable      (1'b1),", gate)
    if changed == gate:
        fail(f"{wrapper}: gate u_gate{port} is not as expected")
    copy = (text[:start] + changed + text[end:]).replace(f"module {module} (", f"module {module}_damaged (")
    wrapper.write_text(text + "\n" + copy)
    text = top.read_text()
    top.write_text(text.replace(f"  {module} {instance} (", f"  {module}_damaged {instance} ("))


def run(folder, rtl, bench, plusargs):
    folder.mkdir(parents=True, exist_ok=True)
    status, log = simulate(folder, [*kit_models(folder), *rtl, *bench], BENCH, plusargs)
    watched = WATCHED.findall(log)
    if len(watched) != 1:
        fail(f"{folder}: no single summary line of the monitor (simulator exit {status})")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", log, re.M)
    if len(verdicts) != 1:
        fail(f"{folder}: no single verdict (simulator exit {status})")
    flagged = {}
    for port, count in FLAGGED.findall(log):
        flagged[port] = int(count)
    return int(watched[0][0]), int(watched[0][1]), verdicts[0], flagged


def main():
    parser = argparse.ArgumentParser(description="the SRAM port clock monitor on the revision's RTL and on damaged copies")
    parser.add_argument("--design", required=True, help="the revision's design JSON, for its RTL and bench runs")
    parser.add_argument("--bench", nargs="+", required=True, help="the bench with the port clock monitor")
    parser.add_argument("--damage-run", default="+test=workload", help="the run of the damaged copies, as the design file lists it")
    parser.add_argument("--damage", nargs="+", default=DAMAGE, metavar="KIND:INSTANCE:PORT",
                        help=f"the damaged copies, each a kind of {sorted(KINDS)}, an SRAM instance and a port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    damages = []
    for entry in args.damage:
        fields = entry.split(":")
        if len(fields) != 3 or fields[0] not in KINDS or fields[2] not in ("0", "1"):
            fail(f"cannot read the damage {entry!r}")
        damages.append((fields[0], fields[1], int(fields[2])))

    design = json.loads(pathlib.Path(args.design).read_text())
    rtl = [pathlib.Path(name) for name in design["files"]]
    bench = [pathlib.Path(name) for name in args.bench]
    runs = design["bench"]["plusargs"]
    if not runs or args.damage_run not in runs:
        fail(f"{args.design}: no bench runs, or none is {args.damage_run}")
    for path in rtl + bench:
        if not path.is_file():
            fail(f"no file {path}")
    source = rtl[0].parent
    if any(path.parent != source for path in rtl):
        fail("the RTL files are not in one folder")
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)

    rows = []
    for number, plusargs in enumerate(runs):
        watched, edges, verdict, flagged = run(out / f"run{number}", rtl, bench, plusargs.split())
        if watched != PORTS or edges != 0 or verdict != "PASS" or flagged:
            fail(f"the revision's RTL, {plusargs}: {watched} ports watched, {edges} edges with chip select high, "
                 f"BENCH {verdict}")
        rows.append((f"none, {plusargs}", "-", watched, edges, verdict))

    for name, instance, port in damages:
        what = f"the port-{port} gate's {KINDS[name]}"
        folder = out / f"{name}_{instance}_{port}"
        damage(source, folder / "rtl", name, instance, port)
        watched, edges, verdict, flagged = run(folder, [folder / "rtl" / path.name for path in rtl], bench,
                                               args.damage_run.split())
        expected = f"{BENCH}.dut.{instance}."
        wrong = [port_name for port_name in flagged
                 if not (port_name.startswith(expected) and port_name.endswith(f".clk{port}"))]
        if watched != PORTS or verdict != "FAIL" or len(flagged) != 1 or wrong:
            fail(f"{name} ({what}): {watched} ports watched, BENCH {verdict}, flagged {sorted(flagged)}")
        rows.append((f"{instance}: {what}, {args.damage_run}", next(iter(flagged)), watched, edges, verdict))

    print(f"{'damage and run':<88} {'flagged port':<58} {'watched':>7} {'edges':>6} verdict")
    for damage_text, port_name, watched, edges, verdict in rows:
        print(f"{damage_text:<88} {port_name:<58} {watched:>7} {edges:>6} BENCH {verdict}")
    print(f"port_clocks PASS: the monitor passes the revision's RTL in all {len(runs)} runs and fails on each damaged gate, on its port alone")


if __name__ == "__main__":
    main()
