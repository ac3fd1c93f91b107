#!/usr/bin/env python3
"""Synthesized area by unit and by class, from a hierarchical cell report."""

import argparse
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?dfr|dfr|sdf|dl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_")
CLASSES = ["registers", "clock gates", "multipliers", "shifters", "other logic"]
UNIT_CLASS = {"rls_mult": "multipliers", "rls_shift_round": "shifters"}


# CELL REPORT

def read_report(path):
    modules = {}
    text = Path(path).read_text()
    for block in re.split(r"\n=== ", "\n" + text)[1:]:
        name = block.split(" ===")[0].strip()
        if name == "design hierarchy":
            continue
        cells = {}
        subs = {}
        for line in block.splitlines():
            cell = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if cell and cell.group(3) != "cells":
                cells[cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
                continue
            sub = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
            if sub and sub.group(2) != "submodules":
                subs[sub.group(2)] = int(sub.group(1))
        modules[name] = (cells, subs)
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def own_classes(module, cells):
    kind = UNIT_CLASS.get(base_name(module), "other logic")
    area = dict.fromkeys(CLASSES, 0.0)
    count = 0
    for master, (number, value) in cells.items():
        if MACRO.match(master):
            continue
        count += number
        if REGISTER.match(master):
            area["registers"] += value
        elif CLOCK_GATE.match(master):
            area["clock gates"] += value
        else:
            area[kind] += value
    return area, count


def inclusive(modules, name, memo):
    if name in memo:
        return memo[name]
    cells, subs = modules[name]
    area, count = own_classes(name, cells)
    for sub, number in subs.items():
        if sub not in modules:
            continue
        sub_area, sub_count = inclusive(modules, sub, memo)
        for key in CLASSES:
            area[key] += number * sub_area[key]
        count += number * sub_count
    memo[name] = (area, count)
    return memo[name]


# WORD-LEVEL OPERATORS

def read_operators(path):
    """Multipliers by operand size, adders and subtractors, selects, shifts."""
    counts = {}
    text = Path(path).read_text()
    for kind, params in re.findall(r"\\\$(\w+)\s+#\((.*?)\)\s+\S+\s+\(", text):
        widths = dict(re.findall(r"\.(\w+)\(32'd(\d+)\)", params))
        if kind == "mul":
            key = ("multipliers", f"{widths['A_WIDTH']} x {widths['B_WIDTH']}")
        elif kind in ("add", "sub", "neg", "alu"):
            key = ("adders and subtractors", f"{widths.get('Y_WIDTH', '?')} bits")
        elif kind in ("mux", "pmux", "bmux"):
            key = ("selects", f"{widths.get('WIDTH', widths.get('Y_WIDTH', '?'))} bits")
        elif kind in ("shl", "shr", "sshl", "sshr", "shift", "shiftx"):
            key = ("shifts", f"{widths.get('Y_WIDTH', '?')} bits")
        elif kind in ("lt", "le", "gt", "ge", "eq", "ne"):
            key = ("compares", f"{widths.get('A_WIDTH', '?')} bits")
        else:
            continue
        counts[key] = counts.get(key, 0) + 1
    if not counts:
        sys.exit(f"{path}: no operator found")
    return counts


# TABLES

def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).rjust(w) if i else str(c).ljust(w)
                               for i, (c, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def walk(modules, name, depth, max_depth, memo, rows, number=1):
    area, count = inclusive(modules, name, memo)
    total = sum(area.values())
    label = "  " * depth + base_name(name) + (f" x{number}" if number > 1 else "")
    rows.append([label, f"{count:,}"] + [f"{area[key]:,.0f}" for key in CLASSES] + [f"{total:,.0f}"])
    if depth >= max_depth:
        return
    subs = modules[name][1]
    merged = {}
    for sub, count_sub in subs.items():
        if sub not in modules:
            continue
        key = base_name(sub)
        if key in UNIT_CLASS or key in ("clock_gate", "sram_64x64", "sram_256x48", "sram_256x32", "sync_2ff"):
            continue
        merged.setdefault(key, []).append((sub, count_sub))
    for key in sorted(merged, key=lambda k: -sum(sum(inclusive(modules, s, memo)[0].values()) * c
                                                  for s, c in merged[k])):
        copies = merged[key]
        first = copies[0][0]
        walk(modules, first, depth + 1, max_depth, memo, rows, sum(c for _, c in copies))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="hierarchical cell report of the synthesis")
    parser.add_argument("--words", help="word-level stage of the same synthesis, for operator counts")
    parser.add_argument("--estimate", help="synthesis estimate report, for the planned area of the largest operators")
    parser.add_argument("--top", default="stowage_eq")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    modules = read_report(args.report)
    if args.top not in modules:
        sys.exit(f"{args.report}: top {args.top} not found")
    memo = {}
    rows = []
    walk(modules, args.top, 0, args.depth, memo, rows)
    print("Standard-cell area by unit and class (um2; one copy of a repeated unit, with its count)")
    print()
    print(rst_table(["unit", "cells"] + CLASSES + ["total"], rows))

    if args.words:
        counts = read_operators(args.words)
        print()
        print("Word-level operators before mapping (all units)")
        print()
        order = ["multipliers", "adders and subtractors", "compares", "selects", "shifts"]
        rows = []
        for kind in order:
            sizes = sorted((size, n) for (k, size), n in counts.items() if k == kind)
            sizes.sort(key=lambda item: [int(x) for x in re.findall(r"\d+", item[0])], reverse=True)
            total = sum(n for _, n in sizes)
            shown = ", ".join(f"{size} ({n})" for size, n in sizes[:8])
            more = f", {len(sizes) - 8} more sizes" if len(sizes) > 8 else ""
            rows.append([kind, total, shown + more])
        print(rst_table(["class", "operators", "sizes (count)"], rows))

    if args.estimate:
        planned = {}
        listed = False
        for line in Path(args.estimate).read_text().splitlines():
            if "built whole" in line:
                listed = True
                continue
            match = re.match(r"\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+\d+ bits, (.*)$", line) if listed else None
            if match:
                key = match.group(2)
                area, number = planned.get(key, (0.0, 0))
                planned[key] = (area + float(match.group(1)), number + 1)
            elif listed and line.strip() and not line.startswith(" "):
                break
        if not planned:
            sys.exit(f"{args.estimate}: no operator list")
        print()
        print("The largest operators as planned before mapping (um2, all units)")
        print()
        rows = [[key, number, f"{area:,.0f}"] for key, (area, number) in
                sorted(planned.items(), key=lambda item: -item[1][0])]
        print(rst_table(["operator", "count", "planned area"], rows))


if __name__ == "__main__":
    main()
