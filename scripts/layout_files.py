# LEF and DEF readers for the floorplan and scan checks
import gzip
import re


class LayoutError(Exception):
    pass


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")


def tokens(text):
    text = re.sub(r'"[^"]*"', '"text"', text)
    text = re.sub(r"#[^\n]*", "", text)
    for word in text.split():
        if len(word) > 1 and word.endswith(";") and not word.endswith("\\;"):
            yield word[:-1]
            yield ";"
        else:
            yield word


def unescape(name):
    return name.replace("\\", "")


SKIPPED_SECTIONS = {"NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SLOTS",
                    "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.x2 = min(x1, x2), max(x1, x2)
        self.y1, self.y2 = min(y1, y2), max(y1, y2)

    def width(self):
        return self.x2 - self.x1

    def height(self):
        return self.y2 - self.y1

    def area(self):
        return self.width() * self.height()

    def grown(self, dx, dy):
        return Box(self.x1 - dx, self.y1 - dy, self.x2 + dx, self.y2 + dy)

    def clipped(self, other):
        return Box(max(self.x1, other.x1), max(self.y1, other.y1),
                   min(self.x2, other.x2), min(self.y2, other.y2))

    def overlaps(self, other):
        return self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2

    def inside(self, other):
        return self.x1 >= other.x1 and self.y1 >= other.y1 and self.x2 <= other.x2 and self.y2 <= other.y2

    def __repr__(self):
        return f"({self.x1:.3f} {self.y1:.3f}) ({self.x2:.3f} {self.y2:.3f})"


def union_area(boxes):
    boxes = [box for box in boxes if box.width() > 0 and box.height() > 0]
    xs = sorted({value for box in boxes for value in (box.x1, box.x2)})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box.y1, box.y2) for box in boxes if box.x1 <= left and box.x2 >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# a rectangle of a width x height master as placed at x, y with the given orientation
def transform(box, orient, width, height, x, y):
    corners = [(box.x1, box.y1), (box.x2, box.y2)]
    placed = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "FE":
            qx, qy = py, px
        elif orient == "FW":
            qx, qy = height - py, width - px
        else:
            raise LayoutError(f"unknown orientation {orient}")
        placed.append((x + qx, y + qy))
    return Box(placed[0][0], placed[0][1], placed[1][0], placed[1][1])


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")


class Library:
    def __init__(self):
        self.units = 1000
        self.layers = []
        self.directions = {}
        self.vias = {}
        self.sites = {}
        self.masters = {}

    def layer_index(self, name):
        if name not in self.layers:
            raise LayoutError(f"routing layer {name} is not in the technology LEF")
        return self.layers.index(name)

    def read(self, path):
        words = list(tokens(read_text(path)))
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER" and index + 2 < len(words) and words[index + 2] != ";":
                index = self._layer(words, index + 1)
            elif word == "VIA" and index + 1 < len(words):
                index = self._via(words, index + 1)
            elif word == "MACRO" and index + 1 < len(words):
                index = self._macro(words, index + 1)
            elif word == "SITE" and index + 1 < len(words) and words[index + 2] != ";":
                index = self._site(words, index + 1)
            elif word == "PROPERTYDEFINITIONS":
                index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
            elif word == "DATABASE" and words[index + 1] == "MICRONS":
                self.units = int(float(words[index + 2]))
                index += 3
            else:
                index += 1

    def _layer(self, words, index):
        name = words[index]
        end = words.index("END", index)
        while words[end + 1] != name:
            end = words.index("END", end + 1)
        body = words[index + 1:end]
        if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING":
            self.layers.append(name)
            if "DIRECTION" in body:
                self.directions[name] = body[body.index("DIRECTION") + 1]
        return end + 2

    def _via(self, words, index):
        name = words[index]
        end = index + 1
        layers = []
        while end < len(words) and not (words[end] == "END" and words[end + 1] == name):
            if words[end] == "LAYER":
                layers.append(words[end + 1])
            end += 1
        self.vias[name] = layers
        return end + 2

    def _site(self, words, index):
        name = words[index]
        end = words.index("END", index)
        body = words[index + 1:end]
        if "SIZE" in body:
            at = body.index("SIZE")
            self.sites[name] = (float(body[at + 1]), float(body[at + 3]))
        return end + 2

    def _macro(self, words, index):
        master = Master(words[index])
        index += 1
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == master.name:
                break
            if word == "CLASS":
                end = words.index(";", index)
                master.kind = " ".join(words[index + 1:end])
                index = end
            elif word == "SIZE":
                master.width = float(words[index + 1])
                master.height = float(words[index + 3])
                index += 4
            elif word == "PIN":
                index = self._pin(master, words, index + 1)
                continue
            elif word == "OBS":
                while words[index] != "END":
                    index += 1
            index += 1
        self.masters[master.name] = master
        return index + 2

    def _pin(self, master, words, index):
        pin = Pin(words[index])
        index += 1
        layer = None
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == pin.name:
                break
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                values = [float(value) for value in words[index + 1:index + 5]]
                pin.shapes.append((layer, Box(*values)))
                index += 4
            index += 1
        master.pins[pin.name] = pin
        return index + 2


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.box = None


