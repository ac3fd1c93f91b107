#!/usr/bin/env python3

import argparse
import filecmp
import os
import re
import subprocess
import sys
from pathlib import Path

from abstract_outline import outside_rectangles, overlap, read_die_area

REPO = Path(__file__).resolve().parent.parent
DESIGN = "stowage_eq"
CORNERS = ["fast_1p32V_m40C", "typ_1p20V_25C", "slow_1p08V_125C"]  # fastest first
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CLOCK_PERIODS = [6.666, 13.332]  # clk, aclk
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

def read_def_pins(path):
    pins = {}
    name = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not in_pins:
                in_pins = words[:1] == ["PINS"]
                continue
            if words[:2] == ["END", "PINS"]:
                return pins
            if words[:1] == ["-"]:
                name = words[1]
                pins[name] = {"direction": "", "use": "SIGNAL", "layers": set()}
            for key, value in zip(words, words[1:]):
                if key == "DIRECTION":
                    pins[name]["direction"] = value.lower()
                elif key == "USE":
                    pins[name]["use"] = value
                elif key == "LAYER":
                    pins[name]["layers"].add(value)
    sys.exit(f"{path}: no complete PINS section")


def write_wrapper(path, pins):
    widths = {}
    for name, pin in pins.items():
        if pin["direction"] == "output":
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
            else:
                widths[name] = 0
    ports = ["clk", "aclk"] + sorted(widths)
    lines = [f"module check_top ({', '.join(ports)});", "  input clk;", "  input aclk;"]
    lines += [f"  output [{width - 1}:0] {name};" if width else f"  output {name};" for name, width in sorted(widths.items())]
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
                                     {"LIBERTY": str(lib), "WRAPPER": str(wrapper)}, work / f"{corner}.lib.log")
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


def sdc_commands(path):
    commands = []
    for line in re.sub(r"\\\n", " ", path.read_text()).splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append(" ".join(line.split()))
    return commands


def check_sdc(report, views, work, pins):
    path = views / f"{DESIGN}.sdc"
    if not path.exists():
        report.check("sdc", False, f"{path} is missing")
        return
    commands = sdc_commands(path)
    inputs = sum(pin["direction"] == "input" for pin in pins.values() if pin["use"] == "SIGNAL")
    drivers = sum(command.startswith("set_driving_cell ") for command in commands)
    clocks = [command for command in commands if command.startswith("create_clock ")]
    periods = sorted(float(re.search(r"-period (\S+)", command).group(1)) for command in clocks)
    report.check("sdc", periods == CLOCK_PERIODS and drivers == inputs,
                 f"clock periods {periods} ns, {drivers} input drivers for {inputs} inputs")
    for corner in CORNERS:
        func = work / f"{corner}.func.sdc"
        views_sdc = work / f"{corner}.views.sdc"
        if not func.exists() or not views_sdc.exists():
            report.check(f"sdc_views_{corner}", False, f"{func} or {views_sdc} is missing")
            continue
        kept = [command for command in sdc_commands(func) if not command.startswith("set_driving_cell ")]
        read = sdc_commands(views_sdc)
        report.check(f"sdc_views_{corner}",
                     kept == read and not any(command.startswith("set_driving_cell ") for command in read),
                     f"{len(read)} constraints read for the view, equal to the func mode's without its "
                     f"{len(sdc_commands(func)) - len(kept)} driver lines: {kept == read}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of stowage_eq against the routed layout.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="the views' work folder, also for this check's logs")
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path, help="the flow's GDS")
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
    check_sdc(report, args.views, args.work, pins)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
