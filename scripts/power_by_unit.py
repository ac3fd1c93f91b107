import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))

import image  # noqa: E402

UNITS = ["u_eq0", "u_eq1", "u_rls.g_lane[0]", "u_rls.g_lane[1]", "u_rls.g_lane[2]", "u_rls.u_vec",
         "u_rls (rest)", "u_capture", "u_fade", "u_axi + u_csr", "clock tree", "other"]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|cts_)")
PARTS = ["internal", "switching", "leakage", "total"]


def parse_args():
    parser = argparse.ArgumentParser(description="Sum the power of each operating state by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the nets")
    parser.add_argument("--reference", help="instances.tsv of another power run on the same layout, "
                                            "compared unit by unit with the workload state")
    parser.add_argument("power_dir", help="folder with windows.tcl and STATE.instances.tsv")
    return parser.parse_args()


# UNITS
# Registers and named cells take the unit of their path. Synthesized and
# repair cells have no path, so each takes the unit of most of its
# neighbours, as in the layout picture. Clock buffers form a unit of their own,
# and the reset and scan_en trees, spare cells and port buffers fall under other.
def unit_labels(def_file):
    design = image.read_def(def_file, with_nets=True)
    labels = {}
    for name, master, *_ in design.components:
        if image.hidden_masters.match(master):
            continue
        labels[name] = image.trees if image.tree_cells.match(name) else image.unit_of(name)
    image.spread_units(labels, design.nets)
    units = {}
    for name, label in labels.items():
        if CLOCK_TREE.match(name):
            units[name] = "clock tree"
        elif label in ("u_rls.u_recip", "u_rls.u_seq"):
            units[name] = "u_rls (rest)"
        elif label == "u_axi, u_csr":
            units[name] = "u_axi + u_csr"
        elif label in UNITS:
            units[name] = label
        else:
            units[name] = "other"
    return units


def read_windows(path):
    words = open(path).read().split("{", 1)[1].rsplit("}", 1)[0].split()
    return [(words[i], int(words[i + 1]), int(words[i + 2])) for i in range(0, len(words), 3)]


def sum_by_unit(path, units):
    sums = defaultdict(lambda: [0.0] * 4)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            unit = units.get(row["instance"], "other")
            for index, part in enumerate(PARTS):
                sums[unit][index] += float(row[part] if part in row else row[part + "_w"])
    return sums


def main():
    options = parse_args()
    units = unit_labels(options.def_file)
    windows = read_windows(os.path.join(options.power_dir, "windows.tcl"))
    results = {}
    for state, begin, end in windows:
        results[state] = sum_by_unit(os.path.join(options.power_dir, f"{state}.instances.tsv"), units)

    # TABLES, IN MW
    states = [state for state, _, _ in windows]
    print("unit".ljust(18) + "".join(f"{state:>12}" for state in states))
    for unit in UNITS:
        print(unit.ljust(18) + "".join(f"{results[state][unit][3] * 1e3:12.2f}" for state in states))
    print("total".ljust(18) + "".join(f"{sum(v[3] for v in results[s].values()) * 1e3:12.2f}" for s in states))
    print("leakage".ljust(18) + "".join(f"{sum(v[2] for v in results[s].values()) * 1e3:12.4f}" for s in states))
    for state, begin, end in windows:
        internal, switching = (sum(v[i] for v in results[state].values()) * 1e3 for i in (0, 1))
        print(f"{state}: {(end - begin) / 1e6:.3f} us, internal {internal:.2f} mW, switching {switching:.2f} mW")

    if options.reference:
        reference = sum_by_unit(options.reference, units)
        print("unit".ljust(18) + f"{'workload':>12}{'reference':>12}{'ratio':>8}")
        for unit in UNITS:
            ours = results["workload"][unit][3] * 1e3
            theirs = reference[unit][3] * 1e3
            print(unit.ljust(18) + f"{ours:12.2f}{theirs:12.2f}{ours / theirs if theirs else 0:8.2f}")
        ours = sum(v[3] for v in results["workload"].values()) * 1e3
        theirs = sum(v[3] for v in reference.values()) * 1e3
        print("total".ljust(18) + f"{ours:12.2f}{theirs:12.2f}{ours / theirs:8.2f}")


if __name__ == "__main__":
    main()
