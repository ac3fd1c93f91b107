#!/usr/bin/env python3

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from abstract_outline import outside_rectangles, overlap, read_die_area

REPO = Path(__file__).resolve().parent.parent
DESIGN = "stowage_eq"
CORNERS = ["fast_1p32V_m40C", "typ_1p20V_25C", "slow_1p08V_125C"]  # fastest first
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
# Functional periods of clk and aclk, the speed grade's, from the design file.
CLOCK_PERIODS = [float(clock["period_ns"]) for clock in json.loads((REPO / "design.json").read_text())["clocks"]]
MODE_PERIODS = {"func": CLOCK_PERIODS, "shift": [40.0, 40.0]}
SLACK_TOLERANCE = 0.030  # ns, model against sign-off
REPRODUCTION_TOLERANCE = 0.002  # ns, sign-off's port slacks timed again
BUDGET_TOLERANCE = 0.020  # ns, handed-off port budgets against sign-off's
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")

# Ports of each interface and the clock that must time them.
CLOCKED_PORTS = [
    ("sym_*", "output", "clk"),
    ("smp*", "input", "clk"),
    ("loss_*", "input", "clk"),
    ("axi_*", "output", "aclk"),
    ("irq", "output", "aclk"),
    ("axi_*", "input", "aclk"),
]

