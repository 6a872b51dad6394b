"""Find the registers that the patched RTL adds or changes, and write their fan-in cones.

Both netlists come from the same synthesis script, so a register keeps its instance name.
Synthesis restructures logic well away from the change, so cones are compared by function:
both netlists are simulated with the same random values on every register, port and macro
output, 16,384 patterns at once, and a register whose inputs differ in any pattern has
changed. So has one whose cone reads a new register. The equivalence check of the finished layout against the patched RTL is the proof.
"""

import argparse
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def base(pin):
    return re.sub(r"\[.*", "", pin)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    """Output pins of every cell, and the function of each, from Liberty."""
    outputs = {}
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = LIBERTY_CELL.match(line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = LIBERTY_PIN.match(line)
            if match:
                pin = re.sub(r"\[.*", "", match.group(1))
                continue
            match = LIBERTY_DIRECTION.match(line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
                continue
            match = LIBERTY_FUNCTION.match(line)
            if match and cell and pin:
                functions[(cell, pin)] = python_function(match.group(1))
    return outputs, functions


def python_function(text):
    """A Liberty function as a Python expression over the dict v."""
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = text.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, "<liberty>", "eval")


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and input ports."""
    instances = {}
    inputs = set()
    current = None
    for line in open(path):
        if current is None:
            stripped = line.strip()
            if stripped.startswith("input "):
                body = stripped[len("input "):].rstrip(";")
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
                if width:
                    high, low, port = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{port}[{bit}]")
                else:
                    inputs.add(body.strip())
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (match.group(1), clean(match.group(2)), {})
            continue
        if line.strip() == ");":
            instances[current[1]] = (current[0], current[2])
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            continue
        pin, value = match.group(1), match.group(2).strip()
        if value.startswith("{"):
            # A bus, most significant bit first.
            bits = [clean(item) for item in value.strip("{} ").split(",")]
            for index, net in enumerate(bits):
                if net:
                    current[2][f"{pin}[{len(bits) - 1 - index}]"] = net
        elif value:
            current[2][pin] = clean(value)
    return instances, inputs


class Netlist:
    def __init__(self, path, outputs, functions):
        self.instances, self.inputs = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if base(pin) in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_register(self, name):
        master = self.instances[name][0]
        return re.search(r"__s?e?df", master) is not None

    def registers(self):
        return [name for name in self.instances if self.is_register(name)]

    def input_pins(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if base(pin) not in self.outputs.get(master, ())}

    def boundary(self, net):
        """What a cone stops at, or None for a gate that the cone goes through."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_register(name):
            return ("register", name, pin)
        if (self.instances[name][0], pin) not in self.functions:
            return ("macro", name, pin)
        return None

    def value(self, net):
        """The net's value in every pattern, one bit a pattern."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            stop = self.boundary(current)
            if stop is not None:
                if stop[0] == "undriven":
                    sys.exit(f"undriven net {current}")
                self.values[current] = random.Random(repr(stop)).getrandbits(PATTERNS)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.input_pins(name)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            result = eval(self.functions[(self.instances[name][0], pin)], {"v": values, "MASK": MASK})
            self.values[current] = result & MASK
            stack.pop()
        return self.values[net]

    def register_inputs(self, name):
        return {p: self.value(n) for p, n in self.input_pins(name).items() if p != "CLK"}

    def cone(self, nets):
        """Gates behind the given nets, back to the boundary, in no special order."""
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.boundary(net) is not None:
                continue
            name = self.driver[net][0]
            gates.add(name)
            stack.extend(self.input_pins(name).values())
        return gates


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    outputs, functions = read_directions(args.liberty)
    release = Netlist(args.release, outputs, functions)
    patched = Netlist(args.patched, outputs, functions)

    release_registers = set(release.registers())
    patched_registers = patched.registers()
    new = sorted(name for name in patched_registers if name not in release_registers)
    gone = sorted(name for name in release_registers if name not in set(patched_registers))
    # A register input that reads a new register has changed even where random patterns
    # seldom reach the difference (a read multiplexer selects the new register for one
    # address in 256).
    new_outputs = {net for name in new for pin, net in patched.instances[name][1].items() if base(pin) == "Q"}

    def reads_new(net):
        inputs = {net}
        for gate in patched.cone([net]):
            inputs.update(patched.input_pins(gate).values())
        return bool(inputs & new_outputs)

    changed = {}
    for name in patched_registers:
        if name not in release_registers:
            continue
        before = release.input_pins(name)
        pins = [pin for pin, net in patched.input_pins(name).items()
                if pin != "CLK" and (reads_new(net) or release.value(before[pin]) != patched.value(net))]
        if pins:
            changed[name] = sorted(pins)

    # An input of a new register that reads no new register and has the function of the
    # same input of release registers (a reset) is taken from the nearest of those in the
    # layout, rather than copied.
    like = {}
    for name in new:
        for pin, net in patched.input_pins(name).items():
            if pin == "CLK" or reads_new(net):
                continue
            value = patched.value(net)
            if value in (0, MASK):
                continue
            candidates = sorted(other for other in release_registers
                                if pin in release.input_pins(other) and release.value(release.input_pins(other)[pin]) == value)
            if candidates:
                like[(name, pin)] = candidates

    # Every other input of a new register, and the changed inputs of a release one.
    roots = []
    for name in new:
        roots.extend(net for pin, net in patched.input_pins(name).items() if pin != "CLK" and (name, pin) not in like)
    for name, pins in changed.items():
        roots.extend(patched.input_pins(name)[pin] for pin in pins)
    gates = sorted(patched.cone(roots))

    # Nets that the new cells drive get new names; the rest are found in the layout by
    # what drives them.
    internal = {}
    for name in gates + new:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if base(pin) in outputs.get(master, ()):
                internal[net] = net if name in new else args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net.lstrip("_"))

    def reference(net):
        if net in internal:
            return ("new", internal[net])
        stop = patched.boundary(net)
        if stop is None:
            sys.exit(f"net {net} is neither in the cone nor on its boundary")
        return stop

    boundary_kinds = {}
    lines = ["# Written by flow/eco1_cones.py from the release and patched netlists."]

    def pins_tcl(name, skip=()):
        master, pins = patched.instances[name]
        words = []
        for pin, net in sorted(pins.items()):
            if pin in skip:
                continue
            if (name, pin) in like:
                boundary_kinds["like"] = boundary_kinds.get("like", 0) + 1
                words.append(f"{pin} {{like {tcl_list(tcl_word(other) for other in like[(name, pin)])} {pin}}}")
                continue
            kind = reference(net)
            boundary_kinds[kind[0]] = boundary_kinds.get(kind[0], 0) + 1
            words.append(f"{pin} {tcl_list(tcl_word(part) for part in kind)}")
        return tcl_list(words)

    lines.append("set eco_new_registers {")
    for name in new:
        lines.append(f"  {{{tcl_word(name)} {patched.instances[name][0]} {pins_tcl(name, skip=('CLK',))} "
                     f"{tcl_word(patched.input_pins(name).get('CLK', ''))}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in sorted(changed):
        skip = [pin for pin in patched.instances[name][1] if pin not in changed[name]]
        lines.append(f"  {{{tcl_word(name)} {pins_tcl(name, skip=skip)}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in gates:
        lines.append(f"  {{{args.prefix}{name.lstrip('_')} {patched.instances[name][0]} {pins_tcl(name)}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    masters = {}
    for name in gates:
        masters[patched.instances[name][0]] = masters.get(patched.instances[name][0], 0) + 1
    with open(args.report, "w") as report:
        report.write(f"release netlist   {args.release}: {len(release.instances)} instances, {len(release_registers)} registers\n")
        report.write(f"patched netlist   {args.patched}: {len(patched.instances)} instances, {len(patched_registers)} registers\n")
        report.write(f"new registers     {len(new)}\n")
        for name in new:
            report.write(f"  {name} {patched.instances[name][0]}\n")
        report.write(f"changed registers {len(changed)}\n")
        for name in sorted(changed):
            report.write(f"  {name} ({', '.join(changed[name])})\n")
        report.write(f"cone gates        {len(gates)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {count:5d} {master}\n")
        for (name, pin), candidates in sorted(like.items()):
            report.write(f"like {name}/{pin}: {len(candidates)} release registers, such as {candidates[0]}\n")
        report.write("cone inputs       " + ", ".join(f"{kind} {count}" for kind, count in sorted(boundary_kinds.items())) + "\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
