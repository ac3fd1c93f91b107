#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
MARGIN = 8                                   # cycles beyond the longest chain


def read_chain_lengths(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: expected chain, order, instance and clock: {line!r}")
        chain, order = int(words[0]), int(words[1])
        if order != lengths.get(chain, 0):
            raise ValueError(f"{path}:{number}: chain {chain} position {order} out of sequence")
        lengths[chain] = order + 1
    return lengths


# Each line holds the cycle, the bits about to be shifted in and the bits
# seen at the outputs, both written with the last chain first, one bit for
# each scan port.
def read_log(path):
    inputs, outputs = [], []
    width = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if width is None and len(words) == 3:
            width = len(words[1])
        if len(words) != 3 or not words[0].isdigit() or int(words[0]) != len(inputs) \
                or len(words[1]) != width or len(words[2]) != width:
            raise ValueError(f"{path}:{number}: unexpected line {line!r}")
        inputs.append(words[1][::-1].lower())
        outputs.append(words[2][::-1].lower())
    return inputs, outputs


def mismatches(inputs, outputs, chain, delay):
    return [cycle for cycle in range(delay, len(outputs))
            if outputs[cycle][chain] != inputs[cycle - delay][chain]]


# The delay that a broken chain shows instead, if any delay up to the log's
# length explains its output.
def found_delay(inputs, outputs, chain):
    for delay in range(1, len(outputs) - MARGIN):
        if not mismatches(inputs, outputs, chain, delay):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Check a shift-mode simulation log against the scan chain map.")
    parser.add_argument("--chains", default=REPO / "build/flow/scan_chains.txt", type=Path)
    parser.add_argument("--log", default=REPO / "build/scan/sim/shift.log", type=Path)
    args = parser.parse_args()

    for path in (args.chains, args.log):
        if not path.is_file():
            print(f"FAIL {path}: missing")
            return 1
    lengths = read_chain_lengths(args.chains)
    inputs, outputs = read_log(args.log)
    passed = failed = 0
    chains = len(inputs[0]) if inputs else 0
    if sorted(lengths) != list(range(chains)):
        print(f"FAIL chain map: chains {sorted(lengths)}, expected 0 to {chains - 1} from the scan ports")
        failed += 1
    longest = max(lengths.values(), default=0)
    if len(inputs) < longest + MARGIN:
        print(f"FAIL shift length: {len(inputs)} cycles logged, at least {longest + MARGIN} needed")
        return 1

    for chain in sorted(lengths):
        delay = lengths[chain]
        bad = mismatches(inputs, outputs, chain, delay)
        checked = len(outputs) - delay
        if not bad:
            print(f"PASS chain {chain}: {delay} flops, {checked} bits out as shifted in")
            passed += 1
            continue
        failed += 1
        other = found_delay(inputs, outputs, chain)
        seen = f"output matches a delay of {other}" if other else "output matches no delay"
        print(f"FAIL chain {chain}: {delay} flops, {len(bad)} of {checked} bits wrong from cycle {bad[0]}, {seen}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
