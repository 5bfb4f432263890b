#!/usr/bin/env python3
# Functional patch of a routed netlist onto spare cells, found and checked by random simulation
import argparse
import csv
import fnmatch
import hashlib
import heapq
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


# Liberty

GROUP_HEAD = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')


def liberty_groups(text, start):
    """Child groups of the group whose body opens at text[start], and the end of that body."""
    children = []
    depth = 0
    index = start
    length = len(text)
    while index < length:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return children, index + 1
        elif depth == 1 and (char.isalpha() or char == "_"):
            match = GROUP_HEAD.match(text, index)
            if match:
                _, end = liberty_groups(text, match.end() - 1)
                children.append((match.group(1), match.group(2).strip().strip('"'), match.end() - 1, end))
                index = end
                continue
            while index < length and (text[index].isalnum() or text[index] == "_"):
                index += 1
            continue
        elif char == '"':
            index = text.index('"', index + 1)
        index += 1
    raise Failure("unbalanced Liberty group")


def liberty_attribute(body, name):
    match = re.search(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', body, re.M)
    return match.group(1).strip() if match else None


def own_text(text, start, end, children):
    pieces = []
    cursor = start
    for _, _, child_start, child_end in children:
        pieces.append(text[cursor:child_start])
        cursor = child_end
    pieces.append(text[cursor:end])
    return "".join(pieces)


class CellType:
    def __init__(self, name, kind="comb"):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = {}
        self.state = {}
        self.enables = []
        self.clock_pins = []
        self.scan_inputs = []


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            children, end = liberty_groups(text, match.end() - 1)
            cell = CellType(name)
            if liberty_attribute(own_text(text, match.end(), end, children), "clock_gating_integrated_cell"):
                cell.kind = "gate"
            for kind, argument, child_start, child_end in children:
                child = text[child_start:child_end]
                if kind in ("pin", "bus"):
                    pin_children, _ = liberty_groups(text, child_start)
                    body = own_text(text, child_start, child_end, pin_children)
                    direction = liberty_attribute(body, "direction")
                    if kind == "bus":
                        cell.kind = "macro"
                    if direction == "input":
                        cell.inputs.append(argument)
                        if liberty_attribute(body, "clock") == "true" or liberty_attribute(body, "clock_gate_clock_pin") == "true":
                            cell.clock_pins.append(argument)
                        if liberty_attribute(body, "clock_gate_enable_pin") == "true" or \
                                liberty_attribute(body, "clock_gate_test_pin") == "true":
                            cell.enables.append(argument)
                    elif direction == "output":
                        cell.outputs[argument] = liberty_attribute(body, "function")
                elif kind == "test_cell":
                    test_children, _ = liberty_groups(text, child_start)
                    for test_kind, test_pin, test_start, test_end in test_children:
                        if test_kind == "pin" and liberty_attribute(text[test_start:test_end], "signal_type") == "test_scan_in":
                            cell.scan_inputs.append(test_pin)
                elif kind in ("ff", "latch") and not cell.state:
                    cell.kind = kind
                    cell.state = {
                        "names": [part.strip().strip('"') for part in argument.split(",")],
                        "next": liberty_attribute(child, "next_state") or liberty_attribute(child, "data_in"),
                        "clock": liberty_attribute(child, "clocked_on") or liberty_attribute(child, "enable"),
                        "clear": liberty_attribute(child, "clear"),
                        "preset": liberty_attribute(child, "preset"),
                    }
            if cell.kind == "comb" and not cell.outputs:
                cell.kind = "phys"
            if cell.kind == "comb" and any(function is None for function in cell.outputs.values()):
                raise Failure(f"{name}: an output without a function")
            cells[name] = cell
    return cells


# Liberty functions, evaluated on Python integers used as bit vectors

def expression_tokens(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    result = []
    for token in tokens:
        opens = token in ("(", "!") or re.match(r"\w", token)
        closes = result and (result[-1] in (")", "'") or re.match(r"\w", result[-1]))
        if opens and closes:
            result.append("&")
        result.append(token)
    return result


def parse_expression(text):
    tokens = expression_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position[0] != len(tokens):
        raise Failure(f"unparsed function {text}")
    return node


def python_of(node):
    if node[0] == "var":
        return f"v[{node[1]!r}]"
    if node[0] == "const":
        return "M" if node[1] else "0"
    if node[0] == "not":
        return f"(M ^ {python_of(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
    return f"({python_of(node[1])} {operator} {python_of(node[2])})"


def verilog_of(node, names):
    if node[0] == "var":
        return names[node[1]]
    if node[0] == "const":
        return "1'b1" if node[1] else "1'b0"
    if node[0] == "not":
        return f"~{verilog_of(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
    return f"({verilog_of(node[1], names)} {operator} {verilog_of(node[2], names)})"


_functions = {}


def function_of(text):
    if text not in _functions:
        _functions[text] = eval(f"lambda v, M: {python_of(parse_expression(text))}")
    return _functions[text]


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped, True))
        elif word is not None:
            tokens.append(("id", word, False))
        elif constant is not None:
            tokens.append(("const", constant, False))
        elif number is not None:
            tokens.append(("num", number, False))
        else:
            tokens.append(("sym", symbol, False))
    return tokens


class Cell:
    __slots__ = ("name", "master", "pins", "type")

    def __init__(self, name, master, pins=None, cell_type=None):
        self.name = name
        self.master = master
        self.pins = pins or {}
        self.type = cell_type


class Netlist:
    def __init__(self, path):
        self.path = str(path)
        self.ports = {}
        self.cells = {}
        self.escaped = set()
        self.aliases = []
        self.read()

    def read(self):
        tokens = verilog_tokens(Path(self.path).read_text())
        widths = {}
        index = 0

        def expect(value):
            nonlocal index
            if tokens[index][1] != value:
                raise Failure(f"{self.path}: expected {value} near {tokens[index][1]}")
            index += 1

        def bits():
            nonlocal index
            kind, value, escaped = tokens[index]
            if value == "{":
                index += 1
                parts = []
                while tokens[index][1] != "}":
                    parts.extend(bits())
                    if tokens[index][1] == ",":
                        index += 1
                index += 1
                return parts
            if kind == "const":
                index += 1
                binary = re.match(r"(\d+)'[bB]([01]+)$", value)
                if not binary:
                    raise Failure(f"{self.path}: constant {value} is not binary")
                return [f"1'b{bit}" for bit in binary.group(2).rjust(int(binary.group(1)), "0")]
            if kind != "id":
                raise Failure(f"{self.path}: unexpected {value}")
            index += 1
            if escaped:
                self.escaped.add(value)
            if tokens[index][1] == "[":
                high = int(tokens[index + 1][1])
                if tokens[index + 2][1] == ":":
                    low = int(tokens[index + 3][1])
                    index += 5
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                index += 3
                return [f"{value}[{high}]"]
            if value in widths:
                high, low = widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        while index < len(tokens):
            kind, value, _ = tokens[index]
            if value == "module":
                while tokens[index][1] != ";":
                    index += 1
                index += 1
            elif value == "endmodule":
                index += 1
            elif value in ("input", "output", "inout", "wire"):
                index += 1
                bounds = None
                if tokens[index][1] == "[":
                    bounds = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                    index += 5
                while True:
                    name, escaped = tokens[index][1], tokens[index][2]
                    if escaped:
                        self.escaped.add(name)
                    index += 1
                    if bounds:
                        widths[name] = bounds
                    if value != "wire":
                        if bounds:
                            high, low = bounds
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                self.ports[f"{name}[{bit}]"] = value
                        else:
                            self.ports[name] = value
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                index += 1
                left = bits()
                expect("=")
                right = bits()
                expect(";")
                self.aliases.extend(zip(left, right))
            elif kind == "id":
                master = value
                name, escaped = tokens[index + 1][1], tokens[index + 1][2]
                if escaped:
                    self.escaped.add(name)
                index += 2
                cell = Cell(name, master)
                expect("(")
                while tokens[index][1] != ")":
                    expect(".")
                    pin = tokens[index][1]
                    index += 1
                    expect("(")
                    connected = [] if tokens[index][1] == ")" else bits()
                    expect(")")
                    if len(connected) == 1:
                        cell.pins[pin] = connected[0]
                    else:
                        for offset, bit in enumerate(connected):
                            cell.pins[f"{pin}[{len(connected) - 1 - offset}]"] = bit
                    if tokens[index][1] == ",":
                        index += 1
                expect(")")
                expect(";")
                self.cells[name] = cell
            else:
                raise Failure(f"{self.path}: unexpected {value}")


def macro_type(cell):
    cell_type = CellType(cell.master, "macro")
    for pin in cell.pins:
        base = pin.split("[")[0]
        if base.startswith("dout"):
            cell_type.outputs[pin] = None
        elif base.startswith("clk"):
            cell_type.clock_pins.append(pin)
            cell_type.inputs.append(pin)
        else:
            cell_type.inputs.append(pin)
    return cell_type


# Simulation model

SPARE_PREFIX = "spare_"
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_")


class Patterns:
    """Shared random values by name. Half the patterns are uniform. In a quarter every value is 1
    with a probability of 1/16 and in the last quarter 15/16, so that decodes of small and large
    values fire too."""

    def __init__(self, count, seed):
        self.count = count
        self.mask = (1 << count) - 1
        self.seed = seed
        self.cache = {}

    def variable(self, key):
        if key not in self.cache:
            generator = random.Random(hashlib.sha256(f"{self.seed}:{key}".encode()).digest())
            quarter = self.count // 4
            uniform = generator.getrandbits(self.count - 2 * quarter)
            sparse = generator.getrandbits(quarter)
            dense = generator.getrandbits(quarter)
            for _ in range(3):
                sparse &= generator.getrandbits(quarter)
                dense |= generator.getrandbits(quarter)
            self.cache[key] = uniform | (sparse << (self.count - 2 * quarter)) | (dense << (self.count - quarter))
        return self.cache[key]


