import argparse
import itertools
import os
import re
import sys

STATE_NAMES = {0: "IDLE", 1: "CAPTURE", 2: "TRAIN", 3: "HANDOVER", 4: "FADE"}
OUTPUT_PINS = re.compile(r"^(Q|Q_N|X|Y|GCLK|A_DOUT\[\d+\])$")


def parse_args():
    parser = argparse.ArgumentParser(
        description="Cut the dump of a testbench run into one dump for each operating state, "
                    "named by the driver pins of the routed netlist.")
    parser.add_argument("vcd", help="dump of the testbench run")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--scope", default="stowage_eq_tb.dut", help="instance of the design in the dump")
    parser.add_argument("--out", required=True, help="folder for the dumps and windows.tcl")
    parser.add_argument("--windows-from", help="windows.tcl of an earlier cut of the same run, "
                                               "for a dump that holds no RTL state")
    return parser.parse_args()


# NETLIST
# The router reads a dump by pin names, so each net of the dump is given to
# the output pin that drives it. Synthesis keeps the RTL path of a register
# as the escaped name of its output net (u_eq0.u_fir.prod_re[0][5]), which
# lets an RTL dump name the registers' pins too.
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)

    drivers = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        name = unescape(name)
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [unescape(n) for n in net[1:-1].split(",")]
                for index, bit_net in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - index}]"
                    if OUTPUT_PINS.match(pin_bit):
                        drivers.setdefault(bit_net, f"{name}/{pin_bit}")
            elif OUTPUT_PINS.match(pin):
                drivers.setdefault(unescape(net), f"{name}/{pin}")
    return ports, drivers


# HEADER
def read_header(stream, scope):
    path = []
    variables = []
    timescale = []
    depth = len(scope.split("."))
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale" or (timescale and timescale[-1] != "$end"):
            timescale.extend(words if words[0] != "$timescale" else words[1:])
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if ".".join(path[:depth]) != scope or words[1] == "parameter":
                continue
            inner = path[depth:]
            # The SRAM models' own signals name no net of the netlist.
            if "u_macro" in inner:
                continue
            reference = words[4:-1]
            name = ".".join(inner + [unescape(reference[0])])
            bits = [name]
            span = reference[1] if len(reference) > 1 else ""
            if span:
                high, low = (int(v) for v in reference[1][1:-1].split(":"))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            variables.append((words[3], int(words[2]), name, bits, span))
        elif words[0] == "$enddefinitions":
            break
    return variables, " ".join(w for w in timescale if w != "$end")


def widen(text, width):
    if len(text) >= width:
        return text[-width:]
    fill = text[0] if text[0] in "xXzZ" else "0"
    return fill * (width - len(text)) + text


def changes(stream):
    time = 0
    for line in stream:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
        elif head in "bB":
            text, code = line[1:].split()
            yield time, code, text
        elif head in "01xXzZ":
            yield time, line[1:].strip(), head


# WINDOWS
# Retrain runs from the clk edge that takes the loss strobe to the edge at
# which the state is IDLE again after the crossfade. Tracking is the IDLE
# stretch before the strobe, from the end of the training before it.
def find_windows(path, variables):
    codes = {}
    for code, width, name, bits, _ in variables:
        if name in ("clk", "loss_strobe", "u_fade.state"):
            codes[code] = name
    if len(set(codes.values())) != 3:
        sys.exit("clk, loss_strobe or u_fade.state is not in the dump")
    values = {}
    strobes = []
    states = []
    last = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for time, code, text in changes(stream):
            last = time
            name = codes.get(code)
            if name is None:
                continue
            value = int(text, 2) if set(text) <= {"0", "1"} else None
            if name == "clk" and value == 1 and values.get("clk") == 0 and values.get("loss_strobe") == 1:
                strobes.append(time)
            if name == "u_fade.state" and value != values.get(name):
                states.append((time, value))
            values[name] = value

    for time, value in states:
        print(f"state {STATE_NAMES.get(value, value)} from {time}")
    if not strobes:
        sys.exit("no loss strobe in the dump")
    strobe = strobes[0]
    idle_after = [t for t, v in states if t > strobe and v == 0]
    idle_before = [t for t, v in states if t <= strobe and v == 0]
    if not idle_after or not idle_before:
        sys.exit("no IDLE stretch on both sides of the loss strobe")
    print(f"loss strobe taken at {strobe}")
    return [("tracking", idle_before[-1], strobe), ("retrain", strobe, idle_after[0]), ("workload", 0, last)]


