#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LIMIT = 500.0
BRANCHES = (0, 1)
# Lane registers of the filter and the LMS are arrays indexed [lane][bit].
# Shared controls (step_valid, step_group) are reached too but not measured.
LANE_REGISTER = re.compile(r"^u_eq(\d)\.u_(?:fir|lms)\.\w+\[(\d+)\]\[\d+\]")
WEIGHT = re.compile(r"^u_eq(\d)\.u_weights\.g_tap\[(\d+)\]\.weight\[\d+\]")

# Scan data and scan enable are test paths, and the chains link flops that
# share no function, so the trace never enters a flop through them.
SCAN_PINS = {"SCD", "SCE"}


# LIBRARY

def default_libraries():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libraries = [pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libraries += sorted((pdk / "sg13g2_sram/lib").glob("*_slow_1p08V_125C.lib"))
    return libraries


def default_lefs():
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    return [lef / "sg13g2_stdcell.lef"]


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.clocks = set()
        self.sequential = False
        self.macro = False
        self.async_pins = set()

    def data_pins(self):
        return self.inputs - self.clocks - self.async_pins - SCAN_PINS


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(match.group(1))
            pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) in ("output", "inout"):
                    cell.outputs.add(pin.group(1))
                if direction.group(1) in ("input", "inout"):
                    cell.inputs.add(pin.group(1))
                if re.search(r"clock\s*:\s*true", pin_body):
                    cell.clocks.add(pin.group(1))
            if re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                cell.sequential = True
                for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", body):
                    cell.async_pins.update(re.findall(r"[A-Za-z_]\w*", expression))
            if re.search(r"\bbus\s*\(", body) or "RM_IHPSG13" in cell.name:
                cell.macro = True
            cells[cell.name] = cell
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# NETLIST

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.masters = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        unknown = set()
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            self.masters[name] = cell
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                net = plain(net).replace(" ", "")
                if pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                    self.outputs[name].append(net)
                if pin in cell.inputs:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        if unknown:
            raise SystemExit(f"error: netlist cells missing from the Liberty files: {sorted(unknown)[:10]}")
        if re.search(r"^\s*assign\s", text, re.M):
            raise SystemExit("error: the netlist has assign statements, which this check does not follow")
        if not self.masters:
            raise SystemExit(f"error: no cell instances read from {path}")

    def fanin_registers(self, name):
        found = set()
        seen = {name}
        cell = self.masters[name]
        front = [net for pin, net in self.inputs[name] if pin in cell.data_pins()]
        while front:
            net = front.pop()
            driver = self.drivers.get(net)
            if driver is None:
                continue
            source = driver[0]
            cell = self.masters[source]
            if cell.sequential:
                if source != name:
                    found.add(source)
                continue
            if cell.macro or source in seen:
                continue
            seen.add(source)
            front.extend(net for pin, net in self.inputs[source])
        return found

    def fanout_registers(self, name):
        found = set()
        seen = {name}
        front = list(self.outputs[name])
        while front:
            net = front.pop()
            for load, pin in self.loads.get(net, ()):
                cell = self.masters[load]
                if cell.sequential:
                    if pin in cell.data_pins() and load != name:
                        found.add(load)
                    continue
                if cell.macro or load in seen:
                    continue
                seen.add(load)
                front.extend(self.outputs[load])
        return found


# DEF

