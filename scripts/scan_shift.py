#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELL_MODELS = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
MACRO_MODELS = {path.stem: path for path in sorted((HERE.parent / "macros").glob("*.sv"))}

# The first stage of each synchronizer, flt_sync's meta and flt_reset_sync's sync_stage[0].
SYNC_FIRST_STAGE = re.compile(r"(^|[./])u_\w*sync\w*\.(meta|sync_stage\[0\]|sync_stage_0_)(?![\w\[])")

VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF[HL]x\d|DFF\w+|DHLx\d|DLLx\d|ICGx\w+)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL_OUTPUTS = {"Q", "QN", "GCLK"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


# CELL LIBRARY
# Pin directions come from the kit's RVT models, whose module headers are shared by every
# threshold flavour. A cell whose function section is a single buf or not primitive is a
# buffer or an inverter on the scan path.
class CellLibrary:
    def __init__(self):
        self.pins = {}
        self.kind = {}
        self.text = {}
        if not CELL_MODELS:
            fail(f"no cell models under {PLATFORM / 'verilog' / 'stdcell'}")
        for path in CELL_MODELS:
            if "_SEQ_" in path.name:
                continue
            source = path.read_text()
            for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", source, re.M | re.S):
                self.add_kit_cell(match.group(1), match.group(0))
        if not MACRO_MODELS:
            fail(f"no macro models under {HERE.parent / 'macros'}")
        for name, path in MACRO_MODELS.items():
            self.add_macro(name, path.read_text())

    def add_kit_cell(self, name, text):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        function = text.split("specify")[0]
        gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", function, re.M)
        kind = "logic"
        if len(gates) == 1 and len(pins) == 2:
            primitive, terminals = gates[0]
            terminals = [terminal.strip() for terminal in terminals.split(",")]
            if len(terminals) == 2 and pins.get(terminals[0]) == "output" and pins.get(terminals[1]) == "input":
                kind = {"buf": "buffer", "not": "inverter"}.get(primitive, "logic")
        self.pins[name] = pins
        self.kind[name] = kind
        self.text[name] = text

    def add_macro(self, name, text):
        pins = {}
        for direction, pin in re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text, re.M):
            pins[pin] = direction
        if not pins:
            fail(f"no ports found in the macro model of {name}")
        self.pins[name] = pins
        self.kind[name] = "macro"

    def lookup(self, cell):
        """Return (kind, direction function) of a leaf cell, or None for an unknown cell."""
        if cell in self.kind:
            pins = self.pins[cell]
            return self.kind[cell], lambda pin: pins.get(pin.split("[")[0])
        match = VT_SUFFIX.match(cell)
        if match and match.group(1) + "R" in self.kind and not SEQUENTIAL.match(cell):
            base = match.group(1) + "R"
            pins = self.pins[base]
            return self.kind[base], lambda pin: pins.get(pin)
        if PHYSICAL.match(cell):
            return "physical", lambda pin: None
        match = SEQUENTIAL.match(cell)
        if match:
            prefix = match.group(1)
            if prefix.startswith("SDFH"):
                kind = "scan_flop"
            elif prefix.startswith("ICG"):
                kind = "clock_gate"
            else:
                kind = "storage"
            return kind, lambda pin: "output" if pin in SEQUENTIAL_OUTPUTS else "input"
        return None

    def model_text(self, cell):
        if PHYSICAL.match(cell):
            return f"module {cell};\nendmodule"
        match = VT_SUFFIX.match(cell)
        base = match.group(1) + "R"
        return re.sub(r"^module\s+\w+", f"module {cell}", self.text[base], count=1)


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.S | re.X)


def tokenize(path):
    text = path.read_text()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Statement:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    @property
    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def error(self, message):
        fail(f"{self.path}:{self.line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error(f"statement ends early, expected {expected or 'more'}")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_identifier(self):
        kind, value, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None)
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def done(self):
        return self.index >= len(self.tokens)


def split_statements(path):
    statements = []
    current = []
    for token in tokenize(path):
        if token[1] == ";":
            statements.append(current)
            current = []
        elif token[1] == "endmodule" and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        fail(f"{path}:{current[0][2]}: statement without ';'")
    return [Statement(tokens, path) for tokens in statements]


