#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Output pins of the repeaters and constants that layout adds.
OUTPUTS = {
    "buf": "X",
    "dlygate": "X",
    "inv": "Y",
    "tiehi": "L_HI",
    "tielo": "L_LO",
}
MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d|tiehi|tielo)(_\d+)?$")
SPARE = re.compile(r"^spare_\d+_")


def read_def(path):
    masters, nets = {}, defaultdict(list)
    section = None
    with open(path) as stream:
        statement = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                masters[statement[1].replace("\\", "")] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                name = statement[1]
                tokens = statement[2:]
                for index, token in enumerate(tokens):
                    if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                        nets[name].append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                    elif token == "+":
                        break
            statement = []
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description="Repeaters without loads, and repeaters on constants.")
    parser.add_argument("def_file", type=Path)
    args = parser.parse_args()
    if not args.def_file.is_file():
        print(f"FAIL {args.def_file}: missing")
        return 1

    masters, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    if not masters or not nets:
        print(f"FAIL {args.def_file}: no components or nets read")
        return 1

    unloaded, on_constant, ties, tie_fanout = [], [], 0, defaultdict(int)
    for name, master in masters.items():
        match = MASTER.match(master)
        if not match or SPARE.match(name):
            continue
        kind = match.group(1)
        kind = "dlygate" if kind.startswith("dlygate") else kind
        inst = name
        net = net_of.get((inst, OUTPUTS[kind]))
        loads = [pin for pin in nets.get(net, []) if pin != (inst, OUTPUTS[kind])]
        if not loads:
            unloaded.append(inst)
        if kind in ("tiehi", "tielo"):
            ties += 1
            tie_fanout[len(loads)] += 1
            for load_inst, _pin in loads:
                load_master = masters.get(load_inst, "")
                if MASTER.match(load_master) and not load_master.startswith("sg13g2_tie"):
                    on_constant.append(load_inst)

    status = 0
    print(f"{len(masters)} instances, {ties} tie cells outside the spares, "
          f"fanout of a tie cell {min(tie_fanout, default=0)} to {max(tie_fanout, default=0)}")
    if unloaded:
        print(f"FAIL unloaded: {len(unloaded)} repeaters or tie cells drive nothing {unloaded[:5]}")
        status = 1
    else:
        print("PASS unloaded: every repeater and tie cell drives a load")
    if on_constant:
        print(f"FAIL constants: {len(on_constant)} repeaters take a tie cell's output {on_constant[:5]}")
        status = 1
    else:
        print("PASS constants: no repeater on a tie cell's output")
    return status


if __name__ == "__main__":
    sys.exit(main())
