#!/usr/bin/env python3

import argparse
import re
import sys


def remove_outputs(text, top, names):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"not ports of {top}: {' '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The nets stay, driven as before, but no longer leave the module.
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        replacement = "" if wire.search(text) else r"\1wire\2" + name + ";"
        text, count = declaration.subn(replacement, text, count=1)
        if count != 1:
            sys.exit(f"{name} is not declared as an output")
    return text


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist's top module into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    text = remove_outputs(text, args.top, args.ports)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
