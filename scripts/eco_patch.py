#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

CONST0 = "<0>"
CONST1 = "<1>"
SCAN_PINS = {"SE", "SI"}


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# LIBERTY
# Each cell's pins and their directions, each output's function, and the kind of cell: logic, register,
# clock gate, or box (macros and hardened blocks, whose outputs count as free inputs).
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()


def function_tree(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif token in pins:
            value = ("pin", token)
        else:
            fail(f"function '{text}' names {token}, which is no input")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in {"+", "|", "^", ")"}:
            if peek() in {"*", "&"}:
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = ("xor", value, both())
        return value

    def either():
        value = exclusive()
        while peek() in {"+", "|"}:
            take()
            value = ("or", value, exclusive())
        return value

    tree = either()
    if position != len(tokens):
        fail(f"unread rest of function '{text}'")
    return tree


def tree_code(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v_{tree[1]}"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {tree_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_code(tree[1])} {operator} {tree_code(tree[2])})"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        types = {}
        for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            end = re.search(r"bit_to\s*:\s*(\d+)", body)
            if start and end:
                types[name] = (int(start.group(1)), int(end.group(1)))
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            name = match.group(1)
            if name in cells:
                continue
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cells[name] = read_cell(name, body, types)
    return cells


def read_cell(name, body, types):
    cell = Cell(name)
    headers = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
    for index, header in enumerate(headers):
        group, pin = header.groups()
        text = body[header.end():headers[index + 1].start() if index + 1 < len(headers) else len(body)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        if group == "pin" and "[" in pin:
            continue
        if not direction:
            fail(f"cell {name} pin {pin} has no direction")
        cell.pins[pin] = direction.group(1)
        if group == "bus":
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", text)
            if not bus_type or bus_type.group(1) not in types:
                fail(f"cell {name} bus {pin} has no known type")
            start, end = types[bus_type.group(1)]
            step = -1 if start > end else 1
            cell.buses[pin] = [f"{pin}[{bit}]" for bit in range(start, end + step, step)]
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
        if function and direction.group(1) == "output":
            cell.functions[pin] = function.group(1)
        if re.search(r"\bclock\s*:\s*true", text):
            cell.clock_pins.add(pin)
    if re.search(r"\bclock_gating_integrated_cell\b", body):
        cell.kind = "gate"
    elif re.search(r"\b(ff|latch)\s*\(", body):
        cell.kind = "register"
        for clocked in re.findall(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body):
            cell.clock_pins.update(re.findall(r"\w+", clocked))
    elif not cell.functions or len(cell.functions) < sum(1 for d in cell.pins.values() if d == "output"):
        cell.kind = "box"
    if cell.kind == "logic":
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        cell.inputs = inputs
        cell.compiled = {}
        cell.trees = {}
        for pin, function in cell.functions.items():
            cell.trees[pin] = function_tree(function, inputs)
            code = tree_code(cell.trees[pin])
            cell.compiled[pin] = eval(f"lambda M, {', '.join('v_' + p for p in inputs)}: {code}"
                                      if inputs else f"lambda M: {code}")
    return cell


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.insts = {}
        self.vectors = {}
        self.aliases = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse(cells)
        self.index()

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            fail(f"{self.path}: expected '{expected}', read '{token}'")
        return token

    def peek(self):
        return self.tokens[self.position]

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def parse(self, cells):
        while self.take() != "module":
            pass
        self.top = self.name()
        while self.take() != ";":
            pass
        while True:
            word = self.peek()
            if word == "endmodule":
                break
            if word in {"input", "output", "inout", "wire"}:
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(cells)

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high > low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.name()
            names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if bits is not None:
                self.vectors[name] = names
            if kind != "wire":
                for port in names:
                    self.ports[port] = kind
            if self.take() == ";":
                break

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        if token == ")":
            return []
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [CONST1 if number >> bit & 1 else CONST0 for bit in reversed(range(int(width)))]
        name = self.name()
        if self.peek() == "[":
            self.take()
            bit = self.take()
            self.take("]")
            return [f"{name}[{bit}]"]
        return self.vectors.get(name, [name])

    def instance(self, cells):
        master = self.name()
        name = self.name()
        if master not in cells:
            fail(f"{self.path}: no Liberty cell {master} for {name}")
        cell = cells[master]
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
            if pin in cell.buses:
                bits = cell.buses[pin]
                if len(nets) != len(bits):
                    fail(f"{self.path}: {name}.{pin} has {len(nets)} nets for {len(bits)} bits")
                pins.update(zip(bits, nets))
            elif len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                fail(f"{self.path}: {name}.{pin} has {len(nets)} nets")
        self.take(")")
        self.take(";")
        if name in self.insts:
            fail(f"{self.path}: instance {name} is listed twice")
        self.insts[name] = (cell, pins)

    def direction(self, cell, pin):
        base = pin.split("[")[0] if pin not in cell.pins else pin
        if base not in cell.pins:
            fail(f"{self.path}: cell {cell.name} has no pin {pin}")
        return cell.pins[base]

    def index(self):
        def resolve(net):
            seen = 0
            while net in self.aliases and seen < 100:
                net = self.aliases[net]
                seen += 1
            return net
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[resolve(port)].append(("port", port))
        for name, (cell, pins) in self.insts.items():
            for pin, net in list(pins.items()):
                net = resolve(net)
                pins[pin] = net
                if self.direction(cell, pin) == "output":
                    if net in self.driver and net not in (CONST0, CONST1):
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_net = {port: resolve(port) for port in self.ports}


# CLOCKS
# Nets reached from a clock port through buffers, inverters and clock gates, and for each register
# and clock gate the root of its clock: a port or the clock gate in front of it.
def clock_network(netlist, clock_ports):
    clock_nets = set()
    root = {}
    pending = [(netlist.port_net[port], ("port", port)) for port in clock_ports if port in netlist.port_net]
    while pending:
        net, source = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            cell, pins = netlist.insts[name]
            if cell.kind == "logic" and len(cell.inputs) == 1:
                for output, out_net in pins.items():
                    if netlist.direction(cell, output) == "output":
                        pending.append((out_net, source))
            elif cell.kind == "gate" and pin in cell.clock_pins:
                root[name] = source
                for output, out_net in pins.items():
                    if netlist.direction(cell, output) == "output":
                        pending.append((out_net, ("gate", name)))
            elif cell.kind in {"register", "box"} and pin in cell.clock_pins:
                root[name] = source
    return clock_nets, root


# LEAVES
# Input ports, and the outputs of registers, clock gates and boxes, named alike in both netlists.
def leaves_of(netlist, holds):
    leaves = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            leaves[port] = ("hold", holds[port]) if port in holds else ("random", f"port:{port}")
    for name, (cell, pins) in netlist.insts.items():
        if cell.kind == "logic":
            continue
        for pin, net in pins.items():
            if netlist.direction(cell, pin) == "output":
                leaves[net] = ("random", f"{cell.kind}:{name}/{pin}")
    return leaves


# SIMULATION
# Every leaf (input port, register output, box output) takes the same random words in both netlists,
# and each net's signature is a hash over all its words. Scan inputs are held at their functional value.
class Simulation:
    def __init__(self, netlist, holds, clock_nets, words, width, extra=()):
        self.netlist = netlist
        self.width = width
        self.words = words
        self.extra = list(extra)
        self.mask = (1 << width) - 1
        self.leaves = leaves_of(netlist, holds)
        self.order = []
        self.topological(clock_nets)

    def topological(self, clock_nets):
        netlist = self.netlist
        waiting = {}
        ready = []
        gates = {}
        for name, (cell, pins) in netlist.insts.items():
            if cell.kind != "logic":
                continue
            inputs = [pins.get(pin, CONST0) for pin in cell.inputs]
            outputs = [(pin, pins[pin]) for pin in cell.compiled if pin in pins]
            gates[name] = (cell, inputs, outputs)
            count = sum(1 for net in set(inputs) if netlist.driver.get(net, ("", ""))[0] in netlist.insts
                        and netlist.insts[netlist.driver[net][0]][0].kind == "logic")
            waiting[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell, inputs, outputs = gates[name]
            self.order.append((name, cell, inputs, outputs))
            for _, net in outputs:
                for load in dict.fromkeys(name for name, _ in netlist.loads.get(net, [])):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.order) != len(gates):
            stuck = [name for name, count in waiting.items() if count > 0]
            fail(f"{netlist.path}: combinational loop through {stuck[:5]}")

    # Words past the random ones each hold one counterexample of the proof: its first pattern exactly,
    # and the others with about one leaf in 32 flipped, so that the cases near it are simulated too.
    def values(self, word):
        values = {CONST0: 0, CONST1: self.mask}
        pattern = self.extra[word - self.words] if word >= self.words else None
        for net, (kind, what) in self.leaves.items():
            if kind == "hold":
                values[net] = self.mask if what else 0
                continue
            stream = random.Random(f"{what}#{word}")
            value = stream.getrandbits(self.width)
            if pattern is not None and what in pattern:
                flips = stream.getrandbits(self.width)
                for _ in range(4):
                    flips &= stream.getrandbits(self.width)
                value = ((self.mask if pattern[what] else 0) ^ flips) & ~1 | pattern[what]
            values[net] = value
        self.evaluate(values, self.order)
        return values

    def all_words(self):
        return range(self.words + len(self.extra))

    def evaluate(self, values, order):
        mask = self.mask
        for _, cell, inputs, outputs in order:
            arguments = [values.get(net, 0) for net in inputs]
            for pin, net in outputs:
                values[net] = cell.compiled[pin](mask, *arguments)

    def run(self, nets_wanted=None):
        signature = defaultdict(int)
        complement = defaultdict(int)
        ones = defaultdict(int)
        mask = self.mask
        for word in self.all_words():
            values = self.values(word)
            for net, value in values.items():
                if nets_wanted is not None and net not in nets_wanted:
                    continue
                signature[net] = hash((signature[net], value))
                complement[net] = hash((complement[net], value ^ mask))
                ones[net] += value.bit_count()
        return signature, complement, ones


# END POINTS
# Register data and asynchronous pins, box inputs and output ports, each with the net that drives it.
# Clock pins, scan pins and clock gate enables are left out: the enables are judged with the clocks.
def end_points(netlist, ignore_ports):
    ends = {}
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in ignore_ports):
            ends[f"port:{port}"] = (("port", port), netlist.port_net[port])
    for name, (cell, pins) in netlist.insts.items():
        if cell.kind not in {"register", "box"}:
            continue
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "input" or pin in cell.clock_pins or pin in SCAN_PINS:
                continue
            ends[f"{cell.kind}:{name}/{pin}"] = ((name, pin), net)
    return ends


# ENABLES
# A new register behind a clock gate is put on the gate's free-running clock instead, with its enable
# as a multiplexer on D (AO22 with two inverters), because the ECO adds no clock gate and new flops join
# ungated clock leaves. Clock gates sit on one clock root, so the gate's own clock is the root.
def ungate_new_registers(new, base, clock_ports, cells):
    _, root = clock_network(new, clock_ports)
    converted = []
    for name, (cell, pins) in list(new.insts.items()):
        if cell.kind != "register" or name in base.insts or root.get(name, ("",))[0] != "gate":
            continue
        gate = root[name][1]
        gate_pins = new.insts[gate][1]
        if root.get(gate, ("",))[0] != "port":
            fail(f"new register {name} sits behind the gate {gate}, which is not on a clock port")
        enable = gate_pins["ENA"]
        state = [pin for pin in pins if new.direction(cell, pin) == "output"]
        if state != ["QN"]:
            fail(f"new register {name} has outputs {state}, not QN alone")
        prefix = f"{name}__enable"
        names = {"enable_low": f"{prefix}_low", "state": f"{prefix}_state", "data": f"{prefix}_data"}
        new.insts[f"{prefix}_inverter"] = (cells["INVx1_ASAP7_75t_R"], {"A": enable, "Y": names["enable_low"]})
        new.insts[f"{prefix}_state_inverter"] = (cells["INVx1_ASAP7_75t_R"], {"A": pins["QN"], "Y": names["state"]})
        new.insts[f"{prefix}_mux"] = (cells["AO22x1_ASAP7_75t_R"], {"A1": enable, "A2": pins["D"],
                                      "B1": names["enable_low"], "B2": names["state"], "Y": names["data"]})
        pins["D"] = names["data"]
        clock_pin = next(iter(cell.clock_pins))
        pins[clock_pin] = new.port_net[root[gate][1]]
        converted.append(name)
    if converted:
        new.index()
    return converted


def reach_masks(order, end_bits):
    reach = defaultdict(int, end_bits)
    for _, _, inputs, outputs in reversed(order):
        mask = 0
        for _, net in outputs:
            mask |= reach.get(net, 0)
        if mask:
            for net in inputs:
                reach[net] |= mask
    return reach


def fanout_cone(netlist, net, position, order):
    gates = set()
    pending = [net]
    while pending:
        current = pending.pop()
        for name, _ in netlist.loads.get(current, []):
            if name in position and name not in gates:
                gates.add(name)
                pending.extend(out_net for _, out_net in order[position[name]][3])
    return [order[index] for index in sorted(position[name] for name in gates)]


class EcoPatch:
    def __init__(self, args, cells, base, new):
        self.args = args
        self.cells = cells
        self.base = base
        self.new = new
        self.holds = {}
        for entry in args.hold:
            port, value = entry.split("=")
            self.holds[port] = int(value)
        self.extra = []

    def fresh(self, kind):
        self.counter += 1
        return f"{self.args.prefix}_{kind}{self.counter}"

    def simulation(self, netlist, clock_nets, words):
        return Simulation(netlist, self.holds, clock_nets, words, self.args.width, self.extra)

    # CHANGED ENDS
    # Each attempt starts afresh, with the counterexamples of the proofs before it among its patterns.
    def prepare(self):
        args, base, new = self.args, self.base, self.new
        self.ungated = ungate_new_registers(new, base, args.clock, self.cells)
        self.base_clock_nets, self.base_root = clock_network(base, args.clock)
        self.new_clock_nets, self.new_root = clock_network(new, args.clock)
        self.base_ends = end_points(base, args.ignore)
        self.new_ends = end_points(new, args.ignore)
        self.removed_registers = sorted(name for name, (cell, _) in base.insts.items()
                                        if cell.kind == "register" and name not in new.insts)

    def compare(self):
        self.added = {}
        self.added_nets = []
        self.new_registers = {}
        self.realized = {}
        self.rewired = {}
        self.counter = 0
        self.patterns = (self.args.round_words + len(self.extra)) * self.args.width
        base, new = self.base, self.new
        base_sim = self.simulation(base, self.base_clock_nets, self.args.round_words)
        self.new_sim = self.simulation(new, self.new_clock_nets, self.args.round_words)
        self.base_signature, _, _ = base_sim.run()
        self.new_signature, self.new_complement, self.new_ones = self.new_sim.run()
        self.new_words = {}

        # Each end of the base pairs with the net of the new netlist that it must take: registers,
        # boxes and ports by name, clock gates by the enable of their registers' new gates.
        self.ends = {}
        for key, (pin, net) in self.new_ends.items():
            if key in self.base_ends:
                self.ends[key] = (self.base_ends[key][0], net)
        for gate, net in self.compare_clocks().items():
            self.ends[f"gate:{gate}/ENA"] = ((gate, "ENA"), net)
        self.new_register_ends = {key: value for key, value in self.new_ends.items()
                                  if key not in self.base_ends}
        changed = [key for key, (pin, net) in self.ends.items()
                   if self.base_signature[self.pin_net(base, pin)] != self.new_signature[net]]
        self.changed = sorted(changed) + sorted(self.new_register_ends)
        print(f"ends: {len(self.ends)} in both netlists, {len(changed)} of them changed; "
              f"{len(self.new_register_ends)} ends of new registers; "
              f"{len(self.removed_registers)} registers only in the base")

    def new_word(self, word):
        if word not in self.new_words:
            self.new_words[word] = self.new_sim.values(word)
        return self.new_words[word]

    @staticmethod
    def pin_net(netlist, pin):
        name, pin_name = pin
        if name == "port":
            return netlist.port_net[pin_name]
        return netlist.insts[name][1][pin_name]

    # CLOCK CONDITIONS
    # A register's clock is its root port, or the enable of its clock gate with that gate's root. Every
    # register in both netlists keeps its root, and the registers of one base gate take one enable in
    # the new netlist, which becomes that gate's end.
    def condition(self, netlist, root, signature, name):
        source = root.get(name)
        if source is None or source[0] == "port":
            return source
        gate = source[1]
        return ("gate", signature[netlist.insts[gate][1]["ENA"]], self.condition(netlist, root, signature, gate))

    def compare_clocks(self):
        base, new = self.base, self.new
        targets = {}
        changed = set()
        for name, (cell, _) in sorted(new.insts.items()):
            if cell.kind != "register" or name not in base.insts:
                continue
            base_source = self.base_root.get(name)
            new_source = self.new_root.get(name)
            if (base_source or ("",))[0] != "gate" and base_source == new_source:
                continue
            if base_source is None or new_source is None or base_source[0] != new_source[0] or \
                    self.condition(base, self.base_root, self.base_signature, base_source[1]) != \
                    self.condition(new, self.new_root, self.new_signature, new_source[1]):
                fail(f"register {name} is clocked from {base_source} in the base and {new_source} in the new netlist")
            enable = new.insts[new_source[1]][1]["ENA"]
            gate = base_source[1]
            if gate in targets and self.new_signature[targets[gate]] != self.new_signature[enable]:
                fail(f"the registers of clock gate {gate} take different enables in the new netlist")
            targets.setdefault(gate, enable)
            if self.new_signature[enable] != self.base_signature[base.insts[gate][1]["ENA"]]:
                changed.add(gate)
        if self.ungated:
            print(f"clocks: {len(self.ungated)} new registers behind a clock gate take their enable on D: "
                  + " ".join(self.ungated))
        if changed:
            print(f"clocks: {len(changed)} clock gates of the base take a new enable: " + " ".join(sorted(changed)))
        return targets

    # MODEL
    # The base with the patch so far, simulated with the same patterns. Its nets that match a net of
    # the new netlist can serve a cone: signal nets whose signature is not near a constant. A net that a
    # logic cell drives is preferred to a copy behind a repair buffer, and both to the net of an input
    # port, whose only load is its port buffer.
    def informative(self, ones):
        return self.args.min_ones <= ones <= self.patterns - self.args.min_ones

    def model(self):
        model = PatchedNetlist(self.base, self.added, self.rewired, set(), self.cells)
        clock_nets, _ = clock_network(model, self.args.clock)
        simulation = self.simulation(model, clock_nets, self.args.round_words)
        signature, complement, ones = simulation.run()

        def preference(net):
            driver = model.driver.get(net)
            if driver is None or driver[0] == "port":
                rank = 2
            else:
                cell = model.insts[driver[0]][0]
                rank = 1 if cell.kind == "logic" and len(cell.inputs) == 1 else 0
            return (rank, len(model.loads.get(net, [])), net)
        self.reusable = {}
        self.inverted = {}
        for net in sorted(signature, key=preference):
            if net in clock_nets or net in (CONST0, CONST1) or not self.informative(ones[net]):
                continue
            self.reusable.setdefault(signature[net], net)
            self.inverted.setdefault(complement[net], net)
        self.realized = {}
        return model, simulation, clock_nets, signature, complement

    # CONES
    # A net of the new netlist is found in the model by its register, box or port, by its signature,
    # or as the inverse of a model net; otherwise its driver is copied and its inputs are found in turn.
    def leaf(self, net):
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "port":
            if pin not in self.base.port_net:
                fail(f"port {pin} of the new netlist is not in the base")
            return self.base.port_net[pin]
        cell = self.new.insts[name][0]
        if cell.kind != "logic" and name in self.base.insts:
            return self.base.insts[name][1].get(pin)
        if cell.kind in {"box", "gate"}:
            fail(f"{cell.kind} {name} of the new netlist is not in the base")
        return None

    def add_cell(self, master, connections):
        name = self.fresh("cell")
        self.added[name] = (master, connections)
        return name

    def add_net(self):
        net = self.fresh("net")
        self.added_nets.append(net)
        return net

    def found(self, net):
        signature = self.new_signature[net]
        known = self.informative(self.new_ones[net])
        leaf = self.leaf(net)
        if leaf is not None and not (self.new.driver[net][0] == "port" and known and signature in self.reusable):
            return leaf
        if known and signature in self.reusable:
            return self.reusable[signature]
        return None

    def cost(self, net, seen):
        if net in seen or net in self.realized or net in (CONST0, CONST1) or self.found(net) is not None:
            return 0
        seen.add(net)
        name, _ = self.new.driver[net]
        cell, pins = self.new.insts[name]
        if cell.kind != "logic" or (self.informative(self.new_ones[net]) and self.new_signature[net] in self.inverted):
            return 1
        return 1 + sum(self.cost(pins[pin], seen) for pin in cell.inputs if pin in pins)

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        if net in (CONST0, CONST1):
            tie = self.add_net()
            self.add_cell(*(("TIEHIx1_ASAP7_75t_R", {"H": tie}) if net == CONST1 else
                            ("TIELOx1_ASAP7_75t_R", {"L": tie})))
            self.realized[net] = tie
            return tie
        existing = self.found(net)
        if existing is not None:
            self.realized[net] = existing
            return existing
        name, _ = self.new.driver[net]
        cell, pins = self.new.insts[name]
        if cell.kind == "register":
            fail(f"new register {name} is read before it is added")
        signature = self.new_signature[net]
        if self.informative(self.new_ones[net]) and signature in self.inverted:
            self.realized[net] = self.add_net()
            self.add_cell("INVx1_ASAP7_75t_R", {"A": self.inverted[signature], "Y": self.realized[net]})
            return self.realized[net]
        connections = {}
        for pin, out_net in pins.items():
            if self.new.direction(cell, pin) == "output":
                self.realized[out_net] = connections[pin] = self.add_net()
        self.add_cell(cell.name, connections)
        for pin, in_net in pins.items():
            if self.new.direction(cell, pin) == "input":
                connections[pin] = self.realize(in_net)
        return self.realized[net]

    # A new register keeps its name, and the layout joins it to a leaf of its clock port's tree and to
    # a scan chain. Its output nets are made first, so that its own cone may read it.
    def add_register(self, name):
        cell, pins = self.new.insts[name]
        connections = {}
        for pin, net in pins.items():
            if self.new.direction(cell, pin) == "output":
                connections[pin] = self.add_net()
        self.added[name] = (cell.name, connections)
        source = self.new_root.get(name)
        if source is None or source[0] != "port":
            fail(f"new register {name} is clocked from {source}, not from a clock port")
        self.new_registers[name] = source[1]

    def connect_register(self, name):
        cell, pins = self.new.insts[name]
        connections = self.added[name][1]
        for pin, net in pins.items():
            if self.new.direction(cell, pin) == "input" and pin not in cell.clock_pins and pin not in SCAN_PINS:
                connections[pin] = self.realize(net)

    # RECTIFICATION
    # The new function usually enters at a few nets, and the logic behind them is the same. Each round
    # looks for a model net X and a new net Y, both outside what the two netlists share and reaching
    # the same changed ends, such that X's loads on Y bring those ends closest to the new netlist, and
    # moves X's loads onto a copy of Y's cone. Ends still wrong after the rounds get their whole cones.
    def rectify(self, rounds):
        new = self.new
        new_signatures = set(self.new_signature.values())
        for round_number in range(1, rounds + 1):
            model, simulation, clock_nets, signature, complement = self.model()
            changed = [key for key, (pin, net) in self.ends.items()
                       if signature[self.pin_net(model, pin)] != self.new_signature[net]]
            if not changed:
                return model, []

            # The round works on the one word of patterns in which the changed ends differ most.
            def word_distance(word):
                model_values = simulation.values(word)
                new_values = self.new_word(word)
                return sum((model_values[self.pin_net(model, pin)] ^ new_values[net]).bit_count()
                           for pin, net in (self.ends[key] for key in changed)), word, model_values
            _, word, values = max(word_distance(word) for word in simulation.all_words())
            new_values = self.new_word(word)
            end_bits = defaultdict(int)
            new_end_bits = defaultdict(int)
            for index, key in enumerate(changed):
                pin, net = self.ends[key]
                end_bits[self.pin_net(model, pin)] |= 1 << index
                new_end_bits[net] |= 1 << index
            reach = reach_masks(simulation.order, end_bits)
            new_reach = reach_masks(self.new_sim.order, new_end_bits)
            model_signatures = set(signature.values())
            by_reach = defaultdict(list)
            for net, mask in new_reach.items():
                driver = new.driver.get(net)
                if mask and driver and driver[0] in new.insts and new.insts[driver[0]][0].kind == "logic" \
                        and net not in self.new_clock_nets and self.new_signature[net] not in model_signatures \
                        and self.new_complement[net] not in model_signatures:
                    by_reach[mask].append(net)

            def distance(bits, override):
                total = 0
                for index, key in enumerate(changed):
                    if bits >> index & 1:
                        pin, net = self.ends[key]
                        total += (override.get(self.pin_net(model, pin), 0) ^ new_values[net]).bit_count()
                return total

            # A new net whose reach covers X's serves too, where none reaches the same ends: the two
            # netlists need not route the change to every end alike.
            masks = sorted(by_reach, key=lambda mask: mask.bit_count())

            def candidates(mask):
                if mask in by_reach:
                    return by_reach[mask]
                found = []
                for other in masks:
                    if other & mask == mask:
                        found.extend(by_reach[other])
                        if len(found) >= self.args.candidates:
                            break
                return found[:self.args.candidates]

            position = {entry[0]: index for index, entry in enumerate(simulation.order)}
            best = None
            for net, mask in reach.items():
                driver = model.driver.get(net)
                if not mask or net in clock_nets or driver is None or \
                        driver[0] not in model.insts or model.insts[driver[0]][0].kind != "logic" or \
                        signature[net] in new_signatures or complement[net] in new_signatures or \
                        any(name == "port" for name, _ in model.loads.get(net, [])):
                    continue
                pool = candidates(mask)
                if not pool:
                    continue
                cone = fanout_cone(model, net, position, simulation.order)
                before = distance(mask, values)
                for candidate in pool:
                    for inverted in (False, True):
                        trial = dict(values)
                        trial[net] = new_values[candidate] ^ (simulation.mask if inverted else 0)
                        simulation.evaluate(trial, cone)
                        gain = before - distance(mask, trial)
                        if gain <= 0:
                            continue
                        size = self.cost(candidate, set()) + (1 if inverted else 0)
                        score = (gain, -size)
                        if best is None or score > best[0]:
                            best = (score, net, candidate, inverted)
            if best is None:
                return model, changed
            (_, cells_needed), net, candidate, inverted = best
            target = self.realize(candidate)
            if inverted:
                source = target
                target = self.add_net()
                self.add_cell("INVx1_ASAP7_75t_R", {"A": source, "Y": target})
            for name, pin in model.loads.get(net, []):
                if name in self.added:
                    self.added[name][1][pin] = target
                else:
                    self.rewired[(name, pin)] = target
            print(f"rectify {round_number}: base net {net} takes new net {candidate}"
                  f"{' inverted' if inverted else ''}, {-cells_needed} cells, {len(changed)} ends wrong before")
        model, _, _, signature, _ = self.model()
        return model, [key for key, (pin, net) in self.ends.items()
                       if signature[self.pin_net(model, pin)] != self.new_signature[net]]

    def build(self):
        new_names = [name for name, (cell, _) in sorted(self.new.insts.items())
                     if cell.kind == "register" and name not in self.base.insts]
        for name in new_names:
            self.add_register(name)
        self.model()
        for name in new_names:
            self.connect_register(name)
        model, left = self.rectify(self.args.rounds)
        for key in left:
            pin, net = self.ends[key]
            target = self.realize(net)
            name, pin_name = pin
            if name == "port":
                # An output port takes the new signal at the input of its port buffer.
                driver = self.base.driver.get(self.base.port_net[pin_name])
                buffer_cell = self.base.insts[driver[0]][0] if driver and driver[0] != "port" else None
                if buffer_cell is None or buffer_cell.kind != "logic" or len(buffer_cell.inputs) != 1:
                    fail(f"output port {pin_name} is not driven by a buffer in the base")
                name, pin_name = driver[0], buffer_cell.inputs[0]
            self.rewired[(name, pin_name)] = target
        if left:
            print(f"cones: {len(left)} ends take their whole changed cone")

    # DEAD LOGIC
    # Base logic whose outputs no longer reach a load is swept, cell by cell, with the registers that
    # the new netlist no longer has.
    def sweep(self):
        base = self.base
        rewired = self.rewired
        dead = set(self.removed_registers)
        loads = defaultdict(int)
        for name, (cell, pins) in base.insts.items():
            if name in dead:
                continue
            for pin, net in pins.items():
                if base.direction(cell, pin) == "input":
                    loads[rewired.get((name, pin), net)] += 1
        for port, direction in base.ports.items():
            if direction == "output":
                loads[base.port_net[port]] += 1
        for master, connections in self.added.values():
            cell = self.cells[master]
            for pin, net in connections.items():
                if cell.pins.get(pin) == "input":
                    loads[net] += 1
        # Only cells that the patch leaves without loads are swept, not those the base had so already.
        lost = [base.insts[name][1][pin] for name, pin in rewired if name in base.insts]
        lost += [net for name in dead for pin, net in base.insts[name][1].items()
                 if base.direction(base.insts[name][0], pin) == "input"]
        pending = [base.driver[net][0] for net in lost if net in base.driver and base.driver[net][0] != "port"]
        while pending:
            name = pending.pop()
            cell, pins = base.insts[name]
            if name in dead or cell.kind != "logic":
                continue
            outputs = [net for pin, net in pins.items() if base.direction(cell, pin) == "output"]
            if any(loads[net] > 0 or net in self.base_clock_nets for net in outputs):
                continue
            dead.add(name)
            for pin, net in pins.items():
                if base.direction(cell, pin) == "input":
                    net = rewired.get((name, pin), net)
                    loads[net] -= 1
                    driver = base.driver.get(net)
                    if loads[net] == 0 and driver is not None and driver[0] != "port":
                        pending.append(driver[0])
        self.dead = dead
        self.rewired = {end: target for end, target in rewired.items() if end[0] not in dead}

    # SELF-CHECK
    # The patched base, simulated with the same patterns, must give every end of the new netlist the
    # signature that the new netlist gives it.
    def self_check(self):
        patched = PatchedNetlist(self.base, self.added, self.rewired, self.dead, self.cells)
        patched_clock_nets, _ = clock_network(patched, self.args.clock)
        checks = []
        for key, (pin, net) in list(self.ends.items()) + list(self.new_register_ends.items()):
            name, pin_name = pin
            if name != "port" and (name not in patched.insts or pin_name not in patched.insts[name][1]):
                fail(f"end {key} has no pin in the patched base")
            checks.append((key, net, self.pin_net(patched, pin)))
        wanted = {patched_net for _, _, patched_net in checks}
        wanted |= {pins["ENA"] for cell, pins in patched.insts.values() if cell.kind == "gate"}
        signature, _, _ = self.simulation(patched, patched_clock_nets, self.args.words).run(wanted)
        new_signature, _, _ = self.simulation(self.new, self.new_clock_nets, self.args.words).run()
        mismatched = [key for key, net, patched_net in checks if signature[patched_net] != new_signature[net]]
        _, patched_root = clock_network(patched, self.args.clock)
        for name, (cell, _) in self.new.insts.items():
            if cell.kind == "register" and name in self.base.insts and \
                    self.condition(patched, patched_root, signature, name) != \
                    self.condition(self.new, self.new_root, new_signature, name):
                mismatched.append(f"clock of {name}")
        if mismatched:
            fail(f"{len(mismatched)} ends of the patched base differ from the new netlist, "
                 f"among them {mismatched[:5]}")
        print(f"self-check: all {len(checks)} ends of the patched base agree with the new netlist "
              f"over {(self.args.words + len(self.extra)) * self.args.width} patterns")
        self.patched = patched
        self.checks = checks

    # PROOF
    # The patched base and the new netlist form one miter, each pair of ends joined by an XOR over
    # shared leaves, and ABC's iprove must show that no output can rise. A counterexample gives every
    # leaf's value, and the next attempt simulates it.
    def prove(self):
        miter = Miter()
        checks = [(key, miter.net("p", patched_net), miter.net("n", net)) for key, net, patched_net in self.checks]
        miter.add(self.patched, "p", self.holds)
        miter.add(self.new, "n", self.holds)
        for index, (key, patched_signal, new_signal) in enumerate(checks):
            miter.output(f"o{index}", patched_signal, new_signal)
        path = self.args.out + ".miter.blif"
        miter.write(path)
        cex = self.args.out + ".cex"
        if os.path.exists(cex):
            os.remove(cex)
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; iprove; write_cex -n {cex}"],
                                capture_output=True, text=True, timeout=self.args.proof_seconds)
        if "UNSATISFIABLE" in result.stdout:
            print(f"proof: the patched base equals the new netlist at all {len(checks)} ends")
            return None
        if "SATISFIABLE" not in result.stdout or not os.path.exists(cex):
            fail(f"the proof neither passed nor gave a counterexample: {result.stdout.strip()[-300:]}")
        pattern = {}
        failing = []
        for line in open(cex):
            if line.startswith("# FALSIFYING OUTPUTS:"):
                failing = [checks[int(name[1:])][0] for name in line.split(":", 1)[1].split()]
            found = re.match(r"^L(\d+)@0=([01])$", line.strip())
            if found:
                pattern[miter.leaf_names[int(found.group(1))]] = int(found.group(2))
        print(f"proof: counterexample at {' '.join(failing[:5])}")
        return pattern

    def write(self):
        def braced(*words):
            return "{" + " ".join("{" + word + "}" for word in words) + "}"
        with open(self.args.out, "w") as out:
            out.write(f"# Generated by scripts/eco_patch.py from {self.args.base} and {self.args.new}.\n")
            sections = [
                ("eco_changed_ends", [braced(key) for key in self.changed]),
                ("eco_removed", [braced(name) for name in sorted(self.dead)]),
                ("eco_nets", [braced(net) for net in self.added_nets]),
                ("eco_cells", [braced(name, master) for name, (master, _) in self.added.items()]),
                ("eco_registers", [braced(name, root) for name, root in self.new_registers.items()]),
                ("eco_pins", [braced(name, pin, net) for name, (_, connections) in self.added.items()
                              for pin, net in connections.items()] +
                             [braced(name, pin, net) for (name, pin), net in sorted(self.rewired.items())]),
            ]
            for variable, items in sections:
                out.write(f"set {variable} {{\n" + "".join(f"  {item}\n" for item in items) + "}\n")
        # The sign-off's [frozen] table lists the new registers (new sinks of the clock tree) and the
        # swept cells under except; this fragment gives both for the configuration.
        names = list(self.new_registers) + sorted(self.dead)
        with open(self.args.out + ".except.toml", "w") as out:
            out.write(f"# Generated by scripts/eco_patch.py with {self.args.out}.\n")
            out.write("except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n")
        masters = defaultdict(int)
        for master, _ in self.added.values():
            masters[master] += 1
        print(f"patch: {len(self.added)} cells added, {len(self.new_registers)} of them registers; "
              f"{len(self.dead)} base cells swept; {len(self.rewired)} base pins rewired; written to {self.args.out}")
        print("added: " + " ".join(f"{master}:{count}" for master, count in sorted(masters.items())))
        print("changed ends: " + " ".join(self.changed[:40]) + (" ..." if len(self.changed) > 40 else ""))
        print("swept: " + " ".join(sorted(self.dead)[:40]) + (" ..." if len(self.dead) > 40 else ""))


class Miter:
    def __init__(self):
        self.lines = []
        self.signals = {}
        self.leaf_ids = {}
        self.leaf_names = []
        self.outputs = []
        self.counter = 0

    def net(self, tag, net):
        key = (tag, net)
        if key not in self.signals:
            self.signals[key] = f"{tag}{len(self.signals)}"
        return self.signals[key]

    def internal(self):
        self.counter += 1
        return f"t{self.counter}"

    def cover(self, inputs, output, rows):
        self.lines.append(f".names {' '.join(inputs)} {output}".replace("  ", " "))
        self.lines.extend(rows)

    def leaf(self, what):
        if what not in self.leaf_ids:
            self.leaf_ids[what] = len(self.leaf_names)
            self.leaf_names.append(what)
        return f"L{self.leaf_ids[what]}"

    def tree(self, tag, node, pins):
        kind = node[0]
        if kind == "pin":
            return self.net(tag, pins.get(node[1], CONST0))
        signal = self.internal()
        if kind == "const":
            self.cover([], signal, ["1"] if node[1] else [])
        elif kind == "not":
            self.cover([self.tree(tag, node[1], pins)], signal, ["0 1"])
        else:
            rows = {"and": ["11 1"], "or": ["1- 1", "-1 1"], "xor": ["10 1", "01 1"]}[kind]
            self.cover([self.tree(tag, node[1], pins), self.tree(tag, node[2], pins)], signal, rows)
        return signal

    def add(self, netlist, tag, holds):
        driven = set()
        for net, (kind, what) in leaves_of(netlist, holds).items():
            if kind == "hold":
                self.cover([], self.net(tag, net), ["1"] if what else [])
            else:
                self.cover([self.leaf(what)], self.net(tag, net), ["1 1"])
            driven.add(net)
        for name, (cell, pins) in netlist.insts.items():
            if cell.kind != "logic":
                continue
            for pin, tree in cell.trees.items():
                if pin in pins:
                    self.cover([self.tree(tag, tree, pins)], self.net(tag, pins[pin]), ["1 1"])
                    driven.add(pins[pin])
        self.cover([], self.net(tag, CONST1), ["1"])
        driven.add(CONST1)
        for (signal_tag, net), signal in list(self.signals.items()):
            if signal_tag == tag and net not in driven:
                self.cover([], signal, [])

    def output(self, name, left, right):
        self.cover([left, right], name, ["10 1", "01 1"])
        self.outputs.append(name)

    def write(self, path):
        with open(path, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(f"L{index}" for index in range(len(self.leaf_names))) + "\n")
            out.write(".outputs " + " ".join(self.outputs) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")


class PatchedNetlist(Netlist):
    def __init__(self, base, added, rewired, dead, cells):
        self.path = "the patched base"
        self.top = base.top
        self.ports = dict(base.ports)
        self.aliases = {}
        self.vectors = {}
        self.insts = {}
        for name, (cell, pins) in base.insts.items():
            if name not in dead:
                self.insts[name] = (cell, {pin: rewired.get((name, pin), net) for pin, net in pins.items()})
        for name, (master, connections) in added.items():
            self.insts[name] = (cells[master], dict(connections))
        self.index()


def main():
    parser = argparse.ArgumentParser(description="Find the cones that a new netlist changes in a routed "
                                                 "database's netlist and write them as a patch.")
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, repeated or in one word")
    parser.add_argument("--clock", action="append", default=[], help="clock port, repeated")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore", action="append", default=[], help="output ports left out, a pattern")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--words", type=int, default=64, help="words of random patterns")
    parser.add_argument("--width", type=int, default=4096, help="patterns in a word")
    parser.add_argument("--min-ones", type=int, default=16, help="fewest ones and zeros of a reusable net")
    parser.add_argument("--rounds", type=int, default=16, help="most rectification rounds")
    parser.add_argument("--round-words", type=int, default=8, help="words of random patterns in the rounds")
    parser.add_argument("--attempts", type=int, default=8, help="most patches tried against the proof")
    parser.add_argument("--proof-seconds", type=int, default=1800, help="time limit of one proof")
    parser.add_argument("--candidates", type=int, default=40, help="most new nets tried for one base net")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()
    try:
        libs = [path for entry in args.lib for path in entry.split()]
        cells = read_liberty(libs)
        base = Netlist(args.base, cells)
        new = Netlist(args.new, cells)
        print(f"base {args.base}: {len(base.insts)} cells; new {args.new}: {len(new.insts)} cells")
        patch = EcoPatch(args, cells, base, new)
        patch.prepare()
        for attempt in range(1, args.attempts + 1):
            print(f"attempt {attempt}, with {len(patch.extra)} counterexamples")
            patch.compare()
            patch.build()
            patch.sweep()
            patch.self_check()
            pattern = patch.prove()
            if pattern is None:
                break
            patch.extra.append(pattern)
        else:
            fail(f"no patch was proved equal to the new netlist in {args.attempts} attempts")
        patch.write()
    except PatchError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
