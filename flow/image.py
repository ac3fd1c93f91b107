import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# LIBRARIES
# The cell sizes come from the LEF views that the layout was made with, the
# OpenROAD flow's platform first and the PDK's where the platform has none.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram_masters = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def view(name, folder):
    path = os.path.join(platform, name)
    return path if os.path.exists(path) else os.path.join(kit, folder, "lef", name)


lef_files = [view("sg13g2_stdcell.lef", "sg13g2_stdcell")]
lef_files += [view(name + ".lef", "sg13g2_sram") for name in sram_masters]

# Fill, decap and antenna cells are left out of both pictures.
hidden_masters = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


# DEF READER
# Only what the pictures show is kept: the die, regions, components with
# their region, signal pins and, on request, the cells on each net. Routing
# is skipped.
class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = []
        self.regions = {}
        self.components = []
        self.pins = []
        self.nets = []


def unescape(name):
    return name.replace("\\", "")


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def statements(stream, first):
    text = first
    for line in stream:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text
            text = ""
        if line.startswith("END "):
            return


def read_def(path, with_nets=False):
    design = Design()
    members = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design.dbu = int(words[3])
            elif keyword == "DIEAREA":
                design.die = points(line)
            elif keyword == "REGIONS":
                for text in statements(stream, ""):
                    fields = text.split()
                    if fields and fields[0] == "-":
                        corners = points(text)
                        design.regions[fields[1]] = [corners[i] + corners[i + 1] for i in range(0, len(corners) - 1, 2)]
            elif keyword == "COMPONENTS":
                for text in statements(stream, ""):
                    fields = text.split()
                    if len(fields) < 3 or fields[0] != "-":
                        continue
                    name, master = unescape(fields[1]), fields[2]
                    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                    if not place:
                        continue
                    region = re.search(r"\+\s*REGION\s+(\S+)", text)
                    design.components.append((name, master, int(place.group(2)), int(place.group(3)),
                                              place.group(4), region.group(1) if region else None))
            elif keyword == "PINS":
                for text in statements(stream, ""):
                    fields = text.split()
                    if len(fields) < 2 or fields[0] != "-" or re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                        continue
                    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if place:
                        design.pins.append((unescape(fields[1]), int(place.group(2)), int(place.group(3))))
            elif keyword == "NETS" and with_nets:
                read_nets(stream, design)
            elif keyword == "GROUPS":
                # A group lists its members by pattern and names its region.
                for text in statements(stream, ""):
                    fields = text.split()
                    if len(fields) < 2 or fields[0] != "-":
                        continue
                    region = re.search(r"\+\s*REGION\s+(\S+)", text)
                    patterns = []
                    for field in fields[2:]:
                        if field.startswith("+") or field == ";":
                            break
                        patterns.append(unescape(field))
                    if region:
                        members[region.group(1)].extend(patterns)
    if members:
        matchers = {region: re.compile("|".join(re.escape(p).replace(r"\*", ".*") for p in patterns) + "$")
                    for region, patterns in members.items()}
        for index, component in enumerate(design.components):
            if component[5] is None:
                for region, matcher in matchers.items():
                    if matcher.match(component[0]):
                        design.components[index] = component[:5] + (region,)
                        break
    return design


# The connections of a net come before its first '+', and its routing after.
def read_nets(stream, design):
    pins = None
    for line in stream:
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            pins = []
            design.nets.append(pins)
            stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
        if pins is None:
            continue
        head, plus, _ = stripped.partition("+")
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                pins.append(unescape(instance))
        if plus or head.rstrip().endswith(";"):
            pins = None


