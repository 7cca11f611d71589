import argparse
import re
import sys

# group, toggle or pointer, data gate, wipe flop, domain
GROUPS = [
    ("snapshot", "u_ring_node.snapshot_acknowledge", "u_ring_node.u_snapshot_gate", "u_ring_node.ring_wipe", "ring"),
    ("table", "u_ring_node.u_table_queue.write_gray", "u_ring_node.u_table_queue.word[*].u_gate",
     "u_ring_node.ring_wipe", "ring"),
    ("status", "u_ring_node.status_request", "u_ring_node.u_status_gate", "u_ring_node.u_core_wipe.q", "core"),
]

# A cone with more sources than this is not enumerated, and the group fails.
WIDEST_CONE = 20


def fail_run(message):
    print(f"reset_cut: {message}", file=sys.stderr)
    sys.exit(2)


# liberty expressions
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text, where):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol:
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = either()
            if take() != ("op", ")"):
                fail_run(f"unbalanced expression of {where}: {text}")
        elif kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", int(value))
        else:
            fail_run(f"expression of {where} not understood: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    # a space between two operands is an and
    def both():
        node = exclusive()
        while peek() in (("op", "&"), ("op", "*")) or peek()[0] in ("name", "const") \
                or peek() in (("op", "!"), ("op", "(")):
            if peek()[0] == "op" and peek()[1] in "&*":
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        fail_run(f"expression of {where} not understood: {text}")
    return tree


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_pins(node) for node in tree[1:]))


# Each value is an integer with one bit per row of the truth table.
def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail_run(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        for number, line in enumerate(text.splitlines(), 1):
            opened = line.count("{")
            match = header.match(line)
            if opened and (not match or opened > 1):
                fail_run(f"{path}:{number}: group not understood: {line.strip()}")
            if match:
                kind = match.group(1)
                arguments = [word.strip().strip('"') for word in match.group(2).split(",")]
                stack.append((kind, arguments))
                kinds = [entry[0] for entry in stack]
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "functions": {}, "state": None, "enable_pins": set()}
                    cells[arguments[0]] = cell
                elif kinds[1:2] == ["cell"] and "test_cell" not in kinds:
                    if kind in ("ff", "latch") and len(stack) == 3:
                        cell["state"] = {"kind": kind, "names": arguments}
                    elif kind == "statetable" and len(stack) == 3:
                        cell["state"] = {"kind": kind, "names": []}
            else:
                match = attribute.match(line)
                kinds = [entry[0] for entry in stack]
                if match and kinds[1:2] == ["cell"] and "test_cell" not in kinds:
                    name, value = match.group(1), match.group(2).strip('"')
                    if kinds[-1] in ("pin", "bus") and len(stack) in (3, 4):
                        pin = re.sub(r"\[.*", "", stack[-1][1][0])
                        if name == "direction":
                            cell["pins"][pin] = value
                        elif name == "function":
                            cell["functions"][pin] = parse_expression(value, f"{stack[1][1][0]}/{pin}")
                        elif name == "clock_gate_enable_pin" and value == "true":
                            cell["enable_pins"].add(pin)
                    elif kinds[-1] in ("ff", "latch") and len(stack) == 3:
                        cell["state"][name] = parse_expression(value, f"{stack[1][1][0]}/{kinds[-1]}/{name}")
            for _ in range(line.count("}")):
                if not stack:
                    fail_run(f"{path}:{number}: unbalanced braces")
                stack.pop()
        if stack:
            fail_run(f"{path} ends inside {stack[-1][0]}")
    if not cells:
        fail_run("no cell read from the Liberty files")
    return cells


