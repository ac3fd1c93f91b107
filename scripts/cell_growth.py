import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
STAGES = ["place", "scan", "cts", "groute", "final"]

# CLASSES
# Cells that layout adds are told apart by the names that the flow scripts
# and the repair commands give them, and by master where the name says
# nothing (tie cells, fill). The first rule that matches wins. Rebuffered
# nets get the same names from setup repair and from the design repair
# inside timing-driven placement, so the stage columns tell those apart.
NAME_RULES = [
    ("clock tree", r"^(clkbuf_|clkload|clkinv_|cts_|aclk_delay_)"),
    ("reset and scan_en trees", r"^((core_reset|axi_reset|scan_enable)_tree|tree_far)_\d"),
    ("scan links and outputs", r"^scan_(hop|out)_buffer_\d"),
    ("port buffers", r"^(input|output)\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("rebuffering (placement, setup repair)", r"^(rebuffer|split|gain)\d+$"),
    ("setup repair, rebuilt logic", r"^remap\d+$"),
    ("design repair (fanout, slew, cap, wire)", r"^(fanout|load_slew|max_cap|wire|max_length)\d+$"),
]
MASTER_RULES = [
    ("fill and decap (excluded)", r"^sg13g2_(fill|decap)_"),
    ("antenna diodes", r"^sg13g2_antenna"),
    ("tie cells", r"^sg13g2_tie(hi|lo)$"),
]
EXCLUDED = "fill and decap (excluded)"
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FLOP_MASTER = re.compile(r"^sg13g2_dfrbp(q?)_(\d+)$")
SCAN_FLOP_MASTER = re.compile(r"^sg13g2_sdfrbp(q?)_(\d+)$")


SPARE_RULE = ("spare cells", r"^spare_\d+_")


def classify(name, master):
    if re.match(SPARE_RULE[1], name):
        return SPARE_RULE[0]
    for label, pattern in MASTER_RULES:
        if re.match(pattern, master):
            return label
    for label, pattern in NAME_RULES:
        if re.match(pattern, name):
            return label
    return None


# LIBRARY
def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [platform / "sg13g2_stdcell.lef"]
    for master in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"):
        lefs.append(platform / f"{master}.lef" if (platform / f"{master}.lef").exists() else kit / f"{master}.lef")
    return lefs


def read_lef(paths):
    areas, outputs = {}, defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    areas[master] = float(words[1]) * float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return areas, outputs


# NETLISTS
def unescape(name):
    return name.replace("\\", "").strip()


def read_def(path, with_nets=False):
    cells, nets = {}, {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                for line in stream:
                    if line.startswith("END COMPONENTS"):
                        break
                    words = line.split()
                    if len(words) >= 3 and words[0] == "-":
                        cells[unescape(words[1])] = words[2]
                if not with_nets:
                    break
            elif line.startswith("NETS") and with_nets:
                pins = None
                for line in stream:
                    if line.startswith("END NETS"):
                        break
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        words = stripped.split(None, 2)
                        pins = nets.setdefault(unescape(words[1]), [])
                        stripped = words[2] if len(words) > 2 else ""
                    if pins is None:
                        continue
                    head, plus, _rest = stripped.partition("+")
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if instance != "PIN":
                            pins.append((unescape(instance), pin))
                    if plus or head.rstrip().endswith(";"):
                        pins = None
                break
    if not cells:
        sys.exit(f"{path}: no components")
    return cells, nets


def read_verilog(path):
    cells, nets = {}, defaultdict(list)
    instance = None
    pattern = re.compile(r"^\s*((?:sg13g2_|RM_)\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                instance = unescape(match.group(2))
                cells[instance] = match.group(1)
            elif instance:
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", line):
                    nets[unescape(net)].append((instance, pin))
                if ");" in line:
                    instance = None
    if not cells:
        sys.exit(f"{path}: no cell instances")
    return cells, nets


def read_netlist(path):
    return read_verilog(path) if str(path).endswith(".v") else read_def(path, with_nets=True)


# LOGS
# Counts that the stages print, summed over each log. Buffers that one step
# inserts can be removed by the next, so these are upper bounds for what
# the layout keeps.
LOG_MESSAGES = [
    ("design repair buffers", r"RSZ-0038\] Inserted (\d+) buffers"),
    ("setup repair buffers", r"RSZ-0040\] Inserted (\d+) buffers"),
    ("buffers removed", r"RSZ-0059\] Removed (\d+) buffers"),
    ("cones of logic rebuilt", r"RSZ-9903\] Rebuilt (\d+) cones"),
    ("hold buffers", r"RSZ-0032\] Inserted (\d+) hold buffers"),
    ("tie cells added", r"RSZ-9912\] .*added (\d+)"),
    ("clock buffers", r"CTS-0018\]\s+Created (\d+) clock buffers"),
    ("port buffers", r"RSZ-002[78]\] Inserted (\d+) "),
    ("scan flops swapped", r"^scan flops: (\d+)$"),
    ("scan links buffered", r"^scan links buffered: (\d+)"),
    ("filler cells", r"DPL-0001\] Placed (\d+) filler"),
    ("antenna diodes", r"ANT-9401\] .* and (\d+) diodes"),
]
STAGE_LOGS = {"place": "place.log", "scan": "scan.log", "cts": "cts.log", "groute": "route.log"}


def read_logs(flow):
    counts = defaultdict(Counter)
    for stage, log in STAGE_LOGS.items():
        path = flow / log
        if not path.exists():
            sys.exit(f"missing log {path}")
        text = path.read_text(errors="replace")
        for label, pattern in LOG_MESSAGES:
            for match in re.finditer(pattern, text, re.MULTILINE):
                counts[label][stage] += int(match.group(1))
    return counts


# TABLES
def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            cells.append(str(value).ljust(width) if index == 0 else str(value).rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,.0f}"


# GROWTH
def first_stage(flow, added):
    seen = {}
    for stage in STAGES:
        cells, _nets = read_def(flow / f"{stage}.def")
        for name in added:
            if name not in seen and name in cells:
                seen[name] = stage
    return seen


def growth(options):
    areas, outputs = read_lef(options.lef or default_lefs())
    reference, reference_nets = read_netlist(options.synth)
    final, final_nets = read_def(options.flow / "final.def", with_nets=True)

    # The reference must be the netlist that the layout was built from, so
    # the registers on both sides must match by name.
    registers = {name for name, master in reference.items() if FLOP_MASTER.match(master)}
    placed = {name for name, master in final.items() if (SCAN_FLOP_MASTER.match(master) or FLOP_MASTER.match(master))
              and not re.match(SPARE_RULE[1], name)}
    lost, new = registers - placed, placed - registers
    if not registers or len(lost) + len(new) > 0.01 * len(registers):
        sys.exit(f"{options.synth}: {len(lost):,} of its {len(registers):,} registers are missing from the layout "
                 f"and {len(new):,} of the layout's {len(placed):,} are not in it, so it is not the netlist "
                 "that the layout was built from")
    unknown = sorted({master for master in list(final.values()) + list(reference.values()) if master not in areas})
    if unknown:
        sys.exit(f"no LEF size for {', '.join(unknown)}")

    added = {name: master for name, master in final.items() if name not in reference}
    removed = {name: master for name, master in reference.items() if name not in final}
    classes = {}
    unclassified = Counter()
    for name, master in added.items():
        label = classify(name, master)
        if label is None:
            unclassified[re.sub(r"\d+", "N", name)] += 1
        classes[name] = label or "unclassified"
    stages = first_stage(options.flow, added)

    # Cells that keep their name: scan twins of the flops, and resized cells.
    scan_count, scan_area, resize_area, resized = 0, 0.0, 0.0, 0
    for name, master in reference.items():
        if name not in final or final[name] == master:
            continue
        flop = FLOP_MASTER.match(master)
        if flop and final[name].startswith("sg13g2_sdfrbp"):
            twin = master.replace("sg13g2_dfrbp", "sg13g2_sdfrbp")
            scan_count += 1
            scan_area += areas[twin] - areas[master]
            resize_area += areas[final[name]] - areas[twin]
            if final[name] != twin:
                resized += 1
        else:
            resized += 1
            resize_area += areas[final[name]] - areas[master]

    rows = []
    order = [label for label, _pattern in NAME_RULES] + [label for label, _pattern in MASTER_RULES if label != EXCLUDED]
    order.append(SPARE_RULE[0])
    if unclassified:
        order.append("unclassified")
    synthesized_area = sum(areas[master] for master in reference.values() if not master.startswith("RM_"))
    total_cells, total_area = 0, 0.0
    for label in order:
        names = [name for name, value in classes.items() if value == label]
        by_stage = Counter(stages.get(name, "final") for name in names)
        area = sum(areas[added[name]] for name in names)
        total_cells += len(names)
        total_area += area
        rows.append([label] + [number(by_stage[stage]) for stage in STAGES] + [number(len(names)), number(area),
                                                                               f"{100 * area / synthesized_area:.2f}"])
    removed_buffers = [name for name, master in removed.items() if BUFFER_MASTER.match(master)]
    removed_ties = [name for name, master in removed.items() if master.startswith("sg13g2_tie")]
    removed_logic = [name for name in removed if name not in removed_buffers and name not in removed_ties]
    blank = [""] * len(STAGES)
    for label, names in (("removed synthesized buffers", removed_buffers),
                         ("removed synthesized logic", removed_logic),
                         ("removed synthesized tie cells", removed_ties)):
        area = -sum(areas[removed[name]] for name in names)
        total_cells -= len(names)
        total_area += area
        rows.append([label] + blank + [number(-len(names)), number(area), f"{100 * area / synthesized_area:.2f}"])
    total_area += scan_area + resize_area
    rows.append([f"scan swap ({scan_count:,} flops)"] + blank + ["0", number(scan_area),
                                                              f"{100 * scan_area / synthesized_area:.2f}"])
    rows.append([f"resized cells ({resized:,})"] + blank + ["0", number(resize_area),
                                                          f"{100 * resize_area / synthesized_area:.2f}"])
    rows.append(["total"] + blank + [number(total_cells), number(total_area),
                                     f"{100 * total_area / synthesized_area:.2f}"])
    excluded = [name for name, value in classes.items() if value == EXCLUDED]

    # The rows must add up to the difference of the two netlists.
    final_area = sum(areas[master] for name, master in final.items()
                     if not master.startswith("RM_") and classes.get(name) != EXCLUDED)
    if abs(final_area - synthesized_area - total_area) > 1.0:
        sys.exit(f"rows add up to {total_area:,.1f} um2, the netlists differ by {final_area - synthesized_area:,.1f} um2")

    print(f"Reference {options.synth}: {len(reference):,} cells, {synthesized_area:,.0f} um2 without macros.")
    print(f"Layout {options.flow / 'final.def'}: {len(final):,} cells, of which {len(excluded):,} fill and decap "
          f"({sum(areas[added[name]] for name in excluded):,.0f} um2) are left out below.")
    print()
    print("Cells added after synthesis, by class and by the stage whose DEF first holds them")
    print()
    print(rst_table(["class"] + STAGES + ["cells", "area um2", "% of synth"], rows))
    print()

    logs = read_logs(options.flow)
    log_rows = [[label] + [number(logs[label][stage]) for stage in STAGE_LOGS] for label, _pattern in LOG_MESSAGES]
    print("Counts printed by the stage logs (inserted, before later removal)")
    print()
    print(rst_table(["message"] + list(STAGE_LOGS), log_rows))
    print()

    if options.causes:
        causes(options, classes, added, final_nets, reference, reference_nets, outputs)
    if unclassified:
        print("unclassified cells: " + ", ".join(f"{name} {count}" for name, count in unclassified.most_common(10)),
              file=sys.stderr)
        return 1
    return 0


# CAUSES
# Each repair buffer of a class is followed back through other added
# buffers to the cell that drives the chain. That root tells where the
# buffering was spent: its unit, and the number of loads its net had in
# the synthesized netlist, which separates high-fanout nets that synthesis
# left unbuffered from long wires that placement made.
def causes(options, classes, added, final_nets, reference, reference_nets, outputs):
    driver_of = {}
    input_net = {}
    for net, pins in final_nets.items():
        for instance, pin in pins:
            master = added.get(instance) or reference.get(instance)
            if master is None:
                continue
            if pin in outputs.get(master, ()):
                driver_of[net] = (instance, pin)
            elif instance in added and BUFFER_MASTER.match(added[instance]) and pin == "A":
                input_net[instance] = net
    reference_fanout = {}
    for net, pins in reference_nets.items():
        loads = [p for p in pins if p[1] not in outputs.get(reference.get(p[0], ""), ())]
        for instance, pin in pins:
            if pin in outputs.get(reference.get(instance, ""), ()):
                reference_fanout[(instance, pin)] = len(loads)

    def root(instance):
        for _step in range(64):
            net = input_net.get(instance)
            if net is None or net not in driver_of:
                return None, None
            driver, pin = driver_of[net]
            if driver not in added or not BUFFER_MASTER.match(added[driver]):
                return driver, pin
            instance = driver
        return None, None

    def unit(name):
        parts = name.split(".")
        if name in added:
            return "added cell"
        if re.match(r"^_\d+_$", name):
            return "unnamed synthesized logic"
        if len(parts) < 2:
            return "top level"
        if parts[0] == "u_rls" and len(parts) > 2:
            return "u_rls." + re.sub(r"\[\d+\]", "[k]", parts[1])
        return re.sub(r"\d+$", "N", parts[0]) if parts[0].startswith("u_eq") else parts[0]

    bands = [(0, 4), (5, 16), (17, 64), (65, 10 ** 9)]
    for label in options.causes:
        names = [name for name, value in classes.items() if value == label]
        by_band, by_unit, by_root = Counter(), Counter(), Counter()
        for name in names:
            driver, pin = root(name)
            if not BUFFER_MASTER.match(added[name]):
                band = "not a buffer"
            elif driver is None:
                band = "no driver found"
            elif (driver, pin) in reference_fanout:
                fanout = reference_fanout[(driver, pin)]
                band = next(f"{low} to {high}" if high < 10 ** 9 else f"over {low - 1}"
                            for low, high in bands if low <= fanout <= high)
            elif driver in added:
                band = f"added cell ({classes[driver]})"
            else:
                band = "not in the reference"
            by_band[band] += 1
            if driver is not None:
                by_unit[unit(driver)] += 1
                by_root[re.sub(r"\[\d+\]", "[k]", driver)] += 1
        print(f"{label}: {len(names):,} cells by the synthesized fanout of the net at the root of their chain")
        print()
        print(rst_table(["root net loads", "cells"], [[band, number(count)] for band, count in by_band.most_common()]))
        print()
        print(rst_table(["unit of the root driver", "cells"],
                        [[name, number(count)] for name, count in by_unit.most_common(12)]))
        print()
        print(rst_table(["root driver (indices folded)", "cells"],
                        [[name, number(count)] for name, count in by_root.most_common(12)]))
        print()


def main():
    parser = argparse.ArgumentParser(description="Cells that layout added after synthesis, by class.")
    parser.add_argument("--flow", type=Path, default=REPO / "build/flow", help="flow build folder with stage DEFs and logs")
    parser.add_argument("--synth", type=Path, default=None,
                        help="netlist the layout was built from, Verilog or DEF (default: the floorplan DEF)")
    parser.add_argument("--lef", nargs="*", type=Path)
    parser.add_argument("--causes", nargs="*", default=[], help="classes whose buffer chains are traced to a root")
    options = parser.parse_args()
    if options.synth is None:
        options.synth = options.flow / "floorplan.def"
    return growth(options)


if __name__ == "__main__":
    sys.exit(main())