# UNITS
# A unit is the first level of the instance path. Units named in split_units
# are divided by their next level, where the pattern matches it and the rest
# stays together. Units in merged_units share a colour.
split_units = {"u_rls": re.compile(r"^(g_lane\[\d+\]|u_vec|u_recip|u_seq)$")}
merged_units = [("u_axi", "u_csr")]
tree_cells = re.compile(r"^(clkbuf_|clkload|cts_|\w+_tree_\d)")
top_level = "top level"
trees = "trees (clock, reset, scan_en)"
smallest_unit = 50


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    unit = parts[0]
    if unit in split_units:
        if len(parts) > 2 and split_units[unit].match(parts[1]):
            return unit + "." + parts[1]
        return unit + " (rest)"
    for group in merged_units:
        if unit in group:
            return ", ".join(group)
    return unit


# Synthesis leaves most logic cells unnamed, and repair adds more. Each one
# takes the unit that most of its neighbours on small nets belong to, round by
# round outwards from the named registers. Nets with many pins (selects,
# enables) are skipped because they would carry a unit across the block.
def spread_units(labels, nets, limit=24, rounds=60):
    small = [net for net in nets if 2 <= len(net) <= limit]
    neighbours = defaultdict(list)
    for net in small:
        for name in net:
            if name in labels and labels[name] is None:
                neighbours[name].append(net)
    for _ in range(rounds):
        changes = {}
        for name, owned in neighbours.items():
            if labels[name] is not None:
                continue
            votes = Counter()
            for net in owned:
                for other in net:
                    label = labels.get(other)
                    if label not in (None, trees):
                        votes[label] += 1
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        labels.update(changes)


def unit_labels(design, sizes):
    labels = {}
    for name, master, *_ in design.components:
        if hidden_masters.match(master) or master not in sizes:
            continue
        labels[name] = trees if tree_cells.match(name) else unit_of(name)
    spread_units(labels, design.nets)
    counts = Counter(label or top_level for label in labels.values())
    small = {label for label, count in counts.items() if count < smallest_unit and label not in (top_level, trees)}
    for name, label in labels.items():
        if label is None or label in small:
            labels[name] = top_level
    return labels


# COLOURS
palette = {
    "u_eq0": 0x0067a5, "u_eq1": 0xa1caf1, "u_rls.u_vec": 0x875692, "u_rls.u_recip": 0xe68fac,
    "u_rls.u_seq": 0x8db600, "u_rls (rest)": 0xc2b280, "u_capture": 0x008856, "u_axi, u_csr": 0xf99379,
    "u_fade": 0xbe0032, top_level: 0xdddddd, trees: 0x848482,
}
lane_colours = [0xf38400, 0xf3c300, 0x882d17, 0xdcd300, 0xe25822, 0x654522]
spare_colours = [0x604e97, 0xf6a600, 0xb3446c, 0x2b3d26, 0x98df8a, 0x9edae5, 0xaec7e8]
pin_colour = 0xe31a1c


def index_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unit_order(unit):
    rank = 2 if unit in (top_level, trees) else 0 if unit.startswith("u_eq") else 1
    return (rank, unit == trees, index_key(unit))


def colours_for(units):
    colours = {}
    lanes = sorted((unit for unit in units if "g_lane[" in unit), key=index_key)
    for index, unit in enumerate(lanes):
        colours[unit] = lane_colours[index % len(lane_colours)]
    spare = iter(spare_colours * 4)
    for unit in units:
        if unit not in colours:
            colours[unit] = palette.get(unit) or next(spare)
    return colours


# DRAWING
# Everything is drawn into one cell, one layer for each style, and rendered
# with KLayout's view. Sizes are given in pixels of a picture 1400 pixels wide
# and scaled to the image, never below that, so that the small picture stays
# readable and the full one still reads when it is shown smaller.
char_width = 0.75                          # of the text size, KLayout's sans font


