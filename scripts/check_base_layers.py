#!/usr/bin/env python3

import argparse
import sys
from collections import Counter

import klayout.db as db

# GDS layer numbers of the front-end masks and the layers that derive them,
# every datatype: Activ, GatPoly, Cont, nSD, BasPoly, pSD, SalBlock, NWell,
# nBuLay, ThickGateOx, PWell, HeatTrans, EmPoly, EXTBlock, PolyRes, nBuLayCut.
# A metal-only change leaves all of them as they were.
BASE_LAYERS = {1, 5, 6, 7, 13, 14, 28, 31, 32, 44, 46, 51, 55, 111, 128, 131}
SHOWN = 10


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def base_layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())
            if info.layer in BASE_LAYERS}


# Cells with a base-layer shape in themselves or below. Via and wire cells
# fall outside, so that the comparison lets routing change.
def base_cells(layout, layers):
    found = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = any(not cell.shapes(layer).is_empty() for layer in layers.values())
        below = any(child in found for child in cell.each_child_cell())
        if own or below:
            found.add(index)
    return found


def placements(layout, cell, found):
    result = Counter()
    for instance in cell.each_inst():
        if instance.cell_index in found:
            array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
            result[(layout.cell(instance.cell_index).name, str(instance.trans), array)] += 1
    return result


def shapes(cell, layers):
    result = {}
    for key, layer in layers.items():
        region = db.Region(cell.shapes(layer))
        if not region.is_empty():
            result[key] = region
    return result


def compare(before_path, after_path, top_name):
    before, after = read(before_path), read(after_path)
    tops = []
    for layout, path in ((before, before_path), (after, after_path)):
        top = layout.cell(top_name) if top_name else layout.top_cell()
        if top is None:
            sys.exit(f"FAIL {path}: no top cell {top_name}")
        tops.append(top)
    layers = (base_layers(before), base_layers(after))
    if not layers[0] or not layers[1]:
        sys.exit("FAIL no base-layer shapes in one of the files, so nothing could be compared")
    found = (base_cells(before, layers[0]), base_cells(after, layers[1]))

    differences = []
    compared_cells, compared_placements = 0, 0
    pending = [(tops[0].name, tops[1].name)]
    seen = set()
    while pending:
        name, other = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        cells = (before.cell(name), after.cell(other))
        compared_cells += 1

        # Placements of cells that hold base layers
        ours = (placements(before, cells[0], found[0]), placements(after, cells[1], found[1]))
        compared_placements += sum(ours[0].values())
        for key in sorted((ours[0] - ours[1]).keys())[:SHOWN]:
            differences.append(f"{name}: {key[0]} at {key[1]} is gone")
        for key in sorted((ours[1] - ours[0]).keys())[:SHOWN]:
            differences.append(f"{name}: {key[0]} at {key[1]} is new")
        for key in ours[0].keys() & ours[1].keys():
            pending.append((key[0], key[0]))

        # Shapes drawn in the cell itself
        drawn = (shapes(cells[0], layers[0]), shapes(cells[1], layers[1]))
        for key in sorted(drawn[0].keys() | drawn[1].keys()):
            region = drawn[0].get(key, db.Region()) ^ drawn[1].get(key, db.Region())
            if not region.is_empty():
                box = region.bbox()
                differences.append(f"{name}: layer {key[0]}/{key[1]} differs over {region.count()} polygons, "
                                   f"within {box.to_s()} (database units)")

    print(f"compared {compared_cells} cells and {compared_placements} placements on "
          f"{len(layers[0])} base layers")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Fail if two GDS files differ in any base-layer shape or cell placement.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="stowage_eq")
    args = parser.parse_args()
    differences = compare(args.before, args.after, args.top)
    for line in differences[:4 * SHOWN]:
        print(line)
    if differences:
        print(f"FAIL base layers: {len(differences)} differences")
        sys.exit(1)
    print("PASS base layers: same cells in the same places, same base-layer shapes")


if __name__ == "__main__":
    main()