class Model:
    """A flat netlist with drivers, loads, registers, clock gates and macros."""

    def __init__(self, path, library_paths, holds, ignored_outputs, register_names=None):
        self.netlist = Netlist(path)
        wanted = {cell.master for cell in self.netlist.cells.values()}
        self.library = read_liberty(library_paths, wanted)
        self.holds = holds
        self.ignored_outputs = ignored_outputs
        self.register_names = dict(register_names or {})
        for cell in self.netlist.cells.values():
            cell_type = self.library.get(cell.master)
            if cell_type is None and PHYSICAL.match(cell.master):
                cell_type = CellType(cell.master, "phys")
            elif cell_type is None or cell_type.kind == "macro":
                if cell.master.startswith("sky130_fd_sc_hd__"):
                    raise Failure(f"no Liberty cell {cell.master}")
                cell_type = macro_type(cell)
            cell.type = cell_type
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.macros = {}
        comb = []
        for cell in self.netlist.cells.values():
            kind = cell.type.kind
            if kind == "phys":
                continue
            for pin, net in cell.pins.items():
                if net is None:
                    continue
                if pin in cell.type.outputs:
                    if net in self.driver:
                        raise Failure(f"{self.netlist.path}: net {net} has two drivers")
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))
            if kind in ("ff", "latch"):
                self.registers[cell.name] = cell
            elif kind == "gate":
                self.gates[cell.name] = cell
            elif kind == "macro":
                self.macros[cell.name] = cell
            else:
                comb.append(cell)
        for left, right in self.netlist.aliases:
            self.driver.setdefault(left, ("=", right))
            self.loads[right].append(("=", left))
        self.spares = self.unused_spares()
        for name in self.spares:
            self.registers.pop(name, None)
        for name in list(self.registers):
            if name.startswith(SPARE_PREFIX) and name not in self.register_names:
                raise Failure(f"spare flop {name} is in use, but the spare map names no register for it")
        self.outputs = [port for port, direction in self.netlist.ports.items() if direction == "output"
                        and not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.ignored_outputs)]
        self.scan_outputs = [port for port, direction in self.netlist.ports.items() if direction == "output"
                             and port not in self.outputs]
        self.inputs = [port for port, direction in self.netlist.ports.items() if direction == "input"]
        self.order(comb)
        self.points_of = None
        self.levels = None

    def unused_spares(self):
        """Spare cells whose inputs are all tied, apart from a flop's clock."""
        cells = self.netlist.cells
        unused = set()
        for name, cell in cells.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            tied = True
            for pin in cell.type.inputs:
                if pin in cell.type.clock_pins:
                    continue
                driver = self.driver.get(cell.pins.get(pin))
                if driver is None or driver[0] == "=" or cells[driver[0]].master != "sky130_fd_sc_hd__conb_1":
                    tied = False
            if tied:
                unused.add(name)
        return unused

    def order(self, comb):
        cells = self.netlist.cells
        pending = {}
        consumers = defaultdict(list)
        ready = []
        for cell in comb:
            count = 0
            for pin in cell.type.inputs:
                driver = self.driver.get(cell.pins.get(pin))
                if driver and driver[0] != "=" and cells[driver[0]].type.kind == "comb":
                    count += 1
                    consumers[driver[0]].append(cell.name)
            pending[cell.name] = count
            if count == 0:
                ready.append(cell.name)
        sequence = []
        while ready:
            name = ready.pop()
            sequence.append(name)
            for consumer in consumers[name]:
                pending[consumer] -= 1
                if pending[consumer] == 0:
                    ready.append(consumer)
        if len(sequence) != len(comb):
            raise Failure(f"{self.netlist.path}: combinational loop")
        self.sequence = [cells[name] for name in sequence]
        self.level = {name: position for position, name in enumerate(sequence)}

    def clock_source(self, net, depth=0):
        """The clock gate or port behind a clock net, through buffers and inverters."""
        if net in self.netlist.ports:
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return ("none", net)
        if driver[0] == "=":
            return self.clock_source(driver[1], depth + 1)
        cell = self.netlist.cells[driver[0]]
        if cell.type.kind == "gate":
            return ("gate", cell.name)
        if cell.type.kind == "comb" and len(cell.type.inputs) == 1:
            return self.clock_source(cell.pins[cell.type.inputs[0]], depth + 1)
        return ("cell", cell.name)

    def register_clock(self, name):
        cell = self.netlist.cells[name]
        return self.clock_source(cell.pins.get(cell.type.state["clock"].strip("!() ")))

    def domain(self, name):
        """A register's clock port and clock gate."""
        source = self.register_clock(name)
        gate = None
        if source[0] == "gate":
            gate = source[1]
            gate_cell = self.netlist.cells[gate]
            source = self.clock_source(gate_cell.pins.get(gate_cell.type.clock_pins[0]))
        return source[1], gate

    def depth(self):
        """Levels of logic behind each net since a register, port or macro."""
        if getattr(self, "levels", None) is None:
            levels = {}
            for cell in self.sequence:
                level = 1 + max((levels.get(cell.pins.get(pin), 0) for pin in cell.type.inputs), default=0)
                for pin in cell.type.outputs:
                    if cell.pins.get(pin) is not None:
                        levels[cell.pins[pin]] = level
            self.levels = levels
        return self.levels

    def pair_name(self, name):
        return self.register_names.get(name, name)

    def output_net(self, name):
        cell = self.netlist.cells[name]
        for pin, function in cell.type.outputs.items():
            if function == cell.type.state["names"][0] and cell.pins.get(pin):
                return cell.pins[pin]
        return None


class Assignment:
    """One pattern with given leaf values, the rest 0."""

    count = 1
    mask = 1

    def __init__(self, values):
        self.values = values

    def variable(self, key):
        return self.values.get(key, 0)


def simulate(model, patterns, driven=None):
    """Signatures of every net; driven gives nets that a patch drives and that have no cell yet."""
    mask = patterns.mask
    value = {"1'b0": 0, "1'b1": mask}
    for port in model.inputs:
        if port in model.holds:
            value[port] = mask if model.holds[port] else 0
        else:
            value[port] = patterns.variable(f"port:{port}")
    for name, cell in model.registers.items():
        names = cell.type.state["names"]
        signature = patterns.variable(f"register:{model.pair_name(name)}")
        for pin, function in cell.type.outputs.items():
            net = cell.pins.get(pin)
            if net is None:
                continue
            if function == names[0]:
                value[net] = signature
            elif function == names[1]:
                value[net] = mask ^ signature
            else:
                raise Failure(f"{cell.master}: output {pin} is {function}")
    for name, cell in model.macros.items():
        for pin in cell.type.outputs:
            net = cell.pins.get(pin)
            if net:
                value[net] = patterns.variable(f"macro:{name}/{pin}")
    if driven:
        value.update(driven)
    for cell in model.sequence:
        inputs = {pin: value.get(cell.pins.get(pin), 0) for pin in cell.type.inputs}
        for pin, function in cell.type.outputs.items():
            net = cell.pins.get(pin)
            if net is not None and not (driven and net in driven):
                value[net] = function_of(function)(inputs, mask) & mask
    resolve_aliases(model, value)
    return value


def resolve_aliases(model, value):
    for _ in range(4):
        for left, right in model.netlist.aliases:
            if right in value:
                value[left] = value[right]


def point_list(model):
    """Comparison points as (name, kind, cell, pin), and the points that read each net."""
    result = []
    for name, cell in model.gates.items():
        result.append((f"gate {name}", "gate", name, None))
    for name in model.registers:
        result.append((f"register {model.pair_name(name)}", "register", name, None))
    for port in model.outputs:
        result.append((f"output {port}", "output", port, None))
    for name, cell in model.macros.items():
        for pin in cell.type.inputs:
            if pin not in cell.type.clock_pins:
                result.append((f"macro {name}/{pin}", "macro", name, pin))
    # Scan data pins and scan outputs are frozen: the held scan enable hides them from the
    # comparison, but the chains must shift as before.
    for name, cell in model.registers.items():
        for pin in cell.type.scan_inputs:
            result.append((f"scan {model.pair_name(name)}/{pin}", "scan", name, pin))
    for port in model.scan_outputs:
        result.append((f"scan output {port}", "output", port, None))
    readers = defaultdict(list)
    for position, (point, kind, name, pin) in enumerate(result):
        for net in point_nets_of(model, kind, name, pin):
            if net is not None:
                readers[net].append(position)
    return result, readers


def point_nets_of(model, kind, name, pin):
    cells = model.netlist.cells
    if kind == "output":
        return [name]
    if kind in ("macro", "scan"):
        return [cells[name].pins.get(pin)]
    cell = cells[name]
    if kind == "gate":
        return [cell.pins.get(enable) for enable in cell.type.enables]
    nets = [cell.pins.get(input_pin) for input_pin in cell.type.inputs if input_pin not in cell.type.clock_pins]
    return nets + gate_enable_nets(model, name)


def comparison_points(model, value, patterns, subset=None):
    """Effective next state of each register (its gate, clear and preset folded in), gate enables,
    outputs and macro inputs."""
    mask = patterns.mask
    cells = model.netlist.cells
    if getattr(model, "points_of", None) is None:
        model.points_of = point_list(model)
    entries = model.points_of[0] if subset is None else [model.points_of[0][position] for position in subset]
    result = {}
    for point, kind, name, pin in entries:
        if kind == "output":
            result[point] = value.get(name, 0)
        elif kind in ("macro", "scan"):
            result[point] = value.get(cells[name].pins.get(pin), 0)
        elif kind == "gate":
            result[point] = gate_enable(cells[name], value)
        else:
            cell = cells[name]
            state = cell.type.state
            pins = {cell_pin: value.get(net, 0) for cell_pin, net in cell.pins.items()}
            current = patterns.variable(f"register:{model.pair_name(name)}")
            following = function_of(state["next"])(pins, mask) & mask
            source = model.register_clock(name)
            if source[0] == "gate":
                enable = gate_enable(cells[source[1]], value)
                following = (enable & following) | (enable ^ mask) & current
            if state["clear"]:
                following &= mask ^ function_of(state["clear"])(pins, mask)
            if state["preset"]:
                following |= function_of(state["preset"])(pins, mask) & mask
            result[point] = following
    return result


def gate_enable(cell, value):
    enable = 0
    for pin in cell.type.enables:
        enable |= value.get(cell.pins.get(pin), 0)
    return enable


class Overlay:
    """New signatures over a dictionary of old ones."""

    def __init__(self, under, over):
        self.under = under
        self.over = over

    def get(self, key, default=0):
        if key in self.over:
            return self.over[key]
        return self.under.get(key, default)


def differences(base_points, patched_points, base_model=None):
    changed = []
    for point, signature in patched_points.items():
        if point.startswith("scan "):
            continue
        if point not in base_points:
            if point.startswith("register "):
                continue
            raise Failure(f"{point} has no partner in the netlist being patched")
        if base_points[point] != signature:
            changed.append(point)
    return sorted(changed)


def structural_constants(model):
    """Nets that are constant whatever the free inputs, under the held inputs."""
    known = {"1'b0": 0, "1'b1": 1}
    known.update(model.holds)
    for cell in model.sequence:
        nets = [cell.pins.get(pin) for pin in cell.type.inputs]
        free = [pin for pin, net in zip(cell.type.inputs, nets) if net not in known]
        if len(free) > 6:
            continue
        for pin, function in cell.type.outputs.items():
            net = cell.pins.get(pin)
            if net is None:
                continue
            results = set()
            for combination in range(1 << len(free)):
                values = {input_pin: known.get(input_net, 0) for input_pin, input_net in zip(cell.type.inputs, nets)}
                for position, free_pin in enumerate(free):
                    values[free_pin] = (combination >> position) & 1
                results.add(function_of(function)(values, 1) & 1)
                if len(results) > 1:
                    break
            if len(results) == 1:
                known[net] = results.pop()
    return known


def weak(signature, patterns):
    ones = bin(signature).count("1")
    return ones < 16 or ones > patterns.count - 16


# Rectification

