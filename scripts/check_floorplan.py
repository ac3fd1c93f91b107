#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent


# SETTINGS AND LIBRARY

def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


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


# DEF

class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA (.*?);", text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        self.components = {}
        for record in self.section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              match.group(3))
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units,
                            place.group(4))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        self.inputs = set()
        for record in self.section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", match.group(3))
            if re.search(r"\+\s+DIRECTION\s+INPUT\b", match.group(3)):
                self.inputs.add(match.group(1))
            ports = []
            for port in re.split(r"\+\s+PORT", match.group(3)):
                layer = re.search(r"\+\s+LAYER\s+(\S+)", port)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if layer and place:
                    ports.append((layer.group(1), int(place.group(2)) / self.units,
                                  int(place.group(3)) / self.units))
            self.pins[match.group(1)] = (use.group(1) if use else "SIGNAL", ports)
        self.nets = {}
        self.net_layers = set()
        for record in self.section(text, "NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s.*?^END %s" % (name, name), text, re.S | re.M)
        return match.group(0) if match else ""


# GEOMETRY

class Outline:
    def __init__(self, die, settings):
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.die_x, self.die_y = max(xs), max(ys)
        inner = [(x, y) for x, y in die if 0 < x < self.die_x and 0 < y < self.die_y]
        if len(die) != 6 or len(inner) != 1:
            raise ValueError(f"die is not an L with one inner corner: {die}")
        self.notch_x, self.notch_y = inner[0]
        mx, my = settings["core_margin_x"], settings["core_margin_y"]
        self.core = (mx, my, self.die_x - mx, self.die_y - my)
        self.core_notch = (self.notch_x - mx, self.notch_y - my)

    def area(self):
        x0, y0, x1, y1 = self.core
        nx, ny = self.core_notch
        return (x1 - x0) * (y1 - y0) - (x1 - nx) * (y1 - ny)

    def in_notch(self, box):
        return box[2] > self.notch_x and box[3] > self.notch_y


def placed_box(location, size):
    x, y, orient = location
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def overlaps(a, b, eps=1e-6):
    # abutting boxes do not overlap, whatever the rounding of their sums
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def total_area(design, sizes):
    cells = macros = 0.0
    for name, (master, _) in design.components.items():
        if master not in sizes:
            raise KeyError(f"no LEF size for {master} ({name})")
        w, h = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += w * h
        else:
            cells += w * h
    return cells, macros


def check_utilization(report, design, sizes, settings, stage):
    outline = Outline(design.die, settings)
    cells, macros = total_area(design, sizes)
    utilization = (cells + macros) / outline.area()
    detail = (f"{stage}: cells {cells:.0f} um2 + macros {macros:.0f} um2 over L {outline.area():.0f} um2"
              f" = {100 * utilization:.1f}%")
    if stage == "floorplan":
        target = settings["target_utilization"]
        tolerance = settings["utilization_tolerance"]
        report.result("utilization", abs(utilization - target) <= tolerance + 1e-9,
                      detail + f" (target {100 * target:.0f} +/- {100 * tolerance:.0f}%)")
    else:
        print(f"INFO utilization {detail}")


def check_outline(report, outline, settings):
    core_x = settings["outline_sites"] * settings["site_width"]
    core_y = settings["outline_rows"] * settings["row_height"]
    x0, y0, x1, y1 = outline.core
    frozen = abs((x1 - x0) - core_x) < 1e-3 and abs((y1 - y0) - core_y) < 1e-3
    report.result("frozen outline", frozen,
                  f"core box {x1 - x0:.2f} x {y1 - y0:.2f} um, frozen {core_x:.2f} x {core_y:.2f} um")


def check_keepouts(report, design, sizes, settings, outline):
    halo = settings["macro_halo"]
    macros, cells, unplaced = [], [], []
    for name, (master, location) in design.components.items():
        if location is None:
            unplaced.append(name)
            continue
        box = placed_box(location, sizes[master])
        (macros if master.startswith("RM_IHPSG13") else cells).append((name, box))
    report.result("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    in_notch = [name for name, box in macros + cells if outline.in_notch(box)]
    report.result("notch keep-out", not in_notch,
                  f"{len(in_notch)} instances in the notch {in_notch[:3]}")
    halos = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in macros]
    in_halo = [name for name, box in cells if any(overlaps(box, h) for _, h in halos)]
    report.result("macro halos", not in_halo,
                  f"{len(in_halo)} cells within {halo:.0f} um of a macro {in_halo[:3]}")
    overlapping = [(a, b) for i, (a, box_a) in enumerate(macros) for b, box_b in macros[i + 1:]
                   if overlaps(box_a, box_b)]
    report.result("macro overlap", not overlapping, f"{len(overlapping)} overlapping pairs")
    return dict(macros)


