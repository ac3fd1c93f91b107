#!/usr/bin/env python3

import argparse
import csv
import os
import sys
from collections import defaultdict
from pathlib import Path

import supply_wires

PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0

# The solver gives a via array one node pair unless the array reaches its
# minimum node pitch, min(10 um, 10 routing pitches), and then one per cut.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10


class CheckError(Exception):
    pass


def default_cell_lefs():
    # The flow takes an SRAM's LEF from the platform before the kit.
    return sorted(path for path in PLATFORM_LEF.glob("*.lef") if path.name != "sg13g2_tech.lef") + sorted(SRAM_LEF.glob("*.lef"))


# TECHNOLOGY LIMITS

def read_layers(path):
    """Routing and cut layers in stack order, with their DC current limit in mA per um or per cut.

    LEF defines a cut layer's limit per um2 of cut, but the kit's LEF holds the
    process specification's current per via, so it is taken per cut.
    """
    layers, name, kind = [], None, None
    text = Path(path).read_text().splitlines()
    for number, line in enumerate(text, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and name is None and len(words) == 2:
            name, kind, limit, pitch = words[1], None, None, 0.0
        elif name and words[0] == "TYPE":
            kind = words[1]
        elif name and words[0] == "PITCH":
            pitch = float(words[1])
        elif name and words[0] == "DCCURRENTDENSITY":
            if words[1:2] != ["AVERAGE"] or len(words) != 4 or words[3] != ";":
                raise CheckError(f"{path}:{number}: only DCCURRENTDENSITY AVERAGE value ; is read")
            limit = float(words[2])
        elif name and words[0] == "END" and words[1:2] == [name]:
            if kind in ("ROUTING", "CUT"):
                layers.append({"name": name, "kind": kind, "limit": limit, "pitch": pitch})
            name = None
    if not any(layer["limit"] for layer in layers):
        raise CheckError(f"{path}: no DCCURRENTDENSITY on any layer")
    return layers


def cut_between(layers):
    """(lower, upper) routing layer: the cut layer between them."""
    cuts = {}
    for index, layer in enumerate(layers):
        if layer["kind"] == "CUT" and 0 < index < len(layers) - 1:
            below, above = layers[index - 1], layers[index + 1]
            if below["kind"] == above["kind"] == "ROUTING":
                cuts[(below["name"], above["name"])] = layer["name"]
    return cuts


# GEOMETRY INDEX

class Grid:
    def __init__(self, units):
        self.step = round(BUCKET_UM * units)
        self.cells = defaultdict(list)

    def add(self, box, item):
        for column in range(box[0] // self.step, box[2] // self.step + 1):
            for row in range(box[1] // self.step, box[3] // self.step + 1):
                self.cells[(column, row)].append((box, item))

    def at(self, x, y):
        return [(box, item) for box, item in self.cells.get((x // self.step, y // self.step), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    def near(self, x, y, reach):
        found = {}
        for column in range((x - reach) // self.step, (x + reach) // self.step + 1):
            for row in range((y - reach) // self.step, (y + reach) // self.step + 1):
                for box, item in self.cells.get((column, row), ()):
                    if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        found[id(item)] = item
        return list(found.values())


def index_net(supply, net, layers):
    wires = defaultdict(lambda: Grid(supply.units))
    for wire in supply.wires[net]:
        wires[wire.layer].add(wire.box, wire)

    vias = defaultdict(lambda: Grid(supply.units))
    for name, x, y in supply.placed.get(net, []):
        via = supply.vias.get(name)
        if via is None:
            raise CheckError(f"{net}: via {name} is defined neither in the DEF nor in the technology LEF")
        whole = max(via.width, via.height) < node_pitch(layers, via.bottom, via.top, supply.units, min)
        box = (x - via.width // 2, y - via.height // 2, x + via.width // 2, y + via.height // 2)
        vias[(via.bottom, via.top)].add(box, via.cuts if whole else 1)
    return wires, vias


def node_pitch(layers, bottom, top, units, pick):
    pitch = {layer["name"]: layer["pitch"] for layer in layers}
    return round(pick(min(NODE_PITCH_UM, NODE_PITCH_TRACKS * pitch[name]) for name in (bottom, top)) * units)


# SEGMENTS

def judge(folder, supply, nets, layers):
    """Worst segment per (layer, metal kind), segments over the limit, and counts."""
    limits = {layer["name"]: layer["limit"] for layer in layers}
    cuts = cut_between(layers)
    order = {layer["name"]: index for index, layer in enumerate(layers)}
    units = supply.units
    worst, faults = {}, []
    count = {"segments": 0, "links": 0, "joints": 0}

    for net in nets:
        path = folder / f"{net}.current.csv"
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
        wires, vias = index_net(supply, net, layers)
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != COLUMNS:
                raise CheckError(f"{path}: the header is not {','.join(COLUMNS)}")
            for line, row in enumerate(reader, 2):
                if len(row) != len(COLUMNS):
                    raise CheckError(f"{path}:{line}: {len(row)} columns")
                try:
                    x0, y0, x1, y1 = (round(float(row[index]) * units) for index in (1, 2, 4, 5))
                    amperes = abs(float(row[6]))
                except ValueError:
                    raise CheckError(f"{path}:{line}: cannot read {','.join(row)}")
                lower, upper = sorted((row[0], row[3]), key=lambda layer: order.get(layer, -1))
                count["segments"] += 1

                # Links from a cell's pins to its own terminal node are no wire.
                if (lower == upper and (x0, y0) == (x1, y1)) or (lower != upper and (lower, upper) not in cuts):
                    count["links"] += 1
                    continue

                if lower == upper:
                    layer, unit = lower, "mA/um"
                    across = 3 if abs(x1 - x0) >= abs(y1 - y0) else 2
                    start = {id(wire): wire for _, wire in wires[layer].at(x0, y0)}
                    end = {id(wire): wire for _, wire in wires[layer].at(x1, y1)}
                    both = [wire for key, wire in end.items() if key in start]
                    if both:
                        shape = max(both, key=lambda wire: wire.box[across] - wire.box[across - 2])
                    elif start or end:
                        # A joint between two shapes: the narrower one carries the current.
                        count["joints"] += 1
                        shape = min([*start.values(), *end.values()], key=lambda wire: wire.box[across] - wire.box[across - 2])
                    else:
                        raise CheckError(f"{path}:{line}: no {layer} shape of {net} at ({row[1]}, {row[2]}) "
                                         f"or ({row[4]}, {row[5]}); is the DEF the analysed one?")
                    size = (shape.box[across] - shape.box[across - 2]) / units
                    owner = shape.instance
                else:
                    # The solver moves a via's node onto a neighbour within its node pitch.
                    layer, unit, owner = cuts[(lower, upper)], "mA/cut", ""
                    reach = node_pitch(layers, lower, upper, units, max)
                    found = vias[(lower, upper)].near(x0, y0, reach) + vias[(lower, upper)].near(x1, y1, reach)
                    if not found:
                        raise CheckError(f"{path}:{line}: no {lower}-{upper} via of {net} near "
                                         f"({row[1]}, {row[2]}) or ({row[4]}, {row[5]})")
                    size = min(found)

                if limits.get(layer) is None:
                    raise CheckError(f"{layer} carries current and has no DCCURRENTDENSITY")
                density = amperes * 1e3 / size
                entry = {"density": density, "net": net, "layer": layer, "unit": unit, "row": row,
                         "size": size, "owner": owner, "margin": 100 * (1 - density / limits[layer])}
                key = (layer, "pins" if owner else "grid")
                if key not in worst or density > worst[key]["density"]:
                    worst[key] = entry
                if density > limits[layer]:
                    faults.append(entry)
    return worst, faults, count


def describe(entry):
    row = entry["row"]
    where = f"({row[1]}, {row[2]})"
    if row[0] == row[3]:
        where += f" to ({row[4]}, {row[5]}), {entry['size']:g} um wide"
    else:
        where += f", {entry['size']} cuts"
    if entry["owner"]:
        where += f", pin of {entry['owner']}"
    return f"{float(row[6]) * 1e3:.3g} mA at {where}"


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply nets against the technology LEF.")
    parser.add_argument("folder", type=Path, help="a sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="the analysed layout; default: the run's layout/final.def")
    parser.add_argument("--tech-lef", type=Path, default=PLATFORM_LEF / "sg13g2_tech.lef")
    parser.add_argument("--lef", type=Path, nargs="+", help="cell and macro LEFs; default: the platform's and the SRAMs'")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    def_file = args.def_file or args.folder.parent / "layout/final.def"
    lefs = args.lef or default_cell_lefs()

    try:
        for path in (args.folder, def_file, args.tech_lef, *lefs):
            if not path.exists():
                raise CheckError(f"{path} does not exist")
        layers = read_layers(args.tech_lef)
        supply = supply_wires.read(def_file, args.nets, components=True)
        for name, via in supply_wires.read_lef_vias(args.tech_lef).items():
            supply.vias.setdefault(name, via)
        unknown = supply_wires.add_cell_pins(supply, args.nets, lefs)
        if unknown:
            raise CheckError(f"no LEF has the masters {', '.join(sorted(unknown)[:5])}")
        worst, faults, count = judge(args.folder, supply, args.nets, layers)
    except (CheckError, supply_wires.DefError) as error:
        sys.exit(f"check_current_density: {error}")

    limits = {layer["name"]: layer["limit"] for layer in layers}
    print(f"{'layer':<10} {'metal':<5} {'net':<4} {'worst':>9} {'limit':>6} {'unit':<7} {'margin':>7}  segment")
    for layer in (layer["name"] for layer in layers):
        for kind in ("grid", "pins"):
            entry = worst.get((layer, kind))
            if entry:
                print(f"{layer:<10} {kind:<5} {entry['net']:<4} {entry['density']:>9.4f} {limits[layer]:>6g} "
                      f"{entry['unit']:<7} {entry['margin']:>6.1f}%  {describe(entry)}")
    print(f"{count['segments']} segments of {', '.join(args.nets)} in {args.folder}, on {def_file}, "
          f"limits of {args.tech_lef}")
    print(f"{count['joints']} joints between two shapes judged on the narrower, "
          f"{count['links']} links to cell terminals not judged")

    if not worst:
        sys.exit("check_current_density: no segment was judged")
    if faults:
        for entry in sorted(faults, key=lambda entry: entry["margin"])[:20]:
            print(f"OVER {entry['net']} {entry['layer']} {entry['density']:.4f} {entry['unit']} "
                  f"(limit {limits[entry['layer']]:g}): {describe(entry)}")
        sys.exit(f"check_current_density: {len(faults)} segments over their layer's limit")
    print("check_current_density: every segment within its layer's limit")


if __name__ == "__main__":
    main()