# netlist
NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01]+)|(\d+)|(.)", re.S)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.constants = {}
        try:
            text = open(path).read()
        except OSError as error:
            fail_run(f"cannot read {path}: {error}")
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif name is not None:
                self.tokens.append(("name", name))
            elif constant is not None:
                self.tokens.append(("const", constant))
            elif number is not None:
                self.tokens.append(("number", number))
            elif symbol is not None:
                self.tokens.append(("op", symbol))
        self.position = 0
        self.vectors = {}
        self.parse(path)
        del self.tokens
        self.connect()

    def take(self, kind=None, value=None):
        if self.position >= len(self.tokens):
            fail_run("netlist ends early")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail_run(f"netlist token {token[1]!r} where {value or kind} was expected")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def parse(self, path):
        modules = 0
        while self.peek()[0] != "end":
            self.take("name", "module")
            modules += 1
            if modules > 1:
                fail_run(f"{path} holds more than one module, so it is not flat")
            self.take("name")
            if self.peek() == ("op", "("):
                while self.take()[1] != ")":
                    pass
            self.take("op", ";")
            while self.peek() != ("name", "endmodule"):
                self.statement()
            self.take()
        if not self.cells:
            fail_run(f"no cell read from {path}")

    def range(self):
        if self.peek() != ("op", "["):
            return None
        self.take()
        high = int(self.take("number")[1])
        self.take("op", ":")
        low = int(self.take("number")[1])
        self.take("op", "]")
        return high, low

    def bits(self, name, bounds):
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def statement(self):
        kind, word = self.take("name")
        if word in ("input", "output", "inout", "wire"):
            bounds = self.range()
            while True:
                name = self.take("name")[1]
                nets = self.bits(name, bounds) if bounds else [name]
                if bounds:
                    self.vectors[name] = nets
                if word != "wire":
                    for net in nets:
                        self.ports[net] = word
                if self.take("op")[1] == ";":
                    return
        if word == "assign":
            target = self.expression()
            self.take("op", "=")
            source = self.expression()
            self.take("op", ";")
            if len(target) != len(source):
                fail_run(f"assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.set_driver(left, ("=", right))
            return
        if word not in self.library:
            fail_run(f"cell {word} is in no Liberty file")
        if self.peek() == ("op", "#"):
            fail_run(f"parameters on a {word} instance are not handled")
        name = self.take("name")[1]
        self.take("op", "(")
        pins = {}
        while self.peek() != ("op", ")"):
            self.take("op", ".")
            pin = self.take("name")[1]
            self.take("op", "(")
            nets = self.expression() if self.peek() != ("op", ")") else []
            self.take("op", ")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            if self.peek() == ("op", ","):
                self.take()
        self.take("op", ")")
        self.take("op", ";")
        if name in self.cells:
            fail_run(f"two cells named {name}")
        self.cells[name] = {"name": name, "master": word, "pins": pins}

    def expression(self):
        kind, value = self.peek()
        if kind == "op" and value == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.take("op")[1] == "}":
                    return nets
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            digits = digits[1:].rjust(int(width), "0")
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        name = self.take("name")[1]
        if self.peek() == ("op", "["):
            self.take()
            bit = self.take("number")[1]
            if self.peek() == ("op", ":"):
                self.take()
                low = self.take("number")[1]
                self.take("op", "]")
                return self.bits(name, (int(bit), int(low)))
            self.take("op", "]")
            return [f"{name}[{bit}]"]
        return list(self.vectors.get(name, [name]))

    def set_driver(self, net, driver):
        if net in self.drivers:
            fail_run(f"net {net} has two drivers")
        self.drivers[net] = driver

    def connect(self):
        for net, kind in self.ports.items():
            if kind == "input":
                self.set_driver(net, ("", net))
        self.loads = {}
        for cell in self.cells.values():
            master = self.library[cell["master"]]
            for pin, net in cell["pins"].items():
                direction = master["pins"].get(re.sub(r"\[.*", "", pin))
                if direction is None:
                    fail_run(f"{cell['master']} has no pin {pin}")
                if direction == "output":
                    self.set_driver(net, (cell["name"], pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((cell["name"], pin))

    def master(self, name):
        return self.library[self.cells[name]["master"]]

    def sequential(self, name):
        return self.master(name)["state"] is not None

    # cells that cones pass through
    def combinational(self, name, pin):
        master = self.master(name)
        return master["state"] is None and pin in master["functions"]

    def constant(self, net):
        stack = [net]
        pending = set()
        while stack:
            top = stack[-1]
            if top in self.constants:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                self.constants[top] = int(top[-1])
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver and driver[0] == "=":
                inputs = {"A": driver[1]}
                tree = ("pin", "A")
            elif driver and driver[0] and self.combinational(*driver):
                tree = self.master(driver[0])["functions"][driver[1]]
                inputs = {pin: self.cells[driver[0]]["pins"][pin] for pin in expression_pins(tree)}
            else:
                self.constants[top] = None
                stack.pop()
                continue
            waiting = [input_net for input_net in inputs.values() if input_net not in self.constants]
            if waiting:
                if top in pending:
                    fail_run(f"combinational loop through net {top}")
                pending.add(top)
                stack.extend(waiting)
                continue
            values = {pin: self.constants[input_net] for pin, input_net in inputs.items()}
            self.constants[top] = None if None in values.values() else evaluate(tree, values, 1)
            stack.pop()
        return self.constants[net]

    def base(self, name):
        return name.split("$", 1)[0]

    def register(self, name):
        found = [cell for cell in self.cells if self.base(cell) == name and self.sequential(cell)]
        if len(found) != 1:
            fail_run(f"{len(found)} registers named {name}")
        return found[0]

    def registers(self, name):
        pattern = re.compile(re.escape(name) + r"(\[\d+\])?")
        return sorted(cell for cell in self.cells if pattern.fullmatch(self.base(cell)) and self.sequential(cell))

    def gates(self, pattern):
        expression = re.compile(re.escape(pattern).replace(r"\*", r"[^.]*") + r"(\..*)?")
        return sorted(cell for cell in self.cells if expression.fullmatch(cell) and self.master(cell)["enable_pins"])

    def clear_pins(self, name):
        state = self.master(name)["state"]
        pins = self.cells[name]["pins"]
        found = []
        for kind in ("clear", "preset"):
            if kind not in state:
                continue
            used = expression_pins(state[kind])
            values = {pin: self.constant(pins.get(pin, "")) for pin in used}
            if None in values.values() or evaluate(state[kind], values, 1):
                found += sorted(used)
        return found

    def data_pins(self, name):
        state = self.master(name)["state"]
        tree = state.get("next_state") or state.get("data_in")
        if tree is None:
            return []
        return sorted(expression_pins(tree) - set(state["names"]))

    def clock_pins(self, name):
        state = self.master(name)["state"]
        tree = state.get("clocked_on") or state.get("enable")
        return sorted(expression_pins(tree)) if tree else []

    def root(self, net):
        while True:
            driver = self.drivers.get(net)
            if driver and driver[0] == "=":
                net = driver[1]
                continue
            if not driver or not driver[0] or not self.combinational(*driver):
                return net
            tree = self.master(driver[0])["functions"][driver[1]]
            if tree[0] != "pin":
                return net
            net = self.cells[driver[0]]["pins"][tree[1]]

    # sequential sources and ports
    def cone(self, nets):
        sources = {}
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.constant(net) is not None:
                continue
            driver = self.drivers.get(net)
            if driver is None:
                fail_run(f"net {net} has no driver")
            cell, pin = driver
            if cell == "=":
                stack.append(pin)
            elif cell == "" or not self.combinational(cell, pin):
                sources[net] = driver
            else:
                tree = self.master(cell)["functions"][pin]
                stack.extend(self.cells[cell]["pins"][name] for name in expression_pins(tree))
        return sources

    def clocked_by(self, net):
        reached = {net}
        front = [net]
        found = set()
        while front:
            for cell, pin in self.loads.get(front.pop(), []):
                if self.sequential(cell):
                    if pin in self.clock_pins(cell):
                        found.add(cell)
                    continue
                for out, tree in self.master(cell)["functions"].items():
                    if out in self.cells[cell]["pins"] and expression_pins(tree) == {pin}:
                        following = self.cells[cell]["pins"][out]
                        if following not in reached:
                            reached.add(following)
                            front.append(following)
        return sorted(found)


# truth tables over a cone's sources
def source_keys(netlist, sources):
    keys = {}
    for net, (cell, pin) in sources.items():
        keys[net] = net
        if cell and netlist.sequential(cell):
            master = netlist.master(cell)
            tree = master["functions"].get(pin)
            if tree is not None and expression_pins(tree) <= set(master["state"]["names"]):
                keys[net] = cell
    return keys


class Table:
    def __init__(self, netlist, sources, registers):
        self.netlist = netlist
        self.variables = {}
        self.values = {}
        keys = source_keys(netlist, sources)
        for key in sorted(set(keys.values()) | set(registers)):
            self.variables[key] = len(self.variables)
        self.mask = (1 << (1 << len(self.variables))) - 1
        for net, key in keys.items():
            if key == net:
                self.values[net] = self.pattern(net)
            else:
                self.values[net] = self.source_value(key, sources[net][1])

    def pattern(self, key):
        index = self.variables[key]
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        value = 0
        for start in range(1 << index, 1 << len(self.variables), period):
            value |= block << start
        return value

    def source_value(self, cell, pin):
        master = self.netlist.master(cell)
        names = master["state"]["names"]
        state = self.pattern(cell)
        values = {names[0]: state}
        if len(names) > 1:
            values[names[1]] = self.mask ^ state
        return evaluate(master["functions"][pin], values, self.mask)

    def net(self, net):
        stack = [net]
        pending = set()
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            constant = self.netlist.constant(top)
            if constant is not None:
                self.values[top] = self.mask if constant else 0
                stack.pop()
                continue
            cell, pin = self.netlist.drivers[top]
            if cell == "=":
                inputs = {"A": pin}
                tree = ("pin", "A")
            else:
                tree = self.netlist.master(cell)["functions"][pin]
                inputs = {name: self.netlist.cells[cell]["pins"][name] for name in expression_pins(tree)}
            waiting = [input_net for input_net in inputs.values() if input_net not in self.values]
            if waiting:
                if top in pending:
                    fail_run(f"combinational loop through net {top}")
                pending.add(top)
                stack.extend(waiting)
                continue
            self.values[top] = evaluate(tree, {name: self.values[n] for name, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]

    def next_state(self, register):
        state = self.netlist.master(register)["state"]
        pins = self.netlist.cells[register]["pins"]
        values = {pin: self.net(pins[pin]) for pin in self.netlist.data_pins(register)}
        names = state["names"]
        current = self.pattern(register)
        values[names[0]] = current
        if len(names) > 1:
            values[names[1]] = self.mask ^ current
        return evaluate(state["next_state"], values, self.mask), current


def short(items, count=4):
    items = sorted(items, key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item)])
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def listing(items, joint):
    items = sorted(items)
    if len(items) > 4:
        return short(items)
    return f" {joint} ".join(item for item in [", ".join(items[:-1]), items[-1]] if item)


def check_group(netlist, group, reset_states):
    name, toggle, gate_pattern, wipe_name, domain = group
    toggles = netlist.registers(toggle)
    gates = netlist.gates(gate_pattern)
    if not toggles:
        fail_run(f"{name}: no register named {toggle}")
    if not gates:
        fail_run(f"{name}: no clock gate matches {gate_pattern}")
    if domain not in reset_states:
        fail_run(f"{name}: no reset-state flop given for the {domain} domain")
    wipe = netlist.register(wipe_name)
    state = netlist.register(reset_states[domain])
    for register in toggles:
        if netlist.master(register)["state"]["kind"] != "ff":
            fail_run(f"{name}: {register} is not a flop")
    enables = {}
    data = set()
    for gate in gates:
        pins = netlist.cells[gate]["pins"]
        for pin in netlist.master(gate)["enable_pins"]:
            enables[gate] = pins[pin]
        for pin, net in pins.items():
            if netlist.master(gate)["pins"][pin] == "output":
                data.update(netlist.clocked_by(net))
    if not data:
        fail_run(f"{name}: no register is clocked by {gate_pattern}")
    own = set(toggles) | {wipe}

    def names(cells):
        return sorted(netlist.base(cell) for cell in cells)

    def reset_sources(sources):
        return {netlist.base(cell) for cell, _ in sources.values()
                if cell and netlist.sequential(cell) and cell not in own and netlist.clear_pins(cell)}

    toggle_sources = {}
    for register in toggles:
        pins = netlist.cells[register]["pins"]
        toggle_sources.update(netlist.cone([pins[pin] for pin in netlist.data_pins(register)]))
    gate_sources = netlist.cone(list(enables.values()))
    data_nets = [netlist.cells[cell]["pins"][pin] for cell in data for pin in netlist.data_pins(cell)]
    data_sources = netlist.cone(data_nets)

    # rule a
    reasons_a = []
    for label, sources in (("toggle", toggle_sources), ("gate enable", gate_sources), ("data", data_sources)):
        found = reset_sources(sources)
        if found:
            reasons_a.append(f"{label} cone holds {short(found)}, reset asynchronously")

    # rule b
    reasons_b = []
    cells = {cell for cell, _ in toggle_sources.values() if cell and netlist.sequential(cell)}
    staging = sorted(cell for cell in cells - own - {state} if not netlist.clear_pins(cell))
    samplers = set()
    unsampled = []
    for gate, enable in sorted(enables.items()):
        found = {cell for cell in staging
                 if any(netlist.root(netlist.cells[cell]["pins"][pin]) == netlist.root(enable)
                        for pin in netlist.data_pins(cell))}
        samplers |= found
        if not found:
            unsampled.append(gate)
    if unsampled:
        reasons_b.append(f"no flop without reset in the toggle cone samples the enable of {short(unsampled, 2)}")
    if state not in cells:
        reasons_b.append(f"{netlist.base(state)} is not in the toggle cone")
    width = len(set(source_keys(netlist, toggle_sources).values()) | set(toggles))
    if not reasons_b and width > WIDEST_CONE:
        reasons_b.append(f"toggle cone has {width} sources, more than {WIDEST_CONE}")
    if not reasons_b:
        # The wipe flop is held at 0, because a wipe clears the toggle on purpose.
        table = Table(netlist, toggle_sources, toggles)
        live = table.mask ^ table.pattern(wipe) if wipe in table.variables else table.mask
        active = table.pattern(state)
        unstaged = table.mask
        for cell in staging:
            unstaged &= table.mask ^ table.pattern(cell)
        moves = 0
        for register in toggles:
            following, current = table.next_state(register)
            moved = (following ^ current) & live
            if moved & (table.mask ^ active):
                reasons_b.append(f"{netlist.base(register)} moves while {netlist.base(state)} is 0")
            if moved & unstaged:
                verb = "is" if len(staging) == 1 else "are"
                reasons_b.append(f"{netlist.base(register)} moves while {listing(names(staging), 'and')} {verb} 0")
            moves |= moved
        if not any(moves & active & table.pattern(cell) for cell in samplers):
            reasons_b.append(f"{short(names(toggles))} never moves on {short(names(samplers))}")

    if not reasons_a:
        rule = "a"
        detail = (f"{len(toggle_sources)} toggle, {len(gate_sources)} enable and {len(data_sources)} data sources, "
                  "none reset asynchronously")
    elif not reasons_b:
        rule = "b"
        detail = (f"moves only while {netlist.base(state)} is 1 and {listing(names(staging), 'or')} is 1, "
                  f"and {listing(names(samplers), 'and')} samples the enable")
    else:
        rule = "FAIL"
        detail = "(a) " + "; ".join(reasons_a) + "; (b) " + "; ".join(reasons_b)
    return {"group": name, "toggle": toggle, "gate": gate_pattern, "bits": len(toggles),
            "data": len(data), "rule": rule, "detail": detail}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset-state", action="append", default=[], metavar="DOMAIN=FLOP", required=True)
    parser.add_argument("--group", action="append", default=[], metavar="NAME,TOGGLE,GATE,WIPE,DOMAIN")
    args = parser.parse_args()

    reset_states = {}
    for item in args.reset_state:
        domain, _, flop = item.partition("=")
        if not flop:
            fail_run(f"--reset-state {item} is not DOMAIN=FLOP")
        reset_states[domain] = flop
    groups = GROUPS
    if args.group:
        groups = [tuple(item.split(",")) for item in args.group]
        for group in groups:
            if len(group) != 5:
                fail_run(f"--group {','.join(group)} does not have five fields")

    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, library)
    results = [check_group(netlist, group, reset_states) for group in groups]

    print(f"reset cuts at the crossings of {args.netlist}")
    widths = [max(len(result[key]) for result in results + [{"group": "group", "toggle": "toggle or pointer",
                                                               "gate": "data gate"}])
              for key in ("group", "toggle", "gate")]
    print(f"{'group':<{widths[0]}}  {'toggle or pointer':<{widths[1]}}  {'data gate':<{widths[2]}}  "
          f"bits  data  rule")
    for result in results:
        print(f"{result['group']:<{widths[0]}}  {result['toggle']:<{widths[1]}}  {result['gate']:<{widths[2]}}  "
              f"{result['bits']:>4}  {result['data']:>4}  {result['rule']}")
    for result in results:
        if result["rule"] == "FAIL":
            print(f"FAIL {result['group']}: {result['detail']}")
        else:
            print(f"rule {result['rule']} {result['group']}: {result['detail']}")
    failures = sum(result["rule"] == "FAIL" for result in results)
    print("reset_cut " + (f"FAILED on {failures} of {len(results)} groups" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