class Patcher:
    def __init__(self, base, patched, patterns, log):
        self.base = base
        self.patched = patched
        self.patterns = patterns
        self.mask = patterns.mask
        self.log = log
        self.driven = {}
        self.outputs = {}
        self.realized = {}
        self.moves = []
        self.pin_patches = []
        self.patched_values = simulate(patched, patterns)
        self.patched_points = comparison_points(patched, self.patched_values, patterns)
        self.patched_constants = structural_constants(patched)
        self.refresh()
        self.frozen = {point: signature for point, signature in self.points.items() if point.startswith("scan ")}
        self.matches = self.match_nets()
        self.confirmed = {}
        self.proof_work = None
        self.rejected = []
        self.proved = 0
        self.unproved = 0
        self.difference_proofs = 0

    def refresh(self):
        self.values = simulate(self.base, self.patterns, self.driven)
        self.points = comparison_points(self.base, self.values, self.patterns)
        return differences(self.points, self.patched_points)

    def match_nets(self):
        """Candidate images of each patched net in the base, best first: {net: [(base net, inverted)]}.
        Weak signatures match only a net of the same name, so that a wide decode is never cut at a
        constant."""
        base = self.base
        spare_nets = {net for name in base.spares for net in base.netlist.cells[name].pins.values() if net}
        index = {}
        for net, signature in self.values.items():
            if net not in spare_nets and not net.startswith("1'b"):
                index.setdefault(signature, []).append(net)
        matches = {}
        for net, signature in self.patched_values.items():
            if net in self.patched_constants:
                matches[net] = [(f"1'b{self.patched_constants[net]}", False)]
            elif weak(signature, self.patterns):
                if self.values.get(net) == signature:
                    matches[net] = [(net, False)]
            else:
                found = []
                for wanted, inverted in ((signature, False), (self.mask ^ signature, True)):
                    found.extend((candidate, inverted) for candidate in self.ranked(index.get(wanted, ()), net))
                if found:
                    matches[net] = found
        return matches

    def ranked(self, candidates, name):
        cells = self.base.netlist.cells

        def rank(net):
            driver = self.base.driver.get(net)
            kind = 2
            if net in self.base.netlist.ports:
                kind = 0
            elif driver and driver[0] != "=":
                kind = 0 if cells[driver[0]].type.kind in ("ff", "latch", "macro") else 1
            return (net != name, kind, len(self.base.loads.get(net, ())), net)

        return sorted(candidates, key=rank)

    def image(self, net):
        """The confirmed image of a patched net. Equal signatures only nominate a candidate: it must
        also read the same registers, ports and macro pins, and where those are few the two cones
        are proved equal on every input value."""
        if net in self.realized:
            return (self.realized[net], False)
        if net in self.confirmed:
            return self.confirmed[net]
        result = None
        for candidate, inverted in self.matches.get(net, ()):
            if candidate.startswith("1'b"):
                result = (candidate, inverted)
                break
            if self.root_net(candidate) in self.base.netlist.ports:
                candidate = self.port_buffer(candidate)
                if candidate is None:
                    continue
            verdict = self.confirm(net, candidate, inverted)
            if verdict:
                result = (candidate, inverted)
                break
        self.confirmed[net] = result
        return result

    def root_net(self, net):
        for _ in range(64):
            driver = self.base.driver.get(net)
            if driver is None or driver[0] != "=":
                return net
            net = driver[1]
        raise Failure(f"alias loop at {net}")

    def on_input_port(self, net):
        return self.base.netlist.ports.get(self.root_net(net)) == "input"

    def port_buffer(self, net):
        """The net behind the buffer of a port: the buffer's output for an input port and its input
        for an output port. A new load never goes on the port's own net, because it would meet the
        pin with no buffer or pad between."""
        root = self.root_net(net)
        if self.base.netlist.ports.get(root) != "input":
            driver = self.base.driver.get(root)
            if driver is None or driver[0] == "=":
                return None
            cell = self.base.netlist.cells[driver[0]]
            if repeater_polarity(cell) is not False:
                return None
            source = cell.pins.get(cell.type.inputs[0])
            return None if source is None or self.root_net(source) in self.base.netlist.ports else source
        stack = [root]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell_name, pin in sorted(self.base.loads.get(current, ())):
                if cell_name == "=":
                    stack.append(pin)
                    continue
                cell = self.base.netlist.cells[cell_name]
                if cell_name in self.base.spares or repeater_polarity(cell) is not False:
                    continue
                out = cell.pins.get(next(iter(cell.type.outputs)))
                if out is not None and not self.on_input_port(out):
                    return out
        return None

    def confirm(self, net, candidate, inverted):
        wanted = cone_leaves(self.patched, net)
        found = cone_leaves(self.base, candidate)
        if wanted is None or found is None:
            self.unproved += 1
            return candidate == net
        if wanted[0] != found[0]:
            self.rejected.append((net, candidate, "support"))
            return False
        leaves = sorted(wanted[0])
        if len(leaves) > PROOF_LEAVES:
            verdict = prove_by_sat(self.patched, net, wanted[1], self.base, candidate, found[1], inverted, leaves,
                                   self.proof_work)
            if verdict is None:
                self.unproved += 1
                return True
            if not verdict:
                self.rejected.append((net, candidate, "proof"))
                return False
            self.proved += 1
            return True
        values = exhaustive(leaves)
        mask = (1 << (1 << len(leaves))) - 1
        left = evaluate_cone(self.patched, net, wanted[1], values, mask)
        right = evaluate_cone(self.base, candidate, found[1], values, mask)
        if left != (right ^ mask if inverted else right):
            self.rejected.append((net, candidate, "proof"))
            return False
        self.proved += 1
        return True

    def cone(self, net):
        """Unmatched patched gates behind a net, and the nets with an image that bound them."""
        cells = self.patched.netlist.cells
        gates = []
        cuts = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if current != net and self.image(current) is not None:
                cuts.add(current)
                continue
            driver = self.patched.driver.get(current)
            if driver is not None and driver[0] == "=":
                stack.append(driver[1])
                continue
            if driver is None or cells[driver[0]].type.kind != "comb":
                if self.image(current) is None:
                    raise Failure(f"patched net {current} has no image in the netlist being patched")
                cuts.add(current)
                continue
            cell = cells[driver[0]]
            gates.append(cell.name)
            stack.extend(cell.pins.get(pin) for pin in cell.type.inputs)
        return gates, cuts

    def region(self, changed):
        """Patched nets without an image in the fan-in of the changed points."""
        cells = self.patched.netlist.cells
        found = set()
        stack = [net for _, kind, name, pin in self.patched.points_of[0] if _ in changed
                 for net in point_nets_of(self.patched, kind, name, pin)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if self.image(net) is not None:
                continue
            driver = self.patched.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "=":
                stack.append(driver[1])
                continue
            cell = cells[driver[0]]
            if cell.type.kind != "comb":
                continue
            found.add(net)
            stack.extend(cell.pins.get(pin) for pin in cell.type.inputs)
        return found

    def support(self, net, region):
        cells = self.patched.netlist.cells
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in region:
                found.add(current)
                continue
            driver = self.patched.driver[current]
            if driver[0] == "=":
                stack.append(driver[1])
                continue
            cell = cells[driver[0]]
            stack.extend(cell.pins.get(pin) for pin in cell.type.inputs)
        return found

    def repeater_tree(self, net):
        """Load pins behind a base net, through buffers and inverters:
        [(cell, pin, inverted, repeater output or None, net of the pin)]."""
        cells = self.base.netlist.cells
        result = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell_name, pin in self.base.loads.get(current, ()):
                if cell_name == "=":
                    continue
                cell = cells[cell_name]
                polarity = repeater_polarity(cell)
                out = cell.pins.get(next(iter(cell.type.outputs))) if polarity is not None else None
                result.append((cell_name, pin, inverted, out, current))
                if out is not None:
                    stack.append((out, inverted ^ polarity))
        return result

    def score(self, new_points, changed):
        fixed = 0
        broken = set()
        for point, signature in new_points.items():
            if point in self.frozen:
                if signature != self.frozen[point]:
                    broken.add(point)
                continue
            wanted = self.patched_points.get(point)
            if wanted is None:
                continue
            good = signature == wanted
            if point in changed and good:
                fixed += 1
            elif point not in changed and not good:
                broken.add(point)
        return fixed, broken

    def reach(self, cell_name, pin):
        """Comparison points that a cell input pin reaches within the cycle."""
        base = self.base
        cells = base.netlist.cells
        entries, readers = base.points_of
        found = set()
        if cell_name not in base.level:
            net = cells[cell_name].pins.get(pin)
            return {entries[position][0] for position in readers.get(net, ()) if entries[position][2] == cell_name}
        stack = [cell_name]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            cell = cells[name]
            for out in cell.type.outputs:
                net = cell.pins.get(out)
                if net is None:
                    continue
                found.update(entries[position][0] for position in readers.get(net, ()))
                stack.extend(load for load, _ in base.loads.get(net, ()) if load in base.level)
        return found

    def points_with(self, pin_signatures):
        """The comparison points that change when some cell input pins take new signatures."""
        base = self.base
        cells = base.netlist.cells
        new_values = {}
        overlay = Overlay(self.values, new_values)
        comb = {key: signature for key, signature in pin_signatures.items() if key[0] in base.level}
        heap = [(base.level[name], name) for name in {key[0] for key in comb}]
        heapq.heapify(heap)
        queued = {name for _, name in heap}
        while heap:
            _, name = heapq.heappop(heap)
            cell = cells[name]
            inputs = {pin: comb.get((name, pin), overlay.get(cell.pins.get(pin))) for pin in cell.type.inputs}
            for pin, function in cell.type.outputs.items():
                net = cell.pins.get(pin)
                if net is None:
                    continue
                signature = function_of(function)(inputs, self.mask) & self.mask
                if signature != overlay.get(net):
                    new_values[net] = signature
                    for load, _ in base.loads.get(net, ()):
                        if load in base.level and load not in queued:
                            queued.add(load)
                            heapq.heappush(heap, (base.level[load], load))
        entries, readers = base.points_of
        subset = set()
        for net in new_values:
            subset.update(readers.get(net, ()))
        saved = {}
        for key, signature in pin_signatures.items():
            if key in comb:
                continue
            cell_name, pin = key
            saved[key] = cells[cell_name].pins.get(pin)
            cells[cell_name].pins[pin] = f"@{cell_name}/{pin}"
            new_values[cells[cell_name].pins[pin]] = signature
            for position in readers.get(saved[key], ()):
                if entries[position][2] == cell_name:
                    subset.add(position)
        try:
            return comparison_points(base, overlay, self.patterns, sorted(subset))
        finally:
            for (cell_name, pin), net in saved.items():
                cells[cell_name].pins[pin] = net

    def try_move(self, tree, signature, changed):
        """The load pins to move for the most fixed points and none broken, or None. Pins that
        reach a broken point are dropped until none is broken."""
        terminals = [(cell, pin, inverted) for cell, pin, inverted, out, _ in tree if out is None]

        def trial(pins):
            overrides = {(cell, pin): signature ^ (self.mask if inverted else 0) for cell, pin, inverted in pins}
            return self.score(self.points_with(overrides), changed)

        reach = {}
        for _ in range(8):
            if not terminals:
                return None
            fixed, broken = trial(terminals)
            if fixed == 0:
                return None
            if not broken:
                return fixed, terminals
            for terminal in terminals:
                if terminal not in reach:
                    reach[terminal] = self.reach(terminal[0], terminal[1])
            terminals = [terminal for terminal in terminals if not reach[terminal] & broken]
        return None

    def substitute(self):
        """Greedy single-net substitutions: loads of a base net move to a new net."""
        cells = self.patched.netlist.cells
        for _ in range(64):
            changed = set(self.refresh())
            if not changed:
                return
            region = self.region(changed)
            fanins = set()
            for net in region:
                driver = self.patched.driver[net]
                if driver[0] == "=":
                    continue
                cell = cells[driver[0]]
                for pin in cell.type.inputs:
                    source = cell.pins.get(pin)
                    image = self.image(source)
                    if source not in region and image is not None and not image[0].startswith("1'b"):
                        fanins.add(source)
            supports = {net: self.support(net, region) for net in region}
            self.log(f"substitution: {len(changed)} points differ, {len(region)} new nets, {len(fanins)} fan-in nets")
            best = None
            for fanin in sorted(fanins):
                base_net, inverted = self.image(fanin)
                tree = self.repeater_tree(base_net)
                for target in sorted(net for net in region if fanin in supports[net]):
                    signature = self.patched_values[target] ^ (self.mask if inverted else 0)
                    choice = self.try_move(tree, signature, changed)
                    if choice is None:
                        continue
                    fixed, pins = choice
                    gates, _ = self.cone(target)
                    key = (fixed, -len(gates), -len(pins))
                    if best is None or key > best[0]:
                        best = (key, base_net, inverted, target, pins, tree)
            if best is None:
                return
            (fixed, _, _), base_net, inverted, target, pins, tree = best
            kept = self.frozen_terminals(tree, pins)
            pins, restored = collapse(tree, pins, base_net, kept)
            self.log(f"substitution: {len(pins)} loads of {base_net} move to {target}"
                     f"{' (inverted)' if inverted else ''}, which fixes {fixed} points")
            for cell_name, pin, pin_inverted in pins:
                self.move(cell_name, pin, self.new_output(target, inverted ^ pin_inverted))
            for cell_name, pin in restored:
                self.move(cell_name, pin, base_net)
                self.log(f"substitution: {cell_name}/{pin} stays on {base_net}, as its repeater moves")
        raise Failure("substitution does not converge")

    def frozen_terminals(self, tree, pins):
        """Load pins left behind because they reach a frozen point, and that carry the root's own
        polarity, so that they can go back onto the root when their repeater moves."""
        chosen = {(cell, pin) for cell, pin, _ in pins}
        kept = set()
        for cell, pin, inverted, out, _ in tree:
            if out is None and not inverted and (cell, pin) not in chosen and \
                    any(point.startswith("scan ") for point in self.reach(cell, pin)):
                kept.add((cell, pin))
        return kept

    def new_output(self, target, inverted):
        key = (target, inverted)
        if key not in self.outputs:
            stem = re.sub(r"[^\w.]", "_", target).strip("_")
            name = f"eco_{stem}{'_n' if inverted else ''}"
            while name in self.base.driver or name in self.base.loads or name in self.driven:
                name += "_"
            self.outputs[key] = name
            self.driven[name] = self.patched_values[target] ^ (self.mask if inverted else 0)
            if not inverted:
                self.realized[target] = name
        return self.outputs[key]

    def move(self, cell_name, pin, destination):
        cell = self.base.netlist.cells[cell_name]
        old = cell.pins[pin]
        self.base.loads[old].remove((cell_name, pin))
        cell.pins[pin] = destination
        self.base.loads[destination].append((cell_name, pin))
        self.moves.append({"instance": cell_name, "pin": pin, "from": old, "to": destination})

    def pin_patch(self, point):
        """A changed point left after substitution takes the patched net, rebuilt from matched nets."""
        kind, name = point.split(" ", 1)
        cells = self.patched.netlist.cells
        if kind == "register":
            cell = cells[name]
            if cell.type.state["next"].replace(" ", "").strip("()") != "D":
                raise Failure(f"register {name}: next state {cell.type.state['next']} is not a plain D")
            if self.base.domain(name) != self.patched.domain(name):
                raise Failure(f"register {name} changes its clock or gate, which no spare cell can do")
            if self.difference_patch(name, cell.pins["D"]):
                self.pin_patches.append(point)
                return
            targets = [("D", cell.pins["D"])]
        elif kind == "gate":
            cell = cells[name]
            targets = [(pin, cell.pins[pin]) for pin in cell.type.enables]
        elif kind == "macro":
            instance, pin = name.rsplit("/", 1)
            targets = [(pin, cells[instance].pins[pin])]
            name = instance
        else:
            raise Failure(f"{point} differs after substitution; an output port takes no patch")
        for pin, source in targets:
            image = self.image(source)
            current = self.base.netlist.cells[name].pins.get(pin)
            if image and not image[1]:
                destination = image[0]
            else:
                destination = self.new_output(source, False)
            if destination != current:
                self.move(name, pin, destination)
                self.log(f"pin patch: {name}/{pin} moves to {destination}")
        self.pin_patches.append(point)

    def difference_patch(self, name, source):
        """A new D of the form (old D and not h) or g, where g is 1 where only the patched D is and
        h where only the old D is. Each is fitted on a few nets with an image, with don't-cares
        where it may take either value, and the result is proved equal to the patched D. A
        counterexample joins the patterns and the fit is made again. Returns whether one was made."""
        base_cell = self.base.netlist.cells[name]
        old = base_cell.pins["D"]
        old_signature = self.values.get(old)
        wanted = self.patched_values.get(source)
        if old_signature is None or wanted is None or old.startswith("1'b"):
            return False
        mask = self.mask
        candidates = self.difference_candidates(source, old)
        nets = [net for net, _ in candidates]
        signatures = [signature for _, signature in candidates]
        width = self.patterns.count
        for attempt in range(DIFFERENCE_ROUNDS):
            fit = self.fit_difference(name, old, old_signature, wanted, nets, signatures, mask)
            if fit is None:
                return False
            inputs, expression = fit
            verdict, counterexample = self.prove_difference(source, inputs, expression)
            if verdict:
                break
            if counterexample is None:
                self.log(f"difference patch: {expression} for {name} cannot be proved, so it is not used")
                return False
            base_bits, patched_bits = self.counterexample_values(counterexample)
            ones = sorted(leaf for leaf, value in counterexample.items() if value)
            self.log(f"difference patch: {expression} over {', '.join(inputs)} differs from the patched D "
                     f"where {len(ones)} of its {len(counterexample)} leaves are 1 ({', '.join(ones[:4])}"
                     f"{', ...' if len(ones) > 4 else ''})")
            old_signature |= base_bits.get(old, 0) << width
            wanted |= patched_bits.get(source, 0) << width
            signatures = [signature | base_bits.get(net, 0) << width for net, signature in zip(nets, signatures)]
            width += 1
            mask = (1 << width) - 1
        else:
            self.log(f"difference patch: no proved fit for {name} after {DIFFERENCE_ROUNDS} rounds")
            return False
        self.difference_proofs += 1
        stem = re.sub(r"[^\w.]", "_", name.split("$")[0]).strip("_")
        output = f"eco_{stem}_d"
        self.functions.append({"output": output, "inputs": inputs, "expression": expression})
        self.driven[output] = self.patched_values[source]
        self.move(name, "D", output)
        self.log(f"difference patch: {name}/D moves to {expression} over {', '.join(inputs)}, "
                 f"proved equal to the patched D after {attempt + 1} fits")
        return True

    def fit_difference(self, name, old, old_signature, wanted, nets, signatures, mask):
        parts = {}
        for role, on, off in (("g", wanted & ~old_signature & mask, mask ^ wanted),
                              ("h", old_signature & ~wanted & mask, old_signature & wanted)):
            if not on:
                continue
            support = separate(on, off, signatures)
            if support is None:
                self.log(f"difference patch: no small support separates {role} of {name}")
                return None
            cubes, unseen = cover(on, off, [signatures[index] for index in support], mask)
            parts[role] = ([nets[index] for index in support], cubes)
            self.log(f"difference patch: {role} of {name} on {', '.join(nets[index] for index in support)}, "
                     f"{len(cubes)} cubes, {unseen} of {1 << len(support)} input values never simulated")
        inputs = [old]
        names = {}

        def sum_of_products(role):
            role_nets, cubes = parts[role]
            products = []
            for cube in cubes:
                literals = []
                for position, polarity in cube:
                    net = role_nets[position]
                    if net not in names:
                        names[net] = f"x{len(inputs)}"
                        inputs.append(net)
                    literals.append(("" if polarity else "~") + names[net])
                products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
            return "(" + " | ".join(products) + ")"

        expression = "x0"
        if "h" in parts:
            expression = f"(x0 & ~{sum_of_products('h')})"
        if "g" in parts:
            expression = f"({expression} | {sum_of_products('g')})"
        return inputs, expression

    def origins(self):
        """The patched net and polarity behind each new net of the patch."""
        found = {net: (target, inverted) for (target, inverted), net in self.outputs.items()}
        for target, net in self.realized.items():
            found.setdefault(net, (target, False))
        return found

    def prove_difference(self, source, inputs, expression):
        """Whether the expression over the input nets equals the patched D on every value of the
        registers, ports and macro pins, by a SAT miter: (True, None), (False, counterexample) or
        (False, None) where it cannot be told. A new net stands for its patched cone, so that a
        new register is a leaf on both sides."""
        origin = self.origins()
        cones = [(self.patched, source, False)]
        for net in inputs:
            cones.append((self.patched, *origin[net]) if net in origin else (self.base, net, False))
        leaves = set()
        gate_lists = []
        for model, net, _ in cones:
            found = cone_leaves(model, net)
            if found is None:
                return False, None
            leaves |= found[0]
            gate_lists.append(found[1])
        if sum(len(gates) for gates in gate_lists) > SAT_GATES or self.proof_work is None:
            return False, None
        names = {leaf: f"l{index}" for index, leaf in enumerate(sorted(leaves))}
        body = []
        outputs = []
        for index, ((model, net, inverted), gates) in enumerate(zip(cones, gate_lists)):
            out = cone_verilog(model, net, gates, f"c{index}_", names, body)
            outputs.append(f"~({out})" if inverted else f"({out})")
        body += [f"  wire x{index} = {out};" for index, out in enumerate(outputs[1:])]
        ports = ", ".join(list(names.values()) + ["differ"])
        text = [f"module miter({ports});"] + [f"  input {leaf};" for leaf in names.values()] + ["  output differ;"]
        text += body + [f"  assign differ = {outputs[0]} ^ {expression};", "endmodule"]
        work = Path(self.proof_work)
        work.mkdir(parents=True, exist_ok=True)
        (work / "difference.v").write_text("\n".join(text) + "\n")
        result = subprocess.run(["yosys", "-p", f"read_verilog {work / 'difference.v'}; proc; "
                                 "sat -prove differ 0 -show-inputs -verify"], capture_output=True, text=True)
        output = result.stdout + result.stderr
        (work / "difference.log").write_text(output)
        if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS" in output:
            return True, None
        if "SAT proof finished - model found" not in output:
            return False, None
        by_port = {port: leaf for leaf, port in names.items()}
        counterexample = {}
        for line in output.splitlines():
            match = re.match(r"\s+\\(l\d+)\s+(\d+)\s", line)
            if match and match.group(1) in by_port:
                counterexample[by_port[match.group(1)]] = int(match.group(2))
        if len(counterexample) != len(names):
            return False, None
        return False, counterexample

    def counterexample_values(self, counterexample):
        """Every net of the patched netlist and of the netlist being patched on one input value."""
        assignment = Assignment(counterexample)
        patched_bits = simulate(self.patched, assignment)
        driven = {net: patched_bits.get(target, 0) ^ int(inverted) for net, (target, inverted) in self.origins().items()}
        base_bits = simulate(self.base, assignment, driven)
        return base_bits, patched_bits

    def difference_candidates(self, source, old):
        """Nets of the patched D's fan-in that have a plain image, as (image, signature)."""
        cells = self.patched.netlist.cells
        found = {}
        stack = [source]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            image = self.image(net)
            if image is not None and not image[0].startswith("1'b") and image[0] != old:
                signature = self.patched_values[net] ^ (self.mask if image[1] else 0)
                found.setdefault(image[0], signature)
            driver = self.patched.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "=":
                stack.append(driver[1])
            elif cells[driver[0]].type.kind == "comb":
                stack.extend(cells[driver[0]].pins.get(pin) for pin in cells[driver[0]].type.inputs)
        return sorted(found.items())

    def run(self):
        self.extra_gates = []
        self.functions = []
        before = self.refresh()
        self.log(f"compare: {len(before)} points differ before the patch")
        for point in before:
            self.log(f"  {point}")
        self.new_registers = sorted(name for name in self.patched.registers
                                    if f"register {name}" not in self.points)
        for name in self.new_registers:
            port, gate = self.patched.domain(name)
            self.log(f"new register {name} on {port}" + (f" behind {gate}" if gate else ""))
            q = self.patched.output_net(name)
            if q is None:
                raise Failure(f"new register {name} drives nothing")
            stem = re.sub(r"[^\w.]", "_", q).strip("_")
            net = f"eco_{stem}"
            self.realized[q] = net
            self.driven[net] = self.patterns.variable(f"register:{name}")
        self.substitute()
        for point in self.refresh():
            kind, name = point.split(" ", 1)
            if kind == "register" and name in self.new_registers:
                continue
            self.pin_patch(point)
        return before


# Proof of a match

PROOF_LEAVES = 18
CONE_LIMIT = 20000


def cone_leaves(model, net):
    """The registers, ports and macro pins that a net reads within the cycle, by their shared names,
    and the cells between, or None for a cone larger than the limit."""
    memo = model.__dict__.setdefault("leaf_memo", {})
    if net in memo:
        return memo[net]
    cells = model.netlist.cells
    leaves = set()
    gates = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current.startswith("1'b") or current in model.holds:
            continue
        if model.netlist.ports.get(current) == "input":
            leaves.add(f"port:{current}")
            continue
        driver = model.driver.get(current)
        if driver is None:
            leaves.add(f"undriven:{current}")
            continue
        if driver[0] == "=":
            stack.append(driver[1])
            continue
        cell = cells[driver[0]]
        kind = cell.type.kind
        if kind in ("ff", "latch"):
            if cell.name in model.spares:
                continue
            function = cell.type.outputs[driver[1]]
            leaves.add(f"register:{model.pair_name(cell.name)}" + ("" if function == cell.type.state["names"][0] else "'"))
        elif kind == "macro":
            leaves.add(f"macro:{cell.name}/{driver[1]}")
        elif kind != "comb":
            leaves.add(f"{kind}:{cell.name}")
        elif not cell.type.inputs:
            gates.append(cell)
        else:
            gates.append(cell)
            if len(gates) > CONE_LIMIT:
                memo[net] = None
                return None
            stack.extend(cell.pins.get(pin) for pin in cell.type.inputs)
    result = (frozenset(leaf.rstrip("'") for leaf in leaves), sorted(gates, key=lambda cell: model.level[cell.name]))
    memo[net] = result
    return result


def cone_verilog(model, net, gates, prefix, names, body):
    """Assignments of a cone, its nets renamed under a prefix, and the name of its output."""
    cells = model.netlist.cells
    local = {}

    def name_of(current):
        for _ in range(64):
            if current.startswith("1'b"):
                return current
            if current in model.holds:
                return f"1'b{model.holds[current]}"
            if current in local:
                return local[current]
            if model.netlist.ports.get(current) == "input":
                return names[f"port:{current}"]
            driver = model.driver.get(current)
            if driver is None:
                return names[f"undriven:{current}"]
            if driver[0] == "=":
                current = driver[1]
                continue
            cell = cells[driver[0]]
            if cell.type.kind in ("ff", "latch"):
                if cell.name in model.spares:
                    return "1'b0"
                leaf = names[f"register:{model.pair_name(cell.name)}"]
                return leaf if cell.type.outputs[driver[1]] == cell.type.state["names"][0] else f"~{leaf}"
            if cell.type.kind == "macro":
                return names[f"macro:{cell.name}/{driver[1]}"]
            return names[f"{cell.type.kind}:{cell.name}"]
        raise Failure(f"alias loop at {current}")

    for cell in gates:
        pins = {pin: name_of(cell.pins.get(pin)) for pin in cell.type.inputs}
        for pin, function in cell.type.outputs.items():
            if cell.pins.get(pin) is not None:
                wire = f"{prefix}{len(local)}"
                body.append(f"  wire {wire} = {verilog_of(parse_expression(function), pins)};")
                local[cell.pins[pin]] = wire
    return name_of(net)


def prove_by_sat(left_model, left, left_gates, right_model, right, right_gates, inverted, leaves, work):
    """Whether two cones over the same leaves are equal, by a SAT miter, or None where the tool
    cannot tell."""
    if work is None or len(left_gates) + len(right_gates) > SAT_GATES:
        return None
    names = {leaf: f"l{index}" for index, leaf in enumerate(leaves)}
    body = []
    left_out = cone_verilog(left_model, left, left_gates, "a", names, body)
    right_out = cone_verilog(right_model, right, right_gates, "b", names, body)
    ports = ", ".join(list(names.values()) + ["differ"])
    text = [f"module miter({ports});"] + [f"  input {name};" for name in names.values()] + ["  output differ;"]
    text += body + [f"  assign differ = ({left_out}) ^ ({'~' if inverted else ''}({right_out}));", "endmodule"]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "miter.v").write_text("\n".join(text) + "\n")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {work / 'miter.v'}; proc; sat -prove differ 0 -verify"],
                            capture_output=True, text=True)
    (work / "miter.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        return True
    if "SAT proof finished - model found" in result.stdout + result.stderr or "FAIL" in result.stdout + result.stderr:
        return False
    return None


SAT_GATES = 20000
DIFFERENCE_ROUNDS = 24


def exhaustive(leaves):
    """Every value of the leaves, one bit position each."""
    size = 1 << len(leaves)
    values = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        block = (1 << (1 << index)) - 1
        for start in range(1 << index, size, 2 << index):
            pattern |= block << start
        values[leaf] = pattern
    return values


def evaluate_cone(model, net, gates, values, mask):
    cells = model.netlist.cells
    value = {"1'b0": 0, "1'b1": mask}
    for port, level in model.holds.items():
        value[port] = mask if level else 0

    def read(current):
        for _ in range(64):
            if current in value:
                return value[current]
            driver = model.driver.get(current)
            if model.netlist.ports.get(current) == "input":
                return values[f"port:{current}"]
            if driver is None:
                return values[f"undriven:{current}"]
            if driver[0] == "=":
                current = driver[1]
                continue
            cell = cells[driver[0]]
            if cell.type.kind in ("ff", "latch"):
                if cell.name in model.spares:
                    return 0
                leaf = values[f"register:{model.pair_name(cell.name)}"]
                return leaf if cell.type.outputs[driver[1]] == cell.type.state["names"][0] else mask ^ leaf
            if cell.type.kind == "macro":
                return values[f"macro:{cell.name}/{driver[1]}"]
            return values[f"{cell.type.kind}:{cell.name}"]
        raise Failure(f"alias loop at {current}")

    for cell in gates:
        inputs = {pin: read(cell.pins.get(pin)) for pin in cell.type.inputs}
        for pin, function in cell.type.outputs.items():
            if cell.pins.get(pin) is not None:
                value[cell.pins[pin]] = function_of(function)(inputs, mask) & mask
    return read(net)


def separate(on, off, signatures, limit=8):
    """Greedy choice of signatures that split the on patterns from the off ones, or None."""
    classes = [on | off]
    support = []

    def conflicts(groups, signature):
        total = 0
        for group in groups:
            for part in (group & signature, group & ~signature):
                total += bin(on & part).count("1") * bin(off & part).count("1")
        return total

    current = conflicts(classes, -1)
    while current:
        if len(support) == limit:
            return None
        best = min((conflicts(classes, signature), index) for index, signature in enumerate(signatures)
                   if index not in support)
        if best[0] >= current:
            return None
        current, index = best
        support.append(index)
        signature = signatures[index]
        classes = [part for group in classes for part in (group & signature, group & ~signature)
                   if on & part and off & part]
    return support


def cover(on, off, signatures, mask):
    """A sum of products over the signatures that is 1 on every on pattern and 0 on every off one.
    Input values that no pattern has are don't-cares. Returns the cubes, each a list of
    (position, polarity), and the count of such values."""
    count = len(signatures)
    minterms = {}
    for value in range(1 << count):
        patterns = mask
        for position, signature in enumerate(signatures):
            patterns &= signature if value >> position & 1 else ~signature
        minterms[value] = patterns
    wanted = {value for value, patterns in minterms.items() if patterns & on}
    banned = {value for value, patterns in minterms.items() if patterns & off}
    unseen = sum(1 for patterns in minterms.values() if not patterns & (on | off))
    cubes = []
    for code in range(3 ** count):
        cube = []
        for position in range(count):
            digit = code // 3 ** position % 3
            if digit < 2:
                cube.append((position, digit))
        values = [value for value in range(1 << count)
                  if all((value >> position & 1) == polarity for position, polarity in cube)]
        if not any(value in banned for value in values):
            cubes.append((cube, set(values)))
    chosen = []
    left = set(wanted)
    while left:
        cube, values = max(cubes, key=lambda item: (len(item[1] & left), -len(item[0])))
        chosen.append(cube)
        left -= values
    return chosen, unseen


def repeater_polarity(cell):
    if cell.type.kind != "comb" or len(cell.type.inputs) != 1 or len(cell.type.outputs) != 1:
        return None
    function = next(iter(cell.type.outputs.values())).replace(" ", "").replace("(", "").replace(")", "")
    return {"A": False, "!A": True, "A'": True}.get(function)


def collapse(tree, pins, root, kept=frozenset()):
    """Moves a repeater's input instead of its loads when every load behind it moves. A kept pin
    does not hold its repeater back: it is listed to go onto the root net instead."""
    chosen = {(cell, pin) for cell, pin, _ in pins}
    by_net = defaultdict(list)
    for entry in tree:
        by_net[entry[4]].append(entry)

    def covered(entry):
        cell, pin, _, out, _ = entry
        if out is None:
            return (cell, pin) in chosen or (cell, pin) in kept
        children = by_net[out]
        return any((child[0], child[1]) not in kept or child[3] is not None for child in children) and \
            all(covered(child) for child in children)

    result = []
    restored = []

    def kept_under(net):
        for entry in by_net[net]:
            if entry[3] is not None:
                kept_under(entry[3])
            elif (entry[0], entry[1]) in kept:
                restored.append((entry[0], entry[1]))

    def walk(net):
        for entry in by_net[net]:
            if entry[3] is None and (entry[0], entry[1]) in kept:
                continue
            if covered(entry):
                result.append((entry[0], entry[1], entry[2]))
                if entry[3] is not None:
                    kept_under(entry[3])
            elif entry[3] is not None:
                walk(entry[3])

    walk(root)
    return result, restored


def spare_map_registers(path):
    """Registers that used spare flops carry, from a spare map with a used column."""
    names = {}
    if not path:
        return names
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            used = row.get("used", "")
            if used.startswith("register "):
                names[row["instance"].replace("\\[", "[").replace("\\]", "]")] = used.split(" ", 1)[1]
    return names


# Mapping onto the spare gate types

SPARE_GATES = ["sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nor2_1", "sky130_fd_sc_hd__and2_1",
               "sky130_fd_sc_hd__or2_1", "sky130_fd_sc_hd__inv_1", "sky130_fd_sc_hd__mux2_1"]
SPARE_FLOP = "sky130_fd_sc_hd__sdfxtp_1"


def spare_liberty(source, target):
    text = Path(source).read_text()
    first = re.search(r'cell\s*\(', text)
    pieces = [text[:first.start()]]
    for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        if match.group(1) in SPARE_GATES:
            _, end = liberty_groups(text, match.end() - 1)
            # Every spare cell counts as one, whatever its size.
            pieces.append(re.sub(r"(\n\s*area\s*:\s*)[0-9.]+", r"\g<1>1.0", text[match.start():end], count=1) + "\n")
    pieces.append("}\n")
    Path(target).write_text("".join(pieces))


class Mapping:
    def __init__(self, patcher, spare_types, work, log):
        self.patcher = patcher
        self.spare_types = spare_types
        self.work = Path(work)
        self.log = log
        self.gates = []
        self.flops = []
        self.wired = {}

    def run(self, library_path):
        patcher = self.patcher
        patched = patcher.patched
        cells = patched.netlist.cells
        gate_names = set()
        cuts = set()
        for target, _ in patcher.outputs:
            gates, bounds = patcher.cone(target)
            gate_names.update(gates)
            cuts.update(bounds)
        flop_inputs = {}
        for name in patcher.new_registers:
            cell = cells[name]
            nets = [cell.pins.get(pin) for pin in cell.type.inputs if pin not in cell.type.clock_pins]
            nets += gate_enable_nets(patched, name)
            for net in nets:
                if net is None:
                    continue
                gates, bounds = patcher.cone(net)
                gate_names.update(gates)
                cuts.update(bounds)
            flop_inputs[name] = nets
        wires = {}

        def wire(net):
            if net not in wires:
                wires[net] = f"w{len(wires)}"
            return wires[net]

        inputs = []
        body = []
        for net in sorted(cuts):
            image, inverted = patcher.image(net)
            if image.startswith("1'b"):
                body.append(f"  assign {wire(net)} = 1'b{int(image[-1]) ^ int(inverted)};")
                continue
            port = f"i{len(inputs)}"
            inputs.append((port, image))
            body.append(f"  assign {wire(net)} = {'~' if inverted else ''}{port};")
            self.log(f"cut: {net} is {'not ' if inverted else ''}{image}")
        for name in sorted(gate_names):
            cell = cells[name]
            names = {pin: wire(cell.pins.get(pin)) for pin in cell.type.inputs}
            for pin, function in cell.type.outputs.items():
                if cell.pins.get(pin) is not None:
                    body.append(f"  assign {wire(cell.pins[pin])} = {verilog_of(parse_expression(function), names)};")
        for left, right in patched.netlist.aliases:
            if left in wires and right in wires:
                body.append(f"  assign {wires[left]} = {wires[right]};")
        outputs = []
        for (target, inverted), net in sorted(patcher.outputs.items()):
            port = f"o{len(outputs)}"
            outputs.append((port, net))
            body.append(f"  assign {port} = {'~' if inverted else ''}{wire(target)};")
        for function in patcher.functions:
            ports = []
            for net in function["inputs"]:
                ports.append(f"i{len(inputs)}")
                inputs.append((ports[-1], net))
            expression = re.sub(r"\bx(\d+)\b", lambda match: ports[int(match.group(1))], function["expression"])
            port = f"o{len(outputs)}"
            outputs.append((port, function["output"]))
            body.append(f"  assign {port} = {expression};")
        for name in patcher.new_registers:
            cell = cells[name]
            state = cell.type.state
            names = {pin: wire(cell.pins[pin]) if cell.pins.get(pin) else "1'b0" for pin in cell.type.inputs}
            q = patched.output_net(name)
            names[state["names"][0]] = wire(q)
            following = verilog_of(parse_expression(state["next"]), names)
            enables = [wire(net) for net in gate_enable_nets(patched, name)]
            if enables:
                following = f"(({' | '.join(enables)}) ? {following} : {wire(q)})"
            if state["preset"]:
                following = f"({verilog_of(parse_expression(state['preset']), names)} | {following})"
            if state["clear"]:
                following = f"(~{verilog_of(parse_expression(state['clear']), names)} & {following})"
            port = f"o{len(outputs)}"
            d_net = f"{patcher.realized[q]}_d"
            outputs.append((port, d_net))
            body.append(f"  assign {port} = {following};")
            self.flops.append({"register": name, "d": d_net, "q": patcher.realized[q],
                               "reset": "synchronous" if state["clear"] or state["preset"] else "none"})
        if not outputs:
            self.add_extra_gates()
            return
        self.work.mkdir(parents=True, exist_ok=True)
        ports = [port for port, _ in inputs] + [port for port, _ in outputs]
        text = [f"module eco_cone({', '.join(ports)});"]
        text += [f"  input {port};" for port, _ in inputs]
        text += [f"  output {port};" for port, _ in outputs]
        text += [f"  wire {name};" for name in wires.values()]
        text += body + ["endmodule"]
        (self.work / "cone.v").write_text("\n".join(text) + "\n")
        spare_lib = self.work / "spare_cells.lib"
        spare_liberty(library_path, spare_lib)
        script = "\n".join([
            f"read_verilog {self.work / 'cone.v'}", "hierarchy -top eco_cone", "proc", "opt -full",
            "techmap", "opt -fast",
            # The spare types hold no buffer, which the default script needs.
            f"abc -liberty {spare_lib} -script +strash;&get,-n;&fraig,-x;&put;dc2;strash;dch,-f;map,-a;topo",
            "opt_merge", "opt_clean -purge",
            f"write_verilog -noattr -noexpr {self.work / 'mapped.v'}", ""])
        (self.work / "map.ys").write_text(script)
        result = subprocess.run(["yosys", "-q", "-s", str(self.work / "map.ys")], capture_output=True, text=True)
        (self.work / "map.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise Failure(f"mapping failed, see {self.work / 'map.log'}")
        self.read_mapped(inputs, outputs)
        self.try_decision_diagram(inputs, outputs)
        self.add_extra_gates()

    def add_extra_gates(self):
        for record in self.patcher.extra_gates:
            record = dict(record)
            record["inputs"] = {pin: self.wired.get(net, net) for pin, net in record["inputs"].items()}
            self.gates.append(record)
        self.gates = topological(self.gates)

    def read_mapped(self, inputs, outputs):
        mapped = Netlist(self.work / "mapped.v")
        port_net = dict(inputs)
        port_net.update(outputs)
        assigned = dict(mapped.aliases)
        inner = {}
        stem = self.patcher.net_stem

        def resolve(net):
            for _ in range(16):
                if net in port_net or net.startswith("1'b") or net not in assigned:
                    break
                net = assigned[net]
            if net in port_net:
                return port_net[net]
            if net.startswith("1'b"):
                return net
            if net not in inner:
                inner[net] = f"{stem}_{len(inner) + 1}"
            return inner[net]

        driven_ports = set()
        for cell in mapped.cells.values():
            if cell.master not in self.spare_types:
                raise Failure(f"mapping used {cell.master}, which is no spare gate type")
        for cell in mapped.cells.values():
            cell_type = self.spare_types[cell.master]
            record = {"type": cell.master, "inputs": {}, "pin": None, "output": None}
            for pin, net in cell.pins.items():
                if pin in cell_type.outputs:
                    record["pin"] = pin
                    record["output"] = resolve(net)
                else:
                    record["inputs"][pin] = resolve(net)
            if record["output"] in port_net.values():
                driven_ports.add(record["output"])
            self.gates.append(record)
        # An output that the mapping wires to an input, a constant or another output needs no gate.
        for port, net in outputs:
            if net in driven_ports:
                continue
            source = resolve(port) if port in assigned else None
            if source is None:
                raise Failure(f"mapping left {port} ({net}) undriven")
            self.wired[net] = source
        for record in self.gates:
            record["inputs"] = {pin: self.wired.get(net, net) for pin, net in record["inputs"].items()}
        for flop in self.flops:
            flop["d"] = self.wired.get(flop["d"], flop["d"])
        # ABC can leave twins, such as two inverters of one net.
        kept = {}
        twins = {}
        for record in self.gates:
            signature = (record["type"], tuple(sorted(record["inputs"].items())))
            if signature in kept and record["output"] not in port_net.values():
                twins[record["output"]] = kept[signature]["output"]
            else:
                kept.setdefault(signature, record)
        if twins:
            self.gates = [record for record in self.gates if record["output"] not in twins]
            for record in self.gates:
                record["inputs"] = {pin: twins.get(net, net) for pin, net in record["inputs"].items()}
        self.gates = topological(self.gates)
        counts = defaultdict(int)
        for record in self.gates:
            counts[record["type"].split("__")[1]] += 1
        self.log(f"mapping: {len(self.gates)} spare gates ({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))})"
                 f" and {len(self.flops)} spare flops, from {len(inputs)} nets of the netlist being patched")

    def try_decision_diagram(self, inputs, outputs):
        """Maps the patch again as a tree of multiplexers from a decision diagram, whose latest
        inputs sit nearest the outputs, and keeps it where its outputs come clearly earlier than
        the mapping's, or where it is smaller."""
        variables = sorted({net for record in self.gates for net in record["inputs"].values()
                            if net in dict(inputs).values()})
        count = len(variables)
        if count == 0 or count > 16:
            return
        size = 1 << count
        mask = (1 << size) - 1
        value = {"1'b0": 0, "1'b1": mask}
        for index, net in enumerate(variables):
            pattern = 0
            block = (1 << (1 << index)) - 1
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            value[net] = pattern
        for net, source in self.wired.items():
            if source in value:
                value[net] = value[source]
        for record in self.gates:
            cell_type = self.spare_types[record["type"]]
            pins = {pin: value[net] for pin, net in record["inputs"].items()}
            value[record["output"]] = function_of(cell_type.outputs[record["pin"]])(pins, mask) & mask
        targets = [net for _, net in outputs if net not in self.wired]
        functions = {net: value[net] for net in targets}
        patterns = [value[net] for net in variables]

        def split(function, order, position):
            """The first variable of the order that the function depends on, and its cofactors."""
            while position < count:
                variable = order[position]
                select = patterns[variable]
                shift = 1 << variable
                low = function & ~select & mask
                low |= low << shift
                high = function & select
                high |= high >> shift
                if low != high:
                    return variable, low, high, position
                position += 1
            raise Failure("decision diagram: a function depends on no variable")

        def plan(order):
            """Gate count of each function by the order, where a function may be built as the
            inverse of its complement."""
            memo = {}

            def direct(function, position):
                variable, low, high, position = split(function, order, position)
                if low == 0 and high == mask:
                    return 0
                children = [child for child in (low, high) if child not in (0, mask)]
                return 1 + sum(best(child, position + 1) for child in children)

            def best(function, position):
                if function in (0, mask):
                    return 0
                if function not in memo:
                    plain = direct(function, position)
                    inverse = direct(mask ^ function, position)
                    memo[function] = min(plain, inverse + 1)
                    memo[mask ^ function] = min(inverse, plain + 1)
                return memo[function]

            return sum(best(function, 0) for function in functions.values()), memo

        stem = self.patcher.net_stem

        def build(order):
            plan_memo = plan(order)[1]
            gates = []
            nets = {}

            def emit(master, pin, pins):
                output = f"{stem}_m{len(gates) + 1}"
                gates.append({"type": master, "inputs": pins, "pin": pin, "output": output})
                return output

            def net_of(function, position=0):
                if function == 0:
                    return "1'b0"
                if function == mask:
                    return "1'b1"
                if function in nets:
                    return nets[function]
                memo = plan_memo
                variable, low, high, next_position = split(function, order, position)
                literal = variables[variable]
                complement = mask ^ function
                if low == 0 and high == mask:
                    net = literal
                elif complement in nets or (low != 0 or high != mask) and \
                        memo.get(complement, 1e9) + 1 < memo.get(function, 1e9) and not (low == mask and high == 0):
                    net = emit("sky130_fd_sc_hd__inv_1", "Y", {"A": net_of(complement, position)})
                elif low == mask and high == 0:
                    net = emit("sky130_fd_sc_hd__inv_1", "Y", {"A": literal})
                elif low == 0:
                    net = emit("sky130_fd_sc_hd__and2_1", "X", {"A": literal, "B": net_of(high, next_position + 1)})
                elif high == mask:
                    net = emit("sky130_fd_sc_hd__or2_1", "X", {"A": literal, "B": net_of(low, next_position + 1)})
                elif high == 0:
                    net = emit("sky130_fd_sc_hd__nor2_1", "Y", {"A": literal, "B": net_of(mask ^ low, next_position + 1)})
                elif low == mask:
                    net = emit("sky130_fd_sc_hd__nand2_1", "Y", {"A": literal, "B": net_of(mask ^ high, next_position + 1)})
                else:
                    net = emit("sky130_fd_sc_hd__mux2_1", "X", {"A0": net_of(low, next_position + 1),
                                                                "A1": net_of(high, next_position + 1), "S": literal})
                nets[function] = net
                return net

            roots = {net: net_of(function) for net, function in functions.items()}
            return gates, roots

        # Orders by the latest arrival at the outputs, then by gate count. The variable split
        # first sits at the output, so a late input goes to the front of the order.
        def rating(order):
            gates, roots = build(order)
            return (round(self.lateness(gates, roots.values()), 2),
                    round(self.lateness(gates, roots.values(), sum), 2), len(gates))

        by_arrival = sorted(range(count), key=lambda index: -self.arrival(variables[index]))
        order = min((list(range(count)), by_arrival), key=rating)
        best = rating(order)
        for _ in range(2):
            for variable in list(order):
                rest = [item for item in order if item != variable]
                for position in range(count):
                    candidate = rest[:position] + [variable] + rest[position:]
                    score = rating(candidate)
                    if score < best:
                        best, order = score, candidate
        gates, roots = build(order)
        wired = dict(self.wired)
        renamed = {}
        for net, result in roots.items():
            producer = next((record for record in gates if record["output"] == result), None)
            if producer is not None and result not in renamed.values() and result.startswith(f"{stem}_m"):
                renamed[result] = net
                producer["output"] = net
            else:
                wired[net] = renamed.get(result, result)
        for record in gates:
            record["inputs"] = {pin: renamed.get(item, item) for pin, item in record["inputs"].items()}
        wired = {net: renamed.get(source, source) for net, source in wired.items()}
        mapped_targets = [net for _, net in outputs if net not in self.wired]
        mapped = (round(self.lateness(self.gates, mapped_targets), 2), depth(self.gates), len(self.gates))
        diagram = (round(self.lateness(gates, [net for net in roots]), 2), depth(gates), len(gates))
        self.log(f"mapping: a decision diagram gives {len(gates)} gates {depth(gates)} deep, output by {diagram[0]:.2f} ns, "
                 f"for {len(self.gates)} gates {depth(self.gates)} deep, output by {mapped[0]:.2f} ns")
        # The diagram is taken for a clearly earlier output, else for fewer gates, since a
        # smaller patch packs into fewer clusters.
        if diagram[0] <= mapped[0] - SPARE_STAGE or (diagram[0] < mapped[0] + SPARE_STAGE and diagram[1:] < mapped[1:]) \
                or (diagram[0] <= mapped[0] and diagram[2] <= mapped[2]):
            for flop in self.flops:
                flop["d"] = wired.get(flop["d"], flop["d"])
            self.gates = topological(gates)
            self.wired = wired

    def arrival(self, net):
        """A rough arrival of an existing net, from the depth of logic behind it. A new register
        counts as earliest, since it has no load yet and the paths it starts are all new."""
        if net in self.patcher.realized.values():
            return -SPARE_STAGE
        return BASE_LEVEL * self.patcher.base.depth().get(net, 0)

    def lateness(self, gates, outputs, total=max):
        producer = {record["output"]: record for record in gates}
        memo = {}

        def at(net):
            if net not in producer:
                return self.arrival(net)
            if net not in memo:
                memo[net] = SPARE_STAGE + max((at(source) for source in producer[net]["inputs"].values()), default=0.0)
            return memo[net]

        return total([at(net) for net in outputs] or [0.0])


# Rough delays at ss for the choice of mapping: a base cell level and a spare gate with its wire
BASE_LEVEL = 0.25
SPARE_STAGE = 0.6


def depth(gates):
    producer = {record['output']: record for record in gates}
    memo = {}

    def level(net):
        if net not in producer:
            return 0
        if net not in memo:
            memo[net] = 1 + max(level(source) for source in producer[net]['inputs'].values())
        return memo[net]

    return max((level(record['output']) for record in gates), default=0)


def topological(gates):
    producer = {record["output"]: record for record in gates}
    done = set()
    ordered = []

    def visit(record, depth=0):
        if id(record) in done:
            return
        if depth > len(gates):
            raise Failure("the mapped patch has a loop")
        for net in record["inputs"].values():
            if net in producer:
                visit(producer[net], depth + 1)
        done.add(id(record))
        ordered.append(record)

    for record in gates:
        visit(record)
    return ordered


def gate_enable_nets(model, name):
    source = model.register_clock(name)
    if source[0] != "gate":
        return []
    gate = model.netlist.cells[source[1]]
    return [gate.pins[pin] for pin in gate.type.enables if gate.pins.get(pin)]


# Patch, check and report

def apply_to_model(model, patcher, mapping, clock_net):
    """The base model with the mapped patch in place of the simulated one."""
    cells = model.netlist.cells
    for number, record in enumerate(mapping.gates):
        pins = dict(record["inputs"])
        pins[record["pin"]] = record["output"]
        name = f"eco_gate_{number}"
        cells[name] = Cell(name, record["type"], pins, mapping.spare_types[record["type"]])
    for flop in mapping.flops:
        name = f"eco_flop_{flop['register']}"
        pins = {"CLK": clock_net, "D": flop["d"], "SCD": "1'b0", "SCE": "1'b0", "Q": flop["q"]}
        cells[name] = Cell(name, SPARE_FLOP, pins, mapping.spare_types[SPARE_FLOP])
        model.register_names[name] = flop["register"]
    for move in patcher.moves:
        destination = mapping.wired.get(move["to"], move["to"])
        cells[move["instance"]].pins[move["pin"]] = destination
    model.index()


def spare_clock(model):
    for name in sorted(model.spares):
        cell = model.netlist.cells[name]
        if cell.master == SPARE_FLOP:
            return cell.pins["CLK"]
    raise Failure("no free spare flop")


def check_patch(base_path, patched_path, args, patcher, mapping, log):
    """Simulates the base with the mapped patch against the patched netlist on fresh patterns."""
    holds = parse_holds(args.hold)
    base = Model(base_path, args.liberty, holds, args.ignore, spare_map_registers(args.spare_map))
    before = Model(base_path, args.liberty, holds, args.ignore, spare_map_registers(args.spare_map))
    base.library.update(mapping.spare_types)
    clock_net = spare_clock(base)
    apply_to_model(base, patcher, mapping, clock_net)
    failures = compare_models(base, Model(patched_path, args.liberty, holds, args.ignore), args, log)
    return failures + frozen_changes(before, base, args, log)


def frozen_changes(before, after, args, log):
    """Scan data pins and scan outputs whose function differs from the netlist before the patch."""
    failures = []
    for seed in (args.seed + 303, args.seed + 404):
        patterns = Patterns(args.patterns, seed)
        points_a = comparison_points(before, simulate(before, patterns), patterns)
        points_b = comparison_points(after, simulate(after, patterns), patterns)
        frozen = sorted(point for point in points_a if point.startswith("scan "))
        failures.extend(f"{point} is gone" for point in frozen if point not in points_b)
        failures.extend(f"{point} changed" for point in frozen if point in points_b and points_a[point] != points_b[point])
        if failures:
            break
    log(f"check: {len(failures)} of {len(frozen)} scan data pins and scan outputs differ from the netlist before the patch")
    for failure in failures[:20]:
        log(f"  {failure}")
    return failures


def compare_models(netlist, patched, args, log):
    failures = []
    for seed in (args.seed + 101, args.seed + 202):
        patterns = Patterns(args.patterns, seed)
        points_a = comparison_points(netlist, simulate(netlist, patterns), patterns)
        points_b = comparison_points(patched, simulate(patched, patterns), patterns)
        missing = sorted(point for point in points_b if point not in points_a)
        if missing:
            failures.extend(f"missing {point}" for point in missing)
            break
        failures.extend(differences(points_a, points_b))
        if failures:
            break
    domains_a = {netlist.pair_name(name): netlist.domain(name) for name in netlist.registers}
    for name in patched.registers:
        if name in domains_a and domains_a[name][0] != patched.domain(name)[0]:
            failures.append(f"register {name} on {domains_a[name][0]}, not {patched.domain(name)[0]}")
    log(f"check: {len(failures)} points differ from the patched netlist on {2 * args.patterns} fresh patterns")
    for failure in failures[:50]:
        log(f"  {failure}")
    return failures


def parse_holds(pairs):
    holds = {}
    for pair in pairs:
        port, _, level = pair.partition("=")
        if level not in ("0", "1"):
            raise Failure(f"hold {pair} is not PORT=0 or PORT=1")
        holds[port] = int(level)
    return holds


def write_patch(path, base, patcher, mapping, tag):
    """One record a line, each field in braces: gate MASTER PIN NET {PIN NET ...}, flop REGISTER D Q,
    move INSTANCE PIN FROM TO. Names are the layout database's."""
    escaped = base.netlist.escaped

    def field(name):
        name = name if name.startswith("1'b") else odb_name(name, escaped)
        if any(char in name for char in "{}\n"):
            raise Failure(f"name {name} does not fit the patch file")
        return "{" + name + "}"

    lines = [f"# {tag}: {len(mapping.gates)} gates, {len(mapping.flops)} flops, {len(patcher.moves)} load moves"]
    for record in mapping.gates:
        inputs = " ".join(f"{pin} {field(net)}" for pin, net in sorted(record["inputs"].items()))
        lines.append(f"gate {record['type']} {record['pin']} {field(record['output'])} {{{inputs}}}")
    for flop in mapping.flops:
        lines.append(f"flop {field(flop['register'])} {field(flop['d'])} {field(flop['q'])}")
    for move in patcher.moves:
        destination = mapping.wired.get(move["to"], move["to"])
        lines.append(f"move {field(move['instance'])} {move['pin']} {field(move['from'])} {field(destination)}")
    Path(path).write_text("\n".join(lines) + "\n")


def odb_name(name, escaped):
    """The name as the layout database keeps it, with the brackets of an escaped name escaped."""
    if name in escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def find(args):
    lines = []

    def log(text):
        print(text)
        lines.append(text)

    holds = parse_holds(args.hold)
    patterns = Patterns(args.patterns, args.seed)
    registers = spare_map_registers(args.spare_map)
    base = Model(args.base, args.liberty, holds, args.ignore, registers)
    patched = Model(args.patched, args.liberty, holds, args.ignore)
    log(f"read: {args.base}, {len(base.netlist.cells)} cells, {len(base.spares)} free spare cells")
    log(f"read: {args.patched}, {len(patched.netlist.cells)} cells")
    patcher = Patcher(base, patched, patterns, log)
    patcher.net_stem = f"eco_{args.tag}"
    patcher.proof_work = Path(args.work) / "proof"
    log(f"match: {len(patcher.matches)} of {len(patcher.patched_values)} patched nets have an image")
    before = patcher.run()
    log(f"match: {patcher.proved} images proved on every input value, {patcher.unproved} by support alone, "
        f"{len(patcher.rejected)} candidates rejected")
    for net, candidate, reason in patcher.rejected[:20]:
        log(f"  {net} is not {candidate} ({'other registers or ports' if reason == 'support' else 'proof'})")
    if not before:
        raise Failure("the patched netlist does not differ from the netlist being patched")
    spare_types = read_liberty(args.liberty, set(SPARE_GATES + [SPARE_FLOP]))
    ports = {patched.domain(name)[0] for name in patcher.new_registers}
    if ports:
        spare_port = base.clock_source(spare_clock(base))[1]
        if ports - {spare_port}:
            raise Failure(f"new registers on {sorted(ports)}, but the spare flops are on {spare_port}")
    mapping = Mapping(patcher, spare_types, args.work, log)
    mapping.run(args.liberty[0])
    failures = check_patch(args.base, args.patched, args, patcher, mapping, log)
    write_patch(args.out, base, patcher, mapping, args.tag)
    log(f"patch: {len(mapping.gates)} gates, {len(mapping.flops)} flops, {len(patcher.moves)} load moves "
        f"written to {args.out}")
    for flop in mapping.flops:
        if flop["reset"] != "none":
            log(f"note: {flop['register']} has an asynchronous reset, which its spare flop takes synchronously")
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


def compare(args):
    lines = []

    def log(text):
        print(text)
        lines.append(text)

    holds = parse_holds(args.hold)
    netlist = Model(args.netlist, args.liberty, holds, args.ignore, spare_map_registers(args.spare_map))
    patched = Model(args.patched, args.liberty, holds, args.ignore)
    log(f"read: {args.netlist}, {len(netlist.netlist.cells)} cells; {args.patched}, {len(patched.netlist.cells)} cells")
    failures = compare_models(netlist, patched, args, log)
    print(f"compare: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def def_components(path):
    """Placement of every component of a DEF: {name: (master, status, x, y, orientation)}."""
    text = []
    expected = None
    with open(path) as handle:
        for line in handle:
            if expected is None:
                if line.startswith("COMPONENTS"):
                    expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
    if expected is None:
        raise Failure(f"{path}: no COMPONENTS section")
    components = {}
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for statement in "".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component {statement.strip()[:80]}")
        match = placement.search(statement)
        if match is None:
            raise Failure(f"{path}: component {words[1]} is not placed")
        components[words[1]] = (words[2], match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
    if len(components) != expected:
        raise Failure(f"{path}: {len(components)} components read, the DEF declares {expected}")
    return components


def check(args):
    """Placement against the base, spare cells in use against the patch, and the compare."""
    failures = []
    base = def_components(args.base_def)
    revised = def_components(args.def_file)
    print(f"placement: {len(base)} components in {args.base_def}, {len(revised)} in {args.def_file}")
    for name in sorted(set(base) | set(revised)):
        if name not in revised:
            failures.append(f"placement: {name} is gone")
        elif name not in base:
            failures.append(f"placement: {name} is new")
        elif base[name] != revised[name]:
            failures.append(f"placement: {name} was {base[name]}, is {revised[name]}")
    print(f"placement: {len([f for f in failures if f.startswith('placement')])} components differ")
    if not args.placement_only:
        holds = parse_holds(args.hold)
        before = Model(args.before, args.liberty, holds, args.ignore, spare_map_registers(args.before_map))
        after = Model(args.netlist, args.liberty, holds, args.ignore, spare_map_registers(args.spare_map))
        spares_before = {name for name in before.netlist.cells if name.startswith(SPARE_PREFIX)} - before.spares
        spares_after = {name for name in after.netlist.cells if name.startswith(SPARE_PREFIX)} - after.spares
        records = [line.split()[0] for line in Path(args.patch).read_text().splitlines()
                   if line and not line.startswith("#")]
        with open(args.spare_map, newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row.get("used")]
        repeaters = sum(1 for row in rows if row["used"].startswith("repeater "))
        wanted = records.count("gate") + records.count("flop")
        added = len(spares_after - spares_before)
        print(f"spares: {len(spares_before)} in use before, {len(spares_after)} after; the patch has {wanted} "
              f"gates and flops, and the layout added {repeaters} repeaters all told")
        # A gate of the patch takes one spare, or four when a mux2 is built from a cluster's gates
        # ("gate mux2_1 -> NET by PART"): the new gate rows must name each gate of the patch once.
        new_rows = [row for row in rows if row["instance"] in spares_after - spares_before]
        gate_rows = [row for row in new_rows if row["used"].startswith("gate ")]
        outputs = {row["used"].split(" -> ", 1)[1].split(" by ", 1)[0] for row in gate_rows}
        built = len(gate_rows) - len(outputs)
        if len(outputs) != records.count("gate"):
            failures.append(f"spares: the map names {len(outputs)} gate outputs, the patch has "
                            f"{records.count('gate')} gates")
        wanted += built
        if spares_before - spares_after:
            failures.append(f"spares: {len(spares_before - spares_after)} spare cells in use before are free now")
        new_repeaters = sum(1 for row in rows if row["used"].startswith("repeater ")
                            and row["instance"] in spares_after - spares_before)
        if added != wanted + new_repeaters:
            failures.append(f"spares: {added} spare cells newly connected, for {wanted} in the patch and "
                            f"{new_repeaters} repeaters")
        mapped = {row["instance"] for row in rows}
        if mapped != spares_after:
            failures.append(f"spares: the map lists {len(mapped)} used cells, the netlist connects {len(spares_after)}")
        failures.extend(f"compare: {point}" for point in compare_models(after, Model(args.patched, args.liberty, holds,
                                                                                      args.ignore), args, print))
        failures.extend(f"scan: {point}" for point in frozen_changes(before, after, args, print))
    for failure in failures[:40]:
        print(f"  {failure}")
    print(f"revb check: {'PASS' if not failures else 'FAIL'}, {len(failures)} failed items")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("find", "compare", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("--patched", required=command != "check", help="netlist synthesized from the patched RTL")
        sub.add_argument("--liberty", action="append", required=command != "check")
        sub.add_argument("--spare-map", help="spare map whose used column names the registers of used spare flops")
        sub.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
        sub.add_argument("--ignore", action="append", default=[], help="output ports left out, by pattern")
        sub.add_argument("--patterns", type=int, default=4096)
        sub.add_argument("--seed", type=int, default=1)
        if command == "find":
            sub.add_argument("--base", required=True, help="netlist being patched")
            sub.add_argument("--tag", required=True, help="stem of new net names")
            sub.add_argument("--out", required=True)
            sub.add_argument("--report", required=True)
            sub.add_argument("--work", required=True)
        elif command == "compare":
            sub.add_argument("--netlist", required=True)
        else:
            sub.add_argument("--base-def", required=True)
            sub.add_argument("--def", dest="def_file", required=True)
            sub.add_argument("--placement-only", action="store_true")
            sub.add_argument("--netlist")
            sub.add_argument("--before", help="netlist that the step patched")
            sub.add_argument("--before-map", help="spare map of that netlist")
            sub.add_argument("--patch")
    args = parser.parse_args()
    if args.command == "check" and not args.placement_only and \
            not all((args.netlist, args.before, args.before_map, args.patch, args.patched, args.liberty, args.spare_map)):
        parser.error("check needs --netlist, --before, --before-map, --patch, --patched, --liberty and --spare-map")
    try:
        status = {"find": find, "compare": compare, "check": check}[args.command](args)
    except (Failure, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
