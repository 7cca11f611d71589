import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from simulation import kit_models, simulate

MONITOR = "tests/warp_rate/warp_monitor.sv"
BAND = re.compile(r"warp_monitor band (\d+) pixels (\d+) ready (\d+) cycles (\d+)")
END = re.compile(r"warp_monitor end (\d+) bands(, one unfinished)?")


def fail(reason):
    print(f"warp_rate FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="pixel rate of the warp while a band is written, in +test=workload")
parser.add_argument("--design", default="design.json", help="design description with files and bench")
parser.add_argument("--period", type=float, default=12.8, help="clk period in ns")
parser.add_argument("--out", default="build/warp_rate/trencher_vr")
parser.add_argument("--copy", help="folder holding a copy of the design's files at the same paths")
parser.add_argument("--min-pixels", type=int, default=16, help="smallest band counted in the minimum")
parser.add_argument("--bound", type=float, default=1.0, help="least pixels per ready cycle")
parser.add_argument("--cases", help="the bench's case folder, where it is not the default")
args = parser.parse_args()

# sources
try:
    design = json.loads(pathlib.Path(args.design).read_text())
    rtl = list(design["files"])
    bench = list(design["bench"]["files"])
    top = design["bench"]["top"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {args.design}: {error}")
if args.copy:
    rtl = [str(pathlib.Path(args.copy) / name) for name in rtl]
missing = [name for name in rtl + bench + [MONITOR] if not pathlib.Path(name).is_file()]
if missing:
    fail(f"missing source {missing[0]}")

# workload run with the monitor bound into the warp
folder = pathlib.Path(args.out)
folder.mkdir(parents=True, exist_ok=True)
try:
    code, log = simulate(folder, kit_models(folder) + rtl + bench + [MONITOR], top,
                         ["+test=workload", f"+period_ns={args.period}"] + ([f"+cases={args.cases}"] if args.cases else []))
except (SystemExit, OSError) as error:
    fail(f"no simulation: {error}")
lines = log.splitlines()
verdicts = [line for line in lines if line.startswith("BENCH")]
verdict = verdicts[-1] if verdicts else "no BENCH line"
if code != 0 or verdict != "BENCH PASS":
    fail(f"simulation: {verdict}, exit {code} (see {folder / 'simulation.log'})")

# monitor lines
bands = []
ends = []
for line in lines:
    if not line.startswith("warp_monitor"):
        continue
    band = BAND.fullmatch(line)
    end = END.fullmatch(line)
    if band:
        bands.append(tuple(int(field) for field in band.groups()))
    elif end:
        ends.append(end)
    else:
        fail(f"monitor line not understood: {line}")
if len(ends) != 1:
    fail(f"{len(ends)} monitor end lines, expected 1")
if ends[0].group(2):
    fail("a band was still being written at the end of the run")
if int(ends[0].group(1)) != len(bands) or [band[0] for band in bands] != list(range(len(bands))):
    fail(f"monitor counted {ends[0].group(1)} bands, {len(bands)} band lines read")
if not bands:
    fail("no band written")
counted = [band for band in bands if band[1] >= args.min_pixels]
if not counted:
    fail(f"no band of at least {args.min_pixels} pixels")

# rate per band: pixel takes over the cycles with pixel_ready high, first take to last
slowest = min(counted, key=lambda band: band[1] / band[2])
minimum = slowest[1] / slowest[2]
pixels = sum(band[1] for band in bands)
ready = sum(band[2] for band in bands)
cycles = sum(band[3] for band in bands)
overall = pixels / ready

table = [
    f"warp rate in +test=workload, {args.design}{' (copy in ' + args.copy + ')' if args.copy else ''}, "
    f"clk {args.period} ns",
    f"{'bands':>6} {'counted':>8} {'pixels':>8} {'ready cycles':>13} {'cycles':>8} {'min rate':>9} {'overall':>8}",
    f"{len(bands):>6} {len(counted):>8} {pixels:>8} {ready:>13} {cycles:>8} {minimum:>9.4f} {overall:>8.4f}",
    f"slowest band {slowest[0]}: {slowest[1]} pixels in {slowest[2]} ready cycles of {slowest[3]}",
    f"counted: bands of at least {args.min_pixels} pixels, bound {args.bound:.4f} pixels per ready cycle",
]
if minimum < args.bound:
    table.append(f"warp_rate FAIL min rate {minimum:.4f} below {args.bound:.4f} pixels per ready cycle, "
                 f"band {slowest[0]} ({slowest[1]} pixels in {slowest[2]} ready cycles)")
else:
    table.append("warp_rate PASS")
print("\n".join(table))
(folder / "warp_rate.txt").write_text("\n".join(table) + "\n")
sys.exit(minimum < args.bound)
