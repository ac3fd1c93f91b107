#!/usr/bin/env python3
"""Failing setup endpoints of a sign-off timing table, by unit and register group."""

import argparse
import re
import sys
from collections import defaultdict

# CAUSE RULES
# Read off the worst path of a group, in this order.
SKEW_LIMIT = -0.150        # ns, capture clock earlier than launch
WIRE_SHARE = 0.35          # net delay over data path delay
FANOUT_LIMIT = 8           # Liberty's fanout limit
OPERATOR_SHARE = 0.25      # xor, xnor and majority stages over all stages
OPERATOR_CELLS = re.compile(r"^sg13g2_(xor|xnor|maj|a21o|o21ai|a21oi)")
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")
GATE_CELLS = re.compile(r"^sg13g2_s?lgcp_")
FLOP_CELLS = re.compile(r"^sg13g2_s?df")


def read_slacks(path, kind):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != kind:
                continue
            if len(fields) < 7:
                sys.exit(f"{path}: unreadable slack row: {line.strip()}")
            rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no {kind} slack rows")
    return rows


def instance(pin):
    return re.sub(r"\$_.*$", "", pin.rsplit("/", 1)[0])


def group_of(pin):
    name = re.sub(r"\[\d+\]$", "", instance(pin))
    parts = name.split(".")
    cut = max((i for i, part in enumerate(parts) if part.startswith("u_")), default=-1) + 1
    if cut == len(parts):
        cut -= 1
    unit = ".".join(parts[:cut]) or "(top)"
    return re.sub(r"\[\d+\]", "[*]", unit), ".".join(parts[cut:])


def read_paths(path):
    """Worst path of each endpoint pin, as stages of the data path."""
    paths = {}
    pin = None
    lines = []
    with open(path) as report:
        for line in report:
            if line.startswith("ENDPOINT "):
                if pin:
                    paths[pin] = parse_path(pin, lines)
                pin = line.split(None, 1)[1].strip()
                lines = []
            else:
                lines.append(line.rstrip("\n"))
    if pin:
        paths[pin] = parse_path(pin, lines)
    return paths


