#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'&*|+^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot read Liberty function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "&"), ("op", "*")):
                take()
            elif not (kind in ("var", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        kind, value = take() if index < len(tokens) else (None, None)
        if kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced Liberty function '{text}'")
        else:
            raise CheckError(f"cannot read Liberty function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise CheckError(f"cannot read Liberty function '{text}'")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """A truth table over the pins that the expression names."""

    def __init__(self, text):
        self.text = text
        tree = parse_function(text)
        self.inputs = function_variables(tree)
        self.table = []
        for row in range(1 << len(self.inputs)):
            values = {pin: (row >> bit) & 1 for bit, pin in enumerate(self.inputs)}
            self.table.append(evaluate(tree, values))
        self.cache = {}

    def under(self, constants):
        """Constant value (or None) and the inputs the output still depends on."""
        key = tuple(constants.get(pin) for pin in self.inputs)
        if key in self.cache:
            return self.cache[key]
        fixed_mask = fixed_value = 0
        for bit, value in enumerate(key):
            if value is not None:
                fixed_mask |= 1 << bit
                fixed_value |= value << bit
        rows = [row for row in range(len(self.table)) if row & fixed_mask == fixed_value]
        outputs = {self.table[row] for row in rows}
        constant = outputs.pop() if len(outputs) == 1 else None
        live = []
        if constant is None:
            for bit, pin in enumerate(self.inputs):
                if key[bit] is None and any(self.table[row] != self.table[row ^ (1 << bit)] for row in rows):
                    live.append(pin)
        self.cache[key] = (constant, tuple(live))
        return self.cache[key]


# LIBERTY

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;')


class Master:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind            # comb, register, gate, macro or unknown
        self.direction = {}
        self.functions = {}         # output pin -> Function
        self.state = []             # ff or latch variables
        self.clock = None
        self.next_state = None
        self.clear = []             # Functions of the asynchronous clear and preset
        self.gate_pins = {}
        self.compiled = False


def read_liberty(path, masters):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    cells = 0
    # Tables fill most of the file and hold neither braces nor colons, so only the other
    # lines are scanned.
    lines = "\n".join(line for line in text.splitlines() if "{" in line or "}" in line or ":" in line)
    opened = 0
    for match in LIBERTY_TOKEN.finditer(lines):
        if match.group(1):
            opened += 1
            arguments = [part.strip().strip('"') for part in match.group(2).split(",")]
            stack.append({"kind": match.group(1), "args": arguments, "attrs": {}, "children": []})
        elif match.group(3):
            if not stack:
                raise CheckError(f"unbalanced braces in Liberty {path}")
            group = stack.pop()
            if len(stack) == 1 and group["kind"] == "cell":
                masters[group["args"][0]] = build_master(group)
                cells += 1
            elif 1 <= len(stack) <= 2:
                stack[-1]["children"].append(group)
        elif stack:
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
    if stack or opened != re.sub(r'"[^"]*"', "", lines).count("{"):
        raise CheckError(f"cannot follow the groups of Liberty {path}")
    if not cells:
        raise CheckError(f"no cell in Liberty {path}")
    return cells


def build_master(group):
    attrs = group["attrs"]
    children = group["children"]
    pins = [child for child in children if child["kind"] in ("pin", "bus")]
    states = [child for child in children if child["kind"] in ("ff", "latch")]
    if "clock_gating_integrated_cell" in attrs:
        master = Master(group["args"][0], "gate")
    elif len(states) == 1:
        master = Master(group["args"][0], "register")
    elif any(child["kind"] == "memory" for child in children):
        master = Master(group["args"][0], "macro")
    else:
        master = Master(group["args"][0], "comb")
    for pin in pins:
        name = pin["args"][0]
        master.direction[name] = pin["attrs"].get("direction", "")
        if master.direction[name] == "output" and "function" in pin["attrs"]:
            master.functions[name] = pin["attrs"]["function"]
        if "three_state" in pin["attrs"]:
            master.kind = "unknown"
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin["attrs"].get(role) == "true":
                master.gate_pins[role] = name
    outputs = [name for name, direction in master.direction.items() if direction == "output"]
    if master.kind == "comb" and (any(name not in master.functions for name in outputs)
                                  or any(child["kind"] == "statetable" for child in children)):
        master.kind = "unknown"
    if master.kind == "register":
        state = states[0]
        master.state = [name for name in state["args"] if name]
        clock_text = state["attrs"].get("clocked_on" if state["kind"] == "ff" else "enable")
        data_text = state["attrs"].get("next_state" if state["kind"] == "ff" else "data_in")
        if not clock_text or not data_text:
            master.kind = "unknown"
            return master
        clock = Function(clock_text)
        if len(clock.inputs) != 1:
            master.kind = "unknown"
            return master
        master.clock = clock.inputs[0]
        master.next_state = data_text
        master.clear = [text for text in (state["attrs"].get("clear"), state["attrs"].get("preset")) if text]
    if master.kind == "gate":
        if not all(role in master.gate_pins for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin")):
            master.kind = "unknown"
    return master


def compile_master(master):
    """Turn the Liberty text of a master into truth tables, once it is known to be used."""
    if master.compiled:
        return
    master.functions = {pin: Function(text) if isinstance(text, str) else text for pin, text in master.functions.items()}
    if master.kind == "register":
        master.next_state = Function(master.next_state)
        master.clear = [Function(text) for text in master.clear]
        for pin, function in master.functions.items():
            if not set(function.inputs) <= set(master.state):
                raise CheckError(f"output {pin} of {master.name} is not a plain state output")
    master.compiled = True


# NETLIST

VERILOG_TOKEN = re.compile(r"""(\s+|/\*.*?\*/|//[^\n]*)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01xXzZ_]+|\d+)|([()\[\]{}.,;:=#])|(.)""", re.S)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.inputs = []
        self.vectors = {}
        self.instances = []


def tokenize_verilog(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(6):
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"netlist line {line}: unexpected character '{match.group(6)}'")
        if match.group(2):
            tokens.append(("id", match.group(2), match.start()))
        elif match.group(3):
            tokens.append(("id", match.group(3), match.start()))
        elif match.group(4):
            tokens.append(("num", match.group(4), match.start()))
        else:
            tokens.append(("op", match.group(5), match.start()))
    return tokens


def read_netlist(path, masters):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    tokens = tokenize_verilog(text)
    netlist = Netlist()
    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: {message}")

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}, found '{token[1]}'")
        index += 1
        return token[1]

    def peek(value):
        return index < len(tokens) and tokens[index][0] == "op" and tokens[index][1] == value

    def number():
        value = take("num")
        if "'" in value:
            fail(f"expected an index, found '{value}'")
        return int(value)

    def bits(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        if peek(")"):
            return []
        if peek("{"):
            take("op", "{")
            nets = expression()
            while peek(","):
                take("op", ",")
                nets += expression()
            take("op", "}")
            return nets
        if index < len(tokens) and tokens[index][0] == "num":
            value = take("num")
            if "'" not in value:
                fail(f"unsized constant {value}")
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "")
            if set(digits) - set("01"):
                fail(f"constant {value} holds x or z")
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = take("id")
        if peek("["):
            take("op", "[")
            high = number()
            if peek(":"):
                take("op", ":")
                low = number()
                take("op", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("op", "]")
            return [f"{name}[{high}]"]
        return bits(name)

    take("id", "module")
    take("id")
    take("op", "(")
    while not peek(")"):
        take("id")
        if peek(","):
            take("op", ",")
    take("op", ")")
    take("op", ";")
    while True:
        keyword = take("id")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            if keyword == "inout":
                fail("inout ports are not handled")
            vector = None
            if peek("["):
                take("op", "[")
                high = number()
                take("op", ":")
                low = number()
                take("op", "]")
                vector = (high, low)
            while True:
                name = take("id")
                if vector:
                    netlist.vectors[name] = vector
                if keyword == "input":
                    netlist.inputs += bits(name)
                if peek(";"):
                    take("op", ";")
                    break
                take("op", ",")
        elif keyword == "assign":
            target = expression()
            take("op", "=")
            value = expression()
            take("op", ";")
            if len(target) != len(value):
                fail("assign of unequal widths")
            for left, right in zip(target, value):
                netlist.instances.append(Instance(f"assign {left}", masters["\\assign"], {"A": [right], "X": [left]}))
        else:
            if keyword not in masters:
                fail(f"unknown cell master {keyword}")
            name = take("id")
            if peek("#"):
                fail(f"parameters on instance {name}")
            take("op", "(")
            pins = {}
            while not peek(")"):
                take("op", ".")
                pin = take("id")
                take("op", "(")
                pins[pin] = expression()
                take("op", ")")
                if peek(","):
                    take("op", ",")
            take("op", ")")
            take("op", ";")
            netlist.instances.append(Instance(name, masters[keyword], pins))
    if index != len(tokens):
        fail("text after endmodule: the netlist must be flat")
    return netlist


# CHECK

def register_group(name):
    """Bus name of a register bit: the synthesis suffix and trailing indices dropped."""
    name = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def glob_match(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


class Register:
    __slots__ = ("instance", "name", "group", "clock", "gated", "own_pins", "pins", "data", "holds", "outputs",
                 "synchronizer", "retiming", "listed")

    def __init__(self, instance):
        self.instance = instance
        self.name = instance.name.split("$", 1)[0]
        self.group = register_group(instance.name)
        self.synchronizer = False
        self.retiming = None
        self.listed = None


class Gate:
    __slots__ = ("instance", "name", "group", "clock", "pins", "data")

    def __init__(self, instance):
        self.instance = instance
        self.name = instance.name
        self.group = instance.name + "/" + instance.master.gate_pins["clock_gate_enable_pin"]


class Check:
    def __init__(self, netlist, holds, reset_ports):
        self.netlist = netlist
        self.holds = holds
        self.reset_ports = reset_ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.constant = {"1'b0": 0, "1'b1": 1}
        self.registers = {}
        self.gates = {}
        self.reset_nets = {}
        self.stages = set()

    def single(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) > 1:
            raise CheckError(f"pin {pin} of {instance.name} is a bus")
        return nets[0] if nets else None

    # CONNECTIVITY AND CONSTANTS
    def connect(self):
        for port in self.netlist.inputs:
            self.driver[port] = ("port", port)
        for instance in self.netlist.instances:
            master = instance.master
            if master.kind == "unknown":
                raise CheckError(f"cell master {master.name} ({instance.name}) has a function that the check does not handle")
            compile_master(master)
            for pin, nets in instance.pins.items():
                direction = master.direction.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: pin {pin} is not a pin of {master.name}")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has several drivers")
                        self.driver[net] = (instance, pin)
                    elif direction == "input":
                        self.loads[net].append((instance, pin))
                    else:
                        raise CheckError(f"{instance.name}: pin {pin} has direction '{direction}'")
            if master.kind != "macro":
                for pin in instance.pins:
                    self.single(instance, pin)
        for net in self.reset_ports:
            if self.driver.get(net, (None,))[0] != "port":
                raise CheckError(f"reset {net} is not an input port")
        for net, value in self.holds.items():
            if self.driver.get(net, (None,))[0] != "port":
                raise CheckError(f"held net {net} is not an input port")
            self.constant[net] = value
        for net in self.loads:
            if net not in self.driver and net not in self.constant:
                raise CheckError(f"net {net} is read but not driven")

        work = [instance for instance in self.netlist.instances if instance.master.kind == "comb"]
        queued = set(id(instance) for instance in work)
        while work:
            instance = work.pop()
            queued.discard(id(instance))
            for pin, function in instance.master.functions.items():
                net = self.single(instance, pin)
                if net is None or net in self.constant:
                    continue
                value, _ = function.under(self.pin_constants(instance, function))
                if value is not None:
                    self.constant[net] = value
                    for load, _ in self.loads[net]:
                        if load.master.kind == "comb" and id(load) not in queued:
                            queued.add(id(load))
                            work.append(load)

    def pin_constants(self, instance, function):
        values = {}
        for pin in function.inputs:
            if pin in instance.master.state:
                continue
            net = self.single(instance, pin)
            if net is None:
                raise CheckError(f"input {pin} of {instance.name} is unconnected")
            if net in self.constant:
                values[pin] = self.constant[net]
        return values

    def live_inputs(self, instance, function):
        return function.under(self.pin_constants(instance, function))[1]

    def comb_fanout(self, instance, pin):
        """Nets driven by a combinational cell that depend on its input pin."""
        nets = []
        for output, function in instance.master.functions.items():
            net = self.single(instance, output)
            if net is not None and net not in self.constant and pin in self.live_inputs(instance, function):
                nets.append(net)
        return nets

    # CLOCKS
    def clock_root(self, net, owner):
        gated = False
        seen = set()
        while True:
            if net in self.constant:
                raise CheckError(f"clock of {owner} is tied off")
            if net in seen:
                raise CheckError(f"clock of {owner} runs through a loop")
            seen.add(net)
            driver = self.driver[net]
            if driver[0] == "port":
                return net, gated
            instance, pin = driver
            master = instance.master
            if master.kind == "comb":
                live = self.live_inputs(instance, master.functions[pin])
                if len(live) != 1:
                    raise CheckError(f"clock of {owner} meets {instance.name} ({master.name}) with {len(live)} live inputs")
                net = self.single(instance, live[0])
            elif master.kind == "gate":
                gated = True
                net = self.single(instance, master.gate_pins["clock_gate_clock_pin"])
            else:
                raise CheckError(f"clock of {owner} comes from {instance.name} ({master.name}), not from a port")

    # RESET TREES
    # A net's pins are the reset ports that can clear it between clock edges. The cone is
    # followed through live inputs of combinational cells and, at a register output, through
    # that register's own clear and preset pins, which is how a reset synchronizer passes its
    # input's pins on. Every net met on the way belongs to a reset network.
    def reset_pins(self, net, path=()):
        if net in self.constant:
            return frozenset(), frozenset()
        if net in self.reset_nets:
            return self.reset_nets[net]
        if net in path:
            raise CheckError(f"reset tree of {net} runs through a loop")
        driver = self.driver[net]
        if driver[0] == "port":
            if net not in self.reset_ports:
                raise CheckError(f"a clear or preset pin is reached from input {net}, which is not a reset pin")
            result = (frozenset([net]), frozenset())
        else:
            instance, pin = driver
            master = instance.master
            if master.kind == "comb":
                pins, stages = set(), set()
                for live in self.live_inputs(instance, master.functions[pin]):
                    more = self.reset_pins(self.single(instance, live), path + (net,))
                    pins |= more[0]
                    stages |= more[1]
                result = (frozenset(pins), frozenset(stages))
            elif master.kind == "register":
                register = self.register(instance)
                self.stages.add(register)
                return register.own_pins, frozenset([register])
            else:
                raise CheckError(f"a clear or preset pin is reached from {instance.name} ({master.name})")
        self.reset_nets[net] = result
        return result

    def register(self, instance):
        register = self.registers.get(id(instance))
        if register is not None:
            if register.own_pins is None:
                raise CheckError(f"the clear of {instance.name} depends on its own output")
            return register
        register = Register(instance)
        register.own_pins = None
        self.registers[id(instance)] = register
        master = instance.master
        register.clock, register.gated = self.clock_root(self.single(instance, master.clock), instance.name)
        pins = set()
        for clear in master.clear:
            values = self.pin_constants(instance, clear)
            value, live = clear.under(values)
            if value == 1:
                raise CheckError(f"{instance.name} is held in reset")
            for pin in live:
                pins |= self.reset_pins(self.single(instance, pin))[0]
        register.own_pins = frozenset(pins)
        values = self.pin_constants(instance, master.next_state)
        live = master.next_state.under(values)[1]
        register.data = [pin for pin in live if pin not in master.state]
        register.holds = any(pin in master.state for pin in live)
        register.outputs = [net for pin in master.functions for net in instance.pins.get(pin, [])]
        return register

    def build(self):
        self.connect()
        for instance in self.netlist.instances:
            if instance.master.kind == "register":
                self.register(instance)
            elif instance.master.kind == "gate":
                gate = Gate(instance)
                roles = instance.master.gate_pins
                gate.clock, _ = self.clock_root(self.single(instance, roles["clock_gate_clock_pin"]), instance.name)
                gate.data = [roles["clock_gate_enable_pin"]]
                test = roles.get("clock_gate_test_pin")
                if test and self.single(instance, test) not in self.constant:
                    gate.data.append(test)
                self.gates[id(instance)] = gate
        if not self.registers:
            raise CheckError("no register found in the netlist")

        # Own network of each clock: the pins common to its resettable registers.
        self.own = {}
        for register in self.registers.values():
            if register.own_pins:
                if register.clock in self.own:
                    self.own[register.clock] &= register.own_pins
                else:
                    self.own[register.clock] = register.own_pins
        for register in self.registers.values():
            register.pins = register.own_pins or self.own.get(register.clock, frozenset())
        for gate in self.gates.values():
            gate.pins = self.own.get(gate.clock, frozenset())

    # SYNCHRONIZER FIRST STAGES
    # A synchronizer's first stage samples a foreign signal by design, so its data input
    # is not a receiver. It is known by its name (meta, or meta[i], as rdc_sync and
    # rdc_reset_sync call it) and must also have the shape of one: its output goes only to
    # the data pin of one register on the same clock and the same clear net, with no logic
    # between. A flop that has the name but not the shape is a fault, and a flop with the
    # shape but not the name is a receiver like any other (a delay line has that shape too).
    def find_synchronizers(self):
        faults = []
        for register in self.registers.values():
            if not re.search(r"\.meta(\[\d+\])?$", register.name):
                continue
            problem = None
            loads = [load for net in register.outputs for load in self.loads.get(net, [])]
            if len(loads) != 1 or loads[0][0].master.kind != "register":
                problem = f"output has {len(loads)} loads, not the second stage alone"
            else:
                second = self.register(loads[0][0])
                if loads[0][1] not in second.data or len(second.data) != 1:
                    problem = f"output reaches {second.name} on pin {loads[0][1]}, not its only data pin"
                elif second.clock != register.clock:
                    problem = f"second stage {second.name} is on {second.clock}, not {register.clock}"
                elif self.clear_nets(second) != self.clear_nets(register):
                    problem = f"second stage {second.name} has another clear net"
            if problem:
                faults.append(("synchronizer", register.name, problem))
            else:
                register.synchronizer = True
        return faults

    def clear_nets(self, register):
        instance = register.instance
        return sorted(self.single(instance, pin) or "" for clear in instance.master.clear for pin in clear.inputs)

    # RETIMING FLOPS
    def check_retiming(self, register):
        problems = []
        own = self.own.get(register.clock, frozenset())
        if register.own_pins != own:
            problems.append(f"reset pins {pin_list(register.own_pins)}, not the own network {pin_list(own)} of {register.clock}")
        if register.gated:
            problems.append(f"clock {register.clock} is gated")
        if register.holds:
            problems.append("it holds its value (an enable flop)")
        cone = set()
        work = [self.single(register.instance, pin) for pin in register.data]
        while work:
            net = work.pop()
            if net is None or net in cone or net in self.constant:
                continue
            cone.add(net)
            if net in register.outputs:
                problems.append("its D cone reads its own output")
                break
            driver = self.driver[net]
            if driver[0] != "port" and driver[0].master.kind == "comb":
                instance, pin = driver
                work += [self.single(instance, live) for live in self.live_inputs(instance, instance.master.functions[pin])]
        return problems

    # SOURCES
    # Only a source whose pins go beyond its clock's own network can carry a foreign pin,
    # since every receiver of that clock holds at least the own network.
    def sources(self):
        found = []
        for register in self.registers.values():
            if not register.pins <= self.own.get(register.clock, frozenset()):
                group = network_name([register], register.pins) if register in self.stages else register.group
                found.append((group, register.name, register.pins, {register.clock}, register.outputs))
        for net, (pins, stages) in self.reset_nets.items():
            if not pins:
                continue
            clocks = {stage.clock for stage in stages}
            if clocks and all(pins <= self.own.get(clock, frozenset()) for clock in clocks):
                continue
            # A network that no reset synchronizer drives is read as data by every clock.
            found.append((network_name(stages, pins), net, pins, clocks or None, [net]))
        return found

    def receivers_of(self, start):
        """Registers and gate enables reached from a net through combinational logic."""
        hits = set()
        seen = {start}
        work = [start]
        while work:
            net = work.pop()
            for instance, pin in self.loads.get(net, []):
                kind = instance.master.kind
                if kind == "comb":
                    for out in self.comb_fanout(instance, pin):
                        # A reset network read further on is a source of its own.
                        if out not in seen and out not in self.reset_nets:
                            seen.add(out)
                            work.append(out)
                elif kind == "register":
                    register = self.registers[id(instance)]
                    if pin in register.data:
                        hits.add(register)
                elif kind == "gate":
                    gate = self.gates[id(instance)]
                    if pin in gate.data:
                        hits.add(gate)
        return hits


def network_name(stages, pins):
    """A reset network goes by the synchronizers that drive it, or else by its pins."""
    if stages:
        return "network(" + "+".join(sorted({stage.name.rsplit(".", 1)[0] for stage in stages})) + ")"
    return "network(" + "&".join(sorted(pins)) + ")"


def pin_list(pins):
    return ",".join(sorted(pins)) if pins else "none"


def read_listed(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            parts = line.split(None, 1)
            if len(parts) < 2:
                raise CheckError(f"{path} line {number}: a listed word needs its reason")
            listed[parts[0]] = parts[1]
    return listed


def read_expected(path):
    rows, explained = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            parts = line.split()
            if parts[0] == "row" and len(parts) == 5:
                rows.append((parts[1], parts[2], parts[3], parts[4]))
            elif parts[0] == "explained" and len(parts) >= 5:
                explained.append((parts[1], parts[2], parts[3], " ".join(parts[4:])))
            else:
                raise CheckError(f"{path} line {number}: expected 'row LABEL SOURCE PIN RECEIVER' "
                                 "or 'explained SOURCE PIN RECEIVER REASON'")
    if not rows:
        raise CheckError(f"{path} lists no row")
    return rows, explained


def run(arguments, out):
    started = time.time()
    masters = {}
    for path in arguments.liberty:
        read_liberty(path, masters)
    buffer = Master("\\assign", "comb")
    buffer.direction = {"A": "input", "X": "output"}
    buffer.functions = {"X": "A"}
    masters["\\assign"] = buffer
    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold {hold}: the value must be 0 or 1")
        holds[name] = int(value)
    listed = read_listed(arguments.listed) if arguments.listed else {}
    expected = read_expected(arguments.expected) if arguments.expected else None

    netlist = read_netlist(arguments.netlist, masters)
    check = Check(netlist, holds, set(arguments.reset))
    check.build()
    synchronizer_faults = check.find_synchronizers()

    registers = list(check.registers.values())
    gates = list(check.gates.values())
    out(f"netlist {arguments.netlist}")
    out(f"cells {len(netlist.instances)}, registers {len(registers)}, clock gates {len(gates)}, "
        f"held {' '.join(f'{name}={value}' for name, value in sorted(holds.items())) or 'nothing'}")
    out("")

    # CLOCKS AND NETWORKS
    out("CLOCKS")
    out(f"{'clock':<12} {'registers':>9} {'gated':>6} {'no reset':>9} {'gates':>6}  own network")
    for clock in sorted({register.clock for register in registers} | {gate.clock for gate in gates}):
        mine = [register for register in registers if register.clock == clock]
        out(f"{clock:<12} {len(mine):>9} {sum(register.gated for register in mine):>6} "
            f"{sum(not register.own_pins for register in mine):>9} {sum(gate.clock == clock for gate in gates):>6}  "
            f"{pin_list(check.own.get(clock, frozenset()))}")
    out("")
    out("RESET PINS OF REGISTERS")
    out(f"{'clock':<12} {'pins':<24} {'registers':>9}")
    networks = defaultdict(int)
    for register in registers:
        networks[(register.clock, pin_list(register.own_pins))] += 1
    for (clock, pins), count in sorted(networks.items()):
        out(f"{clock:<12} {pins:<24} {count:>9}")
    out("")

    # LISTED WORDS AND RETIMING FLOPS
    faults = list(synchronizer_faults)
    for word in listed:
        words = [register for register in registers if register.group == word]
        if not words:
            faults.append(("listed", word, "matches no register"))
        for register in words:
            register.listed = word
    retiming = [register for register in registers if "_retimed" in register.name]
    for register in retiming:
        problems = check.check_retiming(register)
        register.retiming = not problems
        for problem in problems:
            faults.append(("retiming", register.name, problem))

    # CROSSINGS
    rows = {}
    network_reads = defaultdict(int)
    skipped_synchronizers = 0
    for group, item, pins, clocks, nets in check.sources():
        hits = set()
        for net in nets:
            hits |= check.receivers_of(net)
        for receiver in hits:
            if clocks is not None and receiver.clock not in clocks:
                continue
            foreign = pins - receiver.pins
            is_register = isinstance(receiver, Register)
            if not foreign:
                kind = "same network"
            elif is_register and receiver.synchronizer:
                kind = "synchronizer"
            elif is_register and receiver.retiming:
                kind = "retimed"
            elif is_register and receiver.listed:
                kind = "listed"
            elif is_register and receiver.retiming is False:
                kind = "fault"
            else:
                kind = "crossing"
            if group.startswith("network("):
                network_reads[(group, pin_list(pins), receiver.group, pin_list(receiver.pins), kind)] += 1
            if kind == "synchronizer":
                skipped_synchronizers += 1
            if kind in ("same network", "synchronizer"):
                continue
            for pin in foreign:
                key = (kind, group, pin, receiver.group)
                row = rows.setdefault(key, [set(), set(), 0, receiver.clock])
                row[0].add(item)
                row[1].add(receiver.name)
                row[2] += 1

    def table(kind, title):
        chosen = sorted(key for key in rows if key[0] == kind)
        out(f"{title} ({len(chosen)} rows)")
        if chosen:
            out(f"{'source':<44} {'foreign pin':<11} {'receiver':<44} {'clock':<9} {'src':>4} {'rcv':>4} {'paths':>6}")
        for key in chosen:
            sources, receivers, paths, clock = rows[key]
            out(f"{key[1]:<44} {key[2]:<11} {key[3]:<44} {clock:<9} {len(sources):>4} {len(receivers):>4} {paths:>6}")
        out("")
        return chosen

    crossings = table("crossing", "CROSSINGS")
    crossings += table("fault", "CROSSINGS INTO RETIMING FLOPS THAT FAIL THEIR CHECK")
    listed_rows = table("listed", "LISTED WORDS")
    for word, reason in sorted(listed.items()):
        out(f"  {word}: {reason}")
    if listed:
        out("")
    retimed_rows = table("retimed", "RETIMED")
    out(f"JOINED RESET NETWORKS READ AS DATA ({len(network_reads)} rows)")
    if network_reads:
        out(f"{'network':<28} {'pins':<20} {'receiver':<44} {'pins':<20} {'outcome':<13} {'bits':>4}")
    for key, count in sorted(network_reads.items()):
        out(f"{key[0]:<28} {key[1]:<20} {key[2]:<44} {key[3]:<20} {key[4]:<13} {count:>4}")
    out("")
    verified = sum(1 for register in retiming if register.retiming)
    out(f"retiming flops: {verified} verified of {len(retiming)} named; "
        f"synchronizer first stages: {sum(register.synchronizer for register in registers)} "
        f"({skipped_synchronizers} foreign data inputs not counted)")
    out("")
    out(f"FAULTS ({len(faults)})")
    for kind, name, problem in faults:
        out(f"FAULT {kind} {name}: {problem}")
    out("")

    # TABLE ROWS
    table_ok = None
    if expected is not None:
        table_rows, explained = expected
        found = sorted(crossings + listed_rows)
        matched = set()
        missing = []
        out("TABLE ROWS")
        for label, source, pin, receiver in table_rows:
            hits = [key for key in found if glob_match(source, key[1]) and key[2] == pin and glob_match(receiver, key[3])]
            matched |= set(hits)
            out(f"{'found' if hits else 'MISSING':<8} row {label:<3} {source} {pin} {receiver}  ({len(hits)} found rows)")
            if not hits:
                missing.append(label)
        unexplained = 0
        for key in found:
            if key in matched:
                continue
            reasons = [reason for source, pin, receiver, reason in explained
                       if glob_match(source, key[1]) and key[2] == pin and glob_match(receiver, key[3])]
            if reasons:
                out(f"extra    {key[1]} {key[2]} {key[3]}: {reasons[0]}")
            else:
                out(f"UNLISTED {key[1]} {key[2]} {key[3]}: neither a table row nor explained")
                unexplained += 1
        labels = sorted({row[0] for row in table_rows}, key=lambda label: (len(label), label))
        missing_labels = sorted(set(missing), key=lambda label: (len(label), label))
        table_ok = not missing and not unexplained
        out(f"{'TABLE MATCH' if table_ok else 'TABLE MISMATCH'}: table rows found {len(labels) - len(missing_labels)} of "
            f"{len(labels)} ({len(table_rows) - len(missing)} of {len(table_rows)} lines), "
            f"{len(found) - len(matched)} further rows, {unexplained} unexplained"
            + (f", missing rows {' '.join(missing_labels)}" if missing_labels else ""))
        out("")

    elapsed = time.time() - started
    failed = bool(crossings) or bool(faults)
    verdict = (f"{len(crossings)} crossings, {len(faults)} faults, {len(listed_rows)} listed rows, "
               f"{len(retimed_rows)} rows retimed at {verified} flops, {len(registers)} registers, {elapsed:.1f} s")
    out(f"RDC {'FAIL' if failed else 'PASS'} {arguments.netlist}: {verdict}")
    # A mismatch with the expected rows has a status of its own, so that a run that must
    # fail can be told from one that fails in another way.
    if table_ok is False:
        return 3
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of a flat gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="a reset input port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--listed", help="listed words, one with its reason a line")
    parser.add_argument("--expected", help="rows the run must find")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    def out(line):
        print(line, flush=True)

    try:
        status = run(arguments, out)
    except CheckError as error:
        out(f"RDC ERROR {arguments.netlist}: {error}")
        status = 2
    except Exception as error:
        out(f"RDC ERROR {arguments.netlist}: {type(error).__name__} {error}")
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
