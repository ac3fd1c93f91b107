import re
from dataclasses import dataclass, field
from pathlib import Path

WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
POINT = re.compile(r"^-?\d+$")


class DefError(Exception):
    pass


@dataclass
class Via:
    name: str
    bottom: str
    cut: str
    top: str
    cuts: int
    width: int = 0                         # cut array, dbu
    height: int = 0


@dataclass
class Wire:
    layer: str
    box: tuple                             # x1, y1, x2, y2 in dbu
    width: int
    instance: str = ""                     # pin metal of this cell


@dataclass
class Supply:
    units: int = 0
    die: list = field(default_factory=list)
    vias: dict = field(default_factory=dict)
    wires: dict = field(default_factory=dict)
    placed: dict = field(default_factory=dict)   # net: [(via name, x, y)]
    pins: dict = field(default_factory=dict)     # net: {pin name, or (instance, pin)}
    components: list = field(default_factory=list)   # (instance, master, x, y, orientation)

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def inside_die(self, x, y):
        # Even-odd rule, with points on an edge counted inside.
        inside = False
        count = len(self.die)
        for index in range(count):
            (x1, y1), (x2, y2) = self.die[index], self.die[(index + 1) % count]
            if x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2):
                return True
            if y1 == y2 == y and min(x1, x2) <= x <= max(x1, x2):
                return True
            if (y1 > y) != (y2 > y):
                crossing = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
                if crossing > x:
                    inside = not inside
        return inside


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def statements(lines):
    words = []
    for line in lines:
        for word in tokens_of(line):
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise DefError(f"statement without ';': {' '.join(words[:8])}")


# SECTIONS