def display(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}          # name -> direction
        self.widths = {}         # wire or port name -> (msb, lsb)
        self.instances = []      # (instance, cell, [(pin, expression)], statement)
        self.assigns = []        # (left expression, right expression, statement)


def parse_range(statement):
    statement.take("[")
    msb = int(statement.take())
    statement.take(":")
    lsb = int(statement.take())
    statement.take("]")
    return msb, lsb


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path, modules):
    statements = split_statements(path)
    module = None
    for statement in statements:
        keyword = statement.peek()
        if keyword == "module":
            if module is not None:
                statement.error("module inside a module")
            statement.take()
            module = Module(statement.take_identifier(), path)
            if statement.peek() == "(":
                statement.take("(")
                while statement.peek() != ")":
                    module.port_order.append(statement.take_identifier())
                    if statement.peek() == ",":
                        statement.take()
                statement.take(")")
            if not statement.done():
                statement.error("unexpected text in the module header")
            continue
        if module is None:
            statement.error(f"'{keyword}' outside a module")
        if keyword == "endmodule":
            if module.name in modules:
                statement.error(f"module {module.name} defined twice")
            modules[module.name] = module
            module = None
        elif keyword in ("input", "output", "inout", "wire"):
            statement.take()
            width = parse_range(statement) if statement.peek() == "[" else None
            while not statement.done():
                name = statement.take_identifier()
                if width is not None:
                    module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = keyword
                if not statement.done():
                    statement.take(",")
        elif keyword == "assign":
            statement.take()
            while not statement.done():
                left = read_expression(statement)
                statement.take("=")
                right = read_expression(statement)
                module.assigns.append((left, right, statement))
                if not statement.done():
                    statement.take(",")
        else:
            cell = statement.take_identifier()
            if statement.peek() == "#":
                statement.error("parameterized instance")
            instance = statement.take_identifier()
            statement.take("(")
            connections = []
            while statement.peek() != ")":
                statement.take(".")
                pin = statement.take_identifier()
                statement.take("(")
                expression = None if statement.peek() == ")" else read_expression(statement)
                statement.take(")")
                connections.append((pin, expression))
                if statement.peek() == ",":
                    statement.take()
            statement.take(")")
            if not statement.done():
                statement.error("unexpected text after an instance")
            module.instances.append((instance, cell, connections, statement))
    if module is not None:
        fail(f"{path}: module {module.name} has no endmodule")


def read_expression(statement):
    """Parse a net expression into a tree: ('concat', [...]), ('const', text), ('ref', name, select)."""
    if statement.peek() == "{":
        statement.take()
        parts = [read_expression(statement)]
        while statement.peek() == ",":
            statement.take()
            parts.append(read_expression(statement))
        statement.take("}")
        return ("concat", parts)
    kind = statement.tokens[statement.index][0] if not statement.done() else None
    if kind == "number":
        return ("const", statement.take())
    name = statement.take_identifier()
    select = None
    if statement.peek() == "[":
        statement.take()
        high = int(statement.take())
        low = high
        if statement.peek() == ":":
            statement.take()
            low = int(statement.take())
        statement.take("]")
        select = (high, low)
    return ("ref", name, select)


def constant_bits(text, statement):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        if text.isdigit():
            return [f"1'b{bit}" for bit in format(int(text), "032b")]
        statement.error(f"unparsed constant {text}")
    size = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        bits = ["1'bx"] * size
    else:
        bits = [f"1'b{bit}" for bit in format(int(digits, base), f"0{size}b")[-size:]]
    return bits


def expand(module, expression, statement):
    """Bit names of an expression, most significant first."""
    if expression[0] == "concat":
        bits = []
        for part in expression[1]:
            bits += expand(module, part, statement)
        return bits
    if expression[0] == "const":
        return constant_bits(expression[1], statement)
    _, name, select = expression
    if select is None:
        if name in module.widths:
            return [f"{name}[{index}]" for index in bits_of(*module.widths[name])]
        return [name]
    if name not in module.widths:
        statement.error(f"bit select of {display(name)}, which has no declared range")
    return [f"{name}[{index}]" for index in bits_of(*select)]


# DESIGN GRAPH
class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent != item:
            parent = self.find(parent)
            self.parent[item] = parent
        return parent

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)


