import argparse
import json
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from simulation import kit_models, simulate

BENCH = "trencher_vr_tb"
WRAPPER = "sram_256x32"
PORTS = 18
WATCHED = re.compile(r"^port clocks: (\d+) SRAM ports watched, (\d+) edges with chip select high$", re.M)
FLAGGED = re.compile(r"port clock monitor: (\S+) clocked (\d+) times with chip select high")

# damaged copies of the revision's RTL: name, instance, port, change to that port's gate
DAMAGE = [
    ("test_enable_held", "u_line0_even", 1, "the port-1 gate's test enable held at 1, as in sign-off's drawn mutant"),
    ("enable_tied", "u_bank_even", 0, "the port-0 gate's enable tied to 1"),
]


def fail(reason):
    print(f"port_clocks FAIL {reason}")
    sys.exit(1)


# The damaged gate sits in a copy of the wrapper that only the named instance uses.
def damage(source, folder, name, instance, port):
    shutil.copytree(source, folder)
    wrapper = folder / f"{WRAPPER}.sv"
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
    copy = (text[:start] + changed + text[end:]).replace(f"module {WRAPPER} (", f"module {WRAPPER}_damaged (")
    wrapper.write_text(text + "\n" + copy)
    top = folder / "trencher_vr.sv"
    text = top.read_text()
    line = f"  {WRAPPER} {instance} ("
    if text.count(line) != 1:
        fail(f"{top}: no single instance {instance}")
    top.write_text(text.replace(line, f"  {WRAPPER}_damaged {instance} ("))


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
    parser.add_argument("--damage-run", default="+test=workload", help="the run of the damaged copies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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

    for name, instance, port, what in DAMAGE:
        folder = out / name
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
