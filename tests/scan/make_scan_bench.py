#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^sky130_fd_sc_hd__s(?:e)?df\w+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(?:buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|probe_p)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(?:inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(?:sdlclkp|dlclkp)_\d+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


def clean(name):
    """Net names without the escape and its closing space."""
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        raise SystemExit("no module found in the netlist")
    body = text[text.find(";", start) + 1:end]

    # Escaped names may hold a semicolon, so split outside them only.
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        if character == ";":
            yield "".join(current)
            current = []
        else:
            current.append(character)


def read_netlist(path):
    drivers = {}   # net: (cell, instance, output pin, pins)
    with open(path) as file:
        text = file.read()

    for statement in statements(text):
        assign = ASSIGN.match(statement)
        if assign:
            drivers[clean(assign.group(1))] = ("assign", "assign", "X", {"A": clean(assign.group(2))})
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "reg"):
            continue
        cell = match.group(1)
        if not (FLOP.match(cell) or BUFFER.match(cell) or INVERTER.match(cell) or CLOCK_GATE.match(cell)):
            continue
        instance = clean(match.group(3))
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(4)) if net}
        for output in ("Q", "Q_N", "X", "Y", "GCLK"):
            if output in pins:
                drivers[pins[output]] = (cell, instance, output, pins)
    return drivers


def clock_of(drivers, net, ports):
    """The clock port behind a clock pin, through buffers, inverters and gates."""
    for _ in range(100):
        if net in ports:
            return net
        if net not in drivers:
            return "unknown"
        cell, _, output, pins = drivers[net]
        net = pins.get("CLK" if output == "GCLK" else "A")
        if net is None:
            return "unknown"
    return "unknown"


def trace(drivers, chain, clocks):
    """Walk back from scan_out to scan_in: flop count, inversion, first and last flop."""
    scan_in = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while net != scan_in:
        if net in seen:
            raise SystemExit(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net not in drivers:
            raise SystemExit(f"chain {chain}: net {net} has no flop, buffer or inverter driving it")
        cell, instance, output, pins = drivers[net]
        if FLOP.match(cell):
            flops.append((instance, pins))
            inverted ^= output == "Q_N"
            net = pins.get("SCD")
        elif CLOCK_GATE.match(cell):
            raise SystemExit(f"chain {chain}: net {net} is a clock gate output")
        else:
            inverted ^= output == "Y"
            net = pins.get("A")
        if net is None:
            raise SystemExit(f"chain {chain}: {instance} has no input on the chain")
    if not flops:
        raise SystemExit(f"chain {chain}: no flop between scan_in and scan_out")
    chain_clocks = sorted({clock_of(drivers, pins.get("CLK", ""), clocks) for _, pins in flops})
    return len(flops), inverted, chain_clocks, flops[-1][0], flops[0][0]


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a netlist and write their lengths for the scan shift bench.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clocks", default="clk_smp clk_sys clk_ring")
    arguments = parser.parse_args()

    drivers = read_netlist(arguments.netlist)
    clocks = set(arguments.clocks.split())
    lengths = []
    inversions = []
    names = []
    for chain in range(arguments.chains):
        length, inverted, chain_clocks, first, last = trace(drivers, chain, clocks)
        if len(chain_clocks) != 1 or chain_clocks[0] not in clocks:
            raise SystemExit(f"chain {chain}: flops on clocks {' '.join(chain_clocks)}")
        print(f"chain {chain}: {length:5d} flops on {chain_clocks[0]:8s}"
              f"{' inverted' if inverted else ''}  {first} ... {last}")
        lengths.append(length)
        inversions.append(int(inverted))
        names.append(chain_clocks[0])

    with open(arguments.output, "w") as file:
        file.write(f"// generated by tests/scan/make_scan_bench.py from {arguments.netlist}, do not edit\n")
        file.write(f"localparam int CHAINS = {arguments.chains};\n")
        file.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        file.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        file.write(f"localparam string CHAIN_CLOCK [CHAINS] = '{{{', '.join(chr(34) + n + chr(34) for n in names)}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
