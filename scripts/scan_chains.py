#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit  # noqa: E402


class ScanError(Exception):
    pass


# liberty boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # liberty order: inversion, then xor, then and, then or
    def factor():
        token = peek()
        if token == "!":
            take()
            node = ("not", factor())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise ScanError(f"unbalanced function {text!r}")
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]", token):
            take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        else:
            raise ScanError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise ScanError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(tree):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "pin":
        return tree[1]
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


# liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = collections.OrderedDict()
        self.functions = {}
        self.roles = {}
        self.storage = None
        self.gating = None

    def inputs(self):
        return [p for p, d in self.pins.items() if d == "input"]

    def outputs(self):
        return [p for p, d in self.pins.items() if d == "output"]

    def ports(self):
        return [p for p, d in self.pins.items() if d in ("input", "output", "inout")]


def read_liberty(paths, wanted):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
    for path in paths:
        stack = []
        cell = None
        with kit.open_text(path) as handle:
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = Cell(name) if name in wanted and name not in cells else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and kind in ("ff", "latch"):
                        names = [n.strip().strip('"') for n in name.split(",")]
                        cell.storage = {"kind": kind, "states": names}
                    elif cell is not None and kind == "statetable" and cell.storage is None:
                        cell.storage = {"kind": "statetable"}
                    stack.append((kind, name))
                elif cell is not None and stack:
                    setting = attribute.match(line)
                    if setting:
                        key, value = setting.group(1), setting.group(2).strip('"')
                        kind, name = stack[-1]
                        if kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.gating = value
                        elif kind == "pin" and key == "direction":
                            cell.pins[name] = value
                        elif kind == "pin" and key == "function":
                            cell.functions[name] = parse_function(value)
                        elif kind == "pin" and key.startswith("clock_gate_") and value == "true":
                            cell.roles[key] = name
                        elif kind in ("ff", "latch") and key in ("clocked_on", "next_state", "data_in",
                                                                 "enable", "clear", "preset"):
                            cell.storage[key] = parse_function(value)
                extra = line.count("{") - (1 if opened else 0)
                stack += [("", "")] * extra
                for _ in range(line.count("}")):
                    if not stack:
                        raise ScanError(f"{path}: unbalanced braces")
                    finished, _ = stack.pop()
                    if finished == "cell":
                        cell = None
    return cells


def classify(cell):
    """'buffer', 'inverter', 'scan_flop', 'clock_gate' or None."""
    if cell.gating:
        return "clock_gate"
    if cell.storage and cell.storage["kind"] == "ff" and {"SI", "SE"} <= set(cell.pins):
        return "scan_flop"
    if cell.storage is None and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
        pin, out = cell.inputs()[0], cell.outputs()[0]
        tree = cell.functions.get(out)
        if tree is None:
            return None
        table = [evaluate(tree, {pin: v}) for v in (0, 1)]
        if table == [0, 1]:
            return "buffer"
        if table == [1, 0]:
            return "inverter"
    return None


def scan_outputs(cell):
    """{output pin: inversion} of a scan flop in shift (SE = 1), from its Liberty functions."""
    storage = cell.storage
    if "next_state" not in storage or "clocked_on" not in storage:
        raise ScanError(f"{cell.name}: flop without next_state or clocked_on")
    if "clear" in storage or "preset" in storage:
        raise ScanError(f"{cell.name}: flops with clear or preset are not modelled")
    found = {}
    for out in cell.outputs():
        tree = cell.functions.get(out)
        if tree is None:
            continue
        seen = set()
        for si in (0, 1):
            for d in (0, 1):
                state = evaluate(storage["next_state"], {"SI": si, "SE": 1, "D": d})
                values = {storage["states"][0]: state}
                if len(storage["states"]) > 1:
                    values[storage["states"][1]] = 1 - state
                seen.add((si, evaluate(tree, values)))
        if seen == {(0, 0), (1, 1)}:
            found[out] = 0
        elif seen == {(0, 1), (1, 0)}:
            found[out] = 1
    if not found:
        raise ScanError(f"{cell.name}: no output follows SI in shift")
    return found


