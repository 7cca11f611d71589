import math
import re
from collections import defaultdict

HELD_LAYERS = {"via3", "met4", "via4", "met5"}
ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = {"mcon": ("li1", "met1"), "via": ("met1", "met2"), "via2": ("met2", "met3"),
        "via3": ("met3", "met4"), "via4": ("met4", "met5")}


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", unescape(name))


class Library:
    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[index].startswith(" "):
                index = self.read_layer(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "VIA":
                index = self.read_via(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "MACRO":
                index = self.read_macro(lines, index, words[1])
            else:
                index += 1

    def read_layer(self, lines, index, name):
        layer = {"name": name}
        index += 1
        while lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words and words[0] in ("WIDTH", "PITCH", "OFFSET", "TYPE", "DIRECTION") and len(words) >= 2:
                layer.setdefault(words[0].lower(), words[1])
            index += 1
        self.layers[name] = layer
        return index + 1

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, lines, index, name):
        macro = {"size": (0, 0), "pins": {}}
        pin = None
        layer = None
        index += 1
        while lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if not words:
                index += 1
                continue
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 1
        self.macros[name] = macro
        return index + 1

    def width(self, layer):
        return round(float(self.layers[layer]["width"]) * 1000)

    def via_layers(self, name):
        return [shape[0] for shape in self.vias[name]]


def transform(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise ValueError(f"orientation {orient} of a standard cell is not handled")
    return (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def rect_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return dx + dy


class Element:
    def __init__(self, kind, layer, points, via=None, rect=None, ext=(None, None)):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.ext = ext

    def text(self):
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            first = f"( {x1} {y1}" + (f" {self.ext[0]}" if self.ext[0] is not None else "") + " )"
            second_x = "*" if x2 == x1 else str(x2)
            second_y = "*" if y2 == y1 else str(y2)
            second = f"( {second_x} {second_y}" + (f" {self.ext[1]}" if self.ext[1] is not None else "") + " )"
            return f"{self.layer} {first} {second}"
        x, y = self.points[0]
        if self.kind == "via":
            return f"{self.layer} ( {x} {y} ) {self.via}"
        return f"{self.layer} ( {x} {y} ) RECT ( {' '.join(str(value) for value in self.rect)} )"

    def shapes(self, library):
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            half = library.width(self.layer) // 2
            begin = half if self.ext[0] is None else self.ext[0]
            end = half if self.ext[1] is None else self.ext[1]
            if y1 == y2:
                low, high = (x1, x2) if x1 <= x2 else (x2, x1)
                ext_low, ext_high = (begin, end) if x1 <= x2 else (end, begin)
                return [(self.layer, low - ext_low, y1 - half, high + ext_high, y1 + half)]
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            ext_low, ext_high = (begin, end) if y1 <= y2 else (end, begin)
            return [(self.layer, x1 - half, low - ext_low, x1 + half, high + ext_high)]
        x, y = self.points[0]
        if self.kind == "via":
            return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in library.vias[self.via]]
        a, b, c, d = self.rect
        return [(self.layer, x + a, y + b, x + c, y + d)]

    def layers(self, library):
        return {shape[0] for shape in self.shapes(library)}


def parse_routing(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    elements = []
    last_kind = None
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            if token == "NEW" or token == "ROUTED" or token == "FIXED":
                layer = tokens[index + 1]
                last = None
                last_kind = None
                index += 2
                continue
            index += 1
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE"):
            index += 2
            continue
        if token == "(":
            if last is not None and last_kind == "via":
                raise ValueError("a path that goes on after a via is not handled")
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            if last is not None and last_kind == "point":
                elements.append(Element("segment", layer, [last, (x, y)], ext=(last_ext, ext)))
            last = (x, y)
            last_ext = ext
            last_kind = "point"
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            rect = tuple(int(value) for value in tokens[index + 2:close])
            elements.append(Element("patch", layer, [last], rect=rect))
            index = close + 1
            last_kind = "rect"
            continue
        if token == "VIRTUAL":
            raise ValueError("VIRTUAL wiring is not handled")
        if token == ";":
            break
        if last_kind == "via":
            raise ValueError("two vias in one path are not handled")
        elements.append(Element("via", layer, [last], via=token))
        last_kind = "via"
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise ValueError("rotated vias are not handled")
    return elements


class Net:
    def __init__(self, name, pins, attributes, elements, text=None):
        self.name = name
        self.pins = pins
        self.attributes = attributes
        self.elements = elements
        self.text = text
        self.changed = False

    def render(self):
        if not self.changed and self.text is not None:
            return self.text
        pins = " ".join(f"( {escape(inst) if inst != 'PIN' else inst} {pin} )" for inst, pin in self.pins)
        lines = [f"    - {escape(self.name)} {pins}" + (f" {self.attributes}" if self.attributes else "")]
        for index, element in enumerate(self.elements):
            lead = "      + ROUTED " if index == 0 else "      NEW "
            lines.append(lead + element.text())
        lines[-1] += " ;"
        return "\n".join(lines)


class Design:
    def __init__(self, path, library):
        self.library = library
        self.text = open(path).read()
        self.lines = self.text.split("\n")
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.order = []
        self.sections = {}
        self.parse()

    def parse(self):
        lines = self.lines
        index = 0
        while index < len(lines):
            line = lines[index]
            if line.startswith("COMPONENTS "):
                start = index
                index += 1
                while not lines[index].startswith("END COMPONENTS"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", lines[index])
                    if match:
                        self.components[unescape(match.group(1))] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
                    index += 1
                self.sections["COMPONENTS"] = (start, index)
            elif line.startswith("PINS "):
                start = index
                index += 1
                current = None
                while not lines[index].startswith("END PINS"):
                    text = lines[index]
                    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                    if match:
                        current = {"net": unescape(match.group(2)), "layer": None, "rect": None, "at": None}
                        self.ports[unescape(match.group(1))] = current
                    match = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match and current is not None:
                        current["layer"] = match.group(1)
                        current["rect"] = tuple(int(match.group(i)) for i in range(2, 6))
                    match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match and current is not None:
                        current["at"] = (int(match.group(2)), int(match.group(3)), match.group(4))
                    index += 1
                self.sections["PINS"] = (start, index)
            elif line.startswith("NETS "):
                start = index
                index += 1
                while not lines[index].startswith("END NETS"):
                    first = index
                    while not lines[index].rstrip().endswith(";"):
                        index += 1
                    self.add_net(lines[first:index + 1])
                    index += 1
                self.sections["NETS"] = (start, index)
            index += 1

    def add_net(self, lines):
        text = "\n".join(lines)
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", text)
        head = text[:match.start()] if match else text.rstrip().rstrip(";")
        routing = text[match.start():] if match else ""
        match = re.match(r"\s*-\s+(\S+)\s*(.*)$", head, re.S)
        name = unescape(match.group(1))
        rest = match.group(2)
        plus = rest.find("+")
        pin_text = rest if plus < 0 else rest[:plus]
        attributes = "" if plus < 0 else " ".join(rest[plus:].split())
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pin_text)]
        elements = parse_routing(routing) if routing.strip() else []
        self.nets[name] = Net(name, pins, attributes, elements, text)
        self.order.append(name)

    def pin_shapes(self, inst, pin):
        if inst == "PIN":
            port = self.ports[pin]
            x, y, _ = port["at"]
            a, b, c, d = port["rect"]
            return [(port["layer"], x + a, y + b, x + c, y + d)]
        master, x, y, orient = self.components[inst]
        macro = self.library.macros[master]
        return [(shape[0],) + transform(shape[1:], (x, y), orient, macro["size"])
                for shape in macro["pins"][pin]["shapes"]]

    def pin_centre(self, inst, pin):
        shapes = self.pin_shapes(inst, pin)
        xs = [(shape[1] + shape[3]) / 2 for shape in shapes]
        ys = [(shape[2] + shape[4]) / 2 for shape in shapes]
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    def net_of(self, inst, pin):
        for name, net in self.nets.items():
            if (inst, pin) in net.pins:
                return name
        return None

    def write(self, path, extra_nets=()):
        start, end = self.sections["NETS"]
        names = self.order + [net.name for net in extra_nets]
        nets = dict(self.nets)
        for net in extra_nets:
            nets[net.name] = net
        body = [f"NETS {len(names)} ;"] + [nets[name].render() for name in names]
        out = self.lines[:start] + body + self.lines[end:]
        with open(path, "w") as handle:
            handle.write("\n".join(out))


class Graph:
    """Point graph of one net's wiring: nodes are (layer, x, y), edges are pieces of elements."""

    def __init__(self, design, net):
        self.design = design
        self.net = net
        self.node_edges = defaultdict(set)
        self.edges = {}
        self.attached = defaultdict(list)
        points = defaultdict(set)
        for element in net.elements:
            if element.kind == "segment":
                for point in element.points:
                    points[element.layer].add(point)
            elif element.kind == "via":
                bottom, top = self.via_ends(element)
                points[bottom].add(element.points[0])
                points[top].add(element.points[0])
        for index, element in enumerate(net.elements):
            if element.kind == "segment" and element.points[0] != element.points[1]:
                (x1, y1), (x2, y2) = element.points
                inner = sorted(p for p in points[element.layer]
                               if (x1 == x2 == p[0] and min(y1, y2) <= p[1] <= max(y1, y2))
                               or (y1 == y2 == p[1] and min(x1, x2) <= p[0] <= max(x1, x2)))
                for piece in range(len(inner) - 1):
                    nodes = ((element.layer,) + inner[piece], (element.layer,) + inner[piece + 1])
                    self.add_edge((index, piece), nodes)
            elif element.kind == "via":
                bottom, top = self.via_ends(element)
                self.add_edge((index, 0), ((bottom,) + element.points[0], (top,) + element.points[0]))
            else:
                self.attached[(element.layer,) + element.points[0]].append(index)
        self.terminals = {}
        for inst, pin in net.pins:
            for shape in design.pin_shapes(inst, pin):
                for node in self.node_edges:
                    if shape[0] == node[0] and shape[1] <= node[1] <= shape[3] and shape[2] <= node[2] <= shape[4]:
                        self.terminals.setdefault(node, set()).add((inst, pin))

    def add_edge(self, key, nodes):
        self.edges[key] = nodes
        for node in nodes:
            self.node_edges[node].add(key)

    def via_ends(self, element):
        layers = [layer for layer in self.design.library.via_layers(element.via) if layer in ROUTING]
        order = sorted(set(layers), key=ROUTING.index)
        return order[0], order[-1]

    def pins_reached(self):
        found = set()
        for pins in self.terminals.values():
            found |= pins
        return found

    def prune(self, keep=()):
        """Drops the pieces that lead to no pin of the net (nor to a node in keep)."""
        dropped = set()
        degree = {node: len(keys) for node, keys in self.node_edges.items()}
        queue = [node for node, count in degree.items() if count == 1]
        while queue:
            node = queue.pop()
            if degree[node] != 1 or node in self.terminals or node in keep:
                continue
            key = next(k for k in self.node_edges[node] if k not in dropped)
            if any(other in self.terminals for other in self.edges[key]):
                continue
            dropped.add(key)
            for other in self.edges[key]:
                degree[other] -= 1
                if degree[other] == 1:
                    queue.append(other)
        return dropped

    def rebuild(self, dropped):
        """The element list without the dropped pieces."""
        elements = []
        for index, element in enumerate(self.net.elements):
            if element.kind == "segment" and element.points[0] != element.points[1]:
                pieces = sorted(piece for (i, piece) in self.edges if i == index)
                live = [piece for piece in pieces if (index, piece) not in dropped]
                if len(live) == len(pieces):
                    elements.append(element)
                    continue
                runs = []
                for piece in live:
                    if runs and runs[-1][1] == piece - 1:
                        runs[-1][1] = piece
                    else:
                        runs.append([piece, piece])
                last = pieces[-1]
                for first, final in runs:
                    a = self.edges[(index, first)][0][1:]
                    b = self.edges[(index, final)][1][1:]
                    begin_ext = self.end_ext(element, a)
                    end_ext = self.end_ext(element, b)
                    elements.append(Element("segment", element.layer, [a, b], ext=(begin_ext, end_ext)))
            elif element.kind == "via":
                if (index, 0) not in dropped:
                    elements.append(element)
            else:
                node = (element.layer,) + element.points[0]
                if any(key not in dropped for key in self.node_edges.get(node, ())):
                    elements.append(element)
        return elements

    @staticmethod
    def end_ext(element, point):
        if point == element.points[0]:
            return element.ext[0]
        if point == element.points[1]:
            return element.ext[1]
        return None

    def dropped_layers(self, dropped):
        layers = set()
        for index, piece in dropped:
            element = self.net.elements[index]
            layers |= element.layers(self.design.library)
        return layers

    def reach(self, start_nodes, blocked=()):
        seen = set(start_nodes)
        keys = set()
        stack = list(start_nodes)
        while stack:
            node = stack.pop()
            for key in self.node_edges[node]:
                if key in blocked:
                    continue
                keys.add(key)
                for other in self.edges[key]:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
        return seen, keys

    def path_keys(self, source, target):
        previous = {source: None}
        stack = [source]
        while stack:
            node = stack.pop()
            if node == target:
                break
            for key in self.node_edges[node]:
                for other in self.edges[key]:
                    if other not in previous:
                        previous[other] = (node, key)
                        stack.append(other)
        if target not in previous:
            return None
        keys = []
        node = target
        while previous[node] is not None:
            node, key = previous[node]
            keys.append(key)
        return keys

    def segments(self, layers=("met1", "met2", "met3")):
        """(key, layer, a, b) for every straight piece on the given layers."""
        for key, nodes in self.edges.items():
            element = self.net.elements[key[0]]
            if element.kind == "segment" and element.layer in layers:
                yield key, element.layer, nodes[0][1:], nodes[1][1:]


def nearest_on(a, b, point, margin):
    """The point of segment a-b nearest to point, at least margin from both ends, or None."""
    (x1, y1), (x2, y2) = a, b
    if x1 == x2:
        low, high = sorted((y1, y2))
        if high - low < 2 * margin:
            return None
        y = min(max(point[1], low + margin), high - margin)
        return (x1, int(round(y / 5.0)) * 5)
    low, high = sorted((x1, x2))
    if high - low < 2 * margin:
        return None
    x = min(max(point[0], low + margin), high - margin)
    return (int(round(x / 5.0)) * 5, y1)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def joined_pins(design, net):
    """Pins of the net in the largest piece of its wiring, by overlap of shapes on each layer."""
    library = design.library
    shapes = [element.shapes(library) for element in net.elements]
    parent = list(range(len(shapes) + len(net.pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(a, b):
        parent[find(a)] = find(b)

    buckets = defaultdict(list)
    for index, group in enumerate(shapes):
        for shape in group:
            for gx in range(shape[1] // 5000, shape[3] // 5000 + 1):
                for gy in range(shape[2] // 5000, shape[4] // 5000 + 1):
                    buckets[(shape[0], gx, gy)].append((index, shape))
    for pin_index, (inst, pin) in enumerate(net.pins):
        item = len(shapes) + pin_index
        for shape in design.pin_shapes(inst, pin):
            for gx in range(shape[1] // 5000, shape[3] // 5000 + 1):
                for gy in range(shape[2] // 5000, shape[4] // 5000 + 1):
                    buckets[(shape[0], gx, gy)].append((item, shape))
    for entries in buckets.values():
        for i in range(len(entries)):
            for j in range(i + 1, len(entries)):
                a, b = entries[i], entries[j]
                if find(a[0]) != find(b[0]) and touches(a[1][1:], b[1][1:]):
                    union(a[0], b[0])
    groups = defaultdict(list)
    for pin_index, pin in enumerate(net.pins):
        groups[find(len(shapes) + pin_index)].append(pin)
    return sorted(groups.values(), key=len, reverse=True)
