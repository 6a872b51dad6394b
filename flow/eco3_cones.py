"""Find the logic patch of a functional ECO on a routed layout, by function.

The release side is the layout's own netlist, so every net named here is a net of the
layout. Both netlists are simulated with the same random values on every register, port
and macro output, and every register input, clock-gate enable, macro input and output
port is compared with the patched netlist. A new register that samples a release signal
takes that signal's place at the gate inputs where this mends endpoints and breaks none;
what is still wrong is mended one net or gate input at a time, with the patched net that
needs the fewest new gates. The patched layout is simulated again on a fresh set of
patterns, and every endpoint must agree; the equivalence check is the proof.
"""

import argparse
import heapq
import random
import re
import sys

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
REGISTER = re.compile(r"__s?e?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
CLOCK_PASS = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTING = re.compile(r"__(clkinv|inv)_\d+$")
CLOCK_PINS = {"CLK", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}


def base(pin):
    return re.sub(r"\[.*", "", pin)


def register_key(name):
    """A register's name without the synthesis suffix, which follows its flop type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# LIBERTY
def read_liberty(paths):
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
                pin = base(match.group(1))
                continue
            match = LIBERTY_DIRECTION.match(line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
                continue
            match = LIBERTY_FUNCTION.match(line)
            if match and cell and pin:
                functions[(cell, pin)] = (match.group(1), python_function(match.group(1)))
    return outputs, functions


def python_function(text):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = text.replace("!", "~").replace("+", "|").replace("*", "&").replace("^", "^")
    text = re.sub(r"\b1\b", "MASK", text)
    return compile(text, "<liberty>", "eval")


# NETLISTS
def read_verilog(path):
    """Instances as name -> [master, {pin: net}], and the input and output port bits."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    inputs, outputs = [], []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (item.strip().lstrip("\\").strip() for item in names.split(",")):
                if not name:
                    continue
                bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
                    if high is not None else [name]
                if kind == "input":
                    inputs.extend(bits)
                elif kind == "output":
                    outputs.extend(bits)
            continue
        match = re.match(r"^(?:module\s+\S+\s*\(.*?\)\s*)?(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "endmodule", "assign"):
            continue
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", body):
            value = connection.group(2).strip()
            if value.startswith("{"):
                bits = [item.strip().lstrip("\\").strip() for item in value.strip("{} ").split(",")]
                for index, net in enumerate(bits):
                    if net:
                        pins[f"{connection.group(1)}[{len(bits) - 1 - index}]"] = net
            elif value:
                pins[connection.group(1)] = value.lstrip("\\").strip()
        instances[name] = [master, pins]
    if not instances:
        sys.exit(f"{path}: no instances read")
    return instances, inputs, outputs


class Netlist:
    def __init__(self, path, outputs, functions):
        self.path = path
        self.instances, self.inputs, self.ports_out = read_verilog(path)
        self.input_set = set(self.inputs)
        self.outputs = outputs
        self.functions = functions
        self.index()
        self.values = {}
        self.seed = 0

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outs = self.outputs.get(master, ())
            for pin, net in pins.items():
                if base(pin) in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def connect(self, name, pin, net):
        master, pins = self.instances[name]
        old = pins.get(pin)
        output = base(pin) in self.outputs.get(master, ())
        if old is not None:
            if output:
                if self.driver.get(old) == (name, pin):
                    del self.driver[old]
            else:
                self.loads[old].remove((name, pin))
        if net is None:
            pins.pop(pin, None)
            return
        pins[pin] = net
        if output:
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        return REGISTER.search(self.master(name)) is not None

    def is_clock_gate(self, name):
        return CLOCK_GATE.search(self.master(name)) is not None

    def is_gate(self, name):
        master = self.master(name)
        return not self.is_register(name) and any((master, pin) in self.functions for pin in self.outputs.get(master, ()))

    def output_pins(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if base(pin) in self.outputs.get(master, ())}

    def input_pins(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if base(pin) not in self.outputs.get(master, ())}

    def boundary(self, net):
        """What a cone stops at, as a key for its random value, or None inside a cone."""
        if net in self.input_set:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_register(name):
            return ("register", register_key(name), pin)
        if (self.master(name), pin) not in self.functions:
            return ("macro", name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            stop = self.boundary(current)
            if stop is not None:
                if stop[0] == "undriven":
                    sys.exit(f"{self.path}: undriven net {current}")
                # An inverted register output is the complement of its Q.
                if stop[0] == "register" and stop[2] == "Q_N":
                    self.values[current] = MASK ^ random.Random(repr(stop[:2] + ("Q",)) + str(self.seed)).getrandbits(PATTERNS)
                else:
                    self.values[current] = random.Random(repr(stop) + str(self.seed)).getrandbits(PATTERNS)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.input_pins(name)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(name, pin, {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def evaluate(self, name, pin, values):
        return eval(self.functions[(self.master(name), pin)][1], {"v": values, "MASK": MASK}) & MASK

    def cone(self, nets):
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

    def levels(self):
        """Logic depth of every net, for event-driven simulation in order."""
        level = {}
        for start in list(self.driver):
            if start in level:
                continue
            path = set()
            stack = [(start, None)]
            while stack:
                net, inputs = stack[-1]
                if inputs is None:
                    if net in level:
                        stack.pop()
                        continue
                    if self.boundary(net) is not None:
                        level[net] = 0
                        stack.pop()
                        continue
                    if net in path:
                        sys.exit(f"{self.path}: combinational loop through {net}")
                    path.add(net)
                    inputs = list(self.input_pins(self.driver[net][0]).values())
                    stack[-1] = (net, inputs)
                missing = [n for n in inputs if n not in level]
                if missing:
                    if missing[0] in path:
                        sys.exit(f"{self.path}: combinational loop through {missing[0]}")
                    stack.append((missing[0], None))
                    continue
                level[net] = 1 + max((level[n] for n in inputs), default=0)
                path.discard(net)
                stack.pop()
        return level

    def clock_root(self, net):
        """The port or clock gate behind a clock net, through buffers and inverters."""
        for _ in range(60):
            if net in self.input_set:
                return net
            if net not in self.driver:
                return None
            name = self.driver[net][0]
            master = self.master(name)
            if self.is_clock_gate(name):
                return name
            if not CLOCK_PASS.search(master):
                return None
            net = self.instances[name][1].get("A")
        return None


# SIMULATION WITH OVERRIDES
class Simulator:
    """Release values under changes: gate inputs or whole nets forced to new values."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.refresh()

    def refresh(self):
        netlist = self.netlist
        netlist.values = {}
        for net in list(netlist.driver) + netlist.inputs:
            netlist.value(net)
        self.level = netlist.levels()

    def propagate(self, overrides):
        """overrides: {(instance, pin): value}. Returns the nets whose value changes."""
        netlist = self.netlist
        changed = {}
        heap = []
        queued = set()

        def enqueue(name):
            if name in queued or not netlist.is_gate(name):
                return
            queued.add(name)
            outs = list(netlist.output_pins(name).values())
            heapq.heappush(heap, (max(self.level.get(n, 0) for n in outs) if outs else 0, name))

        for name, _ in overrides:
            enqueue(name)
        while heap:
            _, name = heapq.heappop(heap)
            inputs = {pin: overrides.get((name, pin), changed.get(net, netlist.values.get(net)))
                      for pin, net in netlist.input_pins(name).items()}
            for pin, net in netlist.output_pins(name).items():
                if (netlist.master(name), pin) not in netlist.functions:
                    continue
                value = netlist.evaluate(name, pin, inputs)
                if value != changed.get(net, netlist.values[net]):
                    changed[net] = value
                    for load, _ in netlist.loads.get(net, ()):
                        enqueue(load)
        return changed


# THE ECO
class Eco:
    def __init__(self, args):
        self.args = args
        self.outputs, self.functions = read_liberty(args.liberty)
        self.release = Netlist(args.release, self.outputs, self.functions)
        self.patched = Netlist(args.patched, self.outputs, self.functions)
        # Spares in use are logic like any other; the rest are left alone.
        self.spares = {name for name in self.release.instances
                       if name.startswith(args.spare_prefix) and name not in args.spares_in_use}
        self.spare_nets = set()
        for name in self.spares:
            self.spare_nets.update(self.release.output_pins(name).values())
        self.prefix = args.prefix
        self.gates = {}          # new gate -> [master, {pin: reference}]
        self.gate_of_net = {}    # patched net -> new net name
        self.rewires = []        # (instance, pin, reference)
        self.net_moves = []      # (release net, reference): every load of the net moves
        self.log = []
        self.inverters = {}
        self.plan_cache = {}
        self.plan_forbidden = None
        self.register_of_q = {}
        self.inverted_q = {}
        self.ties = 0

    # Registers and endpoints
    def registers(self, netlist):
        found = {}
        for name in netlist.instances:
            if netlist.is_register(name) and not name.startswith(self.args.spare_prefix):
                key = register_key(name)
                if key in found:
                    sys.exit(f"{netlist.path}: two registers named {key}")
                found[key] = name
        return found

    def setup(self):
        release, patched = self.release, self.patched
        self.release_registers = self.registers(release)
        self.patched_registers = self.registers(patched)
        self.new = sorted(key for key in self.patched_registers if key not in self.release_registers)
        gone = sorted(key for key in self.release_registers if key not in self.patched_registers)
        if gone:
            sys.exit(f"registers of the release missing from the patched netlist: {' '.join(gone[:10])}")

        self.simulator = Simulator(release)
        for net in list(patched.driver) + patched.inputs:
            patched.value(net)
        self.cone_nets = {}
        self.constants()

        # Clock gates that the layout cloned take the patched function of their original,
        # which shares their enable.
        patched_gates = {name for name in patched.instances if patched.is_clock_gate(name)}
        self.gate_origin = {}
        for name in release.instances:
            if not release.is_clock_gate(name):
                continue
            if name in patched_gates:
                self.gate_origin[name] = name
                continue
            enable = release.values[release.instances[name][1]["GATE"]]
            origins = [gate for gate in patched_gates if gate in release.instances
                       and release.values[release.instances[gate][1]["GATE"]] == enable]
            if len(origins) != 1:
                sys.exit(f"clock gate {name} matches {len(origins)} gates of the patched netlist")
            self.gate_origin[name] = origins[0]

        # Endpoints: release pin -> patched net that it must carry
        self.endpoints = {}
        for name, (master, pins) in release.instances.items():
            if name in self.spares or release.is_gate(name):
                continue
            if release.is_register(name):
                other = self.patched_registers[register_key(name)]
            elif release.is_clock_gate(name):
                other = self.gate_origin[name]
            elif name in patched.instances:
                other = name
            else:
                continue
            other_pins = patched.instances[other][1]
            for pin, net in pins.items():
                if base(pin) in self.outputs.get(master, ()) or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                if pin not in other_pins:
                    sys.exit(f"{name}/{pin} has no counterpart in the patched netlist")
                self.endpoints[(name, pin)] = other_pins[pin]
        for port in patched.ports_out:
            if port.startswith("scan_out"):
                continue
            self.endpoints[("port", port)] = port

    def constants(self):
        self.patched.values["$constant0"] = 0
        self.patched.values["$constant1"] = MASK

    def endpoint_net(self, endpoint):
        name, pin = endpoint
        if name == "port":
            return pin
        return self.release.instances[name][1][pin]

    def wrong_endpoints(self, changed=None, overrides=None):
        changed = changed or {}
        overrides = overrides or {}
        wrong = []
        for endpoint, target in self.endpoints.items():
            value = overrides.get(endpoint)
            if value is None:
                net = self.endpoint_net(endpoint)
                value = changed.get(net, self.release.values[net])
            if value != self.patched.values[target]:
                wrong.append(endpoint)
        return wrong

    def reach(self, start_name, start_pin=None):
        """Endpoints reached from a gate input (or the gate's output) through logic."""
        release = self.release
        if (start_name, start_pin) in self.endpoints:
            return {(start_name, start_pin)}
        found = set()
        stack = [start_name]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for net in release.output_pins(name).values():
                if net in release.ports_out and ("port", net) in self.endpoints:
                    found.add(("port", net))
                for load in release.loads.get(net, ()):
                    if load in self.endpoints:
                        found.add(load)
                    elif release.is_gate(load[0]):
                        stack.append(load[0])
        return found

    def forward_nets(self, name):
        """Every net driven, through logic, from a gate's output."""
        release = self.release
        nets = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in release.output_pins(current).values():
                nets.add(net)
                for load, _ in release.loads.get(net, ()):
                    if release.is_gate(load):
                        stack.append(load)
        return nets

    # Release nets by value
    def value_index(self):
        index = {}
        release = self.release
        for net, value in release.values.items():
            if net in self.spare_nets or net not in release.driver and net not in release.input_set:
                continue
            if net in release.input_set and net.startswith(("clk_", "scan_")):
                continue
            driver = release.driver.get(net)
            if driver and (release.is_clock_gate(driver[0]) or driver[0] in self.spares):
                continue
            index.setdefault(value, []).append(net)
        return index

    # Copies of patched logic
    def plan(self, net, forbidden):
        """The cheapest way to carry a patched net's function, and what it must create:
        release nets of the same value, a new register or an earlier copy cost nothing,
        an inverter on release nets of the opposite value costs one cell, and a copy of
        the patched gate costs itself and its inputs."""
        if self.plan_forbidden is not forbidden:
            self.plan_cache = {}
            self.plan_forbidden = forbidden
        if net in self.plan_cache:
            return self.plan_cache[net]
        patched = self.patched
        value = patched.values[net]
        stop = patched.boundary(net)
        if stop is not None and stop[0] == "register" and stop[1] in self.new_set:
            result = (("new", self.new_q[stop[1]]), frozenset())
        elif net in self.gate_of_net:
            result = (("new", self.gate_of_net[net]), frozenset())
        else:
            constant = value in (0, MASK)
            nets = [n for n in self.index.get(value, ()) if n not in forbidden] if not constant else []
            inverted = [n for n in self.index.get(value ^ MASK, ()) if n not in forbidden] if not constant else []
            if constant:
                # A constant comes from a tie cell of its own beside its load.
                result = (("tie", value), frozenset([("tie", net)]))
            elif nets:
                result = (("nets", tuple(sorted(nets, key=self.net_order))), frozenset())
            else:
                options = []
                if inverted:
                    source = ("nets", tuple(sorted(inverted, key=self.net_order)))
                    options.append((("inverter", source), frozenset() if source in self.inverters else frozenset([("inverter", source)])))
                if stop is None:
                    name, _ = patched.driver[net]
                    items = {("gate", name)}
                    for input_net in patched.input_pins(name).values():
                        items |= self.plan(input_net, forbidden)[1]
                    options.append((("gate", name), frozenset(items)))
                if not options:
                    sys.exit(f"patched net {net} ({stop}) has no release counterpart")
                result = min(options, key=lambda option: len(option[1]))
        self.plan_cache[net] = result
        return result

    def copy_size(self, net, forbidden=frozenset()):
        return len(self.plan(net, forbidden)[1])

    def reference(self, net, forbidden=frozenset()):
        """A reference that carries the patched net's function, creating what it needs."""
        choice, _ = self.plan(net, forbidden)
        if choice[0] in ("nets", "new"):
            return choice
        if choice[0] == "inverter":
            return self.inverter(choice[1], net)
        if choice[0] == "tie":
            new_name = f"{self.prefix}tie_{self.ties}"
            new_net = f"{self.prefix}tie_net_{self.ties}"
            self.ties += 1
            self.gates[new_name] = [self.args.tie, {"HI" if choice[1] else "LO": ("out", new_net)}, net]
            self.plan_cache = {}
            return ("new", new_net)
        name = choice[1]
        patched = self.patched
        pin = patched.driver[net][1]
        new_name = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("_\\"))
        new_net = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net.lstrip("_\\"))
        pins = {}
        for input_pin, input_net in patched.input_pins(name).items():
            pins[input_pin] = self.reference(input_net, forbidden)
        pins[pin] = ("out", new_net)
        self.gates[new_name] = [patched.master(name), pins, net]
        self.gate_of_net[net] = new_net
        self.plan_cache = {}
        return ("new", new_net)

    def inverter(self, source, net):
        if source[0] == "new" and source[1] in self.register_of_q:
            return self.inverted_output(source[1])
        if source not in self.inverters:
            index = len(self.inverters)
            new_name = f"{self.prefix}inverter_{index}"
            new_net = f"{self.prefix}inverter_net_{index}"
            self.gates[new_name] = [self.args.inverter, {"A": source, "Y": ("out", new_net)}, net]
            self.inverters[source] = new_net
            self.plan_cache = {}
        if net is not None:
            self.gate_of_net.setdefault(net, self.inverters[source])
        return ("new", self.inverters[source])

    def inverted_output(self, q):
        """A new register's complement comes from its own inverted output: the register
        takes the flop with both outputs."""
        key = self.register_of_q[q]
        if key not in self.inverted_q:
            name = self.patched_registers[key]
            self.inverted_q[key] = f"{self.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', q)}_n"
            if name in self.release.instances:
                self.release.instances[name][0] = self.both_outputs(self.release.master(name))
                self.release.connect(name, "Q_N", self.inverted_q[key])
        return ("new", self.inverted_q[key])

    def both_outputs(self, master):
        match = re.match(r"^(.*__s?df[rs])tp_(\d+)$", master)
        if not match:
            sys.exit(f"no flop with both outputs for {master}")
        for drive in (match.group(2), "2", "1"):
            candidate = f"{match.group(1)}bp_{drive}"
            if candidate in self.outputs:
                return candidate
        sys.exit(f"no flop with both outputs for {master}")

    def net_order(self, net):
        """Roots of buffer trees first, then by name."""
        driver = self.release.driver.get(net)
        buffered = driver is not None and CLOCK_PASS.search(self.release.master(driver[0])) is not None
        return (buffered, net)

    # Applying a change to the release model
    def model_net(self, reference):
        """The release-model net of a reference, making new nets as needed."""
        kind = reference[0]
        if kind == "nets":
            return reference[1][0]
        return reference[1]

    def build_gate(self, name):
        master, pins, _ = self.gates[name]
        release = self.release
        if name in release.instances:
            return
        release.instances[name] = [master, {}]
        for pin, reference in pins.items():
            if reference[0] == "out":
                release.connect(name, pin, reference[1])
        for pin, reference in pins.items():
            if reference[0] != "out":
                if reference[0] == "new":
                    self.build_net(reference[1])
                release.connect(name, pin, self.model_net(reference))

    def build_net(self, net):
        for name, (_, pins, _) in self.gates.items():
            if any(reference == ("out", net) for reference in pins.values()):
                self.build_gate(name)
                return

    def apply(self, instance, pin, reference):
        if reference[0] == "new":
            self.build_net(reference[1])
        self.release.connect(instance, pin, self.model_net(reference))

    # STEP 0: new registers
    def add_registers(self):
        release, patched = self.release, self.patched
        self.new_set = set(self.new)
        self.new_q = {}
        self.new_registers = []
        for key in self.new:
            name = self.patched_registers[key]
            q = patched.instances[name][1].get("Q")
            if q is None:
                sys.exit(f"new register {name} has no Q")
            self.new_q[key] = q
            self.register_of_q[q] = key
        self.index = self.value_index()
        for key in self.new:
            name = self.patched_registers[key]
            master, pins = patched.instances[name]
            clock = patched.clock_root(pins["CLK"])
            if clock is None:
                sys.exit(f"no clock root for new register {name}")
            references = {}
            for pin, net in pins.items():
                if pin in ("CLK", "Q", "Q_N"):
                    continue
                references[pin] = self.reference(net)
            self.new_registers.append((name, master, references, clock))
        # The new registers join the release model with their patched values.
        for name, master, references, clock in self.new_registers:
            key = register_key(name)
            release.instances[name] = [self.both_outputs(master) if key in self.inverted_q else master, {}]
            release.connect(name, "Q", self.new_q[key])
            if key in self.inverted_q:
                release.connect(name, "Q_N", self.inverted_q[key])
            for pin, reference in references.items():
                self.apply(name, pin, reference)
            release.values[self.new_q[register_key(name)]] = patched.values[self.new_q[register_key(name)]]
        for name in self.gates:
            self.build_gate(name)
        self.simulator.refresh()
        for name, master, references, clock in self.new_registers:
            for pin, net in patched.input_pins(name).items():
                if pin == "CLK":
                    continue
                if release.values[release.instances[name][1][pin]] != patched.values[net]:
                    sys.exit(f"new register {name}/{pin}: copied cone disagrees with the patched netlist")
            self.endpoints.update({(name, pin): net for pin, net in patched.input_pins(name).items()
                                   if pin not in CLOCK_PINS and pin not in SCAN_PINS})

    # STEP 1: release signals replaced by the registers that now sample them
    def substitute(self):
        release, patched = self.release, self.patched
        substitutions = {}
        for key in self.new:
            name = self.patched_registers[key]
            sample = patched.values[patched.instances[name][1]["D"]]
            for polarity, value in (("same", sample), ("inverted", sample ^ MASK)):
                group = set(self.index.get(value, ()))
                group_inverted = set(self.index.get(value ^ MASK, ()))
                for net in group:
                    for load, pin in release.loads.get(net, ()):
                        if pin in SCAN_PINS or pin in CLOCK_PINS or load in self.spares or load == name:
                            continue
                        # Buffers and inverters inside the group pass the signal on; their
                        # own loads are looked at in turn.
                        outs = list(release.output_pins(load).values())
                        if outs and CLOCK_PASS.search(release.master(load)) and all(n in group | group_inverted for n in outs):
                            continue
                        substitutions[(load, pin)] = (key, polarity)
        wrong = set(self.wrong_endpoints())
        chosen = dict(substitutions)
        for _ in range(10):
            overrides = {pin: self.substitute_value(*choice) for pin, choice in chosen.items()}
            changed = self.simulator.propagate(overrides)
            now_wrong = set(self.wrong_endpoints(changed, overrides))
            broken = now_wrong - wrong
            helped = wrong - now_wrong
            drop = []
            for pin in chosen:
                reached = self.reach(*pin)
                if reached & broken or not reached & (helped | (now_wrong & wrong)):
                    drop.append(pin)
            if not drop:
                break
            for pin in drop:
                del chosen[pin]
        chosen = self.hoist(chosen)
        overrides = {pin: self.substitute_value(*choice) for pin, choice in chosen.items()}
        changed = self.simulator.propagate(overrides)
        now_wrong = set(self.wrong_endpoints(changed, overrides))
        if now_wrong - wrong:
            sys.exit("substitution broke endpoints: " + " ".join(map(str, sorted(now_wrong - wrong)[:5])))
        for (load, pin), (key, polarity) in sorted(chosen.items()):
            reference = ("new", self.new_q[key])
            if polarity == "inverted":
                reference = self.inverter(reference, None)
            self.rewires.append((load, pin, reference, "substitution"))
            self.apply(load, pin, reference)
        self.simulator.refresh()
        self.log.append(f"step 1: {len(chosen)} gate inputs read a new register, "
                        f"wrong endpoints {len(wrong)} -> {len(self.wrong_endpoints())}")

    def hoist(self, chosen):
        """Where every load of a buffer or inverter takes the new register, its input
        takes it instead, so that the release buffers keep driving their loads."""
        release = self.release
        while True:
            by_net = {}
            for (load, pin), choice in chosen.items():
                by_net.setdefault(release.instances[load][1][pin], []).append(((load, pin), choice))
            moved = False
            for net, entries in by_net.items():
                driver = release.driver.get(net)
                if driver is None or net in release.ports_out:
                    continue
                master = release.master(driver[0])
                if not CLOCK_PASS.search(master) or "A" not in release.instances[driver[0]][1]:
                    continue
                if len(entries) != len(release.loads.get(net, ())) or len({choice for _, choice in entries}) != 1:
                    continue
                key, polarity = entries[0][1]
                if INVERTING.search(master):
                    polarity = "inverted" if polarity == "same" else "same"
                for pin, _ in entries:
                    del chosen[pin]
                chosen[(driver[0], "A")] = (key, polarity)
                moved = True
            if not moved:
                return chosen

    def substitute_value(self, key, polarity):
        value = self.patched.values[self.new_q[key]]
        return value if polarity == "same" else value ^ MASK

    # STEP 2: one point at a time
    def rectify(self):
        release = self.release
        round_number = 0
        while True:
            wrong = self.wrong_endpoints()
            if not wrong:
                break
            round_number += 1
            if round_number > self.args.max_rounds:
                sys.exit(f"step 2: {len(wrong)} endpoints still wrong after {self.args.max_rounds} rounds")
            self.index = self.value_index()
            self.plan_forbidden = None
            wrong_set = set(wrong)
            candidates = self.candidates(wrong)
            best = None
            for candidate in candidates:
                found = self.solve(candidate, wrong_set)
                if found is None:
                    continue
                fixed, cost, net, depth = found
                score = (cost / fixed, -fixed, -depth)
                if best is None or score < best[0]:
                    best = (score, candidate, net, fixed, cost)
            if best is None:
                sys.exit(f"step 2: no single change mends any of {len(wrong)} endpoints, such as {wrong[0]}")
            _, (candidate, _), net, fixed, cost = best
            kind, name, pin = candidate
            forbidden = self.forbidden(candidate)
            reference = self.reference(net, forbidden)
            if kind == "pin":
                self.rewires.append((name, pin, reference, "rectification"))
                self.apply(name, pin, reference)
                where = f"{name}/{pin}"
            else:
                loads = list(release.loads.get(name, ()))
                self.net_moves.append((name, reference))
                for load, load_pin in loads:
                    self.apply(load, load_pin, reference)
                where = f"net {name}"
            self.simulator.refresh()
            self.log.append(f"step 2 round {round_number}: {where} takes patched net {net} "
                            f"({cost} new gates), mends {fixed} of {len(wrong)} endpoints")

    def candidates(self, wrong):
        """Gate inputs and nets behind the wrong endpoints, nearest first."""
        release = self.release
        found = []
        seen = set()
        frontier = [(endpoint, 0) for endpoint in wrong]
        while frontier and len(found) < self.args.max_candidates:
            (name, pin), depth = frontier.pop(0)
            net = self.endpoint_net((name, pin))
            if (name, pin) not in seen:
                seen.add((name, pin))
                found.append((("pin", name, pin), depth))
            if ("net", net) not in seen and name != "port":
                seen.add(("net", net))
                found.append((("net", net, None), depth))
            driver = release.driver.get(net)
            if driver is None or not release.is_gate(driver[0]) or depth >= self.args.max_depth:
                continue
            for input_pin in release.input_pins(driver[0]):
                frontier.append(((driver[0], input_pin), depth + 1))
        return found

    def target_nets(self, endpoints):
        """Patched nets that a change may take: the cones of the endpoints that it mends,
        and the two constants."""
        nets = {"$constant0", "$constant1"}
        for endpoint in endpoints:
            if endpoint not in self.cone_nets:
                patched = self.patched
                root = self.endpoints[endpoint]
                found = {root}
                for gate in patched.cone([root]):
                    found.update(patched.output_pins(gate).values())
                    found.update(patched.input_pins(gate).values())
                self.cone_nets[endpoint] = found
            nets |= self.cone_nets[endpoint]
        return sorted(nets)

    def forbidden(self, candidate):
        kind, name, _ = candidate
        if kind == "pin":
            if name == "port" or not self.release.is_gate(name):
                return frozenset()
            return frozenset(self.forward_nets(name))
        nets = {name}
        for load, _ in self.release.loads.get(name, ()):
            if self.release.is_gate(load):
                nets |= self.forward_nets(load)
        return frozenset(nets)

    def solve(self, entry, wrong):
        (kind, name, pin), depth = entry
        release = self.release
        if kind == "pin":
            if name == "port":
                return None
            pins = [(name, pin)]
            reached = self.reach(name, pin)
        else:
            pins = list(release.loads.get(name, ()))
            if not pins:
                return None
            reached = set()
            for load in pins:
                reached |= self.reach(*load)
            if name in release.ports_out and ("port", name) in self.endpoints:
                reached.add(("port", name))
        if not reached & wrong:
            return None
        results = []
        for forced in (0, MASK):
            overrides = {p: forced for p in pins}
            changed = self.simulator.propagate(overrides)
            if kind == "net":
                changed[name] = forced
            results.append({endpoint: overrides.get(endpoint, changed.get(self.endpoint_net(endpoint),
                                                                          release.values[self.endpoint_net(endpoint)]))
                            for endpoint in reached})
        care = 0
        required = 0
        for endpoint in reached:
            low, high = results[0][endpoint], results[1][endpoint]
            target = self.patched.values[self.endpoints[endpoint]]
            sensitive = low ^ high
            if (low ^ target) & ~sensitive & MASK:
                return None
            want = ~(high ^ target) & sensitive & MASK
            overlap = care & sensitive
            if (required & overlap) != (want & overlap):
                return None
            care |= sensitive
            required |= want
        fixed = len(reached & wrong)
        forbidden = None
        best = None
        for net in self.target_nets(reached & wrong):
            value = self.patched.values[net]
            if (value ^ required) & care:
                continue
            if forbidden is None:
                forbidden = self.forbidden((kind, name, pin))
            cost = self.copy_size(net, forbidden)
            if best is None or cost < best[1]:
                best = (fixed, cost, net, depth)
                if cost == 0:
                    break
        return best

    # STEP 3: spares
    def return_spares(self):
        """A spare in use whose output no longer reaches an endpoint goes back to its
        group's tie net, as a free spare."""
        release = self.release
        self.spare_return = []
        self.live_instances()
        for spare in sorted(self.args.spares_in_use):
            if spare not in release.instances:
                sys.exit(f"spare in use {spare} is not in the release layout")
            outputs = list(release.output_pins(spare).values())
            if not any(net in self.live_nets and release.loads.get(net) for net in outputs):
                self.spare_return.append(spare)

    def live_instances(self):
        """Gates that still reach an endpoint once the patch is in, found backward."""
        release = self.release
        live = set()
        self.live_nets = set()
        stack = [self.endpoint_net(endpoint) for endpoint in self.endpoints] + list(release.ports_out)
        stack += [net for name in release.instances if not release.is_gate(name)
                  for net in release.input_pins(name).values()]
        while stack:
            net = stack.pop()
            if net in self.live_nets:
                continue
            self.live_nets.add(net)
            driver = release.driver.get(net)
            if driver is None or not release.is_gate(driver[0]) or driver[0] in live:
                continue
            live.add(driver[0])
            stack.extend(release.input_pins(driver[0]).values())
        return live

    # SELF-CHECK
    def check(self):
        """Every endpoint must agree, on the patterns used so far and on a fresh set."""
        for seed in (0, 1):
            self.release.seed = self.patched.seed = seed
            self.patched.values = {}
            for net in list(self.patched.driver) + self.patched.inputs:
                self.patched.value(net)
            self.constants()
            self.simulator.refresh()
            wrong = self.wrong_endpoints()
            if wrong:
                sys.exit(f"self-check with seed {seed}: {len(wrong)} endpoints differ from the patched netlist, "
                         f"such as {' '.join(map(str, wrong[:3]))}")
        self.log.append(f"self-check: {len(self.endpoints)} endpoints agree with the patched netlist on two sets "
                        f"of {PATTERNS} patterns")

    # CLOCKS
    def clocks(self):
        """Registers whose clock root moves, by the patched netlist."""
        release, patched = self.release, self.patched
        self.clock_moves = []
        self.clock_checked = 0
        for key, name in sorted(self.release_registers.items()):
            before = release.clock_root(release.instances[name][1].get("CLK"))
            after = patched.clock_root(patched.instances[self.patched_registers[key]][1].get("CLK"))
            if before is None or after is None:
                sys.exit(f"no clock root for {name}")
            before = self.gate_origin.get(before, before)
            self.clock_checked += 1
            if before != after:
                self.clock_moves.append((name, before, after))


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(reference):
    kind, value = reference[0], reference[1]
    if kind == "nets":
        return "{nets {" + " ".join(tcl_word(n) for n in value) + "}}"
    return "{" + kind + " " + tcl_word(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the routed layout's netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare a patched layout's netlist with the patched netlist, and change nothing")
    parser.add_argument("--prefix", default="eco3_")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spares-in-use", nargs="*", default=[])
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--max-rounds", type=int, default=40)
    parser.add_argument("--max-depth", type=int, default=12)
    parser.add_argument("--max-candidates", type=int, default=4000)
    args = parser.parse_args()
    if not args.check and not args.tcl:
        parser.error("--tcl is needed unless --check is given")

    eco = Eco(args)
    eco.setup()
    if args.check:
        check_layout(eco, args)
        return
    eco.live_before = eco.live_instances()
    wrong_at_start = eco.wrong_endpoints()
    eco.add_registers()
    eco.substitute()
    eco.rectify()
    eco.return_spares()
    eco.check()
    eco.clocks()
    write(eco, args, wrong_at_start)


def check_layout(eco, args):
    """Every endpoint of the layout against the patched netlist, on two sets of patterns."""
    lines = []
    failed = 0
    for seed in (0, 1):
        eco.release.seed = eco.patched.seed = seed
        eco.patched.values = {}
        for net in list(eco.patched.driver) + eco.patched.inputs:
            eco.patched.value(net)
        eco.constants()
        eco.simulator.refresh()
        wrong = eco.wrong_endpoints()
        failed += len(wrong)
        for name, pin in wrong[:20]:
            lines.append(f"FAIL {name}/{pin} differs from the patched netlist (seed {seed})")
        lines.append(f"seed {seed}: {len(eco.endpoints)} endpoints, {len(wrong)} differ")
    missing = [key for key in eco.patched_registers if key not in eco.release_registers]
    for key in missing:
        lines.append(f"FAIL {key}: a register of the patched netlist that the layout lacks")
    failed += len(missing)
    lines.append(f"{'FAIL' if failed else 'PASS'} function: {args.release} against {args.patched}, "
                 f"{len(eco.endpoints)} endpoints on {PATTERNS} patterns, twice")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def final_reference(eco, reference):
    """A group of release nets keeps those that still carry the signal of its first net,
    which the patched model used: a buffer whose input took a new register has left it."""
    if reference[0] != "nets":
        return reference
    values = eco.release.values
    first = values[reference[1][0]]
    return ("nets", tuple(net for net in reference[1] if values.get(net) == first))


def write(eco, args, wrong_at_start):
    release = eco.release
    eco.new_registers = [(name, master, {pin: final_reference(eco, reference) for pin, reference in references.items()}, clock)
                         for name, master, references, clock in eco.new_registers]
    for name, (master, references, net) in list(eco.gates.items()):
        eco.gates[name] = [master, {pin: final_reference(eco, reference) for pin, reference in references.items()}, net]
    eco.rewires = [(name, pin, final_reference(eco, reference), why) for name, pin, reference, why in eco.rewires]
    eco.net_moves = [(net, final_reference(eco, reference)) for net, reference in eco.net_moves]
    live = eco.live_instances()
    gates = {name: entry for name, entry in eco.gates.items() if name in live}
    in_use = set(args.spares_in_use)
    removed = sorted(name for name in eco.live_before if name not in live and name not in in_use)

    lines = ["# Written by flow/eco3_cones.py from the release layout's and the patched netlists."]
    lines.append("set eco_new_registers {")
    for name, _, references, clock in eco.new_registers:
        key = register_key(name)
        outputs = {"Q": ("out", eco.new_q[key])}
        if key in eco.inverted_q:
            outputs["Q_N"] = ("out", eco.inverted_q[key])
        pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted((references | outputs).items()))
        lines.append(f"  {{{tcl_word(name)} {release.master(name)} {{{pins}}} {clock}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name, (master, references, _) in sorted(gates.items()):
        pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in sorted(references.items()))
        lines.append(f"  {{{name} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for name, pin, reference, why in eco.rewires:
        lines.append(f"  {{{tcl_word(name)} {pin} {tcl_reference(reference)}}}")
    lines.append("}")
    lines.append("set eco_net_moves {")
    for net, reference in eco.net_moves:
        lines.append(f"  {{{tcl_word(net)} {tcl_reference(reference)}}}")
    lines.append("}")
    lines.append(f"set eco_spares_returned {{{' '.join(eco.spare_return)}}}")
    lines.append("set eco_clock_moves {")
    for name, before, after in eco.clock_moves:
        lines.append(f"  {{{tcl_word(name)} {tcl_word(before)} {after}}}")
    lines.append("}")
    lines.append(f"set eco_removed_gates {{{' '.join(tcl_word(n) for n in removed)}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    def describe(reference):
        return reference[1][0] if reference[0] == "nets" else reference[1]

    masters = {}
    for name, (master, _, _) in gates.items():
        masters[master] = masters.get(master, 0) + 1
    with open(args.report, "w") as report:
        report.write(f"release layout    {args.release}: {len(eco.release_registers)} registers\n")
        report.write(f"patched netlist   {args.patched}: {len(eco.patched_registers)} registers\n")
        report.write(f"endpoints         {len(eco.endpoints)} compared, {len(wrong_at_start)} differ at the start\n")
        for line in eco.log:
            report.write(line + "\n")
        report.write(f"new registers     {len(eco.new_registers)}\n")
        for name, _, _, clock in eco.new_registers:
            report.write(f"  {name} {release.master(name)} on {clock}\n")
        report.write(f"new gates         {sum(masters.values())}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {count:5d} {master}\n")
        report.write(f"gate inputs moved {len(eco.rewires)}\n")
        for name, pin, reference, why in eco.rewires:
            report.write(f"  {name}/{pin} <- {describe(reference)} ({why})\n")
        report.write(f"nets re-driven    {len(eco.net_moves)}\n")
        for net, reference in eco.net_moves:
            report.write(f"  {net} <- {describe(reference)}\n")
        report.write(f"spares in use     {len(in_use)}\n")
        for spare in sorted(in_use):
            if spare in eco.spare_return:
                report.write(f"  {spare}: returned to its group's tie net\n")
                continue
            sources = []
            for pin, net in sorted(release.input_pins(spare).items()):
                through = []
                driver = release.driver.get(net)
                while driver and CLOCK_PASS.search(release.master(driver[0])):
                    through.append(driver[0])
                    driver = release.driver.get(release.instances[driver[0]][1].get("A"))
                source = register_key(driver[0]) if driver else net
                sources.append(f"{pin} from {source}" + (f" through {' '.join(through)}" if through else ""))
            report.write(f"  {spare}: kept, {', '.join(sources)}\n")
        report.write(f"release gates removed {len(removed)}\n")
        for name in removed:
            report.write(f"  {name} {release.master(name)}\n")
        report.write(f"clock roots       {eco.clock_checked} release registers traced, {len(eco.clock_moves)} move\n")
        for name, before, after in eco.clock_moves:
            report.write(f"  {name}: {before} -> {after}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