class Canvas:
    def __init__(self, dbu, scale, zoom):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.dbu = dbu
        self.scale = scale
        self.zoom = zoom
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.extent = db.Box()

    def px(self, pixels):
        return int(round(pixels * self.zoom * self.scale * self.dbu))

    def layer(self, colour, fill=True, dither=0, width=1, line_style=-1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, dither, width, line_style))
        return self.top.shapes(index)

    def insert(self, shapes, shape):
        shapes.insert(shape)
        self.extent += shape.bbox()

    # halign 0, 1, 2 is left, centre, right, and valign 0, 1, 2 is top, centre,
    # bottom, both in the frame of the text. Upright text reads upwards.
    def text(self, shapes, string, x, y, pixels, halign=0, valign=1, upright=False):
        size = self.px(pixels)
        rotation = db.Trans.R90 if upright else db.Trans.R0
        text = db.Text(string, db.Trans(rotation, int(x), int(y)))
        text.size = size
        text.font = 2
        text.halign = halign
        text.valign = valign
        shapes.insert(text)
        length = int(char_width * size * len(string))
        start = -length * halign // 2
        under = -size * (2 - valign) // 2
        box = db.Box(start, under, start + length, under + size)
        if upright:
            box = db.Box(-box.top, box.left, -box.bottom, box.right)
        self.extent += box.moved(int(x), int(y))

    def fits(self, string, pixels, width):
        return char_width * self.px(pixels) * len(string) <= width

    def save(self, path, width):
        box = self.extent.enlarged(self.px(12), self.px(12)).to_dtype(1.0 / self.dbu)
        view = lay.LayoutView()
        index = view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                           ("text-visible", "true"), ("apply-text-trans", "true"), ("text-color", "#000000"),
                           ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.max_hier()
        view.clear_layers()
        # Later layers are painted over earlier ones.
        for layer, colour, fill, dither, line_width, line_style in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = layer
            node.source_cellview = index
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = dither if fill else 1
            node.width = line_width
            if line_style >= 0:
                node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        height = int(round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        print(f"wrote {path} ({width} x {height})")


def die_polygon(design):
    corners = design.die
    if len(corners) == 2:
        return db.Polygon(db.Box(*corners[0], *corners[1]))
    return db.Polygon([db.Point(x, y) for x, y in corners])


def cell_box(component, sizes, dbu):
    _name, master, x, y, orient, _region = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))


def is_macro(master):
    return master.startswith("RM_")


def macro_label(name):
    indexed = [part for part in name.split(".") if re.search(r"\[\d+\]$", part)]
    return " ".join(indexed) or name.split(".")[0]


# Pins are grouped by the leading word of the port name (up to the first '_'
# or bus index), in runs along each die edge. Runs closer than reach share a
# label, so that single ports beside a bus do not crowd the labels.
def pin_runs(design, die, reach):
    runs = []
    for edge in die.each_edge():
        horizontal = edge.dy() == 0
        on_edge = []
        for name, x, y in design.pins:
            along = x if horizontal else y
            across = y if horizontal else x
            low, high = sorted((edge.p1.x, edge.p2.x) if horizontal else (edge.p1.y, edge.p2.y))
            if abs(across - (edge.p1.y if horizontal else edge.p1.x)) <= design.dbu and low <= along <= high:
                on_edge.append((along, name, x, y))
        current = []
        for _along, name, x, y in sorted(on_edge):
            word = re.split(r"[_\[]", name)[0]
            if current and current[-1][0] != word:
                runs.append((edge, current))
                current = []
            current.append((word, name, x, y))
        if current:
            runs.append((edge, current))
    merged = []
    for edge, run in runs:
        if merged and merged[-1][0] == edge and spacing(merged[-1][1][-1], run[0]) < reach:
            merged[-1] = (edge, merged[-1][1] + run)
        else:
            merged.append((edge, run))
    return merged


def spacing(first, second):
    return abs(first[2] - second[2]) + abs(first[3] - second[3])


def run_label(run):
    words = []
    for word, name, _x, _y in run:
        label = word + "*" if name != word else word
        if label not in words:
            words.append(label)
    return ", ".join(words)


