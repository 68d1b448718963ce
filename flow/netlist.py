"""Gate netlist, LEF and DEF reading for the floorplan and layout scripts: flattened instances, their nets, LEF cell
data, and a placed or routed DEF."""

import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[{}(),;:.\[\]=]|\S")


class LefCell:
    def __init__(self, name, width, height, kind):
        self.name = name
        self.width = width
        self.height = height
        self.kind = kind
        self.pins = {}
        self.pin_boxes = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size or name in cells:
                continue
            cell = LefCell(name, float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                cell.pins[pin.group(1)] = ((direction.group(1) if direction else "INPUT").lower(),
                                           (use.group(1) if use else "SIGNAL").upper())
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    cell.pin_boxes[pin.group(1)] = tuple(float(v) for v in rect.groups())
            cells[name] = cell
    return cells


def bits(width):
    if not width:
        return [None]
    msb, lsb = (int(v) for v in width.strip("[] ").split(":"))
    return list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []


def parse_connection(tokens, index, widths):
    """Read a net expression from tokens[index:]; return (list of bit nets MSB first, next index)."""
    nets = []
    token = tokens[index]
    if token == "{":
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = parse_connection(tokens, index, widths)
            nets += part
        return nets, index + 1
    if token == ")":
        return [], index
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        count = int(token.split("'")[0])
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]) if not re.search("[xXzZ]", digits) else 0
        return [f"1'b{(value >> bit) & 1}" for bit in range(count - 1, -1, -1)], index + 1
    name = clean(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        stop = tokens.index("]", index)
        select = "".join(tokens[index + 1:stop])
        index = stop + 1
        if ":" in select:
            return [f"{name}[{b}]" for b in bits(select)], index
        return [f"{name}[{select}]"], index
    if "[" in name:
        return [name], index
    width = widths.get(name)
    if width:
        return [f"{name}[{b}]" for b in bits(width)], index
    return [name], index


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        module = Module(clean(match.group(1)))
        body = match.group(2)
        statements = body.split(";")
        for statement in statements[1:]:
            declaration = re.match(r"\s*(input|output|inout|wire)\b\s*(?:wire\s+|reg\s+)?(\[[^\]]+\])?\s*(.*)$",
                                   statement, re.S)
            if declaration:
                kind, width, names = declaration.groups()
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    if width:
                        module.widths[name] = width
                    if kind != "wire":
                        module.ports.append((name, kind))
                continue
            if re.match(r"\s*(assign|endmodule|$)", statement):
                if re.match(r"\s*assign", statement):
                    sys.exit(f"netlist: assign statements are not supported ({statement.strip()[:60]})")
                continue
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[2] != "(":
                if len(tokens) > 3 and tokens[1] == "#":
                    sys.exit(f"netlist: parameterized instance in {module.name}")
                continue
            cell, name = clean(tokens[0]), clean(tokens[1])
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    assert tokens[index + 2] == "(", statement[:80]
                    nets, index = parse_connection(tokens, index + 3, module.widths)
                    pins[pin] = nets
                    while tokens[index] != ")":
                        index += 1
                index += 1
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


class Netlist:
    """Flat view: instances as (name, cell, {pin bit: net}), port bits with their directions."""

    def __init__(self, path, top, lef):
        self.modules = read_modules(path)
        if top not in self.modules:
            sys.exit(f"netlist: module {top} not in {path}")
        self.lef = lef
        self.ports = []
        self.instances = []
        top_module = self.modules[top]
        for name, direction in top_module.ports:
            for bit in bits(top_module.widths.get(name)):
                self.ports.append((name if bit is None else f"{name}[{bit}]", direction))
        self._flatten(top_module, "", {})

    def _pin_bits(self, cell, pin, count):
        if cell in self.lef:
            names = [p for p in self.lef[cell].pins if p == pin or re.fullmatch(re.escape(pin) + r"\[\d+\]", p)]
            if len(names) == 1 and names[0] == pin:
                return [pin]
            indexed = sorted(names, key=lambda p: -int(p.rsplit("[", 1)[1][:-1]))
            if len(indexed) == count:
                return indexed
        if count == 1:
            return [pin]
        return [f"{pin}[{b}]" for b in range(count - 1, -1, -1)]

    def _flatten(self, module, prefix, mapping):
        def net_of(net):
            if net.startswith("1'b"):
                return net
            if net in mapping:
                return mapping[net]
            return prefix + net

        for cell, name, pins in module.instances:
            full = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, nets in pins.items():
                    width = child.widths.get(pin)
                    names = [pin] if not width else [f"{pin}[{b}]" for b in bits(width)]
                    for bit_name, net in zip(names, nets):
                        child_map[bit_name] = net_of(net)
                self._flatten(child, full + "/", child_map)
                continue
            connections = {}
            for pin, nets in pins.items():
                for bit_name, net in zip(self._pin_bits(cell, pin, len(nets)), nets):
                    connections[bit_name] = net_of(net)
            self.instances.append((full, cell, connections))


class Def:
    def __init__(self, path, wires=False):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(v / self.units for v in die)
        self.rows = []
        self.row_orients = []
        self.sites = set()
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            self.row_orients.append(orient)
            self.sites.add(site)
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else "N",
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
            shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            box = None
            if place and shape:
                x, y = int(place.group(2)), int(place.group(3))
                x0, y0, x1, y1 = (int(v) for v in shape.groups())
                if place.group(4) in ("S", "FS", "N", "FN"):
                    corners = [(x + x0, y + y0), (x + x1, y + y1)] if place.group(4) in ("N", "FN") else [(x - x0, y - y0), (x - x1, y - y1)]
                else:
                    corners = [(x + y0, y + x0), (x + y1, y + x1)]
                box = tuple(v / self.units for v in (min(c[0] for c in corners), min(c[1] for c in corners),
                                                   max(c[0] for c in corners), max(c[1] for c in corners)))
            self.pins[name] = {
                "net": net,
                "layers": layers,
                "box": box,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        self.net_layers = {}
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            head = rest.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", rest))
        self.special_layers = {}
        self.special_use = {}
        for statement in self.section(text, "SPECIALNETS"):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", rest))
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            self.special_use[name] = use.group(1) if use else ""
        self.pin_nets = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_nets[(inst, pin)] = net

        # placement blockages in um; routing blockages are not read
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            match = re.match(r"-\s+PLACEMENT\b(.*)", statement, re.S)
            if not match:
                continue
            soft = bool(re.search(r"\+\s+(SOFT|PARTIAL)\b", match.group(1)))
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)):
                x0, y0, x1, y1 = (int(v) / self.units for v in rect.groups())
                self.blockages.append({"box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "soft": soft})

        self.wires = {}
        if wires:
            for statement in self.section(text, "NETS"):
                match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
                if match:
                    self.wires[match.group(1)] = routing(match.group(2))

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip()]


def routing(text):
    """Wiring of one DEF net in database units: segments as (layer, x0, y0, x1, y1), a lone point or patch as a
    segment of no length, and vias as (name, layer, x, y) where layer is the one the via is written on."""
    segments = []
    vias = []
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index)
            elif token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                if len(values) >= 2:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    if points:
                        start = points[-1]
                        segments.append((layer, min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
                    points.append((x, y))
            elif token in ("TAPERRULE", "MASK", "STYLE", "SHAPE"):
                index += 1
            elif token == "+":
                break
            elif token != "TAPER" and points and re.match(r"[A-Za-z]", token):
                vias.append((token, layer, points[-1][0], points[-1][1]))
            index += 1
        if len(points) == 1:
            segments.append((layer, *points[0], *points[0]))
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    return {"segments": segments, "vias": vias, "use": use.group(1) if use else "SIGNAL"}


def placed_box(component, cell):
    """Outline of a placed DEF component in um, from its LEF cell and orientation."""
    w, h = (cell.height, cell.width) if component["orient"] in ("W", "E", "FW", "FE") else (cell.width, cell.height)
    return (component["x"], component["y"], component["x"] + w, component["y"] + h)


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area