def read_centres(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"error: no COMPONENTS section in {path}")
    centres = {}
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if not place:
            continue
        if match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[plain(match.group(1))] = (int(place.group(1)) / units + width / 2,
                                          int(place.group(2)) / units + height / 2)
    if not centres:
        raise SystemExit(f"error: no placed components in {path}")
    return centres


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Weight flop to lane register distance (DR-10).")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--netlist", default=str(REPO / "build/synth/stowage_eq.v"),
                        help="gate-level Verilog of the same design")
    parser.add_argument("--liberty", nargs="*", default=None)
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest Manhattan distance, um")
    parser.add_argument("--verbose", action="store_true", help="list the register groups reached")
    options = parser.parse_args()

    cells = read_liberty(options.liberty or default_libraries())
    sizes = read_lef_sizes(options.lef or default_lefs())
    netlist = Netlist(options.netlist, cells)
    centres = read_centres(options.def_file, sizes)

    # Tap t belongs to lane t // taps_per_lane, with the taps and lanes
    # counted from the weight and lane register names.
    taps = 1 + max((int(match.group(2)) for match in map(WEIGHT.match, netlist.masters) if match), default=-1)
    lanes = len({match.group(2) for match in map(LANE_REGISTER.match, netlist.masters) if match})
    if taps == 0 or lanes == 0:
        raise SystemExit(f"error: no weight or lane registers in {options.netlist}")
    taps_per_lane = -(-taps // lanes)
    print(f"{taps} taps in {lanes} lanes of {taps_per_lane}")

    worst = {}
    weight_count = defaultdict(int)
    reached_groups = defaultdict(int)
    unread = defaultdict(int)
    failures = []
    for name in sorted(netlist.masters):
        match = WEIGHT.match(name)
        if not match or not netlist.masters[name].sequential:
            continue
        branch, tap = int(match.group(1)), int(match.group(2))
        lane = tap // taps_per_lane
        weight_count[branch] += 1
        fanout = netlist.fanout_registers(name)
        fanin = netlist.fanin_registers(name)
        for register in fanout:
            reached_groups["to " + re.sub(r"\[\d+\]", "[]", register.split("$")[0])] += 1
        for register in fanin:
            reached_groups["from " + re.sub(r"\[\d+\]", "[]", register.split("$")[0])] += 1
        # The low weight bits feed no filter register and reach the lane only
        # through the update carry, so the step registers that write a weight
        # are measured as well as the registers that read it.
        targets = []
        for register in sorted(fanout | fanin):
            match = LANE_REGISTER.match(register)
            if not match or int(match.group(1)) != branch:
                continue
            if int(match.group(2)) != lane:
                failures.append(f"{name} of lane {lane} reaches {register}")
            targets.append(register)
        if not any(register in fanout for register in targets):
            unread[branch] += 1
        if not targets:
            failures.append(f"{name} reaches no lane register")
            continue
        for register in [name] + targets:
            if register not in centres:
                raise SystemExit(f"error: {register} is not placed in {options.def_file}")
        x, y = centres[name]
        for register in targets:
            rx, ry = centres[register]
            distance = abs(rx - x) + abs(ry - y)
            key = (branch, lane)
            if key not in worst or distance > worst[key][0]:
                worst[key] = (distance, name, register)

    for branch in BRANCHES:
        if weight_count[branch] == 0:
            raise SystemExit(f"error: no weight flops of u_eq{branch} in {options.netlist}")
    placed = sum(1 for name in centres if WEIGHT.match(name) and "u_gate" not in name)
    if placed != sum(weight_count.values()):
        raise SystemExit(f"error: {placed} weight flops placed but {sum(weight_count.values())} in the netlist")

    if options.verbose:
        for group, count in sorted(reached_groups.items()):
            print(f"reached {count:6d} {group}")

    print(f"{'branch':8}{'lane':>5}{'worst um':>10}  weight flop -> lane register")
    for branch in BRANCHES:
        for lane in sorted(lane for b, lane in worst if b == branch):
            distance, weight, register = worst[(branch, lane)]
            flag = "  FAIL" if distance > options.limit else ""
            print(f"u_eq{branch:<4}{lane:>5}{distance:>10.1f}  {weight} -> {register}{flag}")
            if distance > options.limit:
                failures.append(f"u_eq{branch} lane {lane}: {distance:.1f} um above {options.limit:.0f} um")
        branch_worst = max(value[0] for key, value in worst.items() if key[0] == branch)
        print(f"u_eq{branch} worst {branch_worst:.1f} um over {weight_count[branch]} weight flops "
              f"({unread[branch]} feed no lane register directly and are measured to the step registers)")

    for failure in failures:
        print(f"FAIL {failure}")
    print("DR-10 distance: " + ("FAIL" if failures else f"pass, every weight flop within {options.limit:.0f} um"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