def outward(edge, die):
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    for dx, dy in ((0, 1), (0, -1), (1, 0), (-1, 0)):
        if (dx == 0) == (edge.dy() == 0) and not die.inside(db.Point(middle.x + 10 * dx, middle.y + 10 * dy)):
            return dx, dy
    return 0, -1


text_pixels = 11


def draw_frame(canvas, design, die, macros, sizes, macro_fill):
    # Macros get a heavy outline and, where they fit, their generate indices.
    # In the layout picture they are hatched over the colour of their unit.
    boxes = [cell_box(component, sizes, design.dbu) for component in macros]
    for component, box in zip(macros, boxes):
        canvas.insert(canvas.layer(macro_fill(component)), box)
    hatch = canvas.layer(0x000000, dither=5, width=0)
    outline = canvas.layer(0x000000, fill=False, width=2)
    names = canvas.layer(0x000000, fill=False)
    for component, box in zip(macros, boxes):
        canvas.insert(hatch, box)
        canvas.insert(outline, box)
        label = macro_label(component[0])
        if canvas.fits(label, 0.9 * text_pixels, 0.9 * box.width()):
            canvas.text(names, label, box.center().x, box.center().y, 0.9 * text_pixels, halign=1, valign=1)

    # Fences have a plain outline and their name in the upper left corner,
    # where it fits.
    fences = canvas.layer(0x000000, fill=False, width=2)
    for name, boxes in design.regions.items():
        for corners in boxes:
            canvas.insert(fences, db.Box(*corners))
        first = db.Box(*boxes[0])
        if canvas.fits(name, 0.8 * text_pixels, 0.9 * first.width()):
            canvas.text(names, name, first.left + canvas.px(3), first.top - canvas.px(3), 0.8 * text_pixels, valign=0)

    canvas.insert(canvas.layer(0x000000, fill=False, width=3), die)

    # Pins are ticks standing out of the die edge, labelled beyond them.
    ticks = canvas.layer(pin_colour)
    length = canvas.px(7)
    half = max(canvas.px(0.7), design.dbu // 2)
    for edge, run in pin_runs(design, die, canvas.px(40)):
        dx, dy = outward(edge, die)
        for _word, _name, x, y in run:
            if dx == 0:
                canvas.insert(ticks, db.Box(x - half, y - length * (dy < 0), x + half, y + length * (dy > 0)))
            else:
                canvas.insert(ticks, db.Box(x - length * (dx < 0), y - half, x + length * (dx > 0), y + half))
        xs = [x for _w, _n, x, _y in run]
        ys = [y for _w, _n, _x, y in run]
        gap = length + canvas.px(3)
        label = run_label(run)
        # A label longer than its run starts no lower than its edge, so that
        # it does not pass an inner corner.
        half_label = char_width * canvas.px(text_pixels) * len(label) / 2
        low, high = sorted((edge.p1.y, edge.p2.y) if dx else (edge.p1.x, edge.p2.x))
        middle = (min(ys) + max(ys)) // 2 if dx else (min(xs) + max(xs)) // 2
        start = low + half_label + gap + canvas.px(text_pixels + 4)
        middle = int(min(max(middle, start), max(high - half_label, start)))
        x = min(xs) + dx * gap if dx else middle
        y = min(ys) + dy * gap if dy else middle
        # Labels run along their edge, upright on the vertical edges.
        valign = 2 if dy > 0 or dx < 0 else 0
        canvas.text(names, label, x, y, text_pixels, halign=1, valign=valign, upright=dx != 0)


# The legend goes below the picture, in as many columns as the width takes.
def legend(canvas, title, entries, notes):
    size = canvas.px(text_pixels)
    step = int(1.7 * size)
    left = canvas.extent.left
    top = canvas.extent.bottom - 2 * size
    texts = canvas.layer(0x000000, fill=False)
    canvas.text(texts, title, left, top, 1.1 * text_pixels, valign=1)
    top -= int(1.5 * step)
    column = int(char_width * size * max(len(entry[0]) for entry in entries)) + 3 * size
    columns = max(1, min(len(entries), int(canvas.extent.width() // column)))
    rows = -(-len(entries) // columns)
    for index, (label, style) in enumerate(entries):
        x = left + (index // rows) * column
        y = top - (index % rows) * step
        box = db.Box(x, y - int(0.5 * size), x + int(1.8 * size), y + int(0.5 * size))
        canvas.insert(canvas.layer(**style), box)
        canvas.text(texts, label, x + int(2.4 * size), y, text_pixels, valign=1)
    y = top - rows * step
    longest = int(0.9 * canvas.extent.width() / (char_width * 0.9 * size))
    for note in notes:
        line = ""
        for word in note.split() + [None]:
            if word is None or (line and len(line) + 1 + len(word) > longest):
                canvas.text(texts, line, left, y, 0.9 * text_pixels, valign=1)
                y -= int(1.4 * size)
                line = ""
            if word is not None:
                line = f"{line} {word}" if line else word


def run_name(path):
    return os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))


def new_canvas(design, die, width):
    scale = 1.04 * die.bbox().width() / design.dbu / width
    return Canvas(design.dbu, scale, max(1.0, width / 1400))


# LAYOUT PICTURE
def layout_picture(options):
    sizes = read_lef_sizes(lef_files)
    design = read_def(options.def_file, with_nets=True)
    missing = sorted({master for _n, master, *_ in design.components
                      if master not in sizes and not hidden_masters.match(master)})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    labels = unit_labels(design, sizes)
    counts = Counter(labels.values())
    units = sorted(counts, key=unit_order)
    colours = colours_for(units)
    macros = [c for c in design.components if is_macro(c[1])]
    print("cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in units))
    die = die_polygon(design)

    for path, width in ((options.out, options.width), (options.small, options.small_width)):
        if not path:
            continue
        canvas = new_canvas(design, die, width)
        layers = {unit: canvas.layer(colours[unit]) for unit in units}
        for component in design.components:
            label = labels.get(component[0])
            if label is not None and not is_macro(component[1]):
                canvas.insert(layers[label], cell_box(component, sizes, design.dbu))
        draw_frame(canvas, design, die, macros, sizes, lambda component: colours[labels[component[0]]])
        entries = [(f"{unit}  {counts[unit]:,}", {"colour": colours[unit]}) for unit in units]
        entries += [("SRAM macro (hatched)", {"colour": 0x000000, "dither": 5}),
                    ("lane fence (region)", {"colour": 0x000000, "fill": False, "width": 2}),
                    ("pins", {"colour": pin_colour})]
        legend(canvas, f"{run_name(options.def_file)}: cells by unit",
               entries, ["Unnamed logic and repair cells take the unit of the cells they connect to."])
        canvas.save(path, width)


# CONGESTION PICTURE
# The grid file holds, for every gcell, the capacity and usage of each
# routing layer, with the layer directions in its first line. Usage includes
# the tracks that the layer adjustments hold back and those under
# obstructions. A gcell is shown by the fuller of its two directions: the
# usage of all layers of that direction over their capacity.
bins = [(0.5, 0.7, 0xffffb2), (0.7, 0.8, 0xfed976), (0.8, 0.9, 0xfeb24c), (0.9, 1.0, 0xfd8d3c),
        (1.0, 1.1, 0xf03b20), (1.1, None, 0xbd0026)]


def read_grid(path):
    with open(path) as stream:
        header = stream.readline().split()
        if not header or header[0] != "#":
            sys.exit(f"{path}: no layer line")
        layers = [field.split(":") for field in header[1:]]
        cells = []
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            values = [float(value) for value in fields[6:]]
            if len(values) != 2 * len(layers):
                sys.exit(f"{path}: bad line {line.strip()}")
            cells.append((tuple(int(value) for value in fields[2:6]), values))
    if not cells:
        sys.exit(f"{path}: no gcells")
    return layers, cells


def congestion_picture(options):
    sizes = read_lef_sizes(lef_files)
    design = read_def(options.def_file)
    die = die_polygon(design)
    inside = db.Region(die)
    layers, cells = read_grid(options.grid)
    directions = {direction: [i for i, layer in enumerate(layers) if layer[1] == direction]
                  for direction in ("HORIZONTAL", "VERTICAL")}
    over_by_layer = Counter()
    shown = []
    for corners, values in cells:
        ratios = []
        for group in directions.values():
            capacity = sum(values[2 * i] for i in group)
            if capacity > 0:
                ratios.append(sum(values[2 * i + 1] for i in group) / capacity)
        box = db.Box(*corners)
        if not ratios or not inside.interacting(db.Region(box)).count():
            continue
        shown.append((box, max(ratios)))
        for i, (name, _direction) in enumerate(layers):
            if values[2 * i + 1] > values[2 * i] > 0:
                over_by_layer[name] += 1
    macros = [c for c in design.components if is_macro(c[1])]
    blocked = db.Region([cell_box(c, sizes, design.dbu) for c in macros])
    open_cells = [(box, ratio) for box, ratio in shown if not blocked.interacting(db.Region(box)).count()]
    over = sum(1 for _box, ratio in open_cells if ratio > 1.0)
    worst = max(ratio for _box, ratio in open_cells)
    print(f"gcells in the die {len(shown)}, clear of macros {len(open_cells)}, over 100% {over}, "
          f"fullest {100 * worst:.0f}%")
    print("gcells over capacity on one layer: " + ", ".join(f"{name} {count}" for name, count in sorted(over_by_layer.items())))

    for path, width in ((options.out, options.width), (options.small, options.small_width)):
        if not path:
            continue
        canvas = new_canvas(design, die, width)
        for low, high, colour in bins:
            region = db.Region()
            for box, ratio in shown:
                if ratio >= low and (high is None or ratio < high):
                    region.insert(box)
            region.merge()
            region &= inside
            canvas.insert(canvas.layer(colour, width=0), region.bbox())
            canvas.top.shapes(canvas.styles[-1][0]).clear()
            canvas.top.shapes(canvas.styles[-1][0]).insert(region)
        draw_frame(canvas, design, die, macros, sizes, lambda component: 0xd9d9d9)
        entries = [(f"{100 * low:.0f} to {100 * high:.0f}%" if high else f"{100 * low:.0f}% and over",
                    {"colour": colour}) for low, high, colour in bins]
        entries.append(("under 50%", {"colour": 0x000000, "fill": False}))
        entries.append(("SRAM macro (blocked)", {"colour": 0x000000, "dither": 5}))
        legend(canvas, f"{run_name(options.grid)}: global route usage", entries,
               [f"Usage over capacity in the fuller direction of each gcell, held-back tracks counted as used. "
                f"Clear of macros: {over} gcells over 100%, fullest {100 * worst:.0f}%."])
        canvas.save(path, width)


def main():
    parser = argparse.ArgumentParser(description="Pictures of the layout and of its global route usage.")
    parser.add_argument("kind", choices=["layout", "congestion"])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, or that of the global route")
    parser.add_argument("--grid", help="gcell capacity and usage written by flow/congestion.tcl")
    parser.add_argument("--out", help="full-size PNG")
    parser.add_argument("--width", type=int, default=4000)
    parser.add_argument("--small", help="small PNG for the README")
    parser.add_argument("--small-width", type=int, default=700)
    options = parser.parse_args()
    if options.kind == "congestion" and not options.grid:
        parser.error("congestion needs --grid")
    if options.kind == "layout":
        layout_picture(options)
    else:
        congestion_picture(options)


if __name__ == "__main__":
    main()