def check_macros(report, design, settings, outline, macro_boxes):
    bank_masters = settings["bank_masters"].split()
    capture_master = settings["capture_master"]
    words = settings["bank_channels"].split()
    channels = {master: float(width) for master, width in zip(words[::2], words[1::2])}
    gap, halo = settings["pair_gap"], settings["macro_halo"]

    def sorted_instances(*masters):
        names = [n for n, (m, _) in design.components.items() if m in masters]
        return sorted(names, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])

    banks = sorted_instances(*bank_masters)
    buffers = sorted_instances(capture_master)
    report.result("macro count", len(banks) == 6 and len(buffers) == 2,
                  f"{len(banks)} P banks, {len(buffers)} capture buffers (6 and 2 expected)")

    def check_pair(label, lower, upper):
        lower_box, upper_box = macro_boxes.get(lower), macro_boxes.get(upper)
        if lower_box is None or upper_box is None:
            report.result(label, False, "pair not placed")
            return None
        orients = (design.components[lower][1][2], design.components[upper][1][2])
        # pins face each other; a 64x64 bank also turned end for end, data bits 0-47 east
        expected = ("S", "FN") if design.components[lower][0] == "RM_IHPSG13_1P_64x64_c2_bm_bist" else ("FS", "N")
        spacing = upper_box[1] - lower_box[3]
        channel = channels[design.components[lower][0]]
        ok = (orients == expected and lower_box[0] == upper_box[0] == outline.core[0]
              and spacing >= channel)
        report.result(label, ok, f"orientations {orients[0]}/{orients[1]} ({expected[0]}/{expected[1]} expected), "
                      f"x {lower_box[0]:.2f}, channel {spacing:.2f} um (at least {channel:.0f})")
        return lower_box, upper_box

    pairs = []
    for lane in range(len(banks) // 2):
        pairs.append(check_pair(f"P pair lane {lane}", banks[2 * lane], banks[2 * lane + 1]))
    for lane in range(1, len(pairs)):
        if pairs[lane - 1] and pairs[lane]:
            back = pairs[lane][0][1] - pairs[lane - 1][1][3]
            report.result(f"P pair backs {lane - 1}-{lane}", back >= gap,
                          f"{back:.2f} um apart (at least {gap:.0f}), lane {lane} above lane {lane - 1}")
    if pairs and pairs[0]:
        report.result("P column base", pairs[0][0][1] == outline.core[1],
                      f"lane 0 at y {pairs[0][0][1]:.2f}, core bottom {outline.core[1]:.2f}")
    if pairs and pairs[-1]:
        top = pairs[-1][1][3]
        band = "lower band" if top + halo <= outline.core_notch[1] else "upper band"
        print(f"INFO P column top {top:.2f} um, lower band ends {outline.core_notch[1]:.2f} um: top pair in the {band}")
    if len(buffers) == 2:
        capture = check_pair("capture pair", buffers[0], buffers[1])
        if capture and pairs and pairs[-1]:
            above = capture[0][1] - pairs[-1][1][3]
            report.result("capture above P column", above >= gap and capture[0][1] >= outline.core_notch[1],
                          f"{above:.2f} um above the column, bottom {capture[0][1]:.2f} in the upper band "
                          f"from {outline.core_notch[1]:.2f}")


def pin_side(outline, x, y):
    tolerance = 1.0
    if abs(x) <= tolerance:
        return "west"
    if abs(y) <= tolerance:
        return "south"
    if abs(x - outline.notch_x) <= tolerance and y >= outline.notch_y:
        return "notch_west"
    if abs(y - outline.notch_y) <= tolerance and x >= outline.notch_x:
        return "notch_north"
    if abs(x - outline.die_x) <= tolerance:
        return "east"
    if abs(y - outline.die_y) <= tolerance:
        return "north"
    return "inside"


def check_pins(report, design, settings, outline):
    corner_reach = 200.0
    rules = [
        (r"smp0_", lambda s, x, y: s == "notch_west", "west-facing notch edge"),
        (r"smp1_", lambda s, x, y: s == "notch_north", "north-facing notch edge"),
        (r"(smp_valid|smp_pilot|loss_\w+|clk|rst_n)$",
         lambda s, x, y: s in ("notch_west", "notch_north")
         and abs(x - outline.notch_x) + abs(y - outline.notch_y) <= corner_reach,
         f"notch edge within {corner_reach:.0f} um of the inner corner"),
        (r"sym_", lambda s, x, y: s == "south" and x >= outline.die_x / 2, "south edge, east half"),
        (r"(axi_\w+|irq|aclk|aresetn|scan_\w+)",
         lambda s, x, y: s == "west" and y >= outline.notch_y, "west edge of the upper band"),
    ]
    allowed = {settings["horizontal_pin_layer"], settings["vertical_pin_layer"]}
    wrong_side, wrong_layer, unmatched, count = [], [], [], 0
    for name, (use, ports) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        count += 1
        port = name.split("[")[0]
        rule = next((r for r in rules if re.match(r[0], port)), None)
        if rule is None or not ports:
            unmatched.append(name)
            continue
        layer, x, y = ports[0]
        if not rule[1](pin_side(outline, x, y), x, y):
            wrong_side.append(f"{name} at ({x:.2f}, {y:.2f}) not on the {rule[2]}")
        if layer not in allowed:
            wrong_layer.append(f"{name} on {layer}")
    report.result("pin sides", not wrong_side and not unmatched,
                  f"{count} signal pins, {len(wrong_side)} misplaced {wrong_side[:3]}, "
                  f"{len(unmatched)} without a rule {unmatched[:3]}")
    report.result("pin layers", not wrong_layer,
                  f"allowed {sorted(allowed)}, {len(wrong_layer)} others {wrong_layer[:3]}")
    supply = [(name, ports) for name, (use, ports) in design.pins.items() if use in ("POWER", "GROUND")]
    layers = {layer for _, ports in supply for layer, _, _ in ports}
    report.result("supply pins", bool(supply) and layers == {"TopMetal1"},
                  f"{len(supply)} supply ports on {sorted(layers)} (TopMetal1 only)")


def check_layers(report, design):
    signal = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    extra = design.net_layers - signal
    report.result("signal routing layers", not extra,
                  f"signal wiring on {sorted(design.net_layers) or 'no layer yet'}, outside Metal1-Metal5: {sorted(extra)}")
    report.result("TopMetal2 free", "TopMetal2" not in design.special_layers | design.net_layers,
                  f"supply wiring on {sorted(design.special_layers)}")


OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI")
PASSING = re.compile(r"sg13g2_(buf_\d+|inv_\d+|slgcp_1|lgcp_1)$")   # buffers, inverters, clock gates
INVERTING = re.compile(r"sg13g2_inv_\d+$")


class Netlist:
    """Drivers and pin connections of the DEF's nets, for walking through buffers and clock gates."""

    def __init__(self, design):
        self.masters = {name: master for name, (master, _) in design.components.items()}
        self.net_of = {}
        self.driver = {}
        for net, terms in design.nets.items():
            for component, pin in terms:
                self.net_of[(component, pin)] = net
                if (component == "PIN" and pin in design.inputs) or (component != "PIN" and pin in OUTPUT_PINS):
                    self.driver.setdefault(net, (component, pin))

    # Follow a net back through buffers, inverters and clock gates until a
    # cell in stops, a port or any other cell drives it. Repair may leave an
    # inverter pair on a scan link; an odd number of inversions is no link.
    def source(self, net, stops, limit=64):
        inverted = False
        for _ in range(limit):
            component, pin = self.driver.get(net, (None, None))
            if component is None or component == "PIN" or component in stops \
                    or not PASSING.match(self.masters.get(component, "")):
                return (None, None) if inverted else (component, pin)
            if INVERTING.match(self.masters.get(component, "")):
                inverted = not inverted
            upstream = self.net_of.get((component, "A")) or self.net_of.get((component, "CLK"))
            if upstream is None:
                return component, pin
            net = upstream
        return None, None


def check_chains(report, design, settings, before_stitch, chain_map=None):
    # Spare flops stay off the chains.
    flops = {name for name, (master, _) in design.components.items()
             if master.startswith("sg13g2_sdf") and not name.startswith("spare_")}
    plain = [name for name, (master, _) in design.components.items() if re.match(r"sg13g2_df", master)]
    report.result("scan flops", not plain and bool(flops),
                  f"{len(flops)} scan flops, {len(plain)} flops without scan {plain[:3]}")
    netlist = Netlist(design)
    self_looped = [f for f in flops if netlist.net_of.get((f, "SCD")) is not None
                   and netlist.net_of.get((f, "SCD")) == netlist.net_of.get((f, "Q"))]
    if self_looped and before_stitch:
        print(f"INFO chains: not stitched, {len(self_looped)} flops take SCD from their own output")
        return
    if self_looped:
        report.result("scan chains", False, f"not stitched: {len(self_looped)} flops take SCD from their own output")
        return

    # Each flop's scan input comes from a port or from the flop before it.
    next_flop, unlinked = {}, []
    for flop in flops:
        net = netlist.net_of.get((flop, "SCD"))
        source = netlist.source(net, flops) if net else (None, None)
        if source[0] is None or source in next_flop or (source[0] != "PIN" and source[1] != "Q"):
            unlinked.append(flop)
        else:
            next_flop[source] = flop

    # Each chain runs from scan_in[k] to the flop that drives scan_out[k].
    chains = {}
    for name in design.pins:
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        order, current = [], ("PIN", name)
        while current in next_flop and len(order) <= len(flops):
            order.append(next_flop[current])
            current = (order[-1], "Q")
        chains[int(match.group(1))] = order
    ends = {}
    for name in design.pins:
        match = re.match(r"scan_out\[(\d+)\]$", name)
        if match:
            net = netlist.net_of.get(("PIN", name))
            ends[int(match.group(1))] = netlist.source(net, flops)[0] if net else None

    limit = int(settings["max_chain_length"])
    expected = sum(1 for name in design.pins if re.match(r"scan_in\[\d+\]$", name))
    lengths = [len(order) for order in chains.values()]
    on_chains = sum(lengths)
    longest = max(lengths, default=0)
    shortest = min(lengths, default=0)
    report.result("scan chains", len(chains) == expected and shortest > 0 and longest <= limit
                  and on_chains == len(flops) and not unlinked,
                  f"{len(chains)} chains (expected {expected}), {shortest} to {longest} flops (at most {limit}), "
                  f"{on_chains} of {len(flops)} flops on a chain, {len(unlinked)} without a link {unlinked[:3]}")
    open_ends = [k for k, order in sorted(chains.items()) if not order or ends.get(k) != order[-1]]
    report.result("scan outputs", not open_ends,
                  f"{len(chains) - len(open_ends)} of {len(chains)} scan_out ports driven by their chain's last flop"
                  f", wrong {open_ends[:5]}")
    if chain_map:
        mapped = {}
        for line in Path(chain_map).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                chain, _, instance, _ = line.split()
                mapped.setdefault(int(chain), []).append(instance)
        differ = [k for k in sorted(set(chains) | set(mapped)) if chains.get(k) != mapped.get(k)]
        report.result("chain map", not differ,
                      f"{chain_map.name} lists {len(mapped)} chains, {len(differ)} differ from the layout {differ[:5]}")
    pattern = settings["synchronizer_pattern"]
    synchronizer_ends = [order[-1] for order in chains.values() if order and fnmatch.fnmatchcase(order[-1], pattern)]
    report.result("chain ends", not synchronizer_ends,
                  f"{len(synchronizer_ends)} chains end on a synchronizer flop ({pattern}) {synchronizer_ends[:3]}")

    # A flop's clock is the port found back through the tree and clock gates.
    clock_cache = {}

    def clock_of(flop):
        net = netlist.net_of.get((flop, "CLK"))
        if net not in clock_cache:
            component, pin = netlist.source(net, ()) if net else (None, None)
            clock_cache[net] = pin if component == "PIN" else None
        return clock_cache[net]

    mixed = []
    clocks_used = {}
    for chain, order in sorted(chains.items()):
        clocks = {clock_of(flop) for flop in order}
        clocks_used[chain] = clocks
        if len(clocks) != 1 or None in clocks:
            mixed.append(f"chain {chain}: {sorted(map(str, clocks))}")
    summary = ", ".join(f"{clock} {sum(1 for c in clocks_used.values() if c == {clock})}"
                        for clock in sorted({c for cs in clocks_used.values() for c in cs if c}))
    report.result("chain clocks", not mixed, f"chains by clock: {summary}, mixed or unknown {mixed[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed stowage_eq.")
    parser.add_argument("--floorplan", default=REPO / "build/flow/floorplan.def", type=Path)
    parser.add_argument("--placed", default=REPO / "build/flow/place.def", type=Path)
    parser.add_argument("--settings", default=REPO / "flow/settings.tcl", type=Path)
    parser.add_argument("--chains", type=Path, help="chain map to compare with the stitched layout")
    parser.add_argument("--before-stitch", action="store_true",
                        help="accept scan flops whose chains are not stitched yet")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    ref = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    lefs = [ref / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [ref / f"sg13g2_sram/lef/{master}.lef" for master in settings["sram_masters"].split()]
    sizes = read_lef_sizes(lefs)

    report = Report()
    floorplan = Def(args.floorplan)
    check_utilization(report, floorplan, sizes, settings, "floorplan")
    placed = Def(args.placed)
    outline = Outline(placed.die, settings)
    check_utilization(report, placed, sizes, settings, "placed")
    check_outline(report, outline, settings)
    macro_boxes = check_keepouts(report, placed, sizes, settings, outline)
    check_macros(report, placed, settings, outline, macro_boxes)
    check_pins(report, placed, settings, outline)
    check_layers(report, placed)
    check_chains(report, placed, settings, args.before_stitch, args.chains)

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
