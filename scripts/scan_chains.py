#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

VT_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]
MODEL_SUFFIX = "_ASAP7_75t_R"

# Cells that a chain may pass through, by master name. Each entry gives the
# input and output pin and whether the cell inverts.
LINK_CELLS = [
    (re.compile(r"^(BUF|HB)"), "buffer", "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)"), "inverter", "A", "Y", 1),
    (re.compile(r"^(DHL|DLL)"), "lockup", "D", "Q", 0),
]
CLOCK_CELLS = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", 1),
    (re.compile(r"^ICG"), "CLK", "GCLK", 0),
]
SCAN_FLOP = re.compile(r"^SDFH")
FALLING_SCAN_FLOP = re.compile(r"^SDFL")
FLOP = re.compile(r"^(SDF|DFF)")


class TraceError(Exception):
    pass


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as file:
        return file.read()


# NETLIST READER
# Structural Verilog as the layout tool writes it: ports, wires, assigns and
# instances with named connections. Anything else stops the reader.
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", 0)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) \
                or token[0] == "end":
            wanted = value or kind
            fail(f"{self.path}:{token[2]}: expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take(kind="name"))
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take(kind="name"))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take(kind="name")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                names = [self.take(kind="name")]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.take(kind="name"))
                self.take(";")
                for name in names:
                    if word != "wire":
                        module.directions[name] = word
                    if width:
                        module.ranges[name] = width
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            else:
                if self.peek()[1] == "#":
                    fail(f"{self.path}:{self.peek()[2]}: parameters on instances are not read")
                name = self.take(kind="name")
                connections = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take(kind="name")
                    self.take("(")
                    connections[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((word, name, connections))

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        return (high, low)

    # An expression is kept as a list of parts, most significant first:
    # ("bit", name, index), ("whole", name) or ("constant", bits).
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                parts += self.expression()
            self.take("}")
            return parts
        if token[0] == "number":
            return [("constant", constant_bits(self.take(kind="number"), self.path, token[2]))]
        name = self.take(kind="name")
        if self.peek()[1] != "[":
            return [("whole", name)]
        self.take("[")
        high = int(self.take(kind="number"))
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take(kind="number"))
            self.take("]")
            step = -1 if high >= low else 1
            return [("bit", name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [("bit", name, high)]


def constant_bits(text, path, line):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if not match:
        fail(f"{path}:{line}: constant {text} is not read")
    size = int(match.group(1) or 32)
    value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]


def bit_name(name, index):
    return f"{name}[{index}]" if index is not None else name


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [bit_name(name, index) for index in range(high, low + step, step)]


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits += part[1]
        elif part[0] == "whole":
            bits += port_bits(module, part[1])
        else:
            bits.append(bit_name(part[1], part[2]))
    return bits


# CELL PINS
# Output pins of every cell model and macro model, so that each net's driver
# is known. The other threshold flavours share the regular cells' pins.
def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(
                    r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([^;]*?)(?=;|\binput\b|\binout\b|\)\s*;|$)",
                    match.group(2), re.S):
                names.update(re.findall(r"[A-Za-z_]\w*", declaration.group(1)))
            outputs[match.group(1)] = names
    return outputs


def model_name(cell):
    for suffix in VT_SUFFIXES:
        if cell.endswith(suffix):
            return cell[:-len(suffix)] + MODEL_SUFFIX
    return cell