def read_windows(path):
    words = open(path).read().split("{", 1)[1].rsplit("}", 1)[0].split()
    return [(words[i], int(words[i + 1]), int(words[i + 2])) for i in range(0, len(words), 3)]


# DUMPS BY WINDOW
def code_of(number):
    text = ""
    number += 1
    while number:
        number, digit = divmod(number - 1, 94)
        text += chr(33 + digit)
    return text


def main():
    options = parse_args()
    ports, drivers = read_netlist(options.netlist)
    with open(options.vcd) as stream:
        variables, timescale = read_header(stream, options.scope)
    if options.windows_from:
        windows = read_windows(options.windows_from)
    else:
        windows = find_windows(options.vcd, variables)

    # Each bit of the design's signals goes to a top-level port of its name
    # or to the pin that drives the net of its name. A one-bit signal, or a
    # bus that is a port, keeps its code, so that its changes are copied as
    # they stand. The bits of a register bus take codes of their own.
    used_codes = {code for code, *_ in variables}
    fresh = (code for code in map(code_of, itertools.count()) if code not in used_codes)
    declarations = []
    copied = set()
    split = {}
    taken = set()
    unmatched = 0
    for code, width, name, bits, span in variables:
        if width > 1 and all(bit in ports for bit in bits):
            if name not in taken:
                taken.add(name)
                declarations.append((name, code, width, span))
                copied.add(code)
            continue
        for index, bit in enumerate(bits):
            target = bit if bit in ports else drivers.get(bit)
            if target is None or target in taken:
                unmatched += target is None
                continue
            taken.add(target)
            if width == 1:
                declarations.append((target, code, 1, ""))
                copied.add(code)
            else:
                bit_code = next(fresh)
                declarations.append((target, bit_code, 1, ""))
                split.setdefault(code, []).append((index, width, bit_code))
    print(f"{len(declarations)} pins and ports take a signal of the dump, {unmatched} signal bits name no net")

    os.makedirs(options.out, exist_ok=True)
    outputs = []
    for name, begin, end in windows:
        out = open(os.path.join(options.out, f"{name}.vcd"), "w")
        out.write(f"$timescale {timescale} $end\n")
        out.write("$scope module stowage_eq_tb $end\n$scope module dut $end\n")
        for target, code, width, span in declarations:
            if "/" in target:
                instance, pin = target.rsplit("/", 1)
                out.write(f"$scope module {instance} $end\n$var wire 1 {code} {pin} $end\n$upscope $end\n")
            else:
                out.write(f"$var wire {width} {code} {target} {span} $end\n".replace("  $end", " $end"))
        out.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")
        outputs.append([name, out, begin, end, False, None])

    # VALUE CHANGES
    # A window's dump opens with the values held at its start, and its times
    # count from there.
    raw = {}
    bus = {}
    active = []
    time = 0
    with open(options.vcd) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                for state in outputs:
                    name, out, begin, end, started, _ = state
                    if not started and time >= begin:
                        out.write("#0\n$dumpvars\n")
                        out.writelines(raw.values())
                        for code, bits in split.items():
                            if code in bus:
                                out.writelines(f"{bus[code][index]}{bit_code}\n" for index, _, bit_code in bits)
                        out.write("$end\n")
                        state[4] = True
                        state[5] = 0
                active = [state for state in outputs if state[4] and time <= state[3]]
                continue
            if head in "bB":
                text, code = line[1:].split()
            elif head in "01xXzZ":
                text, code = head, line[1:].rstrip()
            else:
                continue
            if code in copied:
                raw[code] = line
                lines = [line]
            elif code in split:
                bits = split[code]
                value = widen(text, bits[0][1])
                old = bus.get(code)
                bus[code] = value
                lines = [f"{value[index]}{bit_code}\n" for index, _, bit_code in bits
                         if old is None or old[index] != value[index]]
            else:
                continue
            for state in active:
                if state[5] != time - state[2]:
                    state[5] = time - state[2]
                    state[1].write(f"#{state[5]}\n")
                state[1].writelines(lines)

    with open(os.path.join(options.out, "windows.tcl"), "w") as tcl:
        tcl.write("set power_windows {\n")
        for name, out, begin, end, started, _ in outputs:
            out.write(f"#{end - begin}\n")
            out.close()
            tcl.write(f"  {name} {begin} {end}\n")
            print(f"window {name}: {begin} to {end} ({(end - begin) / 1e6:.3f} us)")
        tcl.write("}\n")


if __name__ == "__main__":
    main()
