#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*sky130_fd_sc_hd__(?:fill|tapvpwrvgnd|decap)_\d+\s+\S+\s*\(\s*\)\s*;\s*$")
HEADER = re.compile(r"^module\s+(\S+)\s*\(")
READ_GATE = re.compile(r"^\s*sky130_fd_sc_hd__s?dlclkp_\d+\s+(\\u_gate_read\.u_cell|clk_sys_read_gate_\d+)\s")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """A hierarchical reference keeps the escape and its closing space."""
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Simulation copy of a layout's netlist and its read gates.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("gates", help="SystemVerilog file for the read gates' clocks")
    parser.add_argument("--top", default="gansu_rdc")
    parser.add_argument("--name", default="gansu_rdc_layout")
    parser.add_argument("--scope", default="power_span_tb.layout")
    arguments = parser.parse_args()

    # Fill and tap cells have no signal pins, and they are nine tenths of the instances.
    modules = []
    physical = 0
    gates = []
    with open(arguments.netlist) as source, open(arguments.copy, "w") as copy:
        for line in source:
            header = HEADER.match(line)
            if header:
                modules.append(header.group(1))
                if header.group(1) == arguments.top:
                    line = line.replace(arguments.top, arguments.name, 1)
            elif PHYSICAL.match(line):
                physical += 1
                continue
            gate = READ_GATE.match(line)
            if gate:
                gates.append(gate.group(1))
            copy.write(line)

    if modules != [arguments.top]:
        sys.exit(f"FAIL netlist: modules {modules} in {arguments.netlist}, expected {arguments.top} alone")
    if "\\u_gate_read.u_cell" not in gates or len(gates) < 2:
        sys.exit(f"FAIL netlist: read gates {gates} in {arguments.netlist}, expected u_gate_read.u_cell and its clones")

    # Main gate first, then the clones by number
    gates.sort(key=lambda name: (not name.startswith("\\"), int(re.sub(r"\D", "", name) or 0)))
    names = ", ".join(f'"{plain(name)}"' for name in gates)
    clocks = ", ".join(f"{arguments.scope}.{reference(name)}.GCLK" for name in reversed(gates))
    with open(arguments.gates, "w") as file:
        file.write(f"package read_gates;\n"
                   f"  localparam int COUNT = {len(gates)};\n"
                   f"  localparam string NAMES [COUNT] = '{{{names}}};\n"
                   f"endpackage\n\n"
                   f"module read_gate_clocks (output wire [read_gates::COUNT-1:0] clocks);\n"
                   f"  assign clocks = {{{clocks}}};\n"
                   f"endmodule\n")
    print(f"{arguments.copy}: module {arguments.name}, {physical} fill and tap cells left out, "
          f"read gates {' '.join(plain(name) for name in gates)}")


if __name__ == "__main__":
    main()