class Graph:
    """One module's connectivity: nets with their port bits and instance pins."""

    def __init__(self, module, modules, library):
        self.module = module
        self.nets = UnionFind()
        self.instances = {}      # instance -> (cell, kind, {pin bit: net bit})
        for left, right, statement in module.assigns:
            left_bits = expand(module, left, statement)
            right_bits = expand(module, right, statement)
            if len(left_bits) != len(right_bits):
                statement.error("assign of unequal widths")
            for one, other in zip(left_bits, right_bits):
                self.nets.union(one, other)

        self.port_bits = {}
        for port in module.port_order:
            if port not in module.ports:
                fail(f"{module.path}: port {display(port)} of {module.name} has no direction")
            for bit in expand(module, ("ref", port, None), None):
                self.port_bits[bit] = (port, module.ports[port])

        self.pins = {}           # net root -> [(instance, pin bit, direction)]
        self.unknown_cells = set()
        for instance, cell, connections, statement in module.instances:
            if cell in modules:
                kind = "module"
                child = modules[cell]
                direction_of = lambda pin, child=child: child.ports.get(pin.split("[")[0])
            else:
                found = library.lookup(cell)
                if found is None:
                    self.unknown_cells.add(cell)
                    continue
                kind, direction_of = found
            pins = {}
            named = set()
            for pin, expression in connections:
                if pin in named:
                    statement.error(f"pin {pin} of {display(instance)} connected twice")
                named.add(pin)
                if expression is None:
                    continue
                bits = expand(module, expression, statement)
                if kind == "module":
                    if pin not in child.ports:
                        statement.error(f"{cell} has no port {pin}")
                    pin_bits = expand(child, ("ref", pin, None), statement)
                    if len(pin_bits) != len(bits):
                        statement.error(f"{cell}.{pin} is {len(pin_bits)} bits, connected to {len(bits)}")
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net_bit in zip(pin_bits, bits):
                    direction = direction_of(pin_bit)
                    if direction is None:
                        statement.error(f"{cell} has no pin {pin_bit}")
                    pins[pin_bit] = net_bit
                    self.pins.setdefault(self.nets.find(net_bit), []).append((instance, pin_bit, direction))
            self.instances[instance] = (cell, kind, pins)

        self.ports_on = {}
        for bit, (port, direction) in self.port_bits.items():
            self.ports_on.setdefault(self.nets.find(bit), []).append((bit, direction))

    def net(self, bit):
        return self.nets.find(bit)

    def pin_net(self, instance, pin):
        net_bit = self.instances[instance][2].get(pin)
        return None if net_bit is None else self.net(net_bit)


# CHAIN TRACING
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []          # flop names in shift order, hierarchical names for a sub-block's
        self.inverters = 0
        self.clocks = set()
        self.segments = []       # (instance, sub-block chain index) passed on the way
        self.end = None
        self.problems = []

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return (self.length + self.inverters) % 2


