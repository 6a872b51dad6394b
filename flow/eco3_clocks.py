"""Check every register's clock in a layout's netlist against the patched netlist.

Each register's clock pin is traced back through the tree's buffers and inverters to its
port or clock gate. A gate that the layout cloned counts as its original, the gate of the
patched netlist whose enable reaches it through buffers. Every register of the patched
netlist must be in the layout on the same root, and every retiming flop on a port, never
behind a gate.
"""

import argparse
import re
import sys

sys.path.insert(0, "flow")
from eco3_cones import Netlist, read_liberty, register_key  # noqa: E402

RETIMED = re.compile(r"_retimed(\[\d+\])?$")


def enable_root(netlist, net):
    """The net behind a clock gate's enable, through buffers."""
    for _ in range(20):
        driver = netlist.driver.get(net)
        if driver is None or not re.search(r"__(buf|clkbuf)_\d+$", netlist.master(driver[0])):
            return net
        net = netlist.instances[driver[0]][1].get("A")
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the routed layout's netlist")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, functions = read_liberty(args.liberty)
    layout = Netlist(args.layout, outputs, functions)
    patched = Netlist(args.patched, outputs, functions)

    patched_gates = {name for name in patched.instances if patched.is_clock_gate(name)}
    origin = {}
    roots = {}
    for name in layout.instances:
        if layout.is_clock_gate(name):
            roots.setdefault(enable_root(layout, layout.instances[name][1]["GATE"]), []).append(name)
    for gates in roots.values():
        named = [gate for gate in gates if gate in patched_gates]
        if len(named) != 1 and any(gate not in patched_gates for gate in gates):
            sys.exit(f"clock gates {' '.join(gates)} share an enable but not one gate of the patched netlist")
        for gate in gates:
            origin[gate] = named[0] if named else gate

    layout_registers = {register_key(name): name for name in layout.instances
                        if layout.is_register(name) and not name.startswith("spare_")}
    lines = []
    failed = 0
    checked = 0
    for name in sorted(patched.instances):
        if not patched.is_register(name):
            continue
        key = register_key(name)
        want = patched.clock_root(patched.instances[name][1].get("CLK"))
        if key not in layout_registers:
            lines.append(f"FAIL {key}: not in the layout")
            failed += 1
            continue
        have = layout.clock_root(layout.instances[layout_registers[key]][1].get("CLK"))
        have = origin.get(have, have)
        checked += 1
        if have != want:
            lines.append(f"FAIL {key}: clock from {have}, the patched netlist has {want}")
            failed += 1
        elif RETIMED.search(key) and want not in patched.input_set:
            lines.append(f"FAIL {key}: a retiming flop behind the gate {want}")
            failed += 1
    extra = sorted(set(layout_registers) - {register_key(n) for n in patched.instances if patched.is_register(n)})
    for key in extra:
        lines.append(f"FAIL {key}: in the layout only")
        failed += 1
    retimed = [key for key in layout_registers if RETIMED.search(key)]
    on_ports = {}
    for key in retimed:
        root = layout.clock_root(layout.instances[layout_registers[key]][1].get("CLK"))
        on_ports[root] = on_ports.get(root, 0) + 1
    lines.append(f"retiming flops {len(retimed)}, by clock: "
                 + ", ".join(f"{root} {count}" for root, count in sorted(on_ports.items(), key=str)))
    lines.append(f"{'FAIL' if failed else 'PASS'} register clocks: {checked} registers traced, {failed} differ "
                 f"from the patched netlist")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
