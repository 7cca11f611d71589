import argparse
import re
import sys
from collections import defaultdict

from layout import (Design, Element, Graph, HELD_LAYERS, Library, Net, distance, escape,
                    nearest_on, unescape)

KINDS = {
    "dff": "sky130_fd_sc_hd__sdfrtp_1", "mux2": "sky130_fd_sc_hd__mux2_1", "buf4": "sky130_fd_sc_hd__buf_4",
    "nand3": "sky130_fd_sc_hd__nand3_1", "nand2": "sky130_fd_sc_hd__nand2_1", "nor2": "sky130_fd_sc_hd__nor2_1",
    "nor3": "sky130_fd_sc_hd__nor3_1", "nand4": "sky130_fd_sc_hd__nand4_1", "nor4": "sky130_fd_sc_hd__nor4_1",
    "aoi21": "sky130_fd_sc_hd__a21oi_1", "oai21": "sky130_fd_sc_hd__o21ai_1", "xor2": "sky130_fd_sc_hd__xor2_1",
    "xnor2": "sky130_fd_sc_hd__xnor2_1", "inv": "sky130_fd_sc_hd__inv_2",
}
OUTPUTS = {"X", "Y", "Q"}
JOIN_LENGTH = 400
HOLE_GAP = 300
JOIN_MARGIN = 800
JOIN_WINDOW = 3000
PIN_CLEARANCE = 250
SPLIT_MARGIN = 2500