class BlockScan:
    """Chains of one module, traced from its scan_in bits to its scan_out bits."""

    def __init__(self, module, modules, library, cache):
        self.module = module
        self.graph = Graph(module, modules, library)
        self.problems = []
        self.chains = {}
        graph = self.graph
        if graph.unknown_cells:
            self.problems.append(f"{module.name}: no model for cells {', '.join(sorted(graph.unknown_cells))}")
            return

        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.ports:
                self.problems.append(f"{module.name} has no port {port}")
        if self.problems:
            return

        self.children = {}
        for instance, (cell, kind, pins) in graph.instances.items():
            if kind == "module":
                if cell not in cache:
                    cache[cell] = BlockScan(modules[cell], modules, library, cache)
                self.children[instance] = cache[cell]
                for problem in cache[cell].problems:
                    if problem not in self.problems:
                        self.problems.append(problem)

        self.clock_cache = {}
        reached_flops = set()
        reached_children = set()
        scan_inputs = expand(module, ("ref", "scan_in", None), None)
        for bit in scan_inputs:
            chain = self.trace(int(bit.split("[")[1].rstrip("]")), bit, reached_flops, reached_children)
            self.chains[chain.index] = chain

        # FLOPS ON NO CHAIN
        missed = []
        for instance, (cell, kind, pins) in graph.instances.items():
            if kind in ("scan_flop", "storage") and instance not in reached_flops:
                missed.append(f"{display(instance)} ({cell})")
            if kind == "module":
                child = self.children[instance]
                for index in child.chains:
                    if (instance, index) not in reached_children:
                        missed.append(f"{display(instance)} chain {index} ({child.chains[index].length} flops)")
        for name in missed[:20]:
            self.problems.append(f"{module.name}: {name} is on no chain")
        if len(missed) > 20:
            self.problems.append(f"{module.name}: {len(missed) - 20} more flops are on no chain")

    def loads(self, net, inverters, seen):
        """Scan endpoints that a net reaches through buffers and inverters, with the inverters passed."""
        if net in seen:
            return [("loop", net, inverters)]
        seen.add(net)
        graph = self.graph
        ends = []
        for bit, direction in graph.ports_on.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                ends.append(("port", bit, inverters))
        for instance, pin, direction in graph.pins.get(net, []):
            if direction != "input":
                continue
            cell, kind, pins = graph.instances[instance]
            if kind in ("buffer", "inverter"):
                output = next((other for other in pins if other != pin), None)
                if output is not None:
                    ends += self.loads(graph.net(pins[output]), inverters + (kind == "inverter"), seen)
            elif kind == "scan_flop" and pin == "SI":
                ends.append(("flop", instance, inverters))
            elif kind == "logic" and pin == "B1" and cell.startswith("AO22"):
                flop = self.muxed_flop(instance)
                if flop:
                    ends.append(("flop", flop, inverters))
            elif kind == "module" and pin.startswith("scan_in["):
                ends.append(("child", (instance, pin), inverters))
        return ends

    def muxed_flop(self, mux):
        """The flop behind a scan multiplexer: an AO22 whose B2 is scan_en and A2 its inverse, and
        whose output feeds D of one flop and nothing else."""
        graph = self.graph
        cell, kind, pins = graph.instances[mux]
        if self.source_port(graph.pin_net(mux, "B2")) != ("scan_en", False):
            return None
        if self.source_port(graph.pin_net(mux, "A2")) != ("scan_en", True):
            return None
        loads = [(instance, pin) for instance, pin, direction in graph.pins.get(graph.pin_net(mux, "Y"), [])
                 if direction == "input"]
        if len(loads) != 1 or graph.ports_on.get(graph.pin_net(mux, "Y")):
            return None
        instance, pin = loads[0]
        if pin != "D" or graph.instances[instance][1] != "storage":
            return None
        return instance

    def source_port(self, net):
        """The input port behind a net through buffers and inverters, and whether it is inverted."""
        inverted = False
        for _ in range(1000):
            if net is None:
                return None
            what, where = self.driver(net)
            if what == "port":
                return where, inverted
            if what is None:
                return None
            instance, pin = where
            cell, kind, pins = self.graph.instances[instance]
            if kind not in ("buffer", "inverter"):
                return None
            inverted ^= kind == "inverter"
            net = self.graph.net(pins[next(other for other in pins if other != pin)])
        return None

    def driver(self, net):
        graph = self.graph
        drivers = [(instance, pin) for instance, pin, direction in graph.pins.get(net, []) if direction == "output"]
        ports = [bit for bit, direction in graph.ports_on.get(net, []) if direction == "input"]
        if len(drivers) + len(ports) != 1:
            return None, None
        if ports:
            return "port", ports[0]
        return "pin", drivers[0]

    def clock_of(self, net):
        """The input port that clocks a net, through buffers, inverters and clock gates."""
        if net is None:
            return None, False, "a clock pin is unconnected"
        if net in self.clock_cache:
            return self.clock_cache[net]
        graph = self.graph
        inverted = False
        path = []
        result = None
        for _ in range(10000):
            path.append(net)
            if net in self.clock_cache:
                result = self.clock_cache[net]
                if result[0] and inverted:
                    result = (result[0], not result[1], result[2])
                break
            what, where = self.driver(net)
            if what == "port":
                result = (where, inverted, None)
                break
            if what is None:
                result = (None, False, f"clock net {display(net)} has no single driver")
                break
            instance, pin = where
            cell, kind, pins = graph.instances[instance]
            if kind in ("buffer", "inverter"):
                source = next(other for other in pins if other != pin)
                inverted ^= kind == "inverter"
                net = graph.net(pins[source])
            elif kind == "clock_gate":
                net = graph.net(pins["CLK"])
            elif kind == "module":
                result = (None, False, f"clock net {display(net)} comes out of {display(instance)} ({cell})")
                break
            else:
                result = (None, False, f"clock net {display(net)} is driven by {display(instance)} ({cell})")
                break
        else:
            result = (None, False, f"clock net {display(net)} loops")
        self.clock_cache[path[0]] = result
        return result

    def trace(self, index, start, reached_flops, reached_children):
        graph = self.graph
        chain = Chain(index)
        net = graph.net(start)
        limit = len(graph.instances) + 1
        for _ in range(limit):
            ends = self.loads(net, 0, set())
            if not ends:
                chain.problems.append(f"broken after {chain.length} flops: net {display(net)} reaches no scan input or scan_out")
                return chain
            if len(ends) > 1:
                names = ", ".join(f"{what} {display(where) if isinstance(where, str) else display(where[0]) + '.' + where[1]}"
                                  for what, where, _ in ends[:4])
                chain.problems.append(f"forks after {chain.length} flops: net {display(net)} reaches {names}")
                return chain
            what, where, inverters = ends[0]
            chain.inverters += inverters
            if what == "loop":
                chain.problems.append(f"buffer loop at net {display(where)}")
                return chain
            if what == "port":
                chain.end = int(where.split("[")[1].rstrip("]"))
                break
            if what == "flop":
                if where in reached_flops:
                    chain.problems.append(f"reaches {display(where)} twice")
                    return chain
                reached_flops.add(where)
                chain.flops.append(display(where))
                port, clock_inverted, problem = self.clock_of(graph.pin_net(where, "CLK"))
                if problem:
                    chain.problems.append(problem)
                else:
                    chain.clocks.add(("~" if clock_inverted else "") + port)
                net = graph.pin_net(where, "QN")
                if net is None:
                    chain.problems.append(f"broken at {display(where)}: QN is unconnected")
                    return chain
                continue
            instance, pin = where
            child = self.children[instance]
            child_index = int(pin.split("[")[1].rstrip("]"))
            if (instance, child_index) in reached_children:
                chain.problems.append(f"reaches {display(instance)} chain {child_index} twice")
                return chain
            reached_children.add((instance, child_index))
            inner = child.chains.get(child_index)
            if inner is None or inner.problems or inner.end is None:
                chain.problems.append(f"{display(instance)} chain {child_index} is broken")
                return chain
            chain.segments.append((display(instance), child_index))
            chain.flops += [f"{display(instance)}/{flop}" for flop in inner.flops]
            chain.inverters += inner.inverters
            for clock in inner.clocks:
                child_port = clock.lstrip("~")
                port, clock_inverted, problem = self.clock_of(graph.pin_net(instance, child_port))
                if problem:
                    chain.problems.append(problem)
                else:
                    clock_inverted ^= clock.startswith("~")
                    chain.clocks.add(("~" if clock_inverted else "") + port)
            net = graph.pin_net(instance, f"scan_out[{inner.end}]")
            if net is None:
                chain.problems.append(f"{display(instance)}.scan_out[{inner.end}] is unconnected")
                return chain
        else:
            chain.problems.append("does not end")
            return chain
        return chain


