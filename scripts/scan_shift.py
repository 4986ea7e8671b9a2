#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from scan_in to scan_out, and the inputs of the shift
simulation that checks them. usage: scan_shift.py --top TOP --out DIR NETLIST..."""
import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                  "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
SRAM_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]
FLAVOURS = ["R", "L", "SL"]

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_TWIN = re.compile(r"^DFFHQNx\d_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
SCAN_IN = re.compile(r"^scan_in(\[(\d+)\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[(\d+)\])?$")


class NetlistError(Exception):
    pass


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        number = int(digits)
        text = format(number, "b")
    else:
        text = ""
        for digit in digits:
            text += digit * bits_per_digit if digit in "xz?" else format(int(digit, 16), f"0{bits_per_digit}b")
    size = int(width) if width else max(len(text), 1)
    text = text.rjust(size, "0")[-size:]
    return ["'" + bit.replace("?", "z") for bit in text]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.direction[port])
                for bit in self.bits(port)]


class Parser:
    def __init__(self, words, where):
        self.words = words
        self.position = 0
        self.where = where

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise NetlistError(f"{self.where}: expected {expected or 'more text'}, found {word}")
        self.position += 1
        return word

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            word = self.take()
            depth += (word == opening) - (word == closing)
            if depth == 0:
                return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(self.take())
        if word.isdigit():
            return constant_bits("32'd" + self.take())
        name = net_name(self.take())
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def modules(self, ports_only=False):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(net_name(self.take()))
            if self.peek() == "#":
                self.take()
                self.skip_group("(", ")")
            if self.peek() == "(":
                self.header(module)
            self.take(";")
            if ports_only:
                while self.take() != "endmodule":
                    pass
            else:
                self.body(module)
            found[module.name] = module
        return found

    def header(self, module):
        """Port list; names alone, or ANSI declarations"""
        self.take("(")
        direction = span = None
        while self.peek() != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                direction, span = word, None
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    span = self.range()
            elif word != ",":
                name = net_name(word)
                if direction:
                    module.ports.append(name)
                    module.direction[name] = direction
                    if span:
                        module.ranges[name] = span
        self.take(")")

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.where}: assign of {len(right)} bits to {len(left)}")
                    module.assigns += zip(left, right)
                    if self.take() == ";":
                        break
            else:
                self.instance(module, net_name(word))

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = net_name(self.take())
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports.append(name)
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = net_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = net_name(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths, ports_only=False):
    modules = {}
    for path in paths:
        with open(path) as file:
            found = Parser(tokens(file.read()), path).modules(ports_only)
        for name in found:
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
        modules.update(found)
    return modules


# Cell models

def kit_blocks(path):
    with open(path) as file:
        text = file.read()
    for block in re.findall(r"`celldefine\s*(module\s.*?endmodule)\s*`endcelldefine", text, re.S):
        yield re.match(r"module\s+(\w+)", block).group(1), block


def scalar_pins(block):
    """Pins of a cell model with scalar ports: {pin: (direction, [pin])}"""
    pins = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([^;]*);", block, re.M):
        for name in names.split(","):
            pins[name.strip()] = (kind, [name.strip()])
    return pins


def module_pins(module):
    return {port: (module.direction[port], module.bits(port)) for port in module.ports}


# Own models of the clocked cells. The flip-flops switch 10 ps after the clock edge, so that a
# link of the chain cannot race the zero-delay clock tree, however deep each branch is.
SEQUENTIAL = [
    (re.compile(r"^SDFHx\d_"), "QN, D, SE, SI, CLK", "  output reg QN;\n  input D, SE, SI, CLK;\n"
     "  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);\n"),
    (re.compile(r"^DFFHQNx\d_"), "QN, D, CLK", "  output reg QN;\n  input D, CLK;\n"
     "  always @(posedge CLK) QN <= #0.01 ~D;\n"),
    (re.compile(r"^DFFHQx\d_"), "Q, D, CLK", "  output reg Q;\n  input D, CLK;\n"
     "  always @(posedge CLK) Q <= #0.01 D;\n"),
    (re.compile(r"^DFFASRHQNx\d_"), "QN, D, RESETN, SETN, CLK", "  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!RESETN) QN <= #0.01 1'b1;\n"
     "    else if (!SETN) QN <= #0.01 1'b0;\n"
     "    else QN <= #0.01 ~D;\n"),
    (re.compile(r"^ICG\w*_"), "GCLK, ENA, SE, CLK", "  output GCLK;\n  input ENA, SE, CLK;\n  reg enabled;\n"
     "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;\n"
     "  assign GCLK = CLK & enabled;\n"),
]


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


def own_model(cell):
    if PHYSICAL.match(cell):
        return f"module {cell};\nendmodule\n", {}
    for pattern, ports, body in SEQUENTIAL:
        if pattern.match(cell):
            text = f"module {cell} ({ports});\n{body}endmodule\n"
            return text, scalar_pins(text)
    return None, None


def cell_library(cells, flow_home):
    """Models of the library cells in use, and their pins: {cell: {pin: (direction, bits)}}"""
    kit = {}
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    for file in STDCELL_MODELS:
        for name, block in kit_blocks(os.path.join(folder, file)):
            for flavour in FLAVOURS:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block)
                kit[name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")] = renamed

    srams = {}
    for path in SRAM_MODELS:
        for name, module in read_netlists([os.path.join(ROOT, path)], ports_only=True).items():
            srams[name] = module_pins(module)

    texts = ["`timescale 1ns/1ps\n"]
    pins_of = {}
    missing = []
    for cell in sorted(cells):
        text, pins = own_model(cell)
        if text:
            texts.append(text)
            pins_of[cell] = pins
        elif cell in kit:
            texts.append("`celldefine\n" + kit[cell] + "\n`endcelldefine\n")
            pins_of[cell] = scalar_pins(kit[cell])
        elif cell in srams:
            pins_of[cell] = srams[cell]
        else:
            missing.append(cell)
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(missing)}")
    return "\n".join(texts), pins_of


# Connectivity and chains

class Design:
    """The driver of every net of one module"""

    def __init__(self, module, pins_of):
        self.module = module
        self.pins = pins_of
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.driver = {}
        for bit in module.port_bits("input"):
            self.drive(bit, ("port", bit))
        for index, (cell, name, pins) in enumerate(module.instances):
            cell_pins = pins_of.get(cell)
            if cell_pins is None:
                raise NetlistError(f"{module.name}: {name} is a {cell}, which has no model")
            for pin, bits in pins.items():
                if pin not in cell_pins:
                    raise NetlistError(f"{module.name}: {name} ({cell}) has no pin {pin}")
                kind, pin_bits = cell_pins[pin]
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.name}: {name}/{pin} joins {len(bits)} bits to {len(pin_bits)}")
                if kind == "output":
                    for pin_bit, bit in zip(pin_bits, bits):
                        self.drive(bit, ("pin", index, pin_bit))

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def drive(self, bit, source):
        net = self.root(bit)
        if net.startswith("'"):
            return
        if net in self.driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers")
        self.driver[net] = source

    def net(self, index, pin):
        """Net on one pin bit, such as SI or scan_in[2]"""
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        cell, _, pins = self.module.instances[index]
        if match and match.group(1) in pins:
            pin_bits = self.pins[cell][match.group(1)][1]
            bits = pins[match.group(1)]
            bit = bits[pin_bits.index(pin)] if pin in pin_bits and bits else None
        else:
            bits = pins.get(pin, [])
            bit = bits[0] if len(bits) == 1 else None
        return bit if bit is None or bit.startswith("'") else self.root(bit)

    def source(self, net, children):
        """What feeds a scan input: a port, a flip-flop or a block's scan output, through buffers and
        inverters. Returns (kind, node, inversions, cells on the way)."""
        inversions = 0
        cells = 0
        for _ in range(1000):
            if net.startswith("'"):
                return "constant", net, inversions, cells
            driver = self.driver.get(net)
            if driver is None:
                return "undriven", net, inversions, cells
            if driver[0] == "port":
                return "port", driver[1], inversions, cells
            _, index, pin = driver
            cell, name, _ = self.module.instances[index]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                cells += 1
                net = self.net(index, "A")
                if net is None:
                    return "undriven", name, inversions, cells
                continue
            if "SI" in self.pins[cell] and pin in ("Q", "QN"):
                return "flop", index, inversions + (pin == "QN"), cells
            if cell in children and pin in children[cell].ends:
                return "block", (index, pin), inversions, cells
            return "logic", f"{name}/{pin} ({cell})", inversions, cells
        return "loop", net, inversions, cells


class Summary:
    """Chains of one module: each scan input bit with its flip-flops, inversions and scan output."""

    def __init__(self):
        self.chains = {}
        self.members = {}
        self.ends = set()
        self.flops = 0
        self.plain = []
        self.problems = []


def trace(module, pins_of, children):
    design = Design(module, pins_of)
    summary = Summary()
    problems = summary.problems

    # What feeds each scan input of a flip-flop or block, and each scan output
    successors = defaultdict(list)
    scan_flops = []
    for index, (cell, name, _) in enumerate(module.instances):
        if "SI" in pins_of[cell]:
            scan_flops.append(index)
            inputs = [("flop", "SI")]
        elif cell in children:
            inputs = [("block", pin) for pin in children[cell].chains]
        else:
            if REGISTER.match(cell):
                summary.plain.append(index)
            continue
        for kind, pin in inputs:
            net = design.net(index, pin)
            if net is None:
                problems.append(f"{name}/{pin} is not connected")
                continue
            source = design.source(net, children)
            successors[source[:2]].append(((kind, index, pin), source))
    for bit in module.port_bits("output"):
        if SCAN_OUT.match(bit):
            source = design.source(design.root(bit), children)
            successors[source[:2]].append((("port", None, bit), source))
    for (kind, node), entries in successors.items():
        if kind in ("constant", "undriven", "logic", "loop"):
            for target, _ in entries:
                problems.append(f"{describe(module, target)} is fed by {kind} {node}, not by a chain")

    # Each chain from its scan input
    starts = [bit for bit in module.port_bits("input") if SCAN_IN.match(bit)]
    visited = set()
    for start in starts:
        node = ("port", start)
        flops = inversions = buffers = 0
        members = summary.members[start] = []
        while True:
            entries = successors.get(node, [])
            if len(entries) != 1:
                what = ", ".join(describe(module, target) for target, _ in entries) or "nothing"
                problems.append(f"chain {start}: {describe_node(module, node)} feeds {what}")
                break
            (kind, index, pin), (_, _, link_inversions, link_cells) = entries[0]
            inversions += link_inversions
            buffers += link_cells
            if kind == "port":
                summary.chains[start] = (flops, inversions, buffers, pin)
                summary.ends.add(pin)
                if pin != start.replace("scan_in", "scan_out"):
                    problems.append(f"chain {start}: ends on {pin}")
                break
            if (kind, index, pin) in visited:
                problems.append(f"chain {start}: {describe(module, (kind, index, pin))} is reached twice")
                break
            visited.add((kind, index, pin))
            if kind == "flop":
                members.append(module.instances[index][1])
                flops += 1
                node = ("flop", index)
            else:
                child_flops, child_inversions, child_buffers, end = children[module.instances[index][0]].chains[pin]
                flops += child_flops
                inversions += child_inversions
                buffers += child_buffers
                node = ("block", (index, end))
    if not starts:
        problems.append(f"{module.name} has no scan input")

    # Every scan flip-flop on a chain
    loose = [module.instances[index][1] for index in scan_flops if ("flop", index, "SI") not in visited]
    if loose:
        problems.append(f"{len(loose)} scan flip-flops are on no chain, such as {', '.join(loose[:3])}")
    summary.flops = len(scan_flops) + sum(children[cell].flops for cell, _, _ in module.instances if cell in children)

    # Clock gates take scan_en as their test enable
    for index, (cell, name, _) in enumerate(module.instances):
        if CLOCK_GATE.match(cell):
            net = design.net(index, "SE")
            kind, node, inversions, _ = design.source(net, children) if net else ("nothing", "", 0, 0)
            if kind != "port" or node != "scan_en" or inversions % 2:
                problems.append(f"clock gate {name}: SE is fed by {kind} {node}, not by scan_en")
    return summary


def chain_index(item):
    return int(SCAN_IN.match(item[0]).group(2) or 0)


def describe(module, target):
    kind, index, pin = target
    return pin if kind == "port" else f"{module.instances[index][1]}/{pin}"


def describe_node(module, node):
    kind, item = node
    if kind == "port":
        return item
    if kind == "flop":
        return module.instances[item][1]
    return f"{module.instances[item[0]][1]}/{item[1]}"


# Testbench inputs

def instance_text(module, clocks, resets):
    lines = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks:
            value = "shift_clock"
        elif port in resets:
            value = "1'b1"
        elif port == "scan_en":
            value = "scan_en"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def trace_design(netlists, top):
    """Modules, their chain summaries (children first) and the cell models"""
    for path in netlists:
        if not os.path.isfile(path):
            raise NetlistError(f"netlist {path} does not exist")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models are not found")
    modules = read_netlists(netlists)
    if top not in modules:
        raise NetlistError(f"no module {top} in {' '.join(netlists)}")
    if modules[top].direction.get("scan_in") != "input" or modules[top].direction.get("scan_out") != "output":
        raise NetlistError(f"{top} has no scan_in and scan_out ports")
    cells = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    library, pins_of = cell_library(cells, flow_home)
    for name, module in modules.items():
        pins_of[name] = module_pins(module)

    summaries = {}

    def visit(name, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for cell, _, _ in modules[name].instances:
            if cell in modules and cell not in summaries:
                visit(cell, path + [name])
        summaries[name] = trace(modules[name], pins_of, summaries)
    visit(top, [])
    return modules, summaries, library


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at the shift period")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port, held inactive")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk"]
    resets = arguments.reset or ["rst_n"]

    try:
        modules, summaries, library = trace_design(arguments.netlists, arguments.top)
        top = modules[arguments.top]
        for port in clocks + resets:
            if top.direction.get(port) != "input":
                raise NetlistError(f"{arguments.top} has no input {port}")
    except NetlistError as error:
        print(f"scan shift: setup problem: {error}")
        print("SCAN SHIFT FAIL: the chains were not traced")
        return 1

    problems = []
    for name, summary in summaries.items():
        for problem in summary.problems:
            problems.append(problem)
            print(f"scan shift: {name}: {problem}")
        # Only the set-reset flip-flop of a reset synchronizer has no scan twin, and may stay off the chains
        swappable = [index for index in summary.plain if SCAN_TWIN.match(modules[name].instances[index][0])]
        if swappable:
            problem = (f"{len(swappable)} flip-flops with a scan twin are no scan flip-flops, "
                       f"such as {modules[name].instances[swappable[0]][1]}")
            problems.append(problem)
            print(f"scan shift: {name}: {problem}")
        others = sorted({modules[name].instances[index][0] for index in summary.plain if index not in swappable})
        if others:
            count = len(summary.plain) - len(swappable)
            print(f"scan shift: {name}: {count} registers off the chains ({', '.join(others)})")

    # A chain counts when it runs from scan_in[k] to scan_out[k]
    summary = summaries[arguments.top]
    width = len(top.bits("scan_in"))
    lengths = [0] * width
    inversions = [0] * width
    traced = [0] * width
    for start, (flops, chain_inversions, buffers, end) in sorted(summary.chains.items(), key=chain_index):
        index = chain_index((start,))
        print(f"traced {start} -> {end}: {flops} flip-flops, {chain_inversions} inversions, "
              f"{buffers} buffers and inverters on the links")
        if end == start.replace("scan_in", "scan_out"):
            lengths[index], inversions[index], traced[index] = flops, chain_inversions, 1
    print(f"traced {sum(traced)} of {width} chains, holding {sum(lengths)} of {summary.flops} scan flip-flops")

    # Simulation inputs
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cells.v"), "w") as file:
        file.write("// Generated by scripts/scan_shift.py from the kit's cell models\n" + library)
    with open(os.path.join(arguments.out, "scan_setup.svh"), "w") as file:
        file.write("// Generated by scripts/scan_shift.py from the traced chains\n")
        file.write(f"localparam int CHAINS = {width};\n")
        file.write(f"localparam int STRUCTURE_PROBLEMS = {len(problems)};\n")
        for name, values in (("CHAIN_TRACED", traced), ("CHAIN_LENGTH", lengths), ("CHAIN_INVERSIONS", inversions)):
            file.write(f"localparam int {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};\n")
        file.write(f"localparam int LONGEST = {max(lengths)};\n")
        file.write("logic [CHAINS-1:0] scan_in;\nwire [CHAINS-1:0] scan_out;\n")
        file.write(instance_text(top, clocks, resets))
    files = [os.path.abspath(os.path.join(arguments.out, "cells.v"))]
    files += [os.path.join(ROOT, path) for path in SRAM_MODELS]
    files += [os.path.abspath(path) for path in arguments.netlists]
    files += [f"+incdir+{os.path.abspath(arguments.out)}", os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]
    with open(os.path.join(arguments.out, "files.f"), "w") as file:
        file.write("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