# Port groups whose boundary timing the models must reproduce.
PORT_GROUPS = [
    ("smp*", "input"),
    ("loss_*", "input"),
    ("sym_*", "output"),
    ("axi_*", "input"),
    ("axi_*", "output"),
    ("irq", "output"),
    ("scan_in*", "input"),
    ("scan_out*", "output"),
]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def matches(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def base_name(name):
    return name.split("[")[0]


# ROUTED DEF

def placed(box, x, y, orientation):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0),
    }[orientation]
    return (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


def read_def_pins(path):
    pins = {}
    name = None
    units = None
    in_pins = False
    shapes = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if not in_pins:
                in_pins = words[:1] == ["PINS"]
                continue
            if words[:2] == ["END", "PINS"]:
                return pins
            if words[:1] == ["-"]:
                name = words[1]
                pins[name] = {"direction": "", "use": "SIGNAL", "layers": set(), "shapes": set()}
            if words[:2] == ["+", "PORT"]:
                shapes = []
            for key, value in zip(words, words[1:]):
                if key == "DIRECTION":
                    pins[name]["direction"] = value.lower()
                elif key == "USE":
                    pins[name]["use"] = value
                elif key == "LAYER":
                    pins[name]["layers"].add(value)
            numbers = [int(value) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in point]
            if words[:2] == ["+", "LAYER"] and len(numbers) >= 4:
                shapes.append((words[2], tuple(numbers[:4])))
            if words[:1] == ["+"] and words[1:2] and words[1] in ("FIXED", "PLACED", "COVER"):
                x, y = numbers[:2]
                orientation = words[-2] if words[-1] == ";" else words[-1]
                for layer, box in shapes:
                    corners = placed(box, x, y, orientation)
                    pins[name]["shapes"].add((layer,) + tuple(round(value / units, 3) for value in corners))
                shapes = []
    sys.exit(f"{path}: no complete PINS section")


def write_wrapper(path, pins):
    widths = {}
    directions = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        widths[base] = max(widths.get(base, 0), int(match.group(2)) + 1) if match else 0
        directions[base] = pin["direction"]
    ports = sorted(widths)
    lines = [f"module check_top ({', '.join(ports)});"]
    lines += [f"  {directions[name]} [{width - 1}:0] {name};" if width else f"  {directions[name]} {name};"
              for name, width in sorted(widths.items())]
    lines.append(f"  {DESIGN} block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command, env, log):
    result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    faults = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\s*(\[ERROR|Error|ERROR)", line)]
    return result.returncode, result.stdout, faults


# ABSTRACT

def check_lef(report, lef, polygon, pins, work):
    tech_lef = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    status, output, faults = run(["openroad", "-no_init", "-no_splash", "-exit", str(REPO / "flow/check_views_lef.tcl")],
                                 {"TECH_LEF": str(tech_lef), "BLOCK_LEF": str(lef), "DESIGN": DESIGN}, work / "lef.log")
    lines = [line.split() for line in output.splitlines()]
    size = next((tuple(float(value) for value in words[1:3]) for words in lines if words[:1] == ["size"]), None)
    report.check("lef_reads", status == 0 and not faults and size is not None,
                 f"OpenROAD read_lef exit {status}, {len(faults)} errors" + (f": {faults[0]}" if faults else ""))
    if size is None:
        return

    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    block_class = next((words[1] for words in lines if words[:1] == ["class"]), "")
    report.check("lef_size", abs(size[0] - max(xs)) < 1e-3 and abs(size[1] - max(ys)) < 1e-3 and block_class == "BLOCK",
                 f"CLASS {block_class}, SIZE {size[0]} x {size[1]} um, DIEAREA bounding box {max(xs)} x {max(ys)} um")

    # The OVERLAP boxes must tile the die polygon exactly.
    boxes = [(words[1], tuple(float(value) for value in words[2:6])) for words in lines if words[:1] == ["obstruction"]]
    outside = outside_rectangles(polygon)
    overlap_boxes = [box for layer, box in boxes if layer == "OVERLAP"]
    die_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]))) / 2
    covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in overlap_boxes)
    stray = [box for box in overlap_boxes if any(overlap(box, region) for region in outside)]
    report.check("lef_outline", overlap_boxes and not stray and abs(covered - die_area) < 1e-3,
                 f"{len(overlap_boxes)} OVERLAP boxes cover {covered:.1f} um2 of the die's {die_area:.1f} um2, "
                 f"{len(stray)} outside it; die corners {len(polygon)}")
    blocked = [(layer, box) for layer, box in boxes if layer != "OVERLAP" and any(overlap(box, region) for region in outside)]
    report.check("lef_notch_free", outside and not blocked,
                 f"{len(boxes) - len(overlap_boxes)} obstructions, {len(blocked)} reach outside the die"
                 + (f", first {blocked[0]}" if blocked else ""))

    lef_pins = {words[1]: (words[2], set(words[3:])) for words in lines if words[:1] == ["pin"]}
    missing = sorted(set(pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(pins))
    wrong_layer = sorted(name for name in set(pins) & set(lef_pins) if lef_pins[name][1] != pins[name]["layers"])
    report.check("lef_pins", not missing and not extra and not wrong_layer,
                 f"{len(lef_pins)} pins against the DEF's {len(pins)}, missing {missing[:3]}, extra {extra[:3]}, "
                 f"other layers {wrong_layer[:3]}")
    lef_shapes = {}
    for words in lines:
        if words[:1] == ["shape"]:
            lef_shapes.setdefault(words[1], set()).add((words[2],) + tuple(round(float(value), 3) for value in words[3:7]))
    moved = sorted(name for name in set(pins) & set(lef_pins) if lef_shapes.get(name, set()) != pins[name]["shapes"])
    shape_count = sum(len(pins[name]["shapes"]) for name in pins)
    report.check("lef_pin_shapes", shape_count and not moved and not missing,
                 f"{sum(len(found) for found in lef_shapes.values())} LEF pin shapes against the DEF's {shape_count}, "
                 f"{len(moved)} pins whose layer or position differ {moved[:3]}")
    supplies = {name: lef_pins.get(name) for name in SUPPLIES}
    report.check("lef_supplies",
                 all(found and found[0] == use and found[1] == {SUPPLY_LAYER} for (name, use), found in
                     zip(SUPPLIES.items(), supplies.values())),
                 ", ".join(f"{name} {found[0]} on {' '.join(sorted(found[1]))}" if found else f"{name} missing"
                           for name, found in supplies.items()))


# TIMING VIEWS

def check_liberty(report, views, pins, work):
    wrapper = work / "check_top.v"
    write_wrapper(wrapper, pins)
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    arrivals = {}
    for corner in CORNERS:
        lib = views / f"{DESIGN}_{corner}.lib"
        if not lib.exists():
            report.check(f"lib_reads_{corner}", False, f"{lib} is missing")
            continue
        status, output, faults = run(["sta", "-no_init", "-no_splash", "-exit", str(REPO / "flow/check_views_lib.tcl")],
                                     {"LIBERTY": str(lib), "WRAPPER": str(wrapper), "CLOCK_PERIODS": " ".join(map(str, CLOCK_PERIODS))}, work / f"{corner}.lib.log")
        lines = [line.split(maxsplit=3) for line in output.splitlines()]
        cell = next((words[1] for words in lines if words[:1] == ["cell"]), "")
        report.check(f"lib_reads_{corner}", status == 0 and not faults and cell == f"{DESIGN}_{corner}/{DESIGN}",
                     f"OpenSTA exit {status}, cell '{cell}', {len(faults)} errors" + (f": {faults[0]}" if faults else ""))
        if not cell:
            continue

        ports = {words[1]: words[2] for words in lines if words[:1] == ["port"]}
        bits = {name: direction for name, direction in ports.items()
                if "[" in name or not any(other.startswith(name + "[") for other in ports)}
        wrong = sorted(name for name in set(signals) | set(bits) if signals.get(name) != bits.get(name))
        report.check(f"lib_ports_{corner}", not wrong,
                     f"{len(bits)} port bits against the DEF's {len(signals)} signal pins, differing {wrong[:4]}")

        arcs = [(words[1], words[2], words[3]) for words in lines if words[:1] == ["arc"] and len(words) == 4]
        missing = []
        counted = 0
        for pattern, direction, clock in CLOCKED_PORTS:
            for name in sorted(port for port, way in signals.items() if way == direction and matches(port, pattern)):
                counted += 1
                roles = {role for start, end, role in arcs if start == clock and end in (name, base_name(name))}
                needed = {"Reg Clk to Q"} if direction == "output" else {"setup", "hold"}
                if not needed <= roles:
                    missing.append(f"{name} from {clock}")
        clocks = sorted({start for start, _, role in arcs if role == "Reg Clk to Q"})
        report.check(f"lib_arcs_{corner}", counted and not missing and clocks == ["aclk", "clk"],
                     f"{len(arcs)} arc sets, clock-to-output from {clocks}, {counted} interface ports checked, "
                     f"{len(missing)} without their clock's arcs {missing[:3]}")

        for words in lines:
            if words[:1] == ["arrival"] and len(words) == 4:
                late, early = words[3].split()
                if late != "none":
                    arrivals.setdefault(corner, {})[words[1]] = (words[2], float(late) * 1e9, float(early) * 1e9)

    # With several corners loaded, a fast view can take the slow corner's
    # clock-to-output or minimum period.
    periods = {corner: read_minimum_periods(views / f"{DESIGN}_{corner}.lib") for corner in CORNERS
               if (views / f"{DESIGN}_{corner}.lib").exists()}
    clocks = sorted({"clk", "aclk"})
    found = len(periods) == len(CORNERS) and all(set(clocks) <= set(found) for found in periods.values())
    report.check("lib_period_order",
                 found and all(periods[faster][clock] < periods[slower][clock]
                               for clock in clocks for faster, slower in zip(CORNERS, CORNERS[1:])),
                 "minimum period (ns) " + "; ".join(
                     f"{corner} " + ", ".join(f"{clock} {found.get(clock, 'none')}" for clock in clocks)
                     for corner, found in periods.items()))

    if len(arrivals) != len(CORNERS):
        report.check("lib_corner_order", False, f"clock-to-output read at {len(arrivals)} of {len(CORNERS)} corners")
        return
    shared = sorted(set.intersection(*(set(found) for found in arrivals.values())))
    reversed_ports = [name for name in shared
                      if not all(arrivals[faster][name][1] < arrivals[slower][name][1]
                                 for faster, slower in zip(CORNERS, CORNERS[1:]))]
    summary = ", ".join(f"{corner} {max(arrivals[corner][name][1] for name in shared):.3f}" for corner in CORNERS) if shared else ""
    report.check("lib_corner_order", shared and not reversed_ports,
                 f"{len(shared)} outputs, latest clock-to-output (ns) {summary}; "
                 f"{len(reversed_ports)} not faster at the faster corner {reversed_ports[:3]}")


def read_minimum_periods(path):
    periods = {}
    pin = None
    in_period = False
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing_type\s*:\s*minimum_period\s*;", line):
            in_period = True
        match = re.match(r'\s*values\("([-\d.e+]+)"\)', line)
        if in_period and match:
            periods[pin] = max(periods.get(pin, 0.0), float(match.group(1)))
        if re.match(r"\s*timing\s*\(\s*\)", line):
            in_period = False
    return periods


# PARASITICS

def read_spef_header(path):
    header = {}
    nets = 0
    last = ""
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                nets += 1
            elif not nets and line.startswith(("*DESIGN ", "*C_UNIT ", "*R_UNIT ")):
                key, value = line.split(maxsplit=1)
                header[key] = value.strip()
            if line.strip():
                last = line.strip()
    return header, nets, last


def check_spef(report, views):
    found = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.spef"
        if not path.exists():
            report.check(f"spef_{corner}", False, f"{path} is missing")
            continue
        header, nets, last = read_spef_header(path)
        unit = header.get("*C_UNIT", "").split()
        ok = header.get("*DESIGN") == f'"{DESIGN}"' and len(unit) == 2 and unit[1] == "PF" and nets > 0 and last == "*END"
        report.check(f"spef_{corner}", ok, f"design {header.get('*DESIGN')}, C_UNIT {' '.join(unit)}, {nets} nets, ends with '{last}'")
        if ok:
            found[corner] = (float(unit[0]), nets)
    scales = [found[corner][0] for corner in CORNERS if corner in found]
    counts = {found[corner][1] for corner in found}
    report.check("spef_corners", len(found) == len(CORNERS) and scales == sorted(set(scales)) and len(counts) == 1,
                 f"capacitance units {scales} pF from fast to slow, net counts {sorted(counts)}")


# NETLIST AND CONSTRAINTS

def check_netlist(report, path, pins):
    if not path.exists():
        report.check("netlist", False, f"{path} is missing")
        return
    text = path.read_text()
    module = re.search(rf"^module {DESIGN}\s*\((.*?)\);", text, re.M | re.S)
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", text, re.M):
        if match.group(2):
            high, low = int(match.group(2)), int(match.group(3))
            ports |= {f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            ports.add(match.group(4))
    signals = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    masters = re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M)
    physical = [master for master in masters if PHYSICAL_ONLY.match(master)]
    diodes = sum(master == "sg13g2_antennanp" for master in masters)
    report.check("netlist", module is not None and ports == signals and not physical and text.rstrip().endswith("endmodule"),
                 f"{len(ports)} ports against the DEF's {len(signals)} signal pins, {len(masters)} cells, "
                 f"{len(physical)} filler or decap cells, {diodes} antenna diodes kept")


# SIGN-OFF TABLES

def read_signoff(path, ports):
    table = {"sdc": [], "reference": {}, "sink": {}, "slack": {}}
    with open(path) as lines:
        for line in lines:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sdc":
                table["sdc"].append(words[1:])
            elif words[0] in ("reference", "sink"):
                table[words[0]][words[2]] = float(words[3])
            elif words[0] == "slack":
                side, value, end, start = words[1], float(words[4]), words[5], words[6]
                port = end if words[3] == "1" else start if start in ports else None
                if port:
                    table["slack"][(port, side)] = min(value, table["slack"].get((port, side), value))
    return table


def derates(rows):
    found = {row[1][1:]: float(row[2]) for row in rows if row[0] == "set_timing_derate" and len(row) == 3}
    if set(found) != {"early", "late"}:
        sys.exit(f"no plain early and late derates among the constraints: {found}")
    return found


def delay_budgets(rows, latency, derate, names):
    """{(command, port, clock, side, flags): budget}, each moved off its reference pin onto the clock port.

    With -reference_pin the timer takes the pin's late clock arrival for max
    paths and its early one for min paths. Every delay on the clock path is
    derated alike, so those are the midway latency times each derate.
    """
    budgets = {}
    for row in rows:
        if row[0] not in ("set_input_delay", "set_output_delay"):
            continue
        value = float(row[1])
        clock = reference = None
        sides = ["max", "min"]
        flags = []
        ports = []
        words = iter(row[2:])
        for word in words:
            if word == "-clock":
                clock = next(words).split(":", 1)[1]
            elif word == "-reference_pin":
                reference = next(words).split(":", 1)[1]
            elif word in ("-max", "-min"):
                sides = [word[1:]]
            elif word == "-add_delay":
                continue
            elif word.startswith("-"):
                flags.append(word)
            else:
                ports += [name.split(":", 1)[1] for name in word.split()]
        for side in sides:
            shift = 0.0
            if reference is not None:
                if reference not in latency:
                    sys.exit(f"{reference}, a reference pin, has no clock latency in sign-off's table")
                shift = latency[reference] * derate["late" if side == "max" else "early"]
                names.add(reference)
            budget = value + shift if row[0] == "set_input_delay" else value - shift
            for port in ports:
                budgets[(row[0], port, clock, side, tuple(flags))] = budget
    return budgets


def tcl_words(row):
    words = []
    for word in row:
        if re.fullmatch(r"(ports|pins|clocks|cells|nets):\S+( \S+)*", word):
            kind = word.split(":", 1)[0]
            words.append(f"[get_{kind} {{{' '.join(name.split(':', 1)[1] for name in word.split())}}}]")
        else:
            words.append(word)
    return " ".join(words)


# TIMING VIEWS AGAINST SIGN-OFF

def check_boundary(report, views, signoff, pins, work):
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    wrapper = work / "check_top.v"
    write_wrapper(wrapper, pins)
    cell_libraries = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    for corner in CORNERS:
        lib = views / f"{DESIGN}_{corner}.lib"
        table_path = signoff / "timing" / "func" / corner / "sta.tsv"
        if not lib.exists() or not table_path.exists():
            report.check(f"boundary_{corner}", False, f"{lib} or {table_path} is missing")
            continue
        table = read_signoff(table_path, signals)

        # Sign-off's func constraints on the wrapper. The reset bounds stay
        # out, since no port group below holds a reset.
        lines = ["set_cmd_units -time ns -capacitance fF"]
        for row in table["sdc"]:
            if row[0] in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                          "set_driving_cell", "set_load", "set_timing_derate"):
                lines.append(tcl_words(row))
        references = set()
        budgets = delay_budgets(table["sdc"], table["reference"], derates(table["sdc"]), references)
        for (command, port, clock, side, flags), budget in sorted(budgets.items()):
            lines.append(f"{command} {budget:.6f} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                         f"{' '.join(flags)} [get_ports {{{port}}}]")
        budget_file = work / f"{corner}.budgets.tcl"
        budget_file.write_text("\n".join(lines) + "\n")

        status, output, faults = run(["sta", "-no_init", "-no_splash", "-exit", str(REPO / "flow/check_views_ports.tcl")],
                                     {"LIBERTY": str(lib), "CELL_LIBERTY": str(cell_libraries / f"sg13g2_stdcell_{corner}.lib"),
                                      "WRAPPER": str(wrapper), "BUDGETS": str(budget_file)}, work / f"{corner}.ports.log")
        model = read_port_slacks(output)
        report.check(f"boundary_runs_{corner}", status == 0 and not faults and model,
                     f"OpenSTA exit {status}, {len(faults)} errors, {len(model)} port slacks on the model, "
                     f"{len(budgets)} budgets moved off the reference pins {sorted(references)}"
                     + (f": {faults[0]}" if faults else ""))

        # Sign-off's table names each endpoint's worst path only, so an input
        # whose own worst path ends at a register with a worse path from
        # elsewhere is missing from it. The inputs are timed again on
        # sign-off's SPEF, and where the table has them they must agree with
        # it. The router's timer takes an output's reference pin on the
        # capture side, unlike sign-off, so the outputs come from the table,
        # where each output is an endpoint of its own.
        reproduced = work / f"{corner}.signoff_ports.txt"
        if not reproduced.exists():
            report.check(f"signoff_inputs_{corner}", False, f"{reproduced} is missing")
            continue
        timed = read_port_slacks(reproduced.read_text())
        signed = {key: value for key, value in timed.items() if signals.get(key[0]) == "input"}
        signed.update((key, value) for key, value in table["slack"].items() if signals[key[0]] == "output")
        gaps = []
        hidden = set()
        listed = [(key, value) for key, value in table["slack"].items() if signals[key[0]] == "input"]
        for (port, side), value in listed:
            found = signed.get((port, side))
            if found is None:
                gaps.append((float("inf"), port, side))
            elif found > value:
                gaps.append((found - value, port, side))
            elif found < value - REPRODUCTION_TOLERANCE:
                hidden.add(port)
        worst = max(gaps) if gaps else (0.0, None, None)
        report.check(f"signoff_inputs_{corner}", listed and worst[0] <= REPRODUCTION_TOLERANCE,
                     f"{len(listed)} input slacks in sign-off's table, "
                     f"{sum(signals.get(port) == 'input' for port, _ in timed)} timed on its SPEF, "
                     f"largest excess {worst[0] * 1000:.1f} ps at {worst[1]} {worst[2]}, "
                     f"{len(hidden)} inputs worse than the table shows {sorted(hidden)[:3]}")

        for pattern, direction in PORT_GROUPS:
            names = sorted(name for name, way in signals.items() if way == direction and matches(name, pattern))
            found = []
            ok = bool(names)
            for side, check in (("max", "setup"), ("min", "hold")):
                both = [name for name in names if (name, side) in signed and (name, side) in model]
                alone = [name for name in names if ((name, side) in signed) != ((name, side) in model)]
                if not both or alone:
                    ok = False
                    found.append(f"{check} {len(both)} ports timed in both, {len(alone)} in one only {alone[:3]}")
                    continue
                gap = min(model[(name, side)] for name in both) - min(signed[(name, side)] for name in both)
                port_gap = max((model[(name, side)] - signed[(name, side)] for name in both), key=abs)
                ok = ok and abs(gap) <= SLACK_TOLERANCE
                found.append(f"{check} sign-off {min(signed[(name, side)] for name in both):.3f} "
                             f"model {min(model[(name, side)] for name in both):.3f} ({gap * 1000:+.0f} ps, "
                             f"one port {port_gap * 1000:+.0f} ps)")
            label = f"{pattern}_{'out' if direction == 'output' else 'in'}"
            report.check(f"boundary_{corner}_{label}", ok, f"{len(names)} ports, worst slack (ns) " + ", ".join(found))


def read_port_slacks(text):
    return {(words[1], words[2]): float(words[3]) for words in (line.split() for line in text.splitlines())
            if words[:1] == ["slack"] and len(words) == 4}


# CONSTRAINTS

def read_sdc_rows(path):
    """write_sdc's commands as word lists in the form of sign-off's table."""
    def objects(match):
        names = match.group(2) if match.group(2) is not None else match.group(3)
        names = names.replace("[", "\x02").replace("]", "\x03")
        return "\x01".join(f"{match.group(1)}:{name}" for name in names.split())

    rows = []
    for line in re.sub(r"\\\s*\n\s*", " ", path.read_text()).splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.split()[0] == "current_design":
            continue
        line = re.sub(r"\[get_(ports|pins|clocks|cells|nets)\s+(?:\{([^}]*)\}|([^\]\s]+))\]", objects, line)
        line = re.sub(r"\[list\s+([^\[\]]*)\]", lambda match: "\x01".join(match.group(1).split()), line)
        line = re.sub(r"\{([^{}]*)\}", lambda match: ",".join(match.group(1).split()), line)
        rows.append([word.replace("\x01", " ").replace("\x02", "[").replace("\x03", "]") for word in line.split()])
    return rows


def plain_rows(rows, capacitance_scale=1.0):
    """Every constraint but the port delays, with numbers in one format and object lists sorted."""
    found = []
    for row in rows:
        if row[0] in ("set_input_delay", "set_output_delay"):
            continue
        words = [row[0]]
        for word in row[1:]:
            try:
                number = float(word)
                words.append(f"{number * (capacitance_scale if row[0] == 'set_load' else 1.0):.6f}")
            except ValueError:
                words.append(" ".join(sorted(word.split())))
        found.append(tuple(words))
    return sorted(found)


def without_references(rows):
    return sorted(tuple(word for index, word in enumerate(row)
                        if word != "-reference_pin" and row[index - 1] != "-reference_pin") for row in rows)


def check_sdc(report, views, work, pins, signoff):
    inputs = sum(pin["direction"] == "input" for pin in pins.values() if pin["use"] == "SIGNAL")
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for mode, periods in MODE_PERIODS.items():
        path = views / f"{DESIGN}_{mode}.sdc"
        if not path.exists():
            report.check(f"sdc_{mode}", False, f"{path} is missing")
            continue
        rows = read_sdc_rows(path)
        drivers = sum(row[0] == "set_driving_cell" for row in rows)
        found = sorted(float(row[row.index("-period") + 1]) for row in rows if row[0] == "create_clock")
        report.check(f"sdc_{mode}", found == periods and drivers == inputs,
                     f"clock periods {found} ns, {drivers} input drivers for {inputs} inputs")

        # Sign-off's constraints of the mode at each corner. write_sdc gives
        # loads in the library's pF, and the table in fF.
        for corner in CORNERS:
            table_path = signoff / "timing" / mode / corner / "sta.tsv"
            if not table_path.exists():
                report.check(f"sdc_{mode}_{corner}", False, f"{table_path} is missing")
                continue
            table = read_signoff(table_path, signals)
            plain = Counter(plain_rows(rows, 1000.0))
            signed = Counter(plain_rows(table["sdc"]))
            missing = sorted((signed - plain).elements())
            extra = sorted((plain - signed).elements())
            references = set()
            ours = delay_budgets(rows, table["sink"], derates(table["sdc"]), references)
            theirs = delay_budgets(table["sdc"], table["sink"], derates(table["sdc"]), set())
            unmatched = sorted(set(ours) ^ set(theirs))
            gaps = sorted((abs(ours[key] - theirs[key]), key) for key in set(ours) & set(theirs))
            worst = gaps[-1] if gaps else (0.0, None)
            report.check(f"sdc_{mode}_{corner}",
                         not missing and not extra and not unmatched and gaps and worst[0] <= BUDGET_TOLERANCE,
                         f"{sum(signed.values())} clock, mode, exception and electrical constraints in "
                         f"sign-off, missing {len(missing)} {missing[:2]}, extra {len(extra)} {extra[:2]}; "
                         f"{len(gaps)} port budgets after moving, {len(unmatched)} without a match {unmatched[:2]}, "
                         f"largest gap {worst[0] * 1000:.1f} ps at {worst[1]}, reference pins {sorted(references)}")

    # The model's session read the func mode without drivers.
    handed = views / f"{DESIGN}_func.sdc"
    for corner in CORNERS:
        views_sdc = work / f"{corner}.views.sdc"
        if not handed.exists() or not views_sdc.exists():
            report.check(f"sdc_views_{corner}", False, f"{handed} or {views_sdc} is missing")
            continue
        read = read_sdc_rows(views_sdc)
        kept = [row for row in read_sdc_rows(handed) if row[0] != "set_driving_cell"]
        same = without_references(read) == without_references(kept)
        report.check(f"sdc_views_{corner}",
                     same and not any(row[0] == "set_driving_cell" for row in read),
                     f"{len(read)} constraints read for the model, equal to the func SDC's without its drivers "
                     f"and reference pins: {same}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of stowage_eq against the routed layout.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="the views' work folder, also for this check's logs")
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path, help="the flow's GDS")
    parser.add_argument("--signoff", required=True, type=Path, help="a sign-off run of this layout, for its timing tables")
    args = parser.parse_args()

    report = Report()
    args.work.mkdir(parents=True, exist_ok=True)
    polygon = read_die_area(args.def_path)
    pins = read_def_pins(args.def_path)

    gds = args.views / f"{DESIGN}.gds"
    report.check("gds", gds.exists() and filecmp.cmp(gds, args.gds, shallow=False),
                 f"{gds} equal to {args.gds}")
    lef = args.views / f"{DESIGN}.lef"
    if lef.exists():
        check_lef(report, lef, polygon, pins, args.work)
    else:
        report.check("lef_reads", False, f"{lef} is missing")
    check_liberty(report, args.views, pins, args.work)
    check_spef(report, args.views)
    check_netlist(report, args.views / f"{DESIGN}.v", pins)
    check_boundary(report, args.views, args.signoff, pins, args.work)
    check_sdc(report, args.views, args.work, pins, args.signoff)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