def check_chains(scan, max_length):
    for chain in scan.chains.values():
        if chain.problems:
            continue
        if chain.end != chain.index:
            chain.problems.append(f"ends on scan_out[{chain.end}]")
        if chain.length == 0:
            chain.problems.append("holds no flop")
        if chain.length > max_length:
            chain.problems.append(f"holds {chain.length} flops, over {max_length}")
        if len(chain.clocks) > 1:
            chain.problems.append(f"mixes clocks {', '.join(sorted(chain.clocks))}")
        if chain.flops and SYNC_FIRST_STAGE.search(chain.flops[-1]):
            chain.problems.append(f"ends on synchronizer first stage {chain.flops[-1]}")


# SIMULATION
def write_simulation(work, scan, modules, library, netlists, cycles, seed, holds):
    module = scan.module
    chains = len(scan.chains)

    clock_ports = {clock.lstrip("~") for chain in scan.chains.values() for clock in chain.clocks}
    connections = []
    free_bits = 0
    for port in module.port_order:
        direction = module.ports[port]
        width = len(expand(module, ("ref", port, None), None))
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}({width}'b" + "1" * width + ")")
        elif port in holds:
            connections.append(f".{port}({width}'b" + str(holds[port]) * width + ")")
        elif port in clock_ports:
            connections.append(f".{port}(shift_clock)")
        else:
            connections.append(f".{port}(free_inputs[{free_bits + width - 1}:{free_bits}])")
            free_bits += width
    name = display(module.name)
    (work / "dut.svh").write_text(f"{name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")
    (work / "bench_settings.svh").write_text(
        f"`define SCAN_CHAINS {chains}\n"
        f"`define SCAN_CYCLES {cycles}\n"
        f"`define FREE_BITS {max(free_bits, 1)}\n"
        f"`define PATTERN_FILE \"{work / 'pattern.hex'}\"\n"
        f"`define RECORD_FILE \"{work / 'record.hex'}\"\n")

    generator = random.Random(seed)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    digits = (chains + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))

    # The kit's models are written under each threshold flavour that the netlists use.
    used = set()
    for each in modules.values():
        used.update(cell for _, cell, _, _ in each.instances)
    texts = []
    for cell in sorted(used):
        if cell in modules or cell in MACRO_MODELS or SEQUENTIAL.match(cell):
            continue
        texts.append(library.model_text(cell))
    (work / "cells_comb.v").write_text("\n\n".join(texts) + "\n")
    sources = [HERE / "scan_shift" / "cells.sv", work / "cells_comb.v"]
    sources += [path for cell, path in MACRO_MODELS.items() if cell in used]
    sources += [Path(path).resolve() for path in netlists]
    sources.append(HERE / "scan_shift" / "bench.sv")
    return pattern, sources


