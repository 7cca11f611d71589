import argparse
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"__(s?e?df|dl|s?dlclkp)")
FLIP_FLOP = re.compile(r"__s?e?df")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if "VPWR" in text:
                continue
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).replace("!", "~")
            if re.search(r"[^v\[\]'\w\s&|^~()]", expression):
                sys.exit(f"cones: function of {cell}/{pin} not understood: {text}")
            functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def base_name(name):
    return name.split("$", 1)[0]


def read_netlist(path, directions):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        if current is None:
            match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                kind, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = kind
                continue
            if re.match(r"^\s*assign\b", line):
                sys.exit(f"cones: assign statements are not handled: {line.strip()}")
            match = CELL.match(line)
            if match and match.group(1) in directions:
                current = {"name": net_name(match.group(2)), "master": match.group(1), "pins": {}}
            continue
        match = PIN.match(line)
        if match:
            pin, net = match.groups()
            if "'b" in net:
                sys.exit(f"cones: constant on {current['name']}/{pin} is not handled")
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    current["pins"][f"{pin}[{index}]"] = bit
            elif net:
                current["pins"][pin] = net_name(net)
            continue
        if line.strip() == ");":
            cells[current["name"]] = current
            current = None
            continue
        sys.exit(f"cones: unparsed line in {path}: {line.rstrip()}")
    if current is not None:
        sys.exit(f"cones: {path} ends inside {current['name']}")
    if not cells:
        sys.exit(f"cones: no cell read from {path}")
    drivers = {}
    for cell in cells.values():
        pins = directions[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin not in pins:
                sys.exit(f"cones: {cell['master']} has no pin {pin}")
            if pins[pin] == "output":
                if net in drivers:
                    sys.exit(f"cones: net {net} has two drivers")
                drivers[net] = (cell["name"], pin)
    for name, kind in ports.items():
        if kind == "input":
            drivers[name] = ("", name)
    return cells, ports, drivers


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells, self.ports, self.drivers = read_netlist(path, directions)
        self.memo = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.search(self.cells[name]["master"]))

    def inputs(self, name):
        cell = self.cells[name]
        pins = self.directions[cell["master"]]
        return [(pin, cell["pins"][pin]) for pin in sorted(cell["pins"]) if pins[pin] == "input"]

    # structural signature of a net, down to registers, macros and input ports
    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top not in self.drivers:
                self.memo[top] = "open"
                stack.pop()
                continue
            cell, pin = self.drivers[top]
            if cell == "" or self.sequential(cell):
                self.memo[top] = f"port:{pin}" if cell == "" else f"reg:{cell}/{pin}"
                stack.pop()
                continue
            master = self.cells[cell]["master"]
            if not master.startswith("sky130_fd_sc_hd__"):
                self.memo[top] = f"macro:{cell}/{pin}"
                stack.pop()
                continue
            pending = [n for _, n in self.inputs(cell) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = master + "/" + pin + "(" + ",".join(p + "=" + self.memo[n] for p, n in self.inputs(cell)) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def register_signature(self, name):
        return tuple((pin, self.signature(net)) for pin, net in self.inputs(name))

    # values of nets on random leaves, which are named so that both netlists draw the same
    def simulate(self, nets, functions, width, seed):
        import random
        mask = (1 << width) - 1
        values = {}
        names = {}
        for cell in self.cells.values():
            names[cell["name"]] = base_name(cell["name"])

        def leaf(key):
            generator = random.Random(f"{seed}:{key}")
            return generator.getrandbits(width)

        stack = list(nets)
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                sys.exit(f"cones: net {top} has no driver")
            cell, pin = driver
            if cell == "":
                values[top] = leaf("port:" + pin)
                stack.pop()
                continue
            master = self.cells[cell]["master"]
            if self.sequential(cell) or master not in functions or pin not in functions[master]:
                values[top] = leaf("cell:" + names[cell] + "/" + pin)
                stack.pop()
                continue
            pending = [n for _, n in self.inputs(cell) if n not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: values[n] for p, n in self.inputs(cell)}
            values[top] = eval(functions[master][pin], {}, {"v": inputs}) & mask
            stack.pop()
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    old = Netlist(args.old, directions)

    # registers whose inputs differ on random values of the leaves, which both netlists name alike
    functions = read_functions(args.liberty)
    old_by_base = {base_name(name): name for name in old.cells if old.sequential(name)}
    registers = sorted(name for name in new.cells if new.sequential(name))
    pairs = []
    changed = []
    for name in registers:
        other = old_by_base.get(base_name(name))
        if other is None:
            changed.append(name)
            continue
        if re.sub(r"_\d+$", "", old.cells[other]["master"]) != re.sub(r"_\d+$", "", new.cells[name]["master"]):
            sys.exit(f"cones: {name} is {new.cells[name]['master']} here and {old.cells[other]['master']} before")
        pairs.append((name, other))
    new_bases = {base_name(name) for name in registers}
    removed = sorted(name for name in old_by_base.values() if base_name(name) not in new_bases)
    outputs = sorted(name for name, kind in new.ports.items() if kind == "output")
    new_nets = [net for name, _ in pairs for _, net in new.inputs(name)] + outputs
    old_nets = [net for _, other in pairs for _, net in old.inputs(other)] + outputs
    differ = set()
    differ_pins = {}
    for seed in range(4):
        new_values = new.simulate(new_nets, functions, 256, seed)
        old_values = old.simulate(old_nets, functions, 256, seed)
        for name, other in pairs:
            for (pin, net), (other_pin, other_net) in zip(new.inputs(name), old.inputs(other)):
                if pin != other_pin or new_values[net] != old_values[other_net]:
                    differ.add(name)
                    differ_pins.setdefault(name, set()).add(pin)
        changed_outputs = [name for name in outputs if new_values[name] != old_values[name]]
    # Random values rarely reach a decoded register read, so every register whose inputs a new
    # register reaches through logic counts as changed too.
    loads = {}
    for cell in new.cells.values():
        for pin, net in new.inputs(cell["name"]):
            loads.setdefault(net, []).append((cell["name"], pin))
    front = [net for name in changed for pin, net in new.cells[name]["pins"].items()
             if new.directions[new.cells[name]["master"]][pin] == "output"]
    reached = set(front)
    while front:
        net = front.pop()
        for cell, pin in loads.get(net, []):
            if new.sequential(cell):
                if cell not in changed and pin not in ("CLK", "CLK_N"):
                    differ.add(cell)
                continue
            for out_pin, out in new.cells[cell]["pins"].items():
                if new.directions[new.cells[cell]["master"]][out_pin] == "output" and out not in reached:
                    reached.add(out)
                    front.append(out)
    changed += sorted(differ)
    if removed or changed_outputs:
        sys.exit(f"cones: registers removed {removed[:5]}, outputs changed {changed_outputs[:5]}: not handled")
    if not changed:
        sys.exit("cones: no register differs between the netlists")

    # fan-in cones of the changed registers' data pins
    # A new register's clock, reset and scan pins are joined in the layout to those of an
    # existing register on the same net, so only its other inputs are traced. An existing
    # register keeps those pins, so their nets must not differ.
    joined = {"CLK", "CLK_N", "RESET_B", "SET_B", "SCD", "SCE"}
    existing = {name: old_by_base[base_name(name)] for name in changed if base_name(name) in old_by_base}
    for name in existing:
        for pin, net in new.inputs(name):
            if pin in joined and pin in differ_pins.get(name, set()):
                sys.exit(f"cones: {name}/{pin} changed, which the patch does not handle")
    cone = []
    seen = set()
    leaves = {}
    for name in changed:
        for pin, net in new.inputs(name):
            if pin in joined:
                continue
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                driver = new.drivers.get(current)
                if driver is None:
                    sys.exit(f"cones: net {current} has no driver")
                cell, out = driver
                if cell == "":
                    leaves[current] = ("port", out, "")
                elif new.sequential(cell) or not new.cells[cell]["master"].startswith("sky130_fd_sc_hd__"):
                    if new.sequential(cell) and new.cells[cell]["master"].startswith("sky130_fd_sc_hd__df"):
                        if base_name(cell) not in old_by_base and cell not in changed:
                            sys.exit(f"cones: leaf register {cell} is not in the start")
                        cell = old_by_base.get(base_name(cell), cell)
                    leaves[current] = ("pin", cell, out)
                else:
                    cone.append(cell)
                    stack.extend(n for _, n in new.inputs(cell))

    # siblings: existing flip-flops whose pin shares the new register's net
    # A clock gate on the same clock net sits on a leaf a gate delay ahead of the flops, so a
    # register that joins its leaf is clocked early.
    siblings = {}
    for name in changed:
        if name in existing:
            continue
        for pin, net in new.inputs(name):
            if pin not in joined:
                continue
            found = sorted(old_by_base[base_name(other)] for other in new.cells
                           if other != name and other not in changed and base_name(other) in old_by_base
                           and FLIP_FLOP.search(new.cells[other]["master"])
                           and new.cells[other]["pins"].get(pin) == net)
            if not found:
                sys.exit(f"cones: no existing register shares {name}/{pin}")
            siblings[(name, pin)] = found

    with open(args.out, "w") as out:
        out.write("# generated by eco/f1/cones.py from the synthesized netlists; do not edit\n")
        out.write("set patch_leaves {\n")
        for net in sorted(leaves):
            kind, cell, pin = leaves[net]
            out.write(f"    {{{{{net}}} {kind} {{{cell}}} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for cell in sorted(set(cone)):
            data = new.cells[cell]
            pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(data["pins"].items()))
            out.write(f"    {{{{{cell}}} {data['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set patch_registers {\n")
        for name in changed:
            data = new.cells[name]
            state = "changed" if name in existing else "new"
            target = existing.get(name, name)
            pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(data["pins"].items()))
            out.write(f"    {{{{{target}}} {data['master']} {state} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set patch_siblings {\n")
        for (name, pin), found in sorted(siblings.items()):
            out.write(f"    {{{{{name}}} {pin} {{" + " ".join("{" + f + "}" for f in found) + "}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"registers {len(registers)} changed {len(changed)} cone_cells {len(set(cone))} leaves {len(leaves)}\n")
        for name in changed:
            state = "changed" if name in existing else "new"
            report.write(f"{state} {name} {new.cells[name]['master']}\n")
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    main()