class Patch:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.lef)
        self.design = Design(args.start, self.library)
        self.report = []
        self.roles = {}
        self.kinds = {}
        self.new_nets = {}
        self.gained = defaultdict(list)
        self.lost = defaultdict(list)
        self.splits = []
        self.sinks = []
        self.pin_net = {}
        self.point_cache = {}
        for name, net in self.design.nets.items():
            for pin in net.pins:
                self.pin_net[pin] = name

    def um(self, value):
        return value / 1000.0

    def spares(self, kind):
        pattern = re.compile(r"spare_(\d+)_" + (r"inv_[ab]" if kind == "inv" else re.escape(kind)) + "$")
        used = set(self.roles.values())
        found = []
        for name, (master, x, y, orient) in self.design.components.items():
            if pattern.match(name) and name not in used:
                found.append(name)
        return found

    def centre(self, inst):
        master, x, y, orient = self.design.components[inst]
        width, height = self.library.macros[master]["size"]
        return (x + width / 2, y + height / 2)

    def net_points(self, name):
        if name not in self.new_nets and name in self.point_cache:
            return self.point_cache[name]
        if name in self.new_nets:
            return [self.centre(self.roles[role]) for role, pin in self.new_nets[name] if role in self.roles]
        net = self.design.nets[name]
        points = [self.design.pin_centre(inst, pin) for inst, pin in net.pins]
        for element in net.elements:
            if element.kind == "segment" and element.layer in ("met1", "met2", "met3"):
                points.extend(element.points)
        self.point_cache[name] = points
        return points

    def net_distance(self, point, name):
        points = self.net_points(name)
        return min(distance(point, other) for other in points) if points else None

    def resolve(self, reference):
        if reference.startswith("@"):
            return reference[1:]
        inst, pin = reference.rsplit("/", 1)
        inst = unescape(inst)
        if (inst, pin) not in self.pin_net:
            raise SystemExit(f"m1 patch: {reference} is on no net of the start")
        return self.pin_net[(inst, pin)]

    def choose(self, role, kind, joins):
        best = None
        for candidate in self.spares(kind):
            point = self.centre(candidate)
            costs = []
            for name in joins:
                value = self.net_distance(point, name)
                if value is not None:
                    costs.append(value)
            if not costs:
                raise SystemExit(f"m1 patch: {role} joins no placed net, so its spare can't be chosen")
            score = (sum(costs), max(costs))
            if best is None or score < best[0]:
                best = (score, candidate, max(costs))
        if best is None:
            raise SystemExit(f"m1 patch: no spare of kind {kind} left for {role}")
        (total, farthest), name, worst = best
        if self.um(worst) > self.args.limit:
            raise SystemExit(f"m1 patch: the nearest spare {kind} for {role} is {self.um(worst):.1f} um from a net it joins, beyond {self.args.limit} um")
        self.roles[role] = name
        self.kinds[role] = kind
        self.report.append(f"spare {name} {kind} {role} {self.um(worst):.1f}")
        return name

    def connect(self, inst, pin, name):
        old = self.pin_net.get((inst, pin))
        if old is not None:
            self.design.nets[old].pins.remove((inst, pin))
            self.design.nets[old].changed = True
            self.lost[old].append((inst, pin))
        if name not in self.design.nets:
            self.design.nets[name] = Net(name, [], "+ USE SIGNAL", [])
            self.design.nets[name].changed = True
            self.design.order.append(name)
        self.design.nets[name].pins.append((inst, pin))
        self.design.nets[name].changed = True
        self.pin_net[(inst, pin)] = name
        self.gained[name].append((inst, pin))

    def run(self):
        script = [line.split("#")[0].split() for line in open(self.args.script)]
        script = [words for words in script if words]
        pending = defaultdict(list)
        for words in script:
            if words[0] == "join":
                role, pin = words[1].split("/")
                pending[role].append(words[2])
            if words[0] == "split":
                for item in words[3:5]:
                    pending[item.split("/")[0]].append(words[1])
        for words in script:
            if words[0] == "join" and words[2].startswith("@"):
                role, pin = words[1].split("/")
                self.new_nets.setdefault(words[2][1:], []).append((role, pin))
            elif words[0] == "move" and words[2].startswith("@"):
                self.new_nets.setdefault(words[2][1:], [])
            elif words[0] == "split":
                self.new_nets.setdefault(words[2][1:], [])

        for words in script:
            command = words[0]
            if command == "spare":
                role, kind = words[1], words[2]
                joins = [self.resolve(reference) for reference in pending[role]]
                joins = [name for name in joins if name not in self.new_nets or self.net_points(name)]
                if role in self.clock_roles(script):
                    joins.append(self.nearest_leaf(None, words))
                self.choose(role, kind, [name for name in joins if name])
            elif command == "join":
                role, pin = words[1].split("/")
                self.connect(self.roles[role], pin, self.resolve(words[2]))
            elif command == "move":
                inst, pin = words[1].rsplit("/", 1)
                self.connect(unescape(inst), pin, self.resolve(words[2]))
                self.report.append(f"cut {self.lost_net(unescape(inst), pin)} {unescape(inst)}/{pin} to {self.resolve(words[2])}")
            elif command == "clock":
                role, pin = words[1].split("/")
                leaf = self.nearest_leaf(self.roles[role], words)
                self.connect(self.roles[role], pin, leaf)
                self.sinks.append(self.roles[role])
                self.report.append(f"sink {self.roles[role]}")
            elif command == "chain":
                self.stitch(words[1], words[2])
            elif command == "split":
                self.splits.append(words)
            elif command == "new":
                pass
            else:
                raise SystemExit(f"m1 patch: unknown command {command}")

        for words in self.splits:
            self.split(words)
        self.prune()
        self.joins = self.join_points()
        self.design.write(self.args.patched)
        self.write_scratch()
        self.write_chains()
        with open(self.args.report, "w") as handle:
            handle.write(f"spares_used {len(self.roles)}\n")
            handle.write("\n".join(self.report) + "\n")

    def lost_net(self, inst, pin):
        for name, pins in self.lost.items():
            if (inst, pin) in pins:
                return name
        return "-"

    @staticmethod
    def clock_roles(script):
        return {words[1].split("/")[0] for words in script if words[0] == "clock"}

    def leaf_nets(self, clock):
        pattern = re.compile(r"clknet_leaf_\d+_" + re.escape(clock) + "$")
        return [name for name in self.design.nets if pattern.match(name)]

    def nearest_leaf(self, inst, words):
        clock = words[2] if words[0] == "clock" else None
        if clock is None:
            for line in open(self.args.script):
                parts = line.split("#")[0].split()
                if parts and parts[0] == "clock":
                    clock = parts[2]
        if inst is None:
            return None
        # Leaves that drive clock gates are balanced to arrive early, so only a leaf that clocks
        # registers is joined.
        point = self.centre(inst)
        registers = [name for name in self.leaf_nets(clock)
                     if any("__sdf" in self.design.components[i][0] or "__df" in self.design.components[i][0]
                            for i, pin in self.design.nets[name].pins if i != "PIN")]
        best = min(registers, key=lambda name: self.net_distance(point, name))
        return best

    def stitch(self, role, clock):
        inst = self.roles[role]
        chains = defaultdict(list)
        for line in open(self.args.chains):
            number, name = line.split()
            chains[number].append(unescape(name))
        # Only a link between two registers on ungated leaves of the clock is cut, so that the
        # spare flop's neighbours in the chain see about its own clock arrival.
        leaves = set(self.leaf_nets(clock))
        best = None
        for number, members in chains.items():
            clocked = sum(1 for name in members if self.pin_net.get((name, "CLK"), "").endswith("_" + clock))
            if clocked == 0:
                continue
            for index in range(len(members) - 1):
                a, b = members[index], members[index + 1]
                if self.pin_net.get((a, "CLK")) not in leaves or self.pin_net.get((b, "CLK")) not in leaves:
                    continue
                cost = (distance(self.centre(a), self.centre(inst)) + distance(self.centre(inst), self.centre(b))
                        - distance(self.centre(a), self.centre(b)))
                if best is None or cost < best[0]:
                    best = (cost, number, index)
        if best is None:
            raise SystemExit(f"m1 patch: no scan chain of {clock}")
        cost, number, index = best
        members = chains[number]
        before, after = members[index], members[index + 1]
        self.connect(inst, "SCD", self.pin_net[(before, "Q")])
        self.connect(inst, "SCE", self.pin_net[(after, "SCE")])
        output = self.pin_net[(inst, "Q")]
        self.connect(after, "SCD", output)
        self.report.append(f"cut {self.lost_net(after, 'SCD')} {after}/SCD to {output}")
        self.report.append(f"stitched {inst} {number} {before} {after} {self.um(cost):.1f}")
        members.insert(index + 1, inst)
        self.chains = chains

    def write_chains(self):
        with open(self.args.chains_out, "w") as handle:
            for number, members in self.chains.items():
                for name in members:
                    handle.write(f"{number} {escape(name)}\n")

    def prune(self):
        self.islands = []
        for name in sorted(self.lost):
            net = self.design.nets[name]
            graph = Graph(self.design, net)
            dropped = graph.prune()
            layers = graph.dropped_layers(dropped)
            if layers & HELD_LAYERS:
                raise SystemExit(f"m1 patch: cutting {name} would change {sorted(layers & HELD_LAYERS)}")
            if dropped:
                net.elements = graph.rebuild(dropped)
                net.changed = True
            self.report.append(f"pruned {name} {len(dropped)} pieces on {' '.join(sorted(layers)) or '-'}")
            if re.match(r"spare_\d+_low$", name):
                self.clear_pins(net)

    def clear_pins(self, net):
        """Cuts the tie wiring that runs over a used spare's pins, and notes the pieces to join again."""
        zones = []
        for inst, pin in self.lost[net.name]:
            for layer, x1, y1, x2, y2 in self.design.pin_shapes(inst, pin):
                zones.append((x1 - PIN_CLEARANCE, y1 - PIN_CLEARANCE, x2 + PIN_CLEARANCE, y2 + PIN_CLEARANCE))
        cuts = []
        elements = []
        for element in net.elements:
            if element.kind != "segment" or element.layer != "met1":
                elements.append(element)
                continue
            pieces = [element]
            for zone in zones:
                pieces = [part for piece in pieces for part in cut_segment(piece, zone, cuts)]
            elements.extend(pieces)
        if not cuts:
            return
        net.elements = elements
        net.changed = True
        graph = Graph(self.design, net)
        dropped = graph.prune()
        net.elements = graph.rebuild(dropped)
        graph = Graph(self.design, net)
        driver = [node for node, pins in graph.terminals.items()
                  if any(self.design.components[inst][0] == "sky130_fd_sc_hd__conb_1" for inst, pin in pins)]
        main, main_keys = graph.reach(driver)
        seen = set(main)
        for node in list(graph.node_edges):
            if node in seen:
                continue
            island, keys = graph.reach([node])
            seen |= island
            if not any(n in graph.terminals for n in island):
                continue
            gap = min(cuts, key=lambda c: min(distance(c, n[1:]) for n in island))
            self.islands.append((net.name, {k[0] for k in keys}, {k[0] for k in main_keys}, gap))
            self.report.append(f"rejoined {net.name} island of {sum(len(graph.terminals.get(n, ())) for n in island)} pins "
                               f"cut at {self.um(gap[0]):.2f} {self.um(gap[1]):.2f}")
        self.report.append(f"cleared {net.name} at {len(cuts)} places over used pins")

    def split(self, words):
        # split DRIVER/PIN @NEW NEW_DRIVER_ROLE/PIN OLD_LOAD_ROLE/PIN MOVED_LOAD/PIN...
        name = self.resolve(words[1])
        new_name = words[2][1:]
        source_role, source_pin = words[3].split("/")
        sink_role, sink_pin = words[4].split("/")
        moved = [tuple(unescape(item).rsplit("/", 1)) for item in words[5:]]
        net = self.design.nets[name]
        graph = Graph(self.design, net)
        driver = tuple(unescape(words[1]).rsplit("/", 1))
        start = [node for node, pins in graph.terminals.items() if driver in pins]
        targets = [[node for node, pins in graph.terminals.items() if load in pins] for load in moved]
        kept = [[node for node, pins in graph.terminals.items() if pin in pins] for pin in net.pins
                if pin not in moved and pin != driver]
        if not start or not all(targets):
            raise SystemExit(f"m1 patch: {name} has no wiring to its driver or to a moved load")
        shared = None
        for target in targets:
            keys = set(graph.path_keys(start[0], target[0]))
            shared = keys if shared is None else shared & keys
        for target in kept:
            if target:
                shared -= set(graph.path_keys(start[0], target[0]))
        point = self.centre(self.roles[source_role])
        best = None
        for key, layer, a, b in graph.segments():
            if key not in shared:
                continue
            spot = nearest_on(a, b, point, SPLIT_MARGIN)
            if spot is None:
                continue
            cost = distance(spot, point)
            if best is None or cost < best[0]:
                best = (cost, key, layer, spot)
        if best is None:
            raise SystemExit(f"m1 patch: {name} has no piece on met1 to met3 between its kept and moved loads")
        cost, key, layer, spot = best
        index = key[0]
        element = net.elements[index]
        (x1, y1), (x2, y2) = element.points
        gap = 2 * self.library.width(layer)
        if x1 == x2:
            step = (0, gap) if y2 > y1 else (0, -gap)
        else:
            step = (gap, 0) if x2 > x1 else (-gap, 0)
        first = Element("segment", layer, [(x1, y1), (spot[0] - step[0], spot[1] - step[1])], ext=(element.ext[0], None))
        second = Element("segment", layer, [(spot[0] + step[0], spot[1] + step[1]), (x2, y2)], ext=(None, element.ext[1]))
        net.elements[index:index + 1] = [first, second]
        graph = Graph(self.design, net)
        start = [node for node, pins in graph.terminals.items() if driver in pins]
        seen, keys = graph.reach(start)
        near = set(key[0] for key in keys)
        for node in seen:
            near |= set(graph.attached.get(node, []))
        far = [element for i, element in enumerate(net.elements) if i not in near]
        net.elements = [element for i, element in enumerate(net.elements) if i in near]
        net.changed = True
        reached = set()
        for node in seen:
            reached |= graph.terminals.get(node, set())
        for pin in moved:
            if pin in reached:
                raise SystemExit(f"m1 patch: the cut of {name} leaves {pin} on the driver's side")
        self.design.nets[new_name] = Net(new_name, [], "+ USE SIGNAL", far)
        self.design.nets[new_name].changed = True
        self.design.order.append(new_name)
        for inst, pin in moved:
            self.design.nets[name].pins.remove((inst, pin))
            self.design.nets[new_name].pins.append((inst, pin))
            self.pin_net[(inst, pin)] = new_name
        self.connect(self.roles[sink_role], sink_pin, name)
        self.connect(self.roles[source_role], source_pin, new_name)
        self.report.append(f"split {name} {layer} {self.um(spot[0]):.2f} {self.um(spot[1]):.2f} {new_name} {' '.join(i + '/' + p for i, p in moved)}")

    def nearest_shape(self, net, indices, centre):
        best = None
        for index in indices:
            for layer, x1, y1, x2, y2 in net.elements[index].shapes(self.library):
                if layer not in ("met1", "met2", "met3"):
                    continue
                spot = (int(min(max(centre[0], x1), x2)), int(min(max(centre[1], y1), y2)))
                cost = distance(spot, centre)
                if best is None or cost < best[0]:
                    best = (cost, layer, spot)
        return best

    def join_points(self):
        """Branches to route: new pins, and windows of old wiring that each branch may reach."""
        branches = []
        for name, pins in sorted(self.gained.items()):
            net = self.design.nets[name]
            old = [pin for pin in net.pins if pin not in pins]
            windows = []
            if net.elements:
                points = [self.design.pin_centre(inst, pin) for inst, pin in pins]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                best = self.nearest_shape(net, range(len(net.elements)), centre)
                if best is None:
                    raise SystemExit(f"m1 patch: {name} has no wiring on met1 to met3 to join")
                cost, layer, spot = best
                windows.append((set(range(len(net.elements))), spot))
                self.report.append(f"joined {name} {layer} {self.um(spot[0]):.2f} {self.um(spot[1]):.2f} "
                                   + " ".join(f"{inst}/{pin}" for inst, pin in pins) + f" {self.um(cost):.1f}")
            elif old:
                raise SystemExit(f"m1 patch: {name} has pins but no wiring")
            branches.append((name, pins, windows))
        by_net = defaultdict(list)
        for name, island, main, gap in self.islands:
            by_net[name].append((island, main, gap))
        for name, islands in by_net.items():
            net = self.design.nets[name]
            windows = []
            for island, main, gap in islands:
                cost, layer, spot = self.nearest_shape(net, island, gap)
                windows.append((island, spot))
            gaps = [gap for island, main, gap in islands]
            centre = (sum(g[0] for g in gaps) / len(gaps), sum(g[1] for g in gaps) / len(gaps))
            cost, layer, spot = self.nearest_shape(net, islands[0][1], centre)
            windows.append((islands[0][1], spot))
            branches.append((name, [], windows))
        return branches

    def write_scratch(self):
        design = self.design
        lines = design.lines
        start, end = design.sections["PINS"]
        by_net = defaultdict(list)
        for number, (name, pins, windows) in enumerate(self.joins):
            for window_number, (indices, spot) in enumerate(windows):
                box = (spot[0] - JOIN_WINDOW, spot[1] - JOIN_WINDOW, spot[0] + JOIN_WINDOW, spot[1] + JOIN_WINDOW)
                by_net[name].append((f"join_{number}_{window_number}", indices, box, spot))
        blockages = defaultdict(list)
        pin_shapes = defaultdict(list)
        for name, net in design.nets.items():
            windows = by_net.get(name, [])
            for index, element in enumerate(net.elements):
                for layer, x1, y1, x2, y2 in element.shapes(self.library):
                    box = (x1, y1, x2, y2)
                    parts = [box]
                    if layer in ("met1", "met2", "met3"):
                        for pin, indices, window, spot in windows:
                            if index not in indices:
                                continue
                            inside = (max(x1, window[0]), max(y1, window[1]), min(x2, window[2]), min(y2, window[3]))
                            if inside[0] < inside[2] and inside[1] < inside[3]:
                                pin_shapes[pin].append((layer,) + inside)
                            grown = (window[0] - HOLE_GAP, window[1] - HOLE_GAP, window[2] + HOLE_GAP, window[3] + HOLE_GAP)
                            parts = [piece for part in parts for piece in subtract(part, grown)]
                    blockages[layer].extend(parts)
        for port in design.ports.values():
            if port["rect"] and port["at"]:
                x, y, _ = port["at"]
                a, b, c, d = port["rect"]
                blockages[port["layer"]].append((x + a, y + b, x + c, y + d))
        pins = []
        for name, windows in by_net.items():
            for pin, indices, window, spot in windows:
                cx, cy = spot
                shapes = " ".join(f"+ LAYER {layer} ( {a - cx} {b - cy} ) ( {c - cx} {d - cy} )"
                                  for layer, a, b, c, d in pin_shapes[pin])
                if not shapes:
                    raise SystemExit(f"m1 patch: the window {pin} of {name} holds no wiring")
                pins.append(f"    - {pin} + NET m1_branch_{pin.split('_')[1]} + DIRECTION INOUT + USE SIGNAL\n"
                            f"      + PORT {shapes} + FIXED ( {cx} {cy} ) N ;")
        out = lines[:start]
        out.append(f"PINS {len(pins)} ;")
        out.extend(pins)
        out.append("END PINS")
        total = sum(len(boxes) for boxes in blockages.values())
        original = []
        following = [i for i in range(end, end + 3) if lines[i].startswith("BLOCKAGES")]
        if following:
            last = next(i for i in range(following[0], len(lines)) if lines[i].startswith("END BLOCKAGES"))
            original = lines[following[0] + 1:last]
        statements = sum(1 for line in original if line.strip().startswith("-"))
        out.append(f"BLOCKAGES {len(blockages) + statements} ;")
        out.extend(original)
        for layer, boxes in sorted(blockages.items()):
            body = "\n".join(f"    RECT ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} )" for b in boxes)
            out.append(f"    - LAYER {layer}\n{body} ;")
        out.append("END BLOCKAGES")
        special = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS"))
        special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
        out.extend(lines[special:special_end + 1])
        out.append(f"NETS {len(self.joins)} ;")
        mapping = []
        for number, (name, pins, windows) in enumerate(self.joins):
            terms = [f"( {escape(inst)} {pin} )" for inst, pin in pins]
            terms += [f"( PIN join_{number}_{window_number} )" for window_number in range(len(windows))]
            out.append(f"    - m1_branch_{number} {' '.join(terms)} + USE SIGNAL ;")
            mapping.append(f"m1_branch_{number} {escape(name)}")
        out.append("END NETS")
        out.append("END DESIGN")
        with open(self.args.scratch, "w") as handle:
            handle.write("\n".join(out) + "\n")
        with open(self.args.scratch + ".nets", "w") as handle:
            handle.write("\n".join(mapping) + "\n")
        print(f"m1 patch: scratch layout with {len(self.joins)} branches to route and {total} held shapes")


