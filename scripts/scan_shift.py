#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : gate-level scan shift through every chain
# ============================================================================

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

# Ports held in shift mode. A slice inside the top gets its reset from a
# synchronizer that shifts with its chain, so only its scan_en is held there.
HELD = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "core_rst_n": 1, "fab_rst_n": 1}
HELD_IN_TOP = {"scan_en": 1}

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_MODELS = [
    os.path.join(PLATFORM, "verilog", "stdcell", name)
    for name in (
        "asap7sc7p5t_SEQ_RVT_TT_220101.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "asap7sc7p5t_AO_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v",
        "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    )
]
CELL_LIBERTY = [
    os.path.join(PLATFORM, "lib", "NLDM", name)
    for name in (
        "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
        "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
        "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
        "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
        "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    )
]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [os.path.join(REPOSITORY, "sim", name)
               for name in ("fakeram_256x128.v", "fakeram7_64x256.v", "fakeram7_256x32.v")]

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")

# Every flop output is delayed by one step of the testbench timescale. The
# netlists carry clock trees and clock gates of zero delay, so a flop whose
# clock arrives a few delta cycles early would otherwise race its neighbour.
FLOP_DELAY = 1
FLOP_SUFFIX = "_delayed"

SHIFT_PERIOD = 10000
CORE_PERIOD = 1176
FABRIC_PERIOD = 2500


# Findings collected before a check stops
failures = []


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def base_cell(name):
    match = FLAVOUR.match(name)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.latch = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_flop(self):
        return self.state is not None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"liberty {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            base = base_cell(match.group(1))
            if base not in wanted or base in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[base] = parse_cell(base, text[match.end():end])
    return cells


def parse_cell(base, body):
    cell = Cell(base)
    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
    if ff:
        cell.state = (ff.group(1), ff.group(2))
        for attribute in ("next_state", "clear", "preset"):
            found = re.search(r"\b" + attribute + r"\s*:\s*\"([^\"]*)\"", body[ff.end():])
            if found:
                setattr(cell, attribute, found.group(1))
    cell.latch = bool(re.search(r"\b(latch|statetable)\s*\(", body))
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        section = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", section)
        if not direction or match.group(1) in ("VDD", "VSS"):
            continue
        cell.pins[match.group(1)] = direction.group(1)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", section)
        if function and direction.group(1) == "output":
            cell.functions[match.group(1)] = function.group(1)
    return cell


# Liberty expression in three values (None is unknown)
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            other = parse_xor()
            value = 1 if 1 in (value, other) else (0 if value == 0 and other == 0 else None)
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            other = parse_and()
            value = None if None in (value, other) else value ^ other
        return value

    def parse_and():
        value = parse_unary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            other = parse_unary()
            value = 0 if 0 in (value, other) else (1 if value == 1 and other == 1 else None)
        return value

    def parse_unary():
        if peek() == "!":
            take()
            value = parse_unary()
            return None if value is None else 1 - value
        value = parse_primary()
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty expression {expression}")
            return value
        if token in ("0", "1"):
            return int(token)
        if token not in values:
            fail(f"Liberty expression {expression} names {token}, which has no value")
        return values[token]

    result = parse_or()
    if position != len(tokens):
        fail(f"unparsed Liberty expression {expression}")
    return result


# ----------------------------------------------------------------------------
# Verilog netlists and models
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = None
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.port_bits = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def net_text(net):
    return net + " " if net.startswith("\\") else net


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    with open(path) as stream:
        text = stream.read()
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]
    modules = {}
    index = 0
    count = len(tokens)

    def word(at):
        return tokens[at][0] if at < count else None

    def reference(at):
        name = word(at)
        if word(at + 1) == "[" and word(at + 3) == "]" and word(at + 2).isdigit():
            return f"{name}[{word(at + 2)}]", at + 4
        return name, at + 1

    while index < count:
        if word(index) != "module":
            fail(f"{path}: expected module, found {word(index)}")
        module = Module(word(index + 1), path)
        index += 2
        if word(index) == "(":
            while word(index) != ";":
                index += 1
        index += 1
        while word(index) != "endmodule":
            if index >= count:
                fail(f"{path}: module {module.name} has no endmodule")
            keyword = word(index)
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                msb = lsb = None
                if word(index) == "[":
                    msb, lsb = int(word(index + 1)), int(word(index + 3))
                    index += 5
                while word(index) != ";":
                    if word(index) != ",":
                        name = word(index)
                        if keyword != "wire":
                            module.ports.append((keyword, name, msb, lsb))
                            if msb is None:
                                module.port_bits[name] = keyword
                            else:
                                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                                    module.port_bits[f"{name}[{bit}]"] = keyword
                        if msb is not None:
                            module.widths[name] = (msb, lsb)
                    index += 1
                index += 1
            elif keyword == "assign":
                left, index = reference(index + 1)
                if word(index) != "=":
                    fail(f"{path}: unparsed assign to {left}")
                right, index = reference(index + 1)
                if word(index) != ";":
                    fail(f"{path}: unparsed assign to {left}")
                module.assigns.append((left, right))
                index += 1
            else:
                instance = Instance(keyword, word(index + 1), tokens[index][1])
                index += 2
                if word(index) != "(":
                    fail(f"{path}: unparsed statement at {keyword} {instance.name}")
                index += 1
                while word(index) != ")":
                    if word(index) == ",":
                        index += 1
                        continue
                    if word(index) != ".":
                        fail(f"{path}: unparsed connection of {instance.name}")
                    pin = word(index + 1)
                    index += 3
                    if word(index) == ")":
                        index += 1
                        continue
                    if word(index) == "{":
                        parts = []
                        index += 1
                        while word(index) != "}":
                            if word(index) == ",":
                                index += 1
                                continue
                            part, index = reference(index)
                            parts.append(part)
                        index += 1
                        for offset, part in enumerate(parts):
                            instance.pins[f"{pin}[{len(parts) - 1 - offset}]"] = part
                    else:
                        net, index = reference(index)
                        if net in module.widths:
                            msb, lsb = module.widths[net]
                            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                                instance.pins[f"{pin}[{bit}]"] = f"{net}[{bit}]"
                        else:
                            instance.pins[pin] = net
                    if word(index) != ")":
                        fail(f"{path}: unparsed connection {pin} of {instance.name}")
                    index += 1
                index += 1
                if word(index) != ";":
                    fail(f"{path}: unparsed statement after {instance.name}")
                instance.end = tokens[index][1] + 1
                module.instances.append(instance)
                index += 1
        modules[module.name] = module
        index += 1
    return modules, text


# Port order and directions of models
def read_model_ports(paths):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"simulation model {path} is missing")
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            order = []
            directions = {}
            widths = {}
            direction = None
            for piece in match.group(2).split(","):
                found = re.match(r"\s*(input|output|inout)?\s*(?:reg|wire|logic)?\s*(\[[^\]]*\])?\s*(\w+)\s*$", piece)
                if not found:
                    fail(f"{path}: unparsed port list of {match.group(1)}")
                if found.group(1):
                    direction = found.group(1)
                    directions[found.group(3)] = direction
                    widths[found.group(3)] = found.group(2)
                order.append(found.group(3))
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:reg|wire)?\s*(\[[^\]]*\])?\s*([\w\s,]+);", match.group(3)):
                for name in declaration.group(3).split(","):
                    directions[name.strip()] = declaration.group(1)
                    widths[name.strip()] = declaration.group(2)
            models[match.group(1)] = (order, directions, widths)
    return models


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# Drivers and loads of one module
class Design:
    def __init__(self, module, cells, blocks, held):
        self.module = module
        self.held = held
        self.cells = cells
        self.blocks = blocks
        self.macros = {name: directions for name, (_, directions, _) in read_model_ports(SRAM_MODELS).items()}
        self.drivers = {}
        self.loads = {}
        for bit, direction in module.port_bits.items():
            if direction == "input":
                self.drivers.setdefault(bit, []).append(("port", bit, None))
            else:
                self.loads.setdefault(bit, []).append(("port", bit, None))
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("assign", right, None))
            self.loads.setdefault(right, []).append(("assign", left, None))
        for instance in module.instances:
            for pin, net in instance.pins.items():
                direction = self.direction(instance, pin)
                if direction == "output":
                    self.drivers.setdefault(net, []).append(("cell", instance, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append(("cell", instance, pin))
                else:
                    fail(f"{module.name}: {instance.cell} {instance.name} has no pin {pin}")
        self.constants = {}

    def direction(self, instance, pin):
        if instance.cell in self.blocks:
            return self.blocks[instance.cell].port_bits.get(pin)
        if instance.cell in self.macros:
            return self.macros[instance.cell].get(pin.split("[")[0])
        base = base_cell(instance.cell)
        if base in self.cells:
            return self.cells[base].pins.get(pin)
        return None

    def name_clashes(self):
        nets = set(self.drivers) | set(self.loads)
        return [f"{instance.name} names both an instance and a net"
                for instance in self.module.instances if instance.name in nets]

    def multiple_drivers(self):
        found = []
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = []
                for kind, source, pin in drivers:
                    names.append(f"{source.cell} {source.name}/{pin}" if kind == "cell" else f"{kind} {source}")
                found.append(f"{net} has {len(drivers)} drivers: " + ", ".join(names))
        return found

    # Shift-mode value of a net
    def constant(self, net, depth=0):
        if net.startswith(("1'b", "1'B")):
            return int(net[3]) if net[3] in "01" else None
        if net in self.constants:
            return self.constants[net]
        value = None
        drivers = self.drivers.get(net, [])
        if len(drivers) == 1 and depth < 200:
            kind, source, pin = drivers[0]
            if kind == "port":
                value = self.held.get(source.split("[")[0])
            elif kind == "assign":
                value = self.constant(source, depth + 1)
            elif kind == "cell":
                cell = self.cells.get(base_cell(source.cell))
                if cell and not cell.is_flop() and not cell.latch and pin in cell.functions:
                    values = {name: self.constant(source.pins[name], depth + 1) if name in source.pins else None
                              for name in cell.inputs()}
                    value = evaluate(cell.functions[pin], values)
        self.constants[net] = value
        return value


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------



# Chain pin and inversion of a scan flop
def flop_inversion(design, instance):
    cell = design.cells[base_cell(instance.cell)]
    chain_pin = "SI" if "SI" in cell.pins else "D"
    values = {}
    for pin in cell.inputs():
        if pin in ("CLK", chain_pin):
            continue
        values[pin] = design.constant(instance.pins.get(pin, "1'bx"))
    for attribute in ("clear", "preset"):
        expression = getattr(cell, attribute)
        if expression and evaluate(expression, values) != 0:
            fail(f"{instance.name}: {attribute} is not held off in shift mode")
    states = []
    for bit in (0, 1):
        values[chain_pin] = bit
        state = evaluate(cell.next_state, values)
        if state is None:
            fail(f"{instance.name} ({instance.cell}) does not shift from {chain_pin}: "
                 f"{' '.join(f'{k}={v}' for k, v in values.items() if k != chain_pin)}")
        outputs = cell.outputs()
        if len(outputs) != 1:
            fail(f"{instance.cell} has {len(outputs)} outputs")
        states.append(evaluate(cell.functions[outputs[0]], {cell.state[0]: state, cell.state[1]: 1 - state}))
    if states[0] == states[1]:
        fail(f"{instance.name} holds a constant in shift mode")
    return chain_pin, states[0], cell.outputs()[0]


# Chain elements behind buffers, inverters and one gate
def scan_targets(design, net):
    targets = []
    front = [(net, 0, 0)]
    seen = set()
    while front:
        net, gates, inversion = front.pop()
        if (net, gates) in seen:
            continue
        seen.add((net, gates))
        for kind, load, pin in design.loads.get(net, []):
            if kind == "port":
                found = re.match(r"^scan_out\[(\d+)\]$", load)
                if found:
                    targets.append(("port", int(found.group(1)), None, inversion))
                continue
            if kind == "assign":
                front.append((load, gates, inversion))
                continue
            if load.cell in design.blocks:
                found = re.match(r"^scan_in\[(\d+)\]$", pin)
                if found:
                    targets.append(("block", load, int(found.group(1)), inversion))
                continue
            cell = design.cells.get(base_cell(load.cell))
            if cell is None or cell.latch:
                continue
            if cell.is_flop():
                chain_pin = "SI" if "SI" in cell.pins else "D"
                if pin == chain_pin:
                    targets.append(("flop", load, None, inversion))
                continue
            outputs = [name for name in cell.outputs() if name in load.pins]
            if len(outputs) != 1 or not cell.functions.get(outputs[0]):
                continue
            single = len(cell.inputs()) == 1
            if not single and gates > 0:
                continue
            values = {name: design.constant(load.pins[name]) if name in load.pins else None
                      for name in cell.inputs() if name != pin}
            results = []
            for bit in (0, 1):
                values[pin] = bit
                results.append(evaluate(cell.functions[outputs[0]], values))
            if None in results or results[0] == results[1]:
                continue
            front.append((load.pins[outputs[0]], gates + (0 if single else 1), inversion ^ results[0]))
    return targets


# Length and inversion of every chain
def trace_chains(design, block_chains):
    chains = {}
    on_chain = 0
    for bit, direction in sorted(design.module.port_bits.items()):
        found = re.match(r"^scan_in\[(\d+)\]$", bit)
        if not found or direction != "input":
            continue
        index = int(found.group(1))
        net = bit
        length = 0
        inversion = 0
        members = []
        while True:
            targets = scan_targets(design, net)
            if len(targets) != 1:
                described = ", ".join(f"{kind} {load if isinstance(load, int) else load.name}"
                                      for kind, load, _, _ in targets) or "nothing"
                fail(f"chain {index} forks or stops after {len(members)} elements (feeds {described})")
            kind, load, pin, path_inversion = targets[0]
            inversion ^= path_inversion
            if kind == "port":
                if load != index:
                    fail(f"chain {index} ends on scan_out[{load}]")
                break
            if kind == "block":
                block_length, block_inversion = block_chains[load.cell][pin]
                members.append(f"{load.name}/chain{pin}")
                length += block_length
                inversion ^= block_inversion
                net = load.pins.get(f"scan_out[{pin}]")
            else:
                chain_pin, flop_inverts, output = flop_inversion(design, load)
                members.append(load.name)
                length += 1
                on_chain += 1
                inversion ^= flop_inverts
                net = load.pins.get(output)
            if net is None:
                fail(f"chain {index} stops at an unconnected output of {members[-1]}")
            if len(members) > 100000:
                fail(f"chain {index} loops")
        chains[index] = (length, inversion, members)
    flops = sum(1 for instance in design.module.instances
                if base_cell(instance.cell) in design.cells and design.cells[base_cell(instance.cell)].is_flop())
    if on_chain != flops:
        fail(f"{design.module.name}: {flops} flops, {on_chain} on chains")
    return chains


def read_chain_file(path):
    if not os.path.isfile(path):
        fail(f"chain listing {path} is missing")
    chains = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^chain (\d+) (\d+)$", line)
            if found:
                chains[int(found.group(1))] = int(found.group(2))
            elif not line.startswith("  "):
                fail(f"{path}: unparsed line {line.rstrip()}")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# ----------------------------------------------------------------------------
# Simulation library and netlist copies
# ----------------------------------------------------------------------------

def load_cells(netlists):
    used = set()
    for modules in netlists:
        for module in modules.values():
            used.update(base_cell(instance.cell) for instance in module.instances)
    used.discard(None)
    cells = read_liberty(CELL_LIBERTY, used)
    for base in sorted(used - set(cells)):
        if not PHYSICAL_ONLY.match(base):
            fail(f"no Liberty cell for {base}")
    return cells


# Flavour aliases, delayed flops, empty fill cells
def write_cell_library(path, netlists, cells, source):
    models = read_model_ports(CELL_MODELS)
    defined = set()
    for modules in netlists:
        defined.update(modules)
    for sram in SRAM_MODELS:
        defined.update(read_model_ports([sram]))
    used = {}
    for modules in netlists:
        for module in modules.values():
            for instance in module.instances:
                used[instance.cell] = instance
    lines = [
        "// " + "=" * 76,
        f"// {os.path.basename(path)} : generated by {source}, do not edit",
        "// " + "=" * 76,
        "",
        "`timescale 1ps/1ps",
        "",
    ]
    for name in sorted(used):
        if name in defined:
            continue
        base = base_cell(name)
        if PHYSICAL_ONLY.match(name):
            lines += [f"module {name};", "endmodule", ""]
            continue
        if base is None:
            fail(f"no simulation model for {name}")
        model = f"{base}_ASAP7_75t_R"
        if model not in models:
            fail(f"no simulation model for {name} ({model} is not in the kit models)")
        order, directions, _ = models[model]
        flop = base in cells and cells[base].is_flop()
        if name == model and not flop:
            continue
        wrapper = name + FLOP_SUFFIX if flop else name
        lines.append(f"module {wrapper} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        if flop:
            delayed = [port for port in order if directions[port] == "output"]
            for port in delayed:
                lines.append(f"  wire {port}_undelayed;")
            connections = ", ".join(f".{port}({port}_undelayed)" if port in delayed else f".{port}({port})" for port in order)
            lines.append(f"  {model} model ({connections});")
            for port in delayed:
                lines.append(f"  assign #{FLOP_DELAY} {port} = {port}_undelayed;")
        else:
            lines.append(f"  {model} model ({', '.join(f'.{port}({port})' for port in order)});")
        lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Netlist copy with delayed flops and edits
def write_netlist_copy(path, modules, text, cells, source, edits=()):
    changes = []
    for module in modules.values():
        for instance in module.instances:
            base = base_cell(instance.cell)
            if base in cells and cells[base].is_flop():
                changes.append((instance.start, instance.start + len(instance.cell), instance.cell + FLOP_SUFFIX))
    changes += list(edits)
    changes.sort()
    pieces = [f"// generated by {source} from {modules[next(iter(modules))].path}, do not edit\n"]
    cursor = 0
    for start, end, replacement in changes:
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    with open(path, "w") as stream:
        stream.write("".join(pieces))


# Edit moving one pin to another net
def reconnect(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    found = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
    if not found:
        fail(f"{instance.name} has no pin {pin} to move")
    start = instance.start + found.start(1)
    return (start, instance.start + found.end(1), net_text(net) if net else "")


def run_tool(command, log, timeout, cwd):
    tool = shutil.which(command[0])
    if tool is None:
        fail(f"{command[0]} is not on the PATH")
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# Icarus 12 leaves the delayed nets of the kit models' timing checks
# undriven, so every flop reads X there. Version 13 is required.
def compile_and_run(folder, sources, top, timeout):
    if shutil.which("iverilog") is None:
        fail("iverilog is not on the PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    found = re.search(r"version (\d+)", version)
    if not found or int(found.group(1)) < 13:
        fail(f"Icarus 13 or later is needed, {shutil.which('iverilog')} is {found.group(0) if found else 'of no known version'}")
    binary = os.path.join(folder, f"{top}.vvp")
    seconds = run_tool(["iverilog", "-g2012", "-o", binary, "-s", top] + sources,
                       os.path.join(folder, f"{top}.compile.log"), timeout, folder)
    seconds += run_tool(["vvp", "-n", binary], os.path.join(folder, f"{top}.log"), timeout, folder)
    return seconds


def testbench_ports(module):
    lines = []
    connections = []
    for direction, name, msb, lsb in module.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
        connections.append(f"    .{name}({name})")
    return lines, connections


# ----------------------------------------------------------------------------
# Scan shift check
# ----------------------------------------------------------------------------

def shift_testbench(path, module, chains, cycles, clocks, source):
    ports, connections = testbench_ports(module)
    width = max(chains) + 1
    quiet = [name for direction, name, _, _ in module.ports
             if direction == "input" and name not in HELD and name != "scan_in" and name not in clocks]
    lines = [
        "// " + "=" * 76,
        f"// {os.path.basename(path)} : generated by {source}, do not edit",
        "// " + "=" * 76,
        "",
        "`timescale 1ps/1ps",
        "",
        "module scan_shift_tb;",
        "",
    ] + ports + [
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
    ]

    # The functional clocks keep running, so a clock mux that passes one of
    # them in shift mode spoils the pattern.
    shift_clock = "scan_clk" if "scan_clk" in clocks else "clk"
    functional = {name: period for name, period in clocks.items() if name != shift_clock}
    if functional:
        lines += ["", "  // Functional clocks"]
    for name, period in functional.items():
        lines += [f"  initial {name} = 1'b0;", f"  always #{period // 2} {name} = ~{name};"]
    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"pattern.txt\", pattern);",
        "    samples = $fopen(\"samples.txt\", \"w\");",
    ]
    for name in quiet:
        lines.append(f"    {name} = '0;")
    for name, value in HELD.items():
        if any(port[1] == name for port in module.ports):
            lines.append(f"    {name} = 1'b{value};")
    lines += [
        f"    {shift_clock} = 1'b0;",
        f"    #{SHIFT_PERIOD};",
        "",
        "    // Sample and drive at the falling edge",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      $fdisplay(samples, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD // 2} {shift_clock} = 1'b1;",
        f"      #{SHIFT_PERIOD // 2} {shift_clock} = 1'b0;",
        "    end",
        "    $fclose(samples);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Output stream against the delayed input
def compare_chain(pattern, samples, index, length, inversion):
    sent = [row[index] for row in pattern]
    seen = [row[index] for row in samples]
    positions = range(length, len(seen))

    def errors(delay, flip):
        count = 0
        for position in range(delay, len(seen)):
            expected = str(int(sent[position - delay]) ^ flip)
            if seen[position] != expected:
                count += 1
        return count

    missed = errors(length, inversion)
    found = None
    if missed:
        for delay in range(max(1, length - 64), min(len(seen) - 64, length + 64)):
            for flip in (0, 1):
                if errors(delay, flip) == 0:
                    found = (delay, flip)
    unknown = sum(1 for position in positions if seen[position] not in "01")
    return missed, unknown, len(positions), found


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift through every chain.")
    parser.add_argument("--level", required=True, choices=["tme_slice", "tme_top"])
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--netlist", help="netlist of the level (default BUILD/LEVEL/final.v)")
    parser.add_argument("--slice-netlist", help="slice netlist for the top (default BUILD/tme_slice/final.v)")
    parser.add_argument("--extra", type=int, default=300, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=4800, help="seconds per tool run")
    parser.add_argument("--fault", nargs="?", type=int, const=-1, metavar="CHAIN",
                        help="bypass one flop of a chain in the netlist copy; the check must then fail")
    options = parser.parse_args()

    # Tools run inside the build folder, so its path must not be relative.
    options.build = os.path.abspath(options.build)

    started = time.time()
    source = "scripts/scan_shift.py"
    level = options.level
    folder = os.path.join(options.build, level, "gatesim", "scan_shift" if options.fault is None else "scan_shift_fault")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "scan_shift.rpt")

    # Netlists
    netlist = options.netlist or os.path.join(options.build, level, "final.v")
    modules, text = read_netlist(netlist)
    if level not in modules:
        fail(f"{netlist} holds no module {level}")
    netlists = [(modules, text)]
    blocks = {}
    if level == "tme_top":
        slice_netlist = options.slice_netlist or os.path.join(options.build, "tme_slice", "final.v")
        slice_modules, slice_text = read_netlist(slice_netlist)
        if "tme_slice" not in slice_modules:
            fail(f"{slice_netlist} holds no module tme_slice")
        netlists.append((slice_modules, slice_text))
        blocks = {"tme_slice": slice_modules["tme_slice"]}
    cells = load_cells([entry[0] for entry in netlists])

    # Drivers
    designs = {}
    for name, module in list(blocks.items()) + [(level, modules[level])]:
        held = HELD if name == level else HELD_IN_TOP
        designs[name] = Design(module, cells, blocks if name == level else {}, held)
        for problem in designs[name].multiple_drivers() + designs[name].name_clashes():
            failures.append(f"{name}: {problem}")

    # Chains from the netlist structure
    block_chains = {}
    if level == "tme_top":
        traced = trace_chains(designs["tme_slice"], {})
        block_chains["tme_slice"] = {index: (length, inversion) for index, (length, inversion, _) in traced.items()}
        listed = read_chain_file(os.path.join(options.build, "tme_slice", "scan_chains.txt"))
        for index, (length, _, _) in traced.items():
            if listed.get(index) != length:
                failures.append(f"slice chain {index}: {length} flops in the netlist, {listed.get(index)} in scan_chains.txt")
    chains = trace_chains(designs[level], block_chains)
    listed = read_chain_file(os.path.join(options.build, level, "scan_chains.txt"))
    expected_ports = 4 if level == "tme_slice" else 20
    if sorted(chains) != list(range(expected_ports)):
        failures.append(f"chains {sorted(chains)} traced, {expected_ports} expected")
    if sorted(listed) != sorted(chains):
        failures.append(f"scan_chains.txt lists chains {sorted(listed)}, the netlist has {sorted(chains)}")
    for index, (length, inversion, members) in chains.items():
        flops_listed = sum(block_chains["tme_slice"][int(member.split("chain")[-1])][0]
                           if "/chain" in member else 1 for member in members)
        if index in listed and listed[index] != len(members):
            failures.append(f"chain {index}: {len(members)} elements in the netlist, {listed[index]} in scan_chains.txt")
        if flops_listed != length:
            failures.append(f"chain {index}: length {length} disagrees with its elements")

    # Fault: bypass the flop in the middle of one chain
    edits = {level: []}
    fault_chain = None
    if options.fault is not None:
        candidates = [index for index, (_, _, members) in chains.items()
                      if sum(1 for member in members if "/chain" not in member) > 4]
        fault_chain = options.fault if options.fault >= 0 else max(candidates)
        if fault_chain not in candidates:
            fail(f"--fault {fault_chain}: no chain of that index with its own flops")
        members = [member for member in chains[fault_chain][2] if "/chain" not in member]
        by_name = {instance.name: instance for instance in modules[level].instances}
        middle = len(members) // 2
        bypassed = by_name[members[middle]]
        follower = by_name[members[middle + 1]]
        pin, _, _ = flop_inversion(designs[level], bypassed)
        follower_pin, _, _ = flop_inversion(designs[level], follower)
        edits[level].append(reconnect(text, follower, follower_pin, bypassed.pins[pin]))
        print(f"FAULT chain {fault_chain}: {follower.name} shifts from the input of {bypassed.name}")

    # Simulation sources
    library = os.path.join(folder, "cells.v")
    write_cell_library(library, [entry[0] for entry in netlists], cells, source)
    sources = [library] + CELL_MODELS + [os.path.abspath(sram) for sram in SRAM_MODELS]
    for (copy_modules, copy_text) in netlists:
        name = next(iter(copy_modules))
        copy = os.path.join(folder, f"{name}.v")
        write_netlist_copy(copy, copy_modules, copy_text, cells, source, edits.get(name, []))
        sources.append(copy)

    # Pattern and testbench. A fault run shifts only as far as its broken
    # chain needs, which keeps it short.
    shifted = sorted(chains) if fault_chain is None else [fault_chain]
    longest = max(chains[index][0] for index in shifted)
    cycles = longest + options.extra
    width = max(chains) + 1
    generator = random.Random(2024)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    with open(os.path.join(folder, "pattern.txt"), "w") as stream:
        stream.write("\n".join(pattern) + "\n")
    clocks = {"clk": SHIFT_PERIOD} if level == "tme_slice" else \
        {"scan_clk": SHIFT_PERIOD, "core_clk": CORE_PERIOD, "fab_clk": FABRIC_PERIOD}
    testbench = os.path.join(folder, "scan_shift_tb.v")
    shift_testbench(testbench, modules[level], chains, cycles, clocks, source)
    sources.append(testbench)

    # Simulation
    samples_path = os.path.join(folder, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    seconds = compile_and_run(folder, [os.path.abspath(path) for path in sources], "scan_shift_tb", options.timeout)
    with open(os.path.join(folder, "scan_shift_tb.log")) as stream:
        if "SHIFT DONE" not in stream.read():
            fail("the simulation ended before the last shift")
    with open(samples_path) as stream:
        samples = [line.strip()[::-1] for line in stream]
    pattern_rows = [row[::-1] for row in pattern]
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} shifts")

    # Comparison
    lines = [f"level {level}, netlist {netlist}, {cycles} shifts" + (f", fault in chain {fault_chain}" if fault_chain is not None else "")]
    for index in sorted(chains):
        length, inversion, members = chains[index]
        if index not in shifted:
            lines.append(f"SKIP  chain {index:<3} {length:6d} flops  not compared in a fault run")
            continue
        missed, unknown, compared, found = compare_chain(pattern_rows, samples, index, length, inversion)
        polarity = "inverted" if inversion else "true"
        status = "PASS" if missed == 0 else "FAIL"
        detail = f"{missed} of {compared} bits wrong, {unknown} unknown"
        if missed and found:
            detail += f", matches a length of {found[0]} {'inverted' if found[1] else 'true'}"
        lines.append(f"{status}  chain {index:<3} {length:6d} flops  {polarity:8s}  {detail}")
        if missed:
            failures.append(f"chain {index}: {detail}")
    for problem in failures:
        if not problem.startswith("chain"):
            lines.append(f"FAIL  {problem}")
    lines.append(f"simulation {seconds:.0f} s, total {time.time() - started:.0f} s")
    lines.append("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        for problem in failures:
            print(f"FAIL  {problem}")
        print(f"FAIL  {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