# structural verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = collections.OrderedDict()
        self.ranges = {}
        self.parent = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def root(self, key):
        parent = self.parent
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(self, first, second):
        a, b = self.root(first), self.root(second)
        if a != b:
            self.parent[a] = b


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ScanError(f"{path}:{line}: unexpected {value!r}")
        if kind == "escaped":
            bare = value[1:]
            value = bare if SIMPLE_NAME.fullmatch(bare) else value
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    found = re.fullmatch(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not found:
        return [f"const{b}" for b in format(int(text), "032b")]
    width, base, digits = int(found.group(1)), found.group(2).lower(), found.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base in ("h", "o"):
        size = 4 if base == "h" else 3
        bits = "".join(("x" * size) if c in "xX" else ("z" * size) if c in "zZ?" else
                       format(int(c, 16), f"0{size}b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.lower().replace("?", "z").rjust(width, "0")[-width:]
    return [f"const{b}" for b in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ScanError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise ScanError(f"{self.path}: expected {expected!r}, found {value!r} "
                            f"near token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def span(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection or assign operand, most significant first."""
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def modules(self):
        found = collections.OrderedDict()
        while self.position < len(self.tokens):
            value = self.take()
            if value != "module":
                raise ScanError(f"{self.path}: expected module, found {value!r}")
            module = self.module()
            if module.name in found:
                raise ScanError(f"{self.path}: module {module.name} defined twice")
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        if self.peek() == "(":
            self.skip_balanced()
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                direction = value
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                span = self.span() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if direction in ("input", "output", "inout"):
                        module.ports[name] = direction
                    if direction in ("supply0", "supply1"):
                        for bit in module.bits(name):
                            module.aliases.append((bit, f"const{direction[-1]}"))
                    if self.take() != ",":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ScanError(f"{self.path}: {module.name}: assign of {len(right)} bits "
                                    f"to {len(left)}")
                module.aliases += list(zip(left, right))
            elif value in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            else:
                master = value
                if self.peek() == "#":
                    self.take()
                    self.skip_balanced()
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((master, name, connections))


def read_netlists(paths):
    modules = collections.OrderedDict()
    for path in paths:
        if not os.path.isfile(path):
            raise ScanError(f"{path}: netlist is missing")
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise ScanError(f"{path}: module {name} is defined in two netlists")
            modules[name] = module
    return modules


def read_model_ports(directory):
    """{module: {port: (direction, width)}} from the ANSI headers of the simulation models."""
    models = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S | re.M)
    port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?"
                      r"(\w+(?:\s*,\s*\w+)*)\s*$")
    for entry in sorted(os.listdir(directory)):
        if not entry.endswith((".sv", ".v")):
            continue
        with open(os.path.join(directory, entry)) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for found in header.finditer(text):
            ports = {}
            direction, width = None, 1
            for item in re.split(r",\s*(?=input|output|inout)", found.group(2).strip()):
                declared = port.match(item)
                if not declared:
                    raise ScanError(f"{entry}: cannot read port list of {found.group(1)}")
                direction = declared.group(1)
                width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
                for name in declared.group(4).split(","):
                    ports[name.strip()] = (direction, width)
            models[found.group(1)] = ports
    return models


# connectivity

class Design:
    def __init__(self, modules, cells, models):
        self.modules = modules
        self.cells = cells
        self.models = models
        self.kinds = {name: classify(cell) for name, cell in cells.items()}
        self.flop_outputs = {name: scan_outputs(cell) for name, cell in cells.items()
                             if self.kinds[name] == "scan_flop"}
        self.summaries = {}
        self.graphs = {}

    def pin_direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.cells:
            return self.cells[master].pins.get(pin)
        if master in self.modules:
            return self.modules[master].ports.get(base)
        if master in self.models:
            entry = self.models[master].get(base)
            return entry[0] if entry else None
        return None

    def pin_bits(self, master, pin):
        base = pin
        if master in self.modules:
            return self.modules[master].bits(base)
        if master in self.models and base in self.models[master]:
            width = self.models[master][base][1]
            return [base] if width == 1 else [f"{base}[{i}]" for i in range(width - 1, -1, -1)]
        return [base]

    def graph(self, name):
        if name in self.graphs:
            return self.graphs[name]
        module = self.modules[name]
        for left, right in module.aliases:
            module.join(left, right)
        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        pins = {}
        module.port_of = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                module.port_of[module.root(bit)] = bit
                if direction == "input":
                    drivers[module.root(bit)].append(("port", bit))
                else:
                    loads[module.root(bit)].append(("port", bit))
        for master, instance, connections in module.instances:
            if not connections:
                continue
            if master not in self.cells and master not in self.modules and master not in self.models:
                raise ScanError(f"{name}: no Liberty cell, module or model for {master} ({instance})")
            for pin, bits in connections.items():
                direction = self.pin_direction(master, pin)
                if direction is None:
                    raise ScanError(f"{name}: {master} has no pin {pin} ({instance})")
                names = self.pin_bits(master, pin)
                if bits and len(bits) != len(names):
                    raise ScanError(f"{name}: {instance}.{pin} takes {len(names)} bits, "
                                    f"connected to {len(bits)}")
                for pin_bit, net in zip(names, bits):
                    root = module.root(net)
                    pins[(instance, pin_bit)] = root
                    if direction == "input":
                        loads[root].append((instance, pin_bit))
                    else:
                        drivers[root].append((instance, pin_bit))
        for key in list(module.parent):
            if key.startswith("const"):
                drivers[module.root(key)].append(("const", key))
        masters = {instance: master for master, instance, _ in module.instances}
        self.graphs[name] = (module, drivers, loads, pins, masters)
        return self.graphs[name]

    def summary(self, name, scan_in, scan_out):
        """Chains of one module: {scan_in bit: (scan_out bit, flops, inversions, clocks)} or errors."""
        if name in self.summaries:
            return self.summaries[name]
        module, drivers, loads, pins, masters = self.graph(name)
        for port in (scan_in, scan_out):
            if port not in module.ports:
                raise ScanError(f"{name}: no port {port}")
        children = {}
        errors = []
        for master, instance, connections in module.instances:
            if master in self.modules and scan_in in self.modules[master].ports:
                children[instance] = self.summary(master, scan_in, scan_out)
                errors += [f"{master}: {e}" for e in children[instance]["errors"]
                           if f"{master}: {e}" not in errors]

        visited = set()
        chains = collections.OrderedDict()
        for start in sorted(module.bits(scan_in), key=bit_index):
            try:
                chains[start] = self.trace(name, start, scan_out, children, visited)
            except ScanError as error:
                chains[start] = None
                errors.append(f"{start}: {error}")

        scan_flops = 0
        for master, instance, connections in module.instances:
            if self.kinds.get(master) == "scan_flop":
                scan_flops += 1
            elif instance in children:
                scan_flops += children[instance]["scan_flops"]
        on_chains = sum(chain["flops"] for chain in chains.values() if chain)
        if not errors and on_chains != scan_flops:
            errors.append(f"{scan_flops - on_chains} of {scan_flops} scan flops are on no chain")
        self.summaries[name] = {"chains": chains, "errors": errors, "scan_flops": scan_flops}
        return self.summaries[name]

    def single_driver(self, name, root):
        module, drivers, _, _, masters = self.graph(name)
        found = drivers.get(root, [])
        if len(found) != 1:
            described = ", ".join(f"{i}.{p}" if i not in ("port", "const") else p for i, p in found)
            port = module.port_of.get(root)
            net = f"{port} (net {root})" if port and port != root else f"net {root}"
            raise ScanError(f"{net} has {len(found)} drivers ({described or 'none'})")
        return found[0]

    def trace(self, name, start, scan_out, children, visited):
        module, drivers, loads, pins, masters = self.graph(name)
        net = module.root(start)
        self.single_driver(name, net)
        flops = 0
        inversions = 0
        clocks = collections.Counter()
        members = []
        while True:
            sinks = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                self.single_driver(name, current)
                for instance, pin in loads.get(current, []):
                    if instance == "port":
                        if pin.startswith(scan_out + "["):
                            sinks.append(("end", pin, inverted))
                        continue
                    master = masters[instance]
                    kind = self.kinds.get(master)
                    if kind in ("buffer", "inverter"):
                        output = pins.get((instance, self.cells[master].outputs()[0]))
                        if output is not None:
                            frontier.append((output, inverted ^ (kind == "inverter")))
                    elif kind == "scan_flop" and pin == "SI":
                        sinks.append(("flop", instance, inverted))
                    elif instance in children and pin in children[instance]["chains"]:
                        sinks.append(("child", (instance, pin), inverted))
            if not sinks:
                raise ScanError(f"broken after {flops} flops at net {net}")
            if len(sinks) > 1:
                described = ", ".join(str(s[1]) for s in sinks[:4])
                raise ScanError(f"forks after {flops} flops at net {net} into {described}")
            kind, where, inverted = sinks[0]
            inversions += inverted
            if kind == "end":
                if where != start.replace(start.split("[")[0], scan_out, 1):
                    raise ScanError(f"ends at {where} after {flops} flops")
                return {"end": where, "flops": flops, "inversions": inversions, "clocks": clocks,
                        "members": members}
            if kind == "flop":
                if where in visited:
                    raise ScanError(f"reaches {where} a second time")
                visited.add(where)
                members.append(where)
                master = masters[where]
                flops += 1
                clocks[self.clock_root(name, pins.get((where, "CLK")))] += 1
                exits = [(pins.get((where, pin)), flip) for pin, flip in self.flop_outputs[master].items()
                         if pins.get((where, pin)) is not None]
                if len(exits) != 1:
                    raise ScanError(f"{where} has {len(exits)} connected scan outputs")
                net, flip = exits[0]
                inversions += flip
            else:
                instance, pin = where
                if where in visited:
                    raise ScanError(f"enters {instance}.{pin} a second time")
                visited.add(where)
                members.append(f"{instance}.{pin}")
                child = children[instance]["chains"][pin]
                if child is None:
                    raise ScanError(f"enters {instance}.{pin}, which does not trace")
                flops += child["flops"]
                inversions += child["inversions"]
                for clock, count in child["clocks"].items():
                    clocks[self.child_clock(name, instance, clock)] += count
                net = pins.get((instance, child["end"]))
                if net is None:
                    raise ScanError(f"{instance}.{child['end']} is not connected")

    def clock_root(self, name, net):
        """Port that clocks a net, through buffers, inverters and clock gates ('!' when inverted)."""
        module, drivers, loads, pins, masters = self.graph(name)
        inverted = False
        for _ in range(1000):
            if net is None:
                raise ScanError("unconnected clock pin")
            instance, pin = self.single_driver(name, net)
            if instance == "port":
                return ("!" if inverted else "") + pin
            if instance == "const":
                raise ScanError(f"clock net {net} is tied to a constant")
            master = masters.get(instance)
            kind = self.kinds.get(master)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = pins.get((instance, self.cells[master].inputs()[0]))
            elif kind == "clock_gate":
                net = pins.get((instance, self.cells[master].roles["clock_gate_clock_pin"]))
            else:
                raise ScanError(f"clock net {net} is driven by {instance} ({master})")
        raise ScanError(f"clock net {net} loops")

    def child_clock(self, name, instance, clock):
        module, drivers, loads, pins, masters = self.graph(name)
        inverted = clock.startswith("!")
        net = pins.get((instance, clock.lstrip("!")))
        root = self.clock_root(name, net)
        if inverted:
            root = root[1:] if root.startswith("!") else "!" + root
        return root


# simulation models

def cell_model(cell, kind):
    lines = [f"module {cell.name} ({', '.join(cell.ports())});"]
    for pin in cell.ports():
        lines.append(f"  {cell.pins[pin]} {pin};")
    if kind == "clock_gate":
        if cell.gating not in ("latch_posedge_precontrol", "latch_posedge"):
            raise ScanError(f"{cell.name}: clock gate style {cell.gating} is not modelled")
        roles = cell.roles
        enable = roles["clock_gate_enable_pin"]
        test = roles.get("clock_gate_test_pin")
        clock = roles["clock_gate_clock_pin"]
        lines += ["  reg enable_latched;",
                  f"  always @(*) if (!{clock}) enable_latched = {enable}" + (f" | {test};" if test else ";"),
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;"]
    elif cell.storage is not None:
        storage = cell.storage
        if "clear" in storage or "preset" in storage:
            raise ScanError(f"{cell.name}: clear and preset are not modelled")
        states = storage["states"]
        lines.append(f"  reg {states[0]};")
        if len(states) > 1:
            lines.append(f"  wire {states[1]} = ~{states[0]};")
        if storage["kind"] == "ff":
            clocked = storage["clocked_on"]
            if clocked[0] == "pin":
                edge = f"posedge {clocked[1]}"
            elif clocked[0] == "not" and clocked[1][0] == "pin":
                edge = f"negedge {clocked[1][1]}"
            else:
                raise ScanError(f"{cell.name}: clocked_on is not a single pin")
            lines.append(f"  always @({edge}) {states[0]} <= {verilog_expression(storage['next_state'])};")
        elif storage["kind"] == "latch":
            lines.append(f"  always @(*) if ({verilog_expression(storage['enable'])}) "
                         f"{states[0]} = {verilog_expression(storage['data_in'])};")
        else:
            raise ScanError(f"{cell.name}: {storage['kind']} is not modelled")
        for pin, tree in cell.functions.items():
            lines.append(f"  assign {pin} = {verilog_expression(tree)};")
    else:
        for pin in cell.outputs():
            tree = cell.functions.get(pin)
            if tree is None:
                raise ScanError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(tree)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(design, masters, path):
    written = 0
    with open(path, "w") as handle:
        for master in sorted(masters):
            if master in design.modules or master in design.models:
                continue
            if master in design.cells:
                handle.write(cell_model(design.cells[master], design.kinds[master]))
            else:
                handle.write(f"module {master} ();\nendmodule\n")
            written += 1
    return written


def bit_index(key):
    return int(key.rsplit("[", 1)[1].rstrip("]"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--sim-models", required=True, help="folder of the memory and clock-gate models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--limit", type=int, default=800, help="flops in a chain at most")
    parser.add_argument("--clock", action="append", default=[],
                        help="FIRST[-LAST]:PORT, the clock that the chains must shift on")
    parser.add_argument("--chains-out", required=True, help="chain table for the testbench")
    parser.add_argument("--cells-out", required=True, help="cell models for the simulation")
    parser.add_argument("--order-out", help="flop order of every chain")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise ScanError(f"no module {args.top} in {' '.join(args.netlists)}")
        masters = {m for module in modules.values() for m, _, _ in module.instances}
        libraries = [path for libs, _ in kit.kit_files(args.platform, args.vt, "TT").values() for path in libs]
        cells = read_liberty(libraries, masters)
        design = Design(modules, cells, read_model_ports(args.sim_models))
        summary = design.summary(args.top, args.scan_in, args.scan_out)
        models = write_models(design, masters, args.cells_out)
    except (ScanError, kit.KitError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    expected = {}
    for item in args.clock:
        bits, _, port = item.partition(":")
        first, _, last = bits.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected[index] = port

    failures = list(summary["errors"])
    rows = []
    for start, chain in sorted(summary["chains"].items(), key=lambda item: bit_index(item[0])):
        index = bit_index(start)
        if chain is None:
            print(f"chain {index:2d}  {start:14s} does not trace")
            continue
        clocks = " ".join(sorted(chain["clocks"]))
        parity = chain["inversions"] % 2
        print(f"chain {index:2d}  {start:14s} -> {chain['end']:14s} {chain['flops']:4d} flops  "
              f"{'inverting' if parity else 'in phase':9s}  {clocks}")
        if chain["flops"] == 0:
            failures.append(f"{start}: no flop on the chain")
        if chain["flops"] > args.limit:
            failures.append(f"{start}: {chain['flops']} flops, over the limit of {args.limit}")
        if len(chain["clocks"]) > 1:
            failures.append(f"{start}: flops on {clocks}")
        if index in expected and clocks != expected[index]:
            failures.append(f"{start}: shifts on {clocks}, not {expected[index]}")
        rows.append(f"{index} {chain['flops']} {parity}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{args.top}: {len(summary['chains'])} chains, {summary['scan_flops']} scan flops, "
          f"{models} cell models")
    if failures:
        return 1
    with open(args.chains_out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    if args.order_out:
        with open(args.order_out, "w") as handle:
            for start, chain in sorted(summary["chains"].items(), key=lambda item: bit_index(item[0])):
                for position, member in enumerate(chain["members"], 1):
                    handle.write(f"{bit_index(start)} {position} {member}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
