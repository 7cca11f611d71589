import pathlib
import re
import sys
import time

from simulation import kit_models, simulate

RESULT = re.compile(r"result (\S+) unknown (\d+) first (\S+) high_in_reset (\d+)")
OUTPUTS = 14


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: xcheck.py FOLDER SOURCE...")
    folder = pathlib.Path(sys.argv[1])
    sources = [pathlib.Path(argument) for argument in sys.argv[2:]]
    for path in sources:
        if not path.is_file():
            sys.exit(f"xcheck: no {path}")
    folder.mkdir(parents=True, exist_ok=True)

    started = time.time()
    testbench = pathlib.Path(__file__).resolve().parent.parent / "tests" / "xcheck" / "xcheck_tb.sv"
    code, log = simulate(folder, kit_models(folder) + sources + [testbench], "xcheck_tb")
    seconds = time.time() - started
    results = RESULT.findall(log)

    failures = 0
    more = f" and {len(sources) - 1} more files" if len(sources) > 1 else ""
    print(f"xcheck of {sources[0]}{more}")
    print(f"{'output':<15}  {'unknown':>7}  {'first unknown (ns)':>18}  {'high in reset':>13}  result")
    for output, unknown, first, high in results:
        passed = unknown == "0" and high == "0"
        failures += not passed
        first = first if unknown != "0" else "-"
        print(f"{output:<15}  {unknown:>7}  {first:>18}  {high:>13}  {'pass' if passed else 'FAIL'}")
    samples = re.search(r"samples (\d+)", log)
    if samples:
        print(f"samples per output: {samples.group(1)}")
    if len(results) != OUTPUTS:
        failures += 1
        print("\n".join(log.splitlines()[-10:]))
    if code != 0 or len(results) != OUTPUTS:
        print(f"the simulator ended with status {code}, log in {folder / 'simulation.log'}")
    if code != 0 and not failures:
        failures += 1
    print(f"simulation took {seconds:.0f} s")
    print("xcheck " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