# DESIGN
class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.instances = {}
        self.chain_cache = {}
        self.clock_cache = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            return {name for name, direction in self.modules[cell].directions.items() if direction == "output"}
        model = model_name(cell)
        if model not in self.models:
            raise TraceError(f"no model of cell {cell}")
        return self.models[model]

    def pin_bits(self, cell, pin, connection):
        if cell in self.modules:
            return port_bits(self.modules[cell], pin)
        return [pin] if len(connection) == 1 else [bit_name(pin, index) for index in range(len(connection) - 1, -1, -1)]

    # Each net bit of a module maps to its one driver: an input port, an
    # instance pin or an assign.
    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        instances = {}

        def add(bit, driver):
            if bit.startswith("1'b"):
                return
            if bit in drivers:
                raise TraceError(f"{module.name}: net {bit} has two drivers, {drivers[bit]} and {driver}")
            drivers[bit] = driver

        for name, direction in module.directions.items():
            if direction == "input":
                for bit in port_bits(module, name):
                    add(bit, ("port", bit))
        for cell, name, connections in module.instances:
            instances[name] = (cell, {})
            outputs = self.outputs_of(cell)
            for pin, parts in connections.items():
                bits = expand(module, parts)
                pins = self.pin_bits(cell, pin, bits)
                if len(pins) != len(bits):
                    raise TraceError(f"{module.name}: pin {pin} of {name} has {len(bits)} bits for {len(pins)}")
                for pin_bit, bit in zip(pins, bits):
                    instances[name][1][pin_bit] = bit
                    if pin in outputs:
                        add(bit, ("cell", name, pin_bit))
        for target, source in module.assigns:
            targets = expand(module, target)
            sources = expand(module, source)
            if len(targets) != len(sources):
                raise TraceError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
            for bit, origin in zip(targets, sources):
                add(bit, ("assign", origin))
        self.drivers[module.name] = drivers
        self.instances[module.name] = instances
        return drivers

    def driver(self, module, bit):
        drivers = self.driver_map(module)
        if bit not in drivers:
            raise TraceError(f"{module.name}: net {bit} has no driver")
        return drivers[bit]

    def connection(self, module, instance, pin_bit):
        self.driver_map(module)
        pins = self.instances[module.name][instance][1]
        if pin_bit not in pins:
            raise TraceError(f"{module.name}: pin {pin_bit} of {instance} is not connected")
        return pins[pin_bit]

    # CLOCKS
    # From a flop's clock pin back to an input port of its module, through
    # buffers, inverters and clock gates. Returns the port and the number of
    # inversions modulo 2.
    def clock(self, module, bit):
        key = (module.name, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        inverted = 0
        seen = set()
        while True:
            if bit in seen:
                raise TraceError(f"{module.name}: clock loop at {bit}")
            if bit.startswith("1'b"):
                raise TraceError(f"{module.name}: a clock pin is tied to {bit}")
            seen.add(bit)
            driver = self.driver(module, bit)
            if driver[0] == "port":
                result = (driver[1], inverted)
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell = self.instances[module.name][driver[1]][0]
            for pattern, input_pin, output_pin, inverts in CLOCK_CELLS:
                if pattern.match(cell) and driver[2] == output_pin:
                    inverted ^= inverts
                    bit = self.connection(module, driver[1], input_pin)
                    break
            else:
                raise TraceError(f"{module.name}: clock net {bit} is driven by {driver[1]} ({cell} pin {driver[2]})")
        self.clock_cache[key] = result
        return result

    # CHAINS
    # From an output port bit back to an input port bit of the same module.
    # The elements come in shift order, each a dictionary with its name
    # relative to the module. A submodule's own segment is traced once and
    # reused for every instance of it.
    def segment(self, module, output_bit):
        key = (module.name, output_bit)
        if key in self.chain_cache:
            return self.chain_cache[key]
        elements = []
        bit = output_bit
        seen = set()
        while True:
            if bit in seen:
                raise TraceError(f"{module.name}: the chain to {output_bit} loops at net {bit}")
            if bit.startswith("1'b"):
                raise TraceError(f"{module.name}: the chain to {output_bit} is tied to {bit}")
            seen.add(bit)
            driver = self.driver(module, bit)
            if driver[0] == "port":
                start = driver[1]
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            name, pin = driver[1], driver[2]
            cell = self.instances[module.name][name][0]
            if cell in self.modules:
                inner_start, inner = self.segment(self.modules[cell], pin)
                elements.append({"kind": "leave", "name": name, "cell": cell, "pin": pin})
                elements += [self.lift(module, name, element) for element in reversed(inner)]
                elements.append({"kind": "enter", "name": name, "cell": cell, "pin": inner_start})
                bit = self.connection(module, name, inner_start)
                continue
            if SCAN_FLOP.match(cell) and pin in ("Q", "QN"):
                clock = self.clock(module, self.connection(module, name, "CLK"))
                elements.append({"kind": "flop", "name": name, "cell": cell, "pin": pin,
                                 "clock": clock[0], "clock_inverted": clock[1]})
                bit = self.connection(module, name, "SI")
                continue
            if FALLING_SCAN_FLOP.match(cell):
                raise TraceError(f"{module.name}: {name} ({cell}) shifts on the falling edge")
            for pattern, kind, input_pin, output_pin, inverts in LINK_CELLS:
                if pattern.match(cell) and pin == output_pin:
                    elements.append({"kind": kind, "name": name, "cell": cell, "inverts": inverts})
                    bit = self.connection(module, name, input_pin)
                    break
            else:
                raise TraceError(f"{module.name}: the chain to {output_bit} reaches net {bit}, "
                                 f"driven by {name} ({cell} pin {pin})")
        elements.reverse()
        self.chain_cache[key] = (start, elements)
        return start, elements

    # A submodule's element seen from its parent: the name gains the
    # instance, and a clock port of the submodule becomes the parent's net.
    def lift(self, parent, instance, element):
        lifted = dict(element, name=f"{instance}/{element['name']}")
        if element["kind"] == "flop":
            bit = self.connection(parent, instance, element["clock"])
            clock, inverted = self.clock(parent, bit)
            lifted.update(clock=clock, clock_inverted=inverted ^ element["clock_inverted"])
        return lifted

    def flops(self, module, prefix=""):
        found = []
        for cell, name, _ in module.instances:
            if cell in self.modules:
                found += self.flops(self.modules[cell], f"{prefix}{name}/")
            elif FLOP.match(cell):
                found.append((f"{prefix}{name}", cell))
        return found


# CHAIN FILE
def polarity(inverted):
    return "-" if inverted else "+"


def link_text(cells):
    return "".join(f" {element['name']}:{element['cell']}" for element in cells)


def chain_lines(index, start, end, elements):
    if start != f"scan_in[{index}]":
        raise TraceError(f"chain {index} runs from {start} to {end}")
    flops = [element for element in elements if element["kind"] == "flop"]
    if not flops:
        raise TraceError(f"chain {index} from {start} to {end} holds no flop")
    clocks = {(element["clock"], element["clock_inverted"]) for element in flops}
    if len(clocks) != 1:
        raise TraceError(f"chain {index} mixes clocks: {sorted(clocks)}")
    clock, clock_inverted = clocks.pop()
    if clock_inverted:
        raise TraceError(f"chain {index} shifts on the falling edge of {clock}")

    body = []
    segments = []
    link = []
    link_inverted = 0
    state = 0
    position = 0
    for element in elements:
        name = element["name"]
        if any(character in name for character in " \t:"):
            raise TraceError(f"chain {index}: instance name {name!r} can't be written")
        if element["kind"] == "flop":
            position += 1
            state ^= link_inverted
            body.append(f"{position} {name} {element['cell']} {polarity(link_inverted)} {polarity(state)}"
                        f"{link_text(link)}")
            link = []
            link_inverted = 1 if element["pin"] == "QN" else 0
        elif element["kind"] == "enter":
            segments.append([position + 1, None, name, element["cell"], element["pin"]])
        elif element["kind"] == "leave":
            open_segment = [segment for segment in segments if segment[2] == name and segment[1] is None]
            if not open_segment:
                raise TraceError(f"chain {index} leaves {name} without entering it")
            open_segment[-1][1] = position
            open_segment[-1].append(element["pin"])
        else:
            link_inverted ^= element["inverts"]
            link.append(element)
    lines = [f"chain {index} {start} {end} {clock} {position}"]
    for first, last, name, cell, entry, exit_pin in segments:
        lines.append(f"segment {first} {last} {name} {cell} {entry} {exit_pin}")
    lines += body
    lines.append(f"out {polarity(link_inverted)}{link_text(link)}")
    lines.append("end")
    return lines, {element["name"] for element in flops}


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="the level's own netlist first")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isdir(args.cell_models):
        fail(f"missing cell models {args.cell_models}")
    model_files = [os.path.join(args.cell_models, name) for name in sorted(os.listdir(args.cell_models))
                   if name.endswith(".v")]
    models = model_outputs(model_files + args.model)
    if not any(SCAN_FLOP.match(name) for name in models):
        fail(f"no scan flop among the cell models in {args.cell_models}")

    modules = {}
    for path in args.netlist:
        for name, module in Parser(tokenize(read_text(path), path), path).modules().items():
            if name in modules:
                fail(f"module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist[0]}")
    top = modules[args.top]
    for name in ("scan_in", "scan_out"):
        if top.directions.get(name) != ("input" if name == "scan_in" else "output"):
            fail(f"{args.top} has no {name} port")
    outputs = port_bits(top, "scan_out")
    if len(outputs) != len(port_bits(top, "scan_in")):
        fail(f"{args.top} has {len(port_bits(top, 'scan_in'))} scan inputs and {len(outputs)} scan outputs")

    design = Design(modules, models)
    lines = [f"design {args.top}"]
    lines += [f"netlist {os.path.basename(path)} {digest(path)}" for path in args.netlist]
    chained = set()
    lengths = []
    try:
        for index in range(len(outputs)):
            end = f"scan_out[{index}]"
            start, elements = design.segment(top, end)
            chain, flops = chain_lines(index, start, end, elements)
            if flops & chained:
                raise TraceError(f"chain {index} shares flops with an earlier chain")
            chained |= flops
            lines += chain
            lengths.append(len(flops))
        unchained = [(name, cell) for name, cell in design.flops(top) if name not in chained]
    except TraceError as error:
        fail(str(error))
    lines += [f"unchained {name} {cell}" for name, cell in unchained]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".partial", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(args.out + ".partial", args.out)
    print(f"scan chains: {args.top}, {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} flops chained, {len(unchained)} flops on no chain")


if __name__ == "__main__":
    main()
