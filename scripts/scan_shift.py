import math
import pathlib
import re
import sys
import time
from collections import defaultdict

from simulation import kit_models, simulate

CHAINS = 8
CLOCKS = ["clk"] * 7 + ["ring_clk"]
MARGIN = 8

STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
# An escaped name may carry a bit select after its closing space, as in \bus [3].
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s(?:\s*\[\d+\])?|[^(){}\s]+)\s*\)")
CONSTANT = re.compile(r"\d*'[bh][0-9a-f]+")
RESULT = re.compile(r"result chain (\d+) length (\d+) checked (\d+) errors (\d+)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_chain_list(path):
    chains = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"{path}:{number}: not 'chain instance'")
        chains[int(fields[0])].append(plain(fields[1]))
    return chains


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.tie_nets = set()
        for cell, name, body in STATEMENT.findall(path.read_text()):
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {pin: plain(net) for pin, net in PIN.findall(body)}
            for pin, net in self.pins[name].items():
                if pin in ("X", "Y", "GCLK"):
                    self.driver[net] = name
                elif pin in ("HI", "LO") and "__conb" in cell:
                    self.tie_nets.add(net)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        pins = set(self.pins[name])
        if pins == {"A", "X"}:
            return "buffer"
        if pins == {"A", "Y"}:
            return "inverter"
        return self.cells[name]

    # A flop whose clock pin sits on a tie cell's output or a constant is a spare.
    def tied(self, flop):
        net = self.pins[flop].get("CLK_N", self.pins[flop].get("CLK"))
        return net is not None and (net in self.tie_nets or CONSTANT.fullmatch(net) is not None)

    # scan inputs behind a net, through buffers and inverters, with their polarity
    def scan_loads(self, net):
        found = []
        reached = {net: 0}
        queue = [net]
        while queue:
            here = queue.pop()
            for name, pin in self.loads[here]:
                kind = self.kind(name)
                if pin == "SCD":
                    found.append((name, reached[here]))
                elif pin == "A" and kind in ("buffer", "inverter"):
                    out = self.pins[name]["X" if kind == "buffer" else "Y"]
                    if out not in reached:
                        reached[out] = reached[here] ^ (kind == "inverter")
                        queue.append(out)
        return found, reached

    # clock port and edge of a flop, through buffers, inverters and clock gates
    def clock_of(self, flop):
        falling = "CLK_N" in self.pins[flop]
        net = self.pins[flop].get("CLK_N", self.pins[flop].get("CLK"))
        for _ in range(64):
            if net in ("clk", "ring_clk"):
                return net, falling
            source = self.driver.get(net)
            if source is None:
                return net, falling
            kind = self.kind(source)
            if kind in ("buffer", "inverter"):
                falling ^= kind == "inverter"
                net = self.pins[source]["A"]
            elif "dlclkp" in kind:
                net = self.pins[source]["CLK"]
            else:
                return kind, falling
        return "?", falling


def trace(chain, listed, netlist):
    order = []
    net = f"scan_in[{chain}]"
    while len(order) <= len(netlist.pins):
        flops, reached = netlist.scan_loads(net)
        if len(flops) > 1:
            return order, f"forks after {len(order)}"
        if not flops:
            end = f"scan_out[{chain}]"
            if end not in reached:
                return order, f"ends after {len(order)}"
            if reached[end]:
                return order, "inverts at the end"
            break
        flop, inverted = flops[0]
        if inverted:
            return order, f"inverts at {len(order)}"
        order.append(flop)
        net = netlist.pins[flop].get("Q")
        if net is None:
            return order, f"no Q at {len(order)}"
    if order != listed:
        position = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b),
                        min(len(order), len(listed)))
        return order, f"differs at {position}"
    return order, "as listed"


# Shifts from a bit driven a quarter period after rising edge k until it shows at scan_out,
# counted in half periods, so that a flop on the falling edge takes its bit half a period sooner.
def latency(falling_edges):
    moment = 0.5
    for falling in falling_edges:
        edge = math.floor(moment) + 1
        if edge % 2 != falling:
            edge += 1
        moment = edge
    return math.ceil((moment - 0.5) / 2)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_shift.py NETLIST CHAIN_LIST FOLDER")
    netlist_path, chain_list, folder = (pathlib.Path(argument) for argument in sys.argv[1:])
    for path in (netlist_path, chain_list):
        if not path.is_file():
            sys.exit(f"scan shift: no {path}")
    folder.mkdir(parents=True, exist_ok=True)

    chains = read_chain_list(chain_list)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan shift: {chain_list} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    netlist = Netlist(netlist_path)
    missing = [name for names in chains.values() for name in names if name not in netlist.cells]
    if missing:
        sys.exit(f"scan shift: {len(missing)} listed flops are not in {netlist_path}, such as {missing[0]}")

    # every flop on a chain
    failures = 0
    flops = {name for name, cell in netlist.cells.items() if re.match(r"sky130_fd_sc_hd__s?e?df", cell)}
    traced = {chain: trace(chain, chains[chain], netlist) for chain in range(CHAINS)}
    on_chains = {name for order, _ in traced.values() for name in order}
    spares = sorted(name for name in flops - on_chains if netlist.tied(name))
    outside = sorted(flops - on_chains - set(spares))
    print(f"netlist {netlist_path}: {len(flops)} flip-flops, {len(on_chains)} on the traced chains, "
          f"{len(spares)} spares with a tied clock passed over")
    for name in spares:
        print(f"passed over (spare): {name}")
    if outside:
        failures += 1
        print(f"not on any chain: {len(outside)}, such as {' '.join(outside[:4])}")

    # clocks and edges of the listed flops
    clocks = {}
    latencies = {}
    for chain in range(CHAINS):
        found = [netlist.clock_of(name) for name in chains[chain]]
        clocks[chain] = sorted({clock for clock, _ in found})
        latencies[chain] = latency([falling for _, falling in found])

    # shift through all chains at once
    started = time.time()
    plusargs = [f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)]
    plusargs += [f"+latency{chain}={latencies[chain]}" for chain in range(CHAINS)]
    testbench = pathlib.Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"
    code, log = simulate(folder, kit_models(folder) + [netlist_path, testbench], "scan_shift_tb", plusargs)
    seconds = time.time() - started
    results = {int(match[0]): [int(field) for field in match[1:]] for match in RESULT.findall(log)}

    print(f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'shifts':>6}  {'order':<16}  {'bits':>5}  {'errors':>6}  shift")
    for chain in range(CHAINS):
        order, status = traced[chain]
        clock = "+".join(clocks[chain])
        if status != "as listed" or clocks[chain] != [CLOCKS[chain]]:
            failures += 1
        if chain in results:
            _, checked, errors = results[chain]
            passed = errors == 0 and checked == 2 * (len(chains[chain]) + MARGIN)
            shift = "pass" if passed else "FAIL"
        else:
            checked, errors, passed, shift = "-", "-", False, "no result"
        if not passed:
            failures += 1
        print(f"{chain:>5}  {clock:<8}  {len(chains[chain]):>5}  {latencies[chain]:>6}  {status:<16}  "
              f"{checked:>5}  {errors:>6}  {shift}")

    for line in log.splitlines():
        if line.startswith("chain ") and ": bit " in line:
            print(line)
    if len(results) != CHAINS:
        failures += 1
        print("\n".join(log.splitlines()[-10:]))
    if code != 0 or len(results) != CHAINS:
        print(f"the simulator ended with status {code}, log in {folder / 'simulation.log'}")
    if code != 0 and not failures:
        failures += 1
    print(f"simulation took {seconds:.0f} s")
    print("scan shift " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