class PortShape:
    def __init__(self, layer, box):
        self.layer = layer
        self.box = box


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.ports = []
        self.layers = set()
        self.use = "SIGNAL"


class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.name = ""
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        self.special = {}
        self.vias = {}
        self.sections = set()
        self._read(path)

    def _read(self, path):
        words = list(tokens(read_text(path)))
        index = 0
        handlers = {
            "COMPONENTS": self._components,
            "PINS": self._pins,
            "BLOCKAGES": self._blockages,
            "NETS": self._nets,
            "SPECIALNETS": self._special_nets,
            "VIAS": self._vias,
        }
        while index < len(words):
            word = words[index]
            if word == "END" and words[index + 1] == "DESIGN":
                self.sections.add("END")
                break
            if word in handlers and words[index + 2] == ";":
                self.sections.add(word)
                index = handlers[word](words, index + 3)
                continue
            if word in SKIPPED_SECTIONS:
                index = self._skip(words, index, word)
                continue
            end = self._statement_end(words, index)
            statement = words[index:end]
            if word == "DESIGN":
                self.name = statement[1]
            elif word == "UNITS":
                self.units = int(statement[3])
            elif word == "DIEAREA":
                values = [float(value) / self.units for value in statement if self._number(value)]
                if len(values) != 4:
                    raise LayoutError("DIEAREA is not a rectangle")
                self.die = Box(*values)
                self.sections.add("DIEAREA")
            elif word == "ROW":
                x, y = float(statement[3]), float(statement[4])
                count_x, count_y = int(statement[7]), int(statement[9])
                step_x = float(statement[11])
                self.rows.append((statement[2], x / self.units, y / self.units,
                                  count_x * step_x / self.units, count_y))
            elif word == "TRACKS":
                axis = statement[1]
                start, count, step = float(statement[2]), int(statement[4]), float(statement[6])
                layers = statement[statement.index("LAYER") + 1:]
                for layer in layers:
                    self.tracks.append((layer, axis, start / self.units, count, step / self.units))
            index = end + 1

    @staticmethod
    def _skip(words, index, section):
        for at in range(index + 1, len(words) - 1):
            if words[at] == "END" and words[at + 1] == section:
                return at + 2
        raise LayoutError(f"{section} has no END")

    @staticmethod
    def _number(value):
        try:
            float(value)
            return True
        except ValueError:
            return False

    @staticmethod
    def _statement_end(words, index):
        try:
            return words.index(";", index)
        except ValueError:
            raise LayoutError(f"statement {words[index]} has no end")

    def _entries(self, words, index, section):
        entries = []
        while index < len(words) and not (words[index] == "END" and words[index + 1] == section):
            if words[index] != "-":
                raise LayoutError(f"unexpected '{words[index]}' in {section}")
            end = self._statement_end(words, index)
            entries.append(words[index + 1:end])
            index = end + 1
        if index >= len(words):
            raise LayoutError(f"{section} has no END")
        return entries, index + 2

    def _point(self, words, at):
        return float(words[at + 1]) / self.units, float(words[at + 2]) / self.units

    def _components(self, words, index):
        entries, index = self._entries(words, index, "COMPONENTS")
        for entry in entries:
            component = Component(unescape(entry[0]), entry[1])
            for at, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and entry[at - 1] == "+":
                    component.status = word
                    if word != "UNPLACED":
                        component.x, component.y = self._point(entry, at + 1)
                        component.orient = entry[at + 5]
            master = self.library.masters.get(component.master)
            if master is None:
                raise LayoutError(f"{component.name}: master {component.master} is in no LEF")
            if component.status and component.status != "UNPLACED":
                swap = component.orient in ("E", "W", "FE", "FW")
                width = master.height if swap else master.width
                height = master.width if swap else master.height
                component.box = Box(component.x, component.y, component.x + width, component.y + height)
            self.components[component.name] = component
        return index

    def _pins(self, words, index):
        entries, index = self._entries(words, index, "PINS")
        for entry in entries:
            port = Port(unescape(entry[0]))
            shapes = []
            layer = None
            at = 1
            while at < len(entry):
                word = entry[at]
                if word == "NET":
                    port.net = unescape(entry[at + 1])
                elif word == "DIRECTION":
                    port.direction = entry[at + 1]
                elif word == "USE":
                    port.use = entry[at + 1]
                elif word == "LAYER":
                    layer = entry[at + 1]
                    first = self._point(entry, at + 2)
                    second = self._point(entry, at + 6)
                    shapes.append([layer, Box(first[0], first[1], second[0], second[1]), None])
                    at += 9
                    continue
                elif word in ("PLACED", "FIXED", "COVER") and entry[at - 1] == "+":
                    x, y = self._point(entry, at + 1)
                    orient = entry[at + 5]
                    for shape in shapes:
                        if shape[2] is None:
                            shape[2] = (x, y, orient)
                at += 1
            for layer, box, place in shapes:
                if place is None:
                    raise LayoutError(f"pin {port.name} is not placed")
                x, y, orient = place
                port.shapes.append(PortShape(layer, transform(box, orient, 0.0, 0.0, x, y)))
            self.ports[port.name] = port
        return index

    def _blockages(self, words, index):
        entries, index = self._entries(words, index, "BLOCKAGES")
        for entry in entries:
            kind = entry[0]
            layer = entry[1] if kind == "LAYER" else None
            soft = "SOFT" in entry or "PARTIAL" in entry
            at = 0
            while at < len(entry):
                if entry[at] == "RECT":
                    first = self._point(entry, at + 1)
                    second = self._point(entry, at + 5)
                    self.blockages.append((kind, layer, soft, Box(first[0], first[1], second[0], second[1])))
                    at += 9
                    continue
                if entry[at] == "POLYGON":
                    raise LayoutError("polygon blockages are not read")
                at += 1
        return index

    def _vias(self, words, index):
        entries, index = self._entries(words, index, "VIAS")
        for entry in entries:
            layers = []
            if "LAYERS" in entry:
                at = entry.index("LAYERS")
                layers = entry[at + 1:at + 4]
            for at, word in enumerate(entry):
                if word in ("RECT", "POLYGON") and entry[at - 1] == "+":
                    layers.append(entry[at + 1])
            self.vias[entry[0]] = layers
        return index

    def _wire_layers(self, entry, net):
        for at, word in enumerate(entry):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(entry):
                net.layers.add(entry[at + 1])
            elif word not in ("(", ")", "*") and at > 0 and entry[at - 1] == ")":
                layers = self.vias.get(word) or self.library.vias.get(word)
                if layers:
                    net.layers.update(layers)

    def _nets(self, words, index):
        entries, index = self._entries(words, index, "NETS")
        for entry in entries:
            net = Net(unescape(entry[0]))
            at = 1
            while at < len(entry) and entry[at] == "(":
                instance, pin = unescape(entry[at + 1]), unescape(entry[at + 2])
                if instance == "PIN":
                    net.ports.append(pin)
                else:
                    net.connections.append((instance, pin))
                at += 4 if entry[at + 3] == ")" else 5
            if "USE" in entry:
                net.use = entry[entry.index("USE") + 1]
            self._wire_layers(entry, net)
            self.nets[net.name] = net
        return index

    # special wires as (layer, box), each path widened by half its width
    def _special_nets(self, words, index):
        entries, index = self._entries(words, index, "SPECIALNETS")
        for entry in entries:
            name = unescape(entry[0])
            shapes = []
            at = 1
            layer = None
            width = 0.0
            points = []

            def flush():
                if layer is not None and len(points) >= 2:
                    half = width / 2
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        shapes.append((layer, Box(x1, y1, x2, y2).grown(half if x1 == x2 else 0, half if y1 == y2 else 0)))

            while at < len(entry):
                word = entry[at]
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                    flush()
                    layer = entry[at + 1]
                    width = float(entry[at + 2]) / self.units
                    points = []
                    at += 3
                    continue
                if word == "RECT" and entry[at - 1] == "+":
                    first = self._point(entry, at + 2)
                    second = self._point(entry, at + 6)
                    shapes.append((entry[at + 1], Box(first[0], first[1], second[0], second[1])))
                    at += 10
                    continue
                if word == "(" and layer is not None:
                    x = entry[at + 1]
                    y = entry[at + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    px = last[0] if x == "*" else float(x) / self.units
                    py = last[1] if y == "*" else float(y) / self.units
                    points.append((px, py))
                    at += 4 if entry[at + 3] == ")" else 5
                    continue
                at += 1
            flush()
            self.special[name] = shapes
        return index

    # The DEF holds no core area, and rows are cut around the macros. The core is taken as the rows'
    # extent, and on a side that no row reaches, as the die less the margin that the rows leave.
    def core(self):
        if not self.rows:
            raise LayoutError("no ROW statements, so the core is unknown")
        if self.die is None:
            raise LayoutError("no DIEAREA")
        heights = set()
        for row in self.rows:
            if row[0] not in self.library.sites:
                raise LayoutError(f"site {row[0]} is in no LEF")
            heights.add(self.library.sites[row[0]][1])
        height = max(heights)
        x1 = min(row[1] for row in self.rows)
        y1 = min(row[2] for row in self.rows)
        x2 = max(row[1] + row[3] for row in self.rows)
        y2 = max(row[2] + row[4] * height for row in self.rows)
        margin = min(y1 - self.die.y1, self.die.y2 - y2, x1 - self.die.x1, self.die.x2 - x2)
        return Box(self.die.x1 + margin, self.die.y1 + margin, self.die.x2 - margin, self.die.y2 - margin)