def cut_segment(element, zone, cuts):
    """The pieces of a straight wire outside zone, with a gap where it crosses."""
    (x1, y1), (x2, y2) = element.points
    horizontal = y1 == y2
    if horizontal and not (zone[1] <= y1 <= zone[3]):
        return [element]
    if not horizontal and not (zone[0] <= x1 <= zone[2]):
        return [element]
    low, high = (zone[0], zone[2]) if horizontal else (zone[1], zone[3])
    first, second = ((x1, x2) if horizontal else (y1, y2))
    start, end = min(first, second), max(first, second)
    if end < low or start > high:
        return [element]
    pieces = []
    def point(value):
        return (value, y1) if horizontal else (x1, value)
    begin_ext, end_ext = element.ext if first <= second else element.ext[::-1]
    if start < low - 100:
        pieces.append(Element("segment", element.layer, [point(start), point(low - 100)], ext=(begin_ext, None)))
    if end > high + 100:
        pieces.append(Element("segment", element.layer, [point(high + 100), point(end)], ext=(None, end_ext)))
    cuts.append(point((low + high) // 2))
    return pieces


def spots(a, b, point, margin, step=230):
    """Points of segment a-b at least margin from its ends, nearest to point first."""
    nearest = nearest_on(a, b, point, margin)
    if nearest is None:
        return []
    vertical = a[0] == b[0]
    low, high = sorted((a[1], b[1]) if vertical else (a[0], b[0]))
    centre = nearest[1] if vertical else nearest[0]
    found = [centre]
    offset = step
    while centre - offset >= low + margin or centre + offset <= high - margin:
        for value in (centre - offset, centre + offset):
            if low + margin <= value <= high - margin:
                found.append(value)
        offset += step
    return [(a[0], value) if vertical else (value, a[1]) for value in found]


def subtract(box, hole):
    if not (box[0] < hole[2] and hole[0] < box[2] and box[1] < hole[3] and hole[1] < box[3]):
        return [box]
    pieces = []
    if box[0] < hole[0]:
        pieces.append((box[0], box[1], hole[0], box[3]))
    if hole[2] < box[2]:
        pieces.append((hole[2], box[1], box[2], box[3]))
    if box[1] < hole[1]:
        pieces.append((max(box[0], hole[0]), box[1], min(box[2], hole[2]), hole[1]))
    if hole[3] < box[3]:
        pieces.append((max(box[0], hole[0]), hole[3], min(box[2], hole[2]), box[3]))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    Patch(parser.parse_args()).run()


if __name__ == "__main__":
    main()