# A cell's output: fanout, cap, delay, time; an input pin: delay, time.
STAGE = re.compile(r"^\s*((?:[-\d.]+\s+){2,4})[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def parse_path(pin, lines):
    """Launch and capture clock arrival, and the data stages in between."""
    if not any("slack" in line for line in lines):
        sys.exit(f"no path reported to {pin}")
    start = end = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
    if start is None or end is None:
        sys.exit(f"no start or end point in the path to {pin}")
    section = 0          # 0 launch clock, 1 data, 2 capture clock
    launch = capture = None
    stages = []
    crpr = 0.0
    for line in lines:
        if "data arrival time" in line:
            section = 2
            continue
        if section == 2 and "clock reconvergence pessimism" in line:
            crpr = float(line.split()[0])
            continue
        match = STAGE.match(line)
        if not match:
            continue
        numbers, name, cell = match.groups()
        numbers = numbers.split()
        fanout = cap = None
        if len(numbers) == 4:
            fanout, cap = numbers[:2]
        delay, time = float(numbers[-2]), float(numbers[-1])
        owner = name.rsplit("/", 1)[0]
        clock_pin = name.endswith("/CLK") or name.endswith("/A_CLK")
        if section == 0 and (name == f"{start} (in)" or name == start):
            launch = 0.0
            section = 1
        if section == 0 and clock_pin and owner == start:
            launch = time
            section = 1
            stages.append({"name": name, "cell": cell, "delay": 0.0, "output": False, "fanout": 0, "cap": 0.0})
            continue
        if section == 1:
            output = fanout is not None
            stages.append({"name": name, "cell": cell, "delay": delay, "output": output,
                           "fanout": int(fanout or 0), "cap": float(cap or 0.0)})
        elif section == 2 and clock_pin and owner == end:
            capture = time
    if launch is None:
        sys.exit(f"no launch clock pin of {start} in the path to {pin}")
    if capture is not None:
        capture += crpr
    return {"launch": launch, "capture": capture, "stages": stages, "text": lines}


def cause(path, start, end, period):
    stages = path["stages"]
    start_cell = stages[0]["cell"] if stages else ""
    end_cell = stages[-1]["cell"] if stages else ""
    if SRAM_CELLS.match(start_cell):
        return "SRAM clock-to-output"
    if GATE_CELLS.match(end_cell):
        return "clock gate enable"
    if "/" not in start or "/" not in end:
        return "port budget"
    if path["launch"] is not None and path["capture"] is not None:
        skew = (path["capture"] - period) - path["launch"]
        if skew < SKEW_LIMIT:
            return "clock arrival"
    cells = [stage for stage in stages[1:] if stage["output"]]
    cell_delay = sum(stage["delay"] for stage in stages[1:] if stage["output"])
    net_delay = sum(stage["delay"] for stage in stages[1:] if not stage["output"])
    if cell_delay + net_delay > 0 and net_delay / (cell_delay + net_delay) >= WIRE_SHARE:
        return "wire length"
    if any(stage["fanout"] > FANOUT_LIMIT for stage in cells):
        return "fanout"
    logic = [stage for stage in cells if not re.match(r"^sg13g2_(buf|inv)_", stage["cell"])]
    operators = [stage for stage in logic if OPERATOR_CELLS.match(stage["cell"])]
    if logic and len(operators) / len(logic) >= OPERATOR_SHARE:
        return "wide operator"
    return "logic depth"


def path_figures(path, period):
    stages = path["stages"]
    cells = [stage for stage in stages[1:] if stage["output"]]
    cell_delay = sum(stage["delay"] for stage in cells)
    net_delay = sum(stage["delay"] for stage in stages[1:] if not stage["output"])
    skew = None
    if path["launch"] is not None and path["capture"] is not None:
        skew = (path["capture"] - period) - path["launch"]
    return len(cells), cell_delay, net_delay, skew


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sta_tsv", help="sign-off's timing table of one mode and corner")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--paths", help="path report of flow/endpoint_paths.tcl")
    parser.add_argument("--endpoints", help="write the worst endpoint pin of each group here")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed, by total negative slack")
    parser.add_argument("--after", help="a later sign-off timing table: the same endpoints' slack there, by cause")
    args = parser.parse_args()

    rows = read_slacks(args.sta_tsv, "setup")
    failing = [row for row in rows if row[0] < 0]
    groups = defaultdict(list)
    for row in failing:
        groups[group_of(row[1])].append(row)
    ranked = sorted(groups.items(), key=lambda item: sum(row[0] for row in item[1]))

    if args.endpoints:
        with open(args.endpoints, "w") as out:
            for _, members in ranked:
                out.write(min(members)[1] + "\n")
    paths = read_paths(args.paths) if args.paths else {}

    units = defaultdict(list)
    for (unit, _), members in groups.items():
        units[unit] += members
    print(f"{len(failing)} of {len(rows)} setup endpoints miss, worst {min(rows)[0]:+.3f} ns, "
          f"total {sum(row[0] for row in failing):.2f} ns, at {args.period} ns\n")
    unit_rows = []
    for unit, members in sorted(units.items(), key=lambda item: sum(row[0] for row in item[1])):
        unit_rows.append([f"``{unit}``", len(members), f"{min(members)[0]:+.3f}", f"{sum(r[0] for r in members):.2f}"])
    if unit_rows:
        print(table(["unit", "endpoints", "worst (ns)", "TNS (ns)"], unit_rows))
        print()

    group_rows = []
    causes = defaultdict(lambda: [0, 0.0, 0.0])
    for (unit, register), members in ranked:
        worst = min(members)
        reason = levels = "n/a"
        figures = ["n/a", "n/a", "n/a"]
        if paths:
            if worst[1] not in paths:
                sys.exit(f"no path reported to {worst[1]}")
            path = paths[worst[1]]
            reason = cause(path, worst[2], worst[1], args.period)
            count, cell_delay, net_delay, skew = path_figures(path, args.period)
            levels = count
            figures = [f"{cell_delay:.2f}", f"{net_delay:.2f}", "n/a" if skew is None else f"{skew:+.3f}"]
            causes[reason][0] += len(members)
            causes[reason][1] = min(causes[reason][1], worst[0])
            causes[reason][2] += sum(r[0] for r in members)
        group_rows.append([f"``{unit}.{register}``", len(members), f"{worst[0]:+.3f}", f"{sum(r[0] for r in members):.2f}",
                           levels, *figures, reason])
    if group_rows:
        print(table(["register group", "endpoints", "worst (ns)", "TNS (ns)", "stages", "cells (ns)", "wires (ns)",
                     "skew (ns)", "cause of the worst path"], group_rows[:args.groups]))
        if len(group_rows) > args.groups:
            rest = [members for _, members in ranked[args.groups:]]
            print(f"\n{len(rest)} more groups, {sum(len(m) for m in rest)} endpoints, "
                  f"TNS {sum(r[0] for m in rest for r in m):.2f} ns")
    if causes and not args.after:
        print()
        print(table(["cause", "endpoints", "worst (ns)", "TNS (ns)"],
                    [[reason, count, f"{worst:+.3f}", f"{total:.2f}"] for reason, (count, worst, total)
                     in sorted(causes.items(), key=lambda item: item[1][2])]))
    if causes and args.after:
        later = {pin: slack for slack, pin, _ in read_slacks(args.after, "setup")}
        after = defaultdict(list)
        for (unit, register), members in ranked:
            reason = cause(paths[min(members)[1]], min(members)[2], min(members)[1], args.period)
            for _, pin, _ in members:
                if pin not in later:
                    sys.exit(f"{args.after}: no setup slack for {pin}")
                after[reason].append(later[pin])
        print()
        print(table(["cause", "endpoints", "worst before (ns)", "TNS before (ns)", "missing after", "worst after (ns)"],
                    [[reason, count, f"{worst:+.3f}", f"{total:.2f}", sum(v < 0 for v in after[reason]),
                      f"{min(after[reason]):+.3f}"] for reason, (count, worst, total)
                     in sorted(causes.items(), key=lambda item: item[1][2])]))


if __name__ == "__main__":
    main()