def read(path, nets=("VDD", "VSS"), components=False):
    supply = Supply()
    section, body = None, []
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section:
                if line.startswith("END " + section):
                    if section == "VIAS":
                        read_vias(supply, body)
                    elif section == "COMPONENTS":
                        read_components(supply, body)
                    else:
                        read_special_nets(supply, body, nets)
                        break
                    section, body = None, []
                else:
                    body.append(line)
            elif head == "UNITS":
                supply.units = int(line.split()[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in tokens_of(line)[1:] if POINT.match(word)]
                supply.die = list(zip(numbers[0::2], numbers[1::2]))
            elif head in ("VIAS", "SPECIALNETS") or (head == "COMPONENTS" and components):
                section = head
            elif head in ("NETS", "END") and line.startswith(("NETS", "END DESIGN")):
                break
    if not supply.units or len(supply.die) < 2:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if len(supply.die) == 2:
        (x1, y1), (x2, y2) = supply.die
        supply.die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    missing = [net for net in nets if not supply.wires.get(net)]
    if missing:
        raise DefError(f"{path}: no special wires on {', '.join(missing)}")
    return supply


def read_vias(supply, lines):
    for words in statements(lines):
        if not words or words[0] != "-":
            raise DefError(f"VIAS: cannot read {' '.join(words[:8])}")
        name, options = words[1], {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"VIAS {name}: cannot read {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                if words[index + 1] == "+":          # + MASK n
                    index += 3
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (2, 3, 6, 7))
                rects.append((layer, (x1, y1, x2, y2)))
                index += 9
            elif key == "POLYGON" or key == "PATTERN":
                raise DefError(f"VIAS {name}: {key} is not read")
            else:
                end = index
                while end < len(words) and words[end] != "+":
                    end += 1
                options[key] = words[index:end]
                index = end
        if "LAYERS" in options:
            bottom, cut, top = options["LAYERS"]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            supply.vias[name] = Via(name, bottom, cut, top, rows * columns,
                                    columns * cut_x + (columns - 1) * space_x,
                                    rows * cut_y + (rows - 1) * space_y)
        elif rects:
            supply.vias[name] = via_from_rects(name, rects)


def via_from_rects(name, rects):
    layers = list(dict.fromkeys(layer for layer, _ in rects))
    if len(layers) != 3:
        raise DefError(f"via {name}: expected three layers, found {layers}")
    cut_boxes = [box for layer, box in rects if layer == layers[1]]
    width = max(box[2] for box in cut_boxes) - min(box[0] for box in cut_boxes)
    height = max(box[3] for box in cut_boxes) - min(box[1] for box in cut_boxes)
    return Via(name, layers[0], layers[1], layers[2], len(cut_boxes), width, height)


def read_lef_vias(path):
    """Fixed vias of a technology LEF, for special wires that name them."""
    vias, name, rects, layer = {}, None, [], None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name, rects = words[1], []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            rects.append((layer, (x1, y1, x2, y2)))
        elif name and words[0] == "END" and words[1:2] == [name]:
            if rects:
                vias[name] = via_from_rects(name, rects)
            name = None
    return vias


def read_components(supply, lines):
    for words in statements(lines):
        if words[:1] == ["COMPONENTS"]:
            continue
        if words[:1] != ["-"]:
            raise DefError(f"COMPONENTS: cannot read {' '.join(words[:8])}")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                supply.components.append((words[1], words[2], x, y, words[index + 5]))
                break


def read_special_nets(supply, lines, nets):
    for words in statements(lines):
        if words[:1] == ["SPECIALNETS"]:
            continue
        if words[:1] != ["-"]:
            raise DefError(f"SPECIALNETS: cannot read {' '.join(words[:8])}")
        if words[1] in nets:
            pins = supply.pins.setdefault(words[1], set())
            index = 2
            while index < len(words) and words[index] == "(":
                instance, pin = words[index + 1], words[index + 2]
                if instance != "PIN":
                    pins.add(pin if instance == "*" else (instance, pin))
                index = words.index(")", index) + 1
            wires, placed = read_net(words)
            supply.wires.setdefault(words[1], []).extend(wires)
            supply.placed.setdefault(words[1], []).extend(placed)


# SPECIAL NET

def read_net(words):
    net, wires, placed = words[1], [], []
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in WIRE_STARTS:
            index += 1
            word = words[index]
        if word in WIRE_STARTS:
            if word == "SHIELD":
                index += 1
            index = read_path(words, index + 1, net, wires, placed)
        elif word == "+" and words[index + 1] == "RECT":
            layer = words[index + 2]
            x1, y1, x2, y2 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            wires.append(Wire(layer, box, min(box[2] - box[0], box[3] - box[1])))
            index += 11
        elif word == "+" and words[index + 1] == "POLYGON":
            raise DefError(f"{net}: POLYGON shapes are not read")
        elif word == "+" and words[index + 1] == "VIA":
            index += 3
            name = words[index - 1]
            if words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            while index < len(words) and words[index] == "(":
                placed.append((name, int(words[index + 1]), int(words[index + 2])))
                index += 4
        elif word == "+":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise DefError(f"{net}: cannot read '{word}' in SPECIALNETS")
    return wires, placed


def read_path(words, index, net, wires, placed):
    layer, width = words[index], int(words[index + 1])
    index += 2
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE"):
            index += 3
        elif word == "+" and words[index + 1] == "MASK":
            index += 3
        elif word == "MASK":
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last and width > 0:
                wires.append(segment(net, layer, width, last, (x, y)))
            last = (x, y)
            index = end + 1
        elif word == "NEW" or word == "+":
            break
        else:
            if last is None:
                raise DefError(f"{net}: via {word} before any point")
            index += 1
            if index < len(words) and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                for column in range(columns):
                    for row in range(rows):
                        placed.append((word, last[0] + column * step_x, last[1] + row * step_y))
                index += 7
            else:
                placed.append((word, *last))
    return index


def segment(net, layer, width, start, end):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    elif x1 == x2:
        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    else:
        raise DefError(f"{net}: a diagonal wire on {layer} is not read")
    return Wire(layer, box, width)


# CELL PINS

def read_macro_pins(paths, pin_names):
    """Supply pin rectangles of each LEF macro, in dbu of 1 nm: {macro: (width, height, [(pin, layer, box)])}."""
    macros = {}
    for path in paths:
        macro, pin, layer, scale = None, None, None, 1000
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro, size, shapes, origin = words[1], (0, 0), [], (0, 0)
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "ORIGIN" and pin is None:
                origin = (round(float(words[1]) * scale), round(float(words[2]) * scale))
            elif key == "PIN":
                pin = words[1] if words[1] in pin_names else None
            elif pin and key == "LAYER":
                layer = words[1]
            elif pin and key == "RECT":
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                x1, y1, x2, y2 = (round(value * scale) for value in values)
                shapes.append((pin, layer, (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                                            max(x1, x2) + origin[0], max(y1, y2) + origin[1])))
            elif pin and key == "POLYGON":
                raise DefError(f"{path}: {macro} pin {pin} has a POLYGON, which is not read")
            elif key == "END" and words[1:2] == [pin]:
                pin = None
            elif key == "END" and words[1:2] == [macro]:
                macros.setdefault(macro, (*size, shapes))
                macro = None
    return macros


def place(box, x, y, orientation, width, height):
    x1, y1, x2, y2 = box
    corners = {
        "N": lambda u, v: (u, v),
        "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v),
        "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u),
        "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (v, u),
        "FE": lambda u, v: (height - v, width - u),
    }[orientation]
    (a, b), (c, d) = corners(x1, y1), corners(x2, y2)
    return (x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


def add_cell_pins(supply, nets, lef_paths):
    """Adds the supply pin metal of every placed cell and macro to the nets' wires."""
    owner = {pin: net for net in nets for pin in supply.pins.get(net, ())}
    macros = read_macro_pins(lef_paths, {pin if isinstance(pin, str) else pin[1] for pin in owner})
    missing = set()
    for instance, master, x, y, orientation in supply.components:
        if master not in macros:
            missing.add(master)
            continue
        width, height, shapes = macros[master]
        for pin, layer, box in shapes:
            net = owner.get((instance, pin)) or owner.get(pin)
            if net:
                placed = place(box, x, y, orientation, width, height)
                size = min(placed[2] - placed[0], placed[3] - placed[1])
                supply.wires[net].append(Wire(layer, placed, size, instance))
    return missing
