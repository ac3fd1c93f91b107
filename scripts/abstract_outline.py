#!/usr/bin/env python3

import argparse
import re
import sys

TOLERANCE = 1e-6


# DIE OUTLINE

def read_die_area(def_path):
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    sys.exit(f"{def_path}: no UNITS before DIEAREA, or too few points")
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return [(x / units, y / units) for x, y in points]
    sys.exit(f"{def_path}: no DIEAREA")


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def outside_rectangles(polygon):
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    found = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2):
                found.append((x0, y0, x1, y1))
    return found


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def subtract(box, region):
    if not overlap(box, region):
        return [box]
    x0, y0, x1, y1 = box
    left, bottom, right, top = max(x0, region[0]), max(y0, region[1]), min(x1, region[2]), min(y1, region[3])
    pieces = [(x0, y0, x1, bottom), (x0, top, x1, y1), (x0, bottom, left, top), (right, bottom, x1, top)]
    return [piece for piece in pieces if piece[2] - piece[0] > TOLERANCE and piece[3] - piece[1] > TOLERANCE]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ABSTRACT

def set_outline(lines, polygon, outside, lef_path):
    result = []
    section = None
    held_layer = None
    dropped = 0
    for line in lines:
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "PIN":
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            result.append(line)
            result.append("    LAYER OVERLAP ;")
            result.append("     POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in polygon) + " ;")
            continue
        elif keyword == "END" and section == "obs":
            section = None
            held_layer = None
        if keyword == "POLYGON" and section:
            sys.exit(f"{lef_path}: a POLYGON in a pin or an obstruction is not handled")
        if keyword == "RECT" and section:
            box = tuple(float(value) for value in words[1:5])
            if section == "pin" and any(overlap(box, region) for region in outside):
                sys.exit(f"{lef_path}: pin shape {box} lies outside the die")
            pieces = [box]
            for region in outside:
                pieces = [piece for part in pieces for piece in subtract(part, region)]
            if pieces != [box]:
                dropped += 1
                if held_layer is not None and pieces:
                    result.append(held_layer)
                    held_layer = None
                indent = line[:len(line) - len(line.lstrip())]
                result += [indent + "RECT  " + " ".join(number(value) for value in piece) + " ;" for piece in pieces]
                continue
        # A layer keeps its line only if some shape on it is kept.
        if section == "obs" and keyword == "LAYER":
            held_layer = line
            continue
        if held_layer is not None:
            result.append(held_layer)
            held_layer = None
        result.append(line)
    return result, dropped


def main():
    parser = argparse.ArgumentParser(description="Give the block's abstract LEF the outline of the DEF's DIEAREA.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the die polygon")
    parser.add_argument("--out", required=True)
    parser.add_argument("lef", help="abstract as the router wrote it")
    args = parser.parse_args()

    polygon = read_die_area(args.def_path)
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    if min(xs) != 0 or min(ys) != 0:
        sys.exit(f"{args.def_path}: the die must start at the origin, as the abstract's coordinates do")
    size = f"SIZE {number(max(xs))} BY {number(max(ys))} ;"
    with open(args.lef) as source:
        lines = source.read().splitlines()
    if size not in (line.strip() for line in lines):
        sys.exit(f"{args.lef}: no '{size}', the die's bounding box")

    # The router blocks every layer outside the die polygon, but the notch
    # belongs to the top. Obstructions are cut back to the die, and the
    # OVERLAP layer gives the block's true outline.
    outside = outside_rectangles(polygon)
    result, dropped = set_outline(lines, polygon, outside, args.lef)
    if outside and not dropped:
        sys.exit(f"{args.lef}: nothing is blocked outside the die, which was not expected")
    with open(args.out, "w") as out:
        out.write("\n".join(result) + "\n")
    print(f"{args.out}: outline of {len(polygon)} corners, {dropped} obstructions cut back to the die")


if __name__ == "__main__":
    main()