def run(command, log, timeout, what):
    # The command runs in its own process group, so a time-out also ends the compilers under it.
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"{what} could not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{what} timed out after {timeout} s (log {log})")
    if returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"  | {line}")
        fail(f"{what} exited with {returncode} (log {log})")


def simulate(work, sources, jobs, seed, compile_timeout, run_timeout):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ns/1ps", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_bench", "-Mdir", str(objects), f"-I{work}",
               "-o", "scan_shift_bench"] + [str(source) for source in sources]
    started = time.monotonic()
    run(command, work / "compile.log", compile_timeout, "Verilator build")
    built = time.monotonic()
    record = work / "record.hex"
    if record.exists():
        record.unlink()
    run([str(objects / "scan_shift_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        work / "run.log", run_timeout, "simulation")
    finished = time.monotonic()
    print(f"simulation: build {built - started:.0f} s, run {finished - built:.0f} s")
    if not record.exists():
        fail(f"simulation wrote no record {record}")
    return [line.strip() for line in record.read_text().splitlines()]


def compare(chain, pattern, record, cycles):
    """Mismatches of scan_out against scan_in delayed by the chain's length, with its parity."""
    length = chain.length
    outputs = [(int(word, 16) >> chain.end) & 1 for word in record]
    inputs = [(word >> chain.index) & 1 for word in pattern]
    mismatches = [cycle for cycle in range(length, cycles) if outputs[cycle] != inputs[cycle - length] ^ chain.parity]
    seen = None
    if mismatches:
        for delay in range(0, cycles - 16):
            for parity in (0, 1):
                if all(outputs[cycle] == inputs[cycle - delay] ^ parity for cycle in range(delay, cycles)):
                    seen = (delay, parity)
                    break
            if seen:
                break
    return mismatches, cycles - length, seen


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a placed or routed netlist.")
    parser.add_argument("netlists", nargs="+", type=Path, help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--top", help="module to test (default: the first netlist's module that no other instantiates)")
    parser.add_argument("--work", type=Path, required=True, help="build folder")
    parser.add_argument("--margin", type=int, default=128, help="shift cycles beyond the longest chain")
    parser.add_argument("--max-length", type=int, default=700)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at 0 or 1 through the shift, as a tester holds the resets")
    parser.add_argument("--compile-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=900)
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        verdict = check(arguments)
    except NetlistError as error:
        print(f"FAIL {error}")
        verdict = False
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL internal error: {error!r}")
        verdict = False
    print(f"scan shift: {'PASS' if verdict else 'FAIL'} ({time.monotonic() - started:.0f} s)")
    return 0 if verdict else 1


def check(arguments):
    for path in arguments.netlists:
        if not path.is_file():
            fail(f"missing netlist {path}")
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")

    modules = {}
    first = None
    for path in arguments.netlists:
        before = set(modules)
        read_netlist(path, modules)
        added = [name for name in modules if name not in before]
        if not added:
            fail(f"{path} holds no module")
        if first is None:
            first = added
    instantiated = {cell for module in modules.values() for _, cell, _, _ in module.instances}
    if arguments.top:
        top = arguments.top
        if top not in modules:
            fail(f"no module {top} in the netlists")
    else:
        roots = [name for name in first if name not in instantiated]
        if len(roots) != 1:
            fail(f"cannot tell the top among {', '.join(roots) or 'no modules'}; give --top")
        top = roots[0]

    holds = {}
    for entry in arguments.hold:
        match = re.fullmatch(r"(\w+)=([01])", entry)
        if not match:
            fail(f"--hold {entry} is not PORT=0 or PORT=1")
        if match.group(1) not in modules[top].ports or modules[top].ports[match.group(1)] != "input":
            fail(f"--hold {entry}: {top} has no input {match.group(1)}")
        holds[match.group(1)] = int(match.group(2))

    library = CellLibrary()
    cache = {}
    scan = BlockScan(modules[top], modules, library, cache)
    for name, child in cache.items():
        check_chains(child, arguments.max_length)
        for chain in child.chains.values():
            if chain.problems:
                scan.problems.append(f"{name} chain {chain.index}: {'; '.join(chain.problems)}")
    check_chains(scan, arguments.max_length)

    for problem in scan.problems:
        print(f"FAIL {problem}")
    if not scan.chains:
        fail(f"{top}: no chains traced")

    # Chains that break off cannot be simulated. Complete chains are simulated even where a rule
    # fails, so that every chain's line tells whether it shifts.
    simulated = {}
    complete = all(chain.end is not None for chain in scan.chains.values())
    if complete:
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        cycles = max(chain.length for chain in scan.chains.values()) + arguments.margin
        pattern, sources = write_simulation(work, scan, modules, library, arguments.netlists, cycles, arguments.seed,
                                            holds)
        record = simulate(work, sources, arguments.jobs, arguments.seed,
                          arguments.compile_timeout, arguments.run_timeout)
        digits = (len(scan.chains) + 3) // 4
        if len(record) != cycles or any(not re.fullmatch(f"[0-9a-f]{{{digits}}}", word) for word in record):
            fail(f"record holds {len(record)} lines, not {cycles} words of {digits} hex digits (X or Z on a scan output?)")
        for chain in scan.chains.values():
            simulated[chain.index] = compare(chain, pattern, record, cycles)

    passed = 0
    for index in sorted(scan.chains):
        chain = scan.chains[index]
        via = f", via {', '.join(f'{instance} chain {inner}' for instance, inner in chain.segments)}" if chain.segments else ""
        clocks = "/".join(sorted(chain.clocks)) or "no clock"
        end = f"scan_out[{chain.end}]" if chain.end is not None else "no scan_out"
        summary = (f"chain {index}: scan_in[{index}] to {end}, {chain.length} flops, "
                   f"{chain.inverters} inverters, {'inverting' if chain.parity else 'non-inverting'}, {clocks}{via}")
        problems = list(chain.problems)
        if index not in simulated:
            problems.append("not simulated, because a chain breaks off")
        else:
            mismatches, compared, seen = simulated[index]
            if mismatches:
                found = (f", scan_out matches a delay of {seen[0]} {'inverted' if seen[1] else 'not inverted'}"
                         if seen else ", scan_out matches no delay")
                problems.append(f"{len(mismatches)} of {compared} shifted bits differ, first at cycle {mismatches[0]}{found}")
            else:
                summary += f", {compared} shifted bits match"
        if problems:
            print(f"FAIL {summary}: {'; '.join(problems)}")
            continue
        print(f"PASS {summary}")
        passed += 1

    lengths = [chain.length for chain in scan.chains.values()]
    print(f"{top}: {len(scan.chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{passed} passed")
    return not scan.problems and passed == len(scan.chains)


if __name__ == "__main__":
    sys.exit(main())
