#!/usr/bin/env python3
import argparse
import contextlib
import io
import math
import os
import re
import sys
from pathlib import Path

VOLTAGE = 1.2
TREE_SLEW = 0.05
SLOW_CLOCK_SLEW = 0.08
SLOW_DATA_SLEW = 0.10
LEAF_FANOUT = 7
LEAF_WIRE = 0.025
UPPER_FANOUT = 8
UPPER_WIRE = 0.050
BREAK_EVEN_DUTIES = (0.0, 0.05, 0.35, 0.75)
BRANCHES = (6, 11, 16, 32, 42, 66)

FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
GATE_ROOT = "sg13g2_buf_8"
LEAF_CELL = "sg13g2_buf_8"
RELEASE_LEAF_CELL = "sg13g2_buf_16"
UPPER_CELL = "sg13g2_buf_16"
LEAF_CELLS = ("sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4")

REPOSITORY = Path(__file__).resolve().parent.parent

# a flat index runs from the last array element, so element = count - 1 - index // width
BANKS = [
    {"module": "u_cfg_regs", "bank": "shadow[k]", "label": "shadow[{k}]", "count": 21, "width": 16,
     "pattern": r"u_core\.u_cfg_regs\.shadow\[(\d+)\]\$", "clock": "vid_clk",
     "enable": "packet_write && packet_address == {k}", "order": "reset"},
    {"module": "u_cfg_regs", "bank": "committed[k]", "label": "committed[{k}]", "count": 21, "width": 16,
     "pattern": r"u_core\.u_cfg_regs\.committed\[(\d+)\]\$", "clock": "vid_clk", "enable": "commit",
     "order": "reset"},
    {"module": "u_cfg_regs", "bank": "working[k]", "label": "working[{k}]", "count": 21, "width": 16,
     "pattern": r"u_core\.u_cfg_regs\.working\[(\d+)\]\$", "clock": "raster_clk", "enable": "apply",
     "order": "reset"},
    {"module": "u_line_store", "bank": "macro_word[i]", "label": "macro_word[{k}]", "count": 8, "width": 32,
     "pattern": r"u_core\.u_line_store\.macro_word\[(\d+)\]\$", "clock": "raster_clk",
     "enable": "read_valid[{k}]", "order": None, "index": "i"},
]

# banks that keep their hold multiplexers, priced as if gated; history entries run c * 6 + i
READ_ADDRESS = {"module": "u_line_store", "bank": "read_addr[i]", "label": "read_addr[{k}]", "count": 8, "width": 10,
                "pattern": r"u_core\.u_line_store\.read_addr\[(\d+)\]\$", "clock": "raster_clk",
                "enable": "read_strobe && bank_select[{k}]", "order": None}
HISTORY = {"module": "u_interp", "bank": "history[c][i]", "label": "history[{c}][{i}]", "count": 18, "width": 11,
           "pattern": r"u_core\.u_interp\.history\[(\d+)\]\$", "clock": "raster_clk", "enable": "shift[{c}]",
           "order": "chain", "entries": 6}
EVEN_PIXEL = {"module": "u_vid_rx", "bank": "pixel_even", "label": "pixel_even", "count": 1, "width": None,
              "pattern": r"u_core\.u_vid_rx\.pixel_even\[\d+\]\$", "clock": "vid_clk", "enable": "even_load",
              "order": None}
PIXEL_PAIR = {"module": "u_vid_rx", "bank": "wr_addr, wr_data", "label": "wr_addr, wr_data", "count": 1, "width": None,
              "pattern": r"u_core\.u_vid_rx\.(?:wr_addr|wr_data)\[\d+\]\$", "clock": "vid_clk",
              "enable": "pair_load", "order": None}
CONSIDERED = [
    {"source": READ_ADDRESS, "bank": "read_addr[i]", "label": "read_addr[{k}]",
     "reason": "enable too late for the gate"},
    {"source": HISTORY, "bank": "history[c]", "label": "history[{c}]", "reason": "branch deeper than a tile"},
    {"source": HISTORY, "bank": "history[c][i]", "label": "history[{c}][{i}]", "reason": "costs more than it saves"},
    {"source": EVEN_PIXEL, "bank": "pixel_even", "label": "pixel_even", "reason": "bank split across the die"},
    {"source": PIXEL_PAIR, "bank": "wr_addr, wr_data", "label": "wr_addr, wr_data",
     "reason": "bank split across the die"},
]

TREE_LEAF = re.compile(r"^clock_tree_\d+$")
LEAF_NAME = re.compile(r"^(clock_tree_\d+|.*_split_.*|.*_tile_.*|.*_tap|.*_tap_delay_\d+)$")


def fail(message):
    sys.stderr.write(f"gate_power: error: {message}\n")
    sys.exit(1)


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} not found: {path}")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {what} {path}: {error}")


# liberty

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\[ \t]*\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


class Tokens:
    def __init__(self, text):
        self.items = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip() == "":
                    break
                raise ValueError(f"unexpected text near {text[position:position + 40]!r}")
            position = match.end()
            for group in (1, 2, 3):
                if match.group(group) is not None:
                    self.items.append(match.group(group)[1:-1] if group == 1 else match.group(group))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise ValueError("unexpected end of group")
        self.position += 1
        return self.items[self.position - 1]

    def back(self):
        self.position -= 1

    def done(self):
        return self.position >= len(self.items)


def parse_group(stream):
    # a list of (name, arguments, value or nested list)
    items = []
    while not stream.done():
        name = stream.next()
        if name == "}":
            return items
        mark = stream.next()
        if mark == ":":
            value = []
            while True:
                token = stream.next()
                if token == ";":
                    break
                value.append(token)
            items.append((name, None, " ".join(value)))
        elif mark == "(":
            arguments = []
            while True:
                token = stream.next()
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token)
            after = stream.next() if not stream.done() else ";"
            if after == "{":
                items.append((name, arguments, parse_group(stream)))
            else:
                if after != ";":
                    stream.back()
                items.append((name, arguments, None))
        else:
            raise ValueError(f"unexpected {mark!r} after {name!r}")
    return items


def attribute(body, name, default=None):
    for key, arguments, value in body:
        if key == name and arguments is None:
            return value
    return default


def groups(body, name):
    return [(arguments, value) for key, arguments, value in body if key == name and isinstance(value, list)]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    def __init__(self, body):
        index_1 = index_2 = None
        values = []
        for key, arguments, value in body:
            if key == "index_1":
                index_1 = numbers(" ".join(arguments))
            elif key == "index_2":
                index_2 = numbers(" ".join(arguments))
            elif key == "values":
                for argument in arguments:
                    values.append(numbers(argument))
        if not values:
            raise ValueError("table without values")
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    def __call__(self, first, second=None):
        if self.index_1 is None:
            return self.values[0][0]
        if self.index_2 is None:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.index_1, row, first)
        column = [interpolate(self.index_2, row, second) for row in self.values]
        return interpolate(self.index_1, column, first)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < x:
        upper += 1
    lower = upper - 1
    span = index[upper] - index[lower]
    return values[lower] + (values[upper] - values[lower]) * (x - index[lower]) / span


class Library:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "Liberty")
        if not self.text.lstrip().startswith(("library", "/*")) or not self.text.rstrip().endswith("}"):
            fail(f"Liberty {path} does not hold one whole library group")
        self.where = {match.group(1): match.start()
                      for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', self.text)}
        if not self.where:
            fail(f"no cell found in Liberty {path}")
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            if name not in self.where:
                fail(f"cell {name} not in Liberty {self.path}")
            start = self.text.index("{", self.where[name]) + 1
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(self.text, position)
                if brace is None:
                    fail(f"unbalanced braces in cell {name} of {self.path}")
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            try:
                self.cells[name] = parse_group(Tokens(self.text[start:position]))
            except ValueError as error:
                fail(f"cannot parse cell {name} in {self.path}: {error}")
        return self.cells[name]

    def pin(self, cell, pin):
        for arguments, body in groups(self.cell(cell), "pin"):
            if pin in arguments:
                return body
        fail(f"pin {pin} of {cell} not in {self.path}")

    def capacitance(self, cell, pin):
        value = attribute(self.pin(cell, pin), "capacitance")
        if value is None:
            fail(f"no capacitance on {cell}/{pin} in {self.path}")
        return float(value)

    def function(self, cell, pin):
        return attribute(self.pin(cell, pin), "function")

    def output_pins(self, cell):
        return [arguments[0] for arguments, body in groups(self.cell(cell), "pin")
                if attribute(body, "direction") == "output"]

    def power(self, cell, pin, related=None, when=None):
        for arguments, body in groups(self.pin(cell, pin), "internal_power"):
            if attribute(body, "related_pin") == related and attribute(body, "when") == when:
                try:
                    return Table(groups(body, "rise_power")[0][1]), Table(groups(body, "fall_power")[0][1])
                except (ValueError, IndexError) as error:
                    fail(f"bad internal power table on {cell}/{pin} in {self.path}: {error}")
        fail(f"no internal power on {cell}/{pin} related {related} when {when} in {self.path}")

    def timing(self, cell, pin, related, kind, timing_type=None):
        for arguments, body in groups(self.pin(cell, pin), "timing"):
            if attribute(body, "related_pin") != related:
                continue
            if timing_type is not None and attribute(body, "timing_type") != timing_type:
                continue
            found = groups(body, kind)
            if found:
                try:
                    return Table(found[0][1])
                except ValueError as error:
                    fail(f"bad {kind} table on {cell}/{pin} in {self.path}: {error}")
        fail(f"no {kind} from {related} to {cell}/{pin} in {self.path}")


# boolean functions of the kit's cells

def compile_function(text):
    text = text.replace('"', "")
    items = re.findall(r"[A-Za-z_]\w*|[!&|^*+()']|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def expression():
        left = term()
        while peek() in ("|", "+"):
            take()
            right = term()
            left = (lambda a, b: lambda v: a(v) | b(v))(left, right)
        return left

    def term():
        left = factor()
        while peek() in ("&", "*", "^") or (peek() is not None and (peek() == "(" or peek() == "!"
                                                                     or re.match(r"\w", peek()))):
            operator = take() if peek() in ("&", "*", "^") else "&"
            right = factor()
            if operator == "^":
                left = (lambda a, b: lambda v: a(v) ^ b(v))(left, right)
            else:
                left = (lambda a, b: lambda v: a(v) & b(v))(left, right)
        return left

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            value = lambda v: 1 - inner(v)
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif re.match(r"\w", token):
            name = token
            value = (lambda n: lambda v: v[n])(name)
        else:
            raise ValueError(f"bad function {text!r}")
        while peek() == "'":
            take()
            value = (lambda inner: lambda v: 1 - inner(v))(value)
        return value

    result = expression()
    if position != len(items):
        raise ValueError(f"bad function {text!r}")
    return result


# netlists

CELL = re.compile(r"\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, what):
        text = read_text(path, what)
        self.cells = {}
        self.driver = {}
        self.sinks = {}
        for match in CELL.finditer(text):
            kind, name, body = match.groups()
            if kind in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body.strip()) if net.strip()}
            self.cells[clean(name)] = (kind, pins)
        if not self.cells:
            fail(f"no cell instance found in {what} {path}")

    def connect(self, library):
        outputs = {}
        for name, (kind, pins) in self.cells.items():
            if kind not in outputs:
                outputs[kind] = set(library.output_pins(kind)) if kind in library.where else {"X", "Y", "Q"}
            for pin, net in pins.items():
                if pin in outputs[kind]:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))


# activity

def read_activity_tcl(path):
    text = read_text(path, "activity file")
    activity = {}
    for match in re.finditer(r'set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}', text):
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity line in {path}")
    return activity


def read_saif(path):
    text = read_text(path, "SAIF")
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    if not duration or not timescale:
        fail(f"no DURATION or TIMESCALE in SAIF {path}")
    unit = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[timescale.group(2)]
    span = int(duration.group(1))
    seconds = span * int(timescale.group(1)) * unit
    signal = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*?\(TC (\d+)\)")
    stack = []
    depth = 0
    activity = {}
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            stack.append((stripped.split(None, 1)[1].replace("\\", ""), depth))
        elif len(stack) >= 2 and stack[1][0] == "dut":
            match = signal.match(stripped)
            if match:
                name = match.group(1).replace("\\", "")
                key = name if len(stack) == 2 else f"{stack[-1][0]}.{name}"
                activity[key] = (int(match.group(4)) / seconds, int(match.group(3)) / span)
        depth += line.count("(") - line.count(")")
        while stack and depth <= stack[-1][1]:
            stack.pop()
    if not activity:
        fail(f"no net of instance dut in SAIF {path}")
    return activity


def read_instances(path):
    text = read_text(path, "instance power table")
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                 "total_w"]:
        fail(f"{path} does not start with the instance power header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not an instance power row")
    return power


def read_clocks(folder):
    text = read_text(Path(folder) / "func.sdc", "constraints") + read_text(Path(folder) / "common.sdc", "constraints")
    periods = {match.group(1): float(match.group(2))
               for match in re.finditer(r"create_clock -name (\w+) -period ([\d.]+)", text)}
    uncertainty = {}
    for match in re.finditer(r"set_clock_uncertainty -setup ([\d.]+) \[get_clocks \{?([\w ]+)\}?\]", text):
        for clock in match.group(2).split():
            uncertainty[clock] = float(match.group(1))
    derate = re.search(r"set_timing_derate -late -cell_delay ([\d.]+)", text)
    if not periods or not uncertainty:
        fail(f"no clock or setup uncertainty in {folder}")
    return periods, uncertainty, float(derate.group(1)) - 1.0 if derate else 0.0


# energies, pJ a cycle unless named a transition

def energy_model(library):
    square = VOLTAGE * VOLTAGE
    flop_pin = library.capacitance(FLOP, "CLK")
    gate_pin = library.capacitance(GATE, "CLK")
    enable_pin = library.capacitance(GATE, "GATE")
    model = {"library": library, "flop_pin": flop_pin}

    # flip-flop clock pin with D and Q held
    static = []
    for when in ("(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)"):
        rise, fall = library.power(FLOP, "CLK", when=when)
        static.append(rise(TREE_SLEW) + fall(TREE_SLEW))
    model["flop"] = sum(static) / len(static) + flop_pin * square

    # clock gate
    rise, fall = library.power(GATE, "CLK")
    model["gate_low"] = rise(TREE_SLEW) + fall(TREE_SLEW) + gate_pin * square
    rise, fall = library.power(GATE, "GCLK", related="CLK")
    load = library.capacitance(GATE_ROOT, "A")
    model["gate_high"] = model["gate_low"] + rise(TREE_SLEW, load) + fall(TREE_SLEW, load) + load * square
    rise, fall = library.power(GATE, "GATE")
    model["enable"] = (rise(TREE_SLEW) + fall(TREE_SLEW)) / 2 + enable_pin * square / 2

    # buffers with their own input pin
    def buffer(cell, load):
        rise, fall = library.power(cell, "X", related="A")
        return rise(TREE_SLEW, load) + fall(TREE_SLEW, load) + (load + library.capacitance(cell, "A")) * square

    model["buffer"] = buffer
    for cell in LEAF_CELLS:
        model[f"leaf {cell}"] = buffer(cell, LEAF_FANOUT * flop_pin + LEAF_WIRE)
    return model


def split(count, size):
    # position_groups of the clock-tree script, without its diameter limit
    if count <= size:
        return [count]
    parts = max(2, -(-count // size))
    first = math.floor(count * (parts // 2) / parts + 0.5)
    return split(first, size) + split(count - first, size)


def branch(library, flops, leaf):
    # levels of buffers below a bank gate as (cell, load), leaves first and the gated root last
    levels = []
    loads = [library.capacitance(FLOP, "CLK")] * flops
    size = LEAF_FANOUT
    cell = leaf
    while len(loads) > size:
        level = []
        start = 0
        for count in split(len(loads), size):
            level.append((cell, sum(loads[start:start + count]) + LEAF_WIRE))
            start += count
        levels.append(level)
        loads = [library.capacitance(cell, "A")] * len(level)
        size = UPPER_FANOUT
        cell = UPPER_CELL
    levels.append([(GATE_ROOT, sum(loads) + LEAF_WIRE)])
    return levels


def branch_energy(model, flops, leaf):
    return sum(model["buffer"](cell, load) for level in branch(model["library"], flops, leaf) for cell, load in level)


def gate_cost(model, duty, enable_transitions, flops, leaf):
    # energy a cycle of one gate, its enable pin and its branch
    return (1 - duty) * model["gate_low"] + duty * model["gate_high"] + enable_transitions * model["enable"] \
        + duty * branch_energy(model, flops, leaf)


def break_even(model, flop_energy, duty):
    # the registers leave their tile's leaves, and their branch runs at the duty
    share = model[f"leaf {LEAF_CELL}"] / LEAF_FANOUT
    paying = [flops for flops in range(1, 129)
              if flops * ((1 - duty) * flop_energy + share) >= gate_cost(model, duty, 2 * duty * (1 - duty), flops,
                                                                        LEAF_CELL)]
    if not paying:
        return "none"
    losing = [flops for flops in range(paying[0], 129) if flops not in paying]
    if not losing:
        return str(paying[0])
    return f"{paying[0]}, except {spans(losing)}"


def spans(values):
    runs = []
    for value in values:
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    words = [str(low) if low == high else f"{low} to {high}" for low, high in runs]
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# hold structure: the net whose value makes D follow Q

def cone(netlist, net, depth, leaves):
    driver = netlist.driver.get(net)
    if depth == 0 or driver is None:
        leaves.add(net)
        return (net, None, None, None)
    name, pin = driver
    kind, pins = netlist.cells[name]
    if not kind.startswith("sg13g2_") or "dfr" in kind or "dll" in kind:
        leaves.add(net)
        return (net, None, None, None)
    inputs = {input_pin: cone(netlist, input_net, depth - 1, leaves)
              for input_pin, input_net in pins.items() if input_pin != pin}
    return (net, kind, pin, inputs)


def evaluate(node, values, library, functions):
    net, kind, pin, inputs = node
    if net in values:
        return values[net]
    key = (kind, pin)
    if key not in functions:
        text = library.function(kind, pin)
        if text is None:
            raise ValueError(f"{kind}/{pin} has no function")
        functions[key] = compile_function(text)
    return functions[key]({name: evaluate(child, values, library, functions) for name, child in inputs.items()})


def nets_of(node, found):
    found.append(node[0])
    if node[3]:
        for child in node[3].values():
            nets_of(child, found)
    return found


def find_enable(netlist, library, flop, functions):
    kind, pins = netlist.cells[flop]
    data, state = pins.get("D"), pins.get("Q")
    driver = netlist.driver.get(data)
    if driver is None or state is None:
        return None

    # plain hold multiplexer
    name, pin = driver
    kind, mux = netlist.cells[name]
    if kind.startswith("sg13g2_mux2"):
        if mux.get("A0") == state:
            return mux["S"], 1
        if mux.get("A1") == state:
            return mux["S"], 0

    # any other cone: a net that, held at one value, makes D follow Q
    leaves = set()
    tree = cone(netlist, data, 2, leaves)
    if state not in leaves or len(leaves) > 12:
        return None
    others = sorted(leaves - {state})
    for candidate in dict.fromkeys(nets_of(tree, [])[1:]):
        if candidate == state:
            continue
        free = [leaf for leaf in others if leaf != candidate]
        for hold in (0, 1):
            good = True
            for code in range(1 << len(free)):
                values = {leaf: (code >> bit) & 1 for bit, leaf in enumerate(free)}
                values[candidate] = hold
                for level in (0, 1):
                    values[state] = level
                    if evaluate(tree, values, library, functions) != level:
                        good = False
                        break
                if not good:
                    break
                values[candidate] = 1 - hold
                values[state] = 0
                low = evaluate(tree, values, library, functions)
                values[state] = 1
                if evaluate(tree, values, library, functions) != low:
                    good = False
                    break
            if good:
                return candidate, 1 - hold
    return None


def net_activity(netlist, activity, net):
    # any pin of the net in the synthesized netlist names it in the activity
    pins = []
    if net in netlist.driver:
        pins.append(netlist.driver[net])
    pins += netlist.sinks.get(net, [])
    for name, pin in pins:
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"]
    return activity.get(net)


def discover(synth, library, banks):
    functions = {}
    found = []
    for bank in banks:
        expression = re.compile(bank["pattern"])
        elements = {}
        for name, (kind, pins) in synth.cells.items():
            match = expression.match(name)
            if not match or "dfr" not in kind:
                continue
            element = 0
            if bank["width"]:
                element = bank["count"] - 1 - int(match.group(1)) // bank["width"]
            elements.setdefault(element, []).append(name)
        if set(elements) != set(range(bank["count"])):
            fail(f"{bank['module']}.{bank['bank']}: found elements {sorted(elements)} in the synthesized netlist, "
                 f"expected 0 to {bank['count'] - 1}")
        for element in sorted(elements):
            flops = sorted(elements[element])
            enables = {}
            for flop in flops:
                try:
                    result = find_enable(synth, library, flop, functions)
                except (ValueError, IndexError, KeyError) as error:
                    fail(f"cannot evaluate the data cone of {flop}: {error}")
                if result is None:
                    fail(f"{flop} has no hold structure that an enable selects")
                enables.setdefault(result, []).append(flop)
            if "entries" in bank:
                names = {"c": element // bank["entries"], "i": element % bank["entries"]}
            else:
                names = {"k": element}
            found.append({"bank": bank, "names": names, "label": bank["label"].format(**names),
                          "enable": bank["enable"].format(**names), "flops": flops, "enables": enables})
    return found


def check_order(gates, rtl, synth):
    # reset values tell which flat index is which configuration register
    text = read_text(rtl, "RTL")
    values = {}
    for match in re.finditer(r"(\d+):\s+return 16'([dh])(\w+);", text):
        values[int(match.group(1))] = int(match.group(3), 10 if match.group(2) == "d" else 16)
    if not values:
        fail(f"no reset_value case in {rtl}")
    labels = {gate["label"]: gate for gate in gates}
    for gate in gates:
        bank = gate["bank"]
        if bank["order"] == "reset":
            element = gate["names"]["k"]
            reset = values.get(element, 0)
            for flop in gate["flops"]:
                bit = int(re.search(r"\[(\d+)\]", flop).group(1)) % 16
                ones = "_PN1P_" in flop
                if ones != bool(reset >> bit & 1):
                    fail(f"{flop} resets to {int(ones)} but {gate['label']} bit {bit} resets to "
                         f"{reset >> bit & 1}; the element order is not the assumed one")
        elif bank["order"] == "chain" and gate["names"]["i"] > 0:
            # entry i loads entry i - 1
            previous = labels[bank["label"].format(c=gate["names"]["c"], i=gate["names"]["i"] - 1)]
            outputs = {synth.cells[flop][1].get("Q") for flop in previous["flops"]}
            for flop in gate["flops"]:
                leaves = set()
                cone(synth, synth.cells[flop][1].get("D"), 2, leaves)
                if not leaves & outputs:
                    fail(f"{flop} does not load from {previous['label']}; the entry order is not the assumed one")


def read_macro_pins(path):
    text = read_text(path, "macro Liberty")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
    pins = {match.group(1): float(match.group(2)) for match in
            re.finditer(r"\bpin\s*\(\s*\"?(\w*CLK)\"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", text)}
    if not cell or not pins:
        fail(f"no cell with a clock pin capacitance in macro Liberty {path}")
    return cell.group(1), pins


def pin_capacitance(library, macro, kind, pin):
    if kind in library.where:
        return library.capacitance(kind, pin)
    name, pins = macro
    if kind == name and pin in pins:
        return pins[pin]
    fail(f"no capacitance for clock sink {kind}/{pin}")


def leaf_sizing(final, power, library, macro, gated, virus, model):
    # every leaf of the release, the level of the tree that drives clock pins only
    result = {"leaves": 0, "measured": 0.0, "modelled": 0.0, "release": 0.0, "tiles": 0.0, "each": {}}
    square = VOLTAGE * VOLTAGE
    for name, (kind, pins) in final.cells.items():
        if not TREE_LEAF.match(name):
            continue
        sinks = clock_sinks(final, pins.get("X"))
        if not sinks or any(final.cells[sink][0].startswith(("sg13g2_buf", GATE)) for sink, pin in sinks):
            continue
        if kind != RELEASE_LEAF_CELL:
            fail(f"leaf {name} is {kind}, not {RELEASE_LEAF_CELL}")
        if name not in power:
            fail(f"leaf buffer {name} is not in the instance power table")
        rate = virus.get(f"{name}.A", (0, 0))[0] / 2
        load = sum(pin_capacitance(library, macro, final.cells[sink][0], pin) for sink, pin in sinks) + LEAF_WIRE
        own_input = library.capacitance(kind, "A") * square
        difference = (model["buffer"](kind, load) - model["buffer"](LEAF_CELL, load)) * 1e-12 * rate
        result["leaves"] += 1
        result["measured"] += sum(power[name][1:3])
        result["modelled"] += (model["buffer"](kind, load) - own_input) * 1e-12 * rate
        result["release"] += difference
        result["tiles"] += difference * sum(1 for sink, pin in sinks if sink not in gated) / len(sinks)
        result["each"][name] = difference / len(sinks)
    if not result["leaves"]:
        fail("no leaf buffer clock_tree_* in the final netlist")
    return result


def duty_of(bank, synth, activity, what):
    duties = []
    for (net, polarity), flops in bank["enables"].items():
        value = net_activity(synth, activity, net)
        if value is None:
            continue
        rate, probability = value
        duties.append((len(flops), probability if polarity else 1 - probability, rate))
    if not duties:
        fail(f"{bank['label']}: no activity for its enable in the {what}")
    duties.sort(reverse=True)
    spread = max(value[1] for value in duties) - min(value[1] for value in duties)
    if spread > 0.01:
        fail(f"{bank['label']}: enable duties disagree by {spread:.3f} in the {what}")
    return duties[0][1], duties[0][2]


# leaf clock buffers and their sinks

def clock_sinks(netlist, net):
    return [(name, pin) for name, pin in netlist.sinks.get(net, [])
            if not netlist.cells[name][0].startswith("sg13g2_antenna")]


def leaf_shares(final, power, flops):
    shares = {}
    for flop in flops:
        if flop not in final.cells:
            fail(f"flip-flop {flop} is not in the final netlist")
        net = final.cells[flop][1].get("CLK")
        driver = final.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        kind = final.cells[name][0]
        if not kind.startswith("sg13g2_buf") or not LEAF_NAME.match(name):
            continue
        if name not in power:
            fail(f"leaf buffer {name} is not in the instance power table")
        sinks = len(clock_sinks(final, net))
        cell, internal, switching, leakage = power[name]
        shares[flop] = (name, (internal + switching) / sinks)
    return shares


def table(headers, rows, align=None):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            right = align and align[column] == "r"
            cells.append(cell.rjust(width) if right else cell.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="clock-gating power plan from a signed-off build")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    macros = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    parser.add_argument("--release", required=True,
                        help="build folder of the release (flow/1_synth.v and signoff/taikodrum/)")
    parser.add_argument("--workload", required=True, help="SAIF of the workload stimulus on a final netlist")
    parser.add_argument("--workload-total", type=float, default=None,
                        help="chip power of the workload run in mW, for the predicted total")
    parser.add_argument("--virus-total", type=float, default=None,
                        help="sign-off power of the release in mW (read from its report when left out)")
    parser.add_argument("--goal", type=float, default=84.0, help="power goal under the virus in mW")
    parser.add_argument("--liberty", default=str(platform / "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--slow-liberty", default=str(platform / "sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--macro-liberty",
                        default=str(macros / "RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"))
    parser.add_argument("--constraints", default=str(REPOSITORY / "constraints"),
                        help="folder with func.sdc and common.sdc")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl" / "cfg_regs.sv"))
    parser.add_argument("--gates", action="store_true", help="list every gate as well")
    arguments = parser.parse_args()

    release = Path(arguments.release)
    signoff = release / "signoff" / "taikodrum"
    typical = Library(arguments.liberty)
    slow = Library(arguments.slow_liberty)
    macro = read_macro_pins(arguments.macro_liberty)
    synth = Netlist(release / "flow" / "1_synth.v", "synthesized netlist")
    final = Netlist(signoff / "layout" / "final.v", "final netlist")
    virus = read_activity_tcl(signoff / "activity" / "activity.tcl")
    power = read_instances(signoff / "power" / "instances.tsv")
    workload = read_saif(arguments.workload)
    periods, uncertainty, derate = read_clocks(arguments.constraints)
    insertion = read_insertion(release / "ownchecks" / "clock_skew_func_slow_1p08V_125C.log")
    synth.connect(typical)
    final.connect(typical)

    virus_total = arguments.virus_total
    if virus_total is None:
        report = read_text(signoff / "report.json", "sign-off report")
        match = re.search(r'"power_mw"\s*:\s*([\d.]+)', report)
        if not match:
            fail(f"no power_mw in {signoff / 'report.json'}; give --virus-total")
        virus_total = float(match.group(1))

    model = energy_model(typical)
    gates = discover(synth, typical, BANKS)
    check_order(gates, arguments.rtl, synth)
    entries = {}
    for option in CONSIDERED:
        source = option["source"]["bank"]
        if source not in entries:
            entries[source] = discover(synth, typical, [option["source"]])
            check_order(entries[source], arguments.rtl, synth)

    gated = {flop for gate in gates for flop in gate["flops"]}
    leaves = leaf_sizing(final, power, typical, macro, gated, virus, model)

    for gate in gates:
        predict(gate, synth, final, power, virus, workload, leaves, model)
    held = [(gate["flop_power"], gate["clock_rate"] * len(gate["flops"])) for gate in gates
            if gate["virus"]["duty"] < 0.001]
    if not held:
        fail("no gated bank is held throughout the virus, so the sign-off flip-flop energy is unknown")

    signoff_flop = sum(watts for watts, edges in held) / sum(edges for watts, edges in held) * 1e12

    # the ungated banks as they would be gated
    considered = []
    for option in CONSIDERED:
        grouped = {}
        for entry in entries[option["source"]["bank"]]:
            label = option["label"].format(**entry["names"])
            group = grouped.setdefault(label, {"bank": option["source"], "label": label, "flops": [], "enables": {}})
            group["flops"] += entry["flops"]
            for enable, flops in entry["enables"].items():
                group["enables"].setdefault(enable, []).extend(flops)
        members = list(grouped.values())
        for gate in members:
            predict(gate, synth, final, power, virus, workload, leaves, model)
        considered.append((option, members))

    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        print_energies(model, signoff_flop)
        print_break_even(model, signoff_flop)
        print_banks(gates, arguments.gates)
        print_considered(considered)
        print_totals(arguments, gates, leaves, virus_total)
        print_leaf_timing(slow)
        print_budget(slow, periods, uncertainty, derate, insertion)
    sys.stdout.write(report.getvalue())


def predict(gate, synth, final, power, virus, workload, leaves, model):
    # saving of one gate, on the release's leaves and on buf_8 leaves
    flops = gate["flops"]
    clock_rate = virus.get(f"{flops[0]}.CLK", (0, 0))[0] / 2
    if clock_rate <= 0:
        fail(f"{gate['label']}: no clock activity on {flops[0]}.CLK")
    for flop in flops:
        if flop not in power:
            fail(f"flip-flop {flop} is not in the instance power table")
    shares = leaf_shares(final, power, flops)
    gate["clock_rate"] = clock_rate
    gate["flop_power"] = sum(power[flop][1] for flop in flops)
    gate["switching"] = sum(power[flop][2] for flop in flops)
    gate["leaf_power"] = sum(share for name, share in shares.values())
    gate["resized_leaf_power"] = sum(share - leaves["each"].get(name, 0.0) for name, share in shares.values())
    gate["unshared"] = len(flops) - len(shares)
    muxes = {synth.driver[synth.cells[flop][1]["D"]][0] for flop in flops
             if synth.cells[flop][1]["D"] in synth.driver}
    gate["mux_power"] = sum(sum(power[name][1:3]) for name in muxes
                            if name in power and power[name][0].startswith("sg13g2_mux2"))
    for what, activity in (("virus", virus), ("workload", workload)):
        duty, rate = duty_of(gate, synth, activity, what)
        result = {"duty": duty, "flops": (1 - duty) * gate["flop_power"]}
        for frame, leaf, leaf_power in (("release", RELEASE_LEAF_CELL, gate["leaf_power"]),
                                        ("built", LEAF_CELL, gate["resized_leaf_power"])):
            cost = gate_cost(model, duty, rate / clock_rate, len(flops), leaf) * 1e-12 * clock_rate
            result[f"{frame} leaves"] = leaf_power
            result[f"{frame} cost"] = cost
            result[frame] = result["flops"] + leaf_power - cost
        gate[what] = result


CLOCKS = {"raster_clk": "raster", "vid_clk": "pixel"}


def print_energies(model, signoff_flop):
    rows = [
        [f"{FLOP} clock pin, D and Q held", f"{model['flop'] * 1e3:.1f}", f"{signoff_flop * 1e3:.1f}"],
        [f"{GATE} clock pin, GATE low", f"{model['gate_low'] * 1e3:.1f}", ""],
        [f"{GATE} clock pin, GATE high, GCLK into {GATE_ROOT}", f"{model['gate_high'] * 1e3:.1f}", ""],
        [f"{GATE} enable pin, each transition", f"{model['enable'] * 1e3:.1f}", ""],
    ]
    for cell in LEAF_CELLS:
        rows.append([f"{cell} leaf, {LEAF_FANOUT} clock pins and {LEAF_WIRE * 1e3:.0f} fF",
                     f"{model[f'leaf {cell}'] * 1e3:.1f}", ""])
    for flops in BRANCHES:
        counts = [len(level) for level in branch(model["library"], flops, LEAF_CELL)[:-1]]
        words = ["root"] + [f"{count} branch buffers" for count in reversed(counts[1:])] + \
            [f"{count} leaves" for count in counts[:1]]
        below = "root driving them" if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]
        rows.append([f"branch of {flops} registers, {GATE_ROOT} {below}",
                     f"{branch_energy(model, flops, LEAF_CELL) * 1e3:.1f}", ""])
    print("Energies (fJ a cycle)")
    print()
    print(table(["item", "Liberty", "sign-off run"], rows, "lrr"))
    print()


def print_break_even(model, signoff_flop):
    rows = [[f"{duty:.2f}", break_even(model, model["flop"], duty), break_even(model, signoff_flop, duty)]
            for duty in BREAK_EVEN_DUTIES]
    print("Break-even width (flip-flops)")
    print()
    print(table(["duty", "Liberty flip-flop", "sign-off flip-flop"], rows, "lrr"))
    print()


def span(values, digits):
    low, high = f"{min(values):.{digits}f}", f"{max(values):.{digits}f}"
    return low if low == high else f"{low} to {high}"


def print_banks(gates, every):
    structure = []
    duties = []
    for bank in BANKS:
        members = [gate for gate in gates if gate["bank"] is bank]
        widths = [len(gate["flops"]) for gate in members]
        structure.append([bank["module"], bank["bank"], sum(widths), len(members), span(widths, 0),
                          CLOCKS[bank["clock"]], bank["enable"].format(k=bank.get("index", "k"), c="c", i="i")])
        duties.append([bank["module"], bank["bank"], span([gate["virus"]["duty"] for gate in members], 3),
                       span([gate["workload"]["duty"] for gate in members], 3),
                       f"{sum(gate['virus']['built'] for gate in members) * 1e6:.1f}",
                       f"{sum(gate['workload']['built'] for gate in members) * 1e6:.1f}"])
    print("Gated banks")
    print()
    print(table(["module", "bank", "width", "gates", "gate width", "clock", "enable"], structure, "llrrrll"))
    print()
    print("Duties and savings")
    print()
    print(table(["module", "bank", "duty virus", "duty workload", "saving virus (uW)", "saving workload (uW)"],
                duties, "llrrrr"))
    print()
    if not every:
        return
    rows = [[gate["bank"]["module"], gate["label"], len(gate["flops"]), CLOCKS[gate["bank"]["clock"]],
             gate["enable"], f"{gate['virus']['duty']:.3f}", f"{gate['workload']['duty']:.3f}",
             f"{gate['virus']['built'] * 1e6:.1f}", f"{gate['workload']['built'] * 1e6:.1f}"] for gate in gates]
    print("Gates")
    print()
    print(table(["module", "gate", "width", "clock", "enable", "duty virus", "duty workload",
                 "saving virus (uW)", "saving workload (uW)"], rows, "llrllrrrr"))
    print()


def print_considered(considered):
    rows = []
    for option, members in considered:
        widths = [len(gate["flops"]) for gate in members]
        rows.append([option["source"]["module"], option["bank"], len(members), span(widths, 0),
                     span([gate["virus"]["duty"] for gate in members], 3),
                     span([gate["workload"]["duty"] for gate in members], 3),
                     f"{sum(gate['virus']['built'] for gate in members) * 1e6:.1f}",
                     f"{sum(gate['workload']['built'] for gate in members) * 1e6:.1f}", option["reason"]])
    print("Considered, not gated")
    print()
    print(table(["module", "bank", "gates", "gate width", "duty virus", "duty workload", "saving virus (uW)",
                 "saving workload (uW)", "reason"], rows, "llrrrrrrl"))
    print()


def print_totals(arguments, gates, leaves, virus_total):
    def total(what, part):
        return sum(gate[what][part] for gate in gates) * 1e3

    def both(label, part):
        return [label, f"{total('virus', part):.2f}", f"{total('workload', part):.2f}"]

    rows = [
        ["gates", len(gates), ""],
        ["gated flip-flops", sum(len(gate["flops"]) for gate in gates), ""],
        both("flip-flop clock pins saved (mW)", "flops"),
        both("shares of buf_8 leaves saved (mW)", "built leaves"),
        both("gates, enables and gated branches added (mW)", "built cost"),
        both("saving of gating (mW)", "built"),
        both("saving of gating on the release's buf_16 leaves (mW)", "release"),
        ["hold multiplexers removed, not counted (mW)", f"{sum(gate['mux_power'] for gate in gates) * 1e3:.2f}", ""],
        ["Q-net switching of the gated flip-flops, kept (mW)",
         f"{sum(gate['switching'] for gate in gates) * 1e3:.2f}", ""],
    ]
    unshared = sum(gate["unshared"] for gate in gates)
    if unshared:
        rows.append(["gated flip-flops without a leaf buffer share", unshared, ""])
    print("Gating")
    print()
    print(table(["item", "virus", "workload"], rows, "lrr"))
    print()

    rows = [
        ["leaf buffers in the release", leaves["leaves"]],
        ["their power in the sign-off run (mW)", f"{leaves['measured'] * 1e3:.2f}"],
        ["their power from the Liberty energies (mW)", f"{leaves['modelled'] * 1e3:.2f}"],
        [f"saving of {LEAF_CELL} leaves (mW)", f"{leaves['release'] * 1e3:.2f}"],
        ["of which on the leaves of ungated clock pins (mW)", f"{leaves['tiles'] * 1e3:.2f}"],
    ]
    print("Leaf sizing")
    print()
    print(table(["item", "value"], rows, "lr"))
    print()

    def verdict(value):
        return "meets" if value <= arguments.goal else f"misses {arguments.goal:.0f}"

    sizing = leaves["release"] * 1e3
    designs = [("release", 0.0, 0.0),
               ("with buf_8 leaves", sizing, sizing),
               ("with gating", total("virus", "release"), total("workload", "release")),
               ("with buf_8 leaves and gating", sizing + total("virus", "built"), sizing + total("workload", "built"))]

    # the same with every leaf-sizing energy scaled to the leaf power of the sign-off run
    scale = leaves["measured"] / leaves["modelled"]
    scaled = []
    for what in ("virus", "workload"):
        branches = total(what, "release cost") - total(what, "built cost")
        scaled.append(total(what, "release") + scale * (leaves["tiles"] * 1e3 + branches))
    designs.append((f"the same, leaf sizing scaled by {scale:.3f}", *scaled))
    rows = []
    for label, virus_saving, workload_saving in designs:
        workload = "" if arguments.workload_total is None else f"{arguments.workload_total - workload_saving:.2f}"
        rows.append([label, f"{virus_total - virus_saving:.2f}", workload,
                     verdict(virus_total - virus_saving) if virus_saving else ""])
    print("Predicted power (mW)")
    print()
    print(table(["design", "virus", "workload", f"goal {arguments.goal:.0f} under the virus"], rows, "lrrl"))
    print()


def print_leaf_timing(slow):
    rows = []
    load = (LEAF_FANOUT + 1) * slow.capacitance(FLOP, "CLK") + LEAF_WIRE
    for cell in (RELEASE_LEAF_CELL, LEAF_CELL):
        delay = slow.timing(cell, "X", "A", "cell_rise")(SLOW_CLOCK_SLEW, load)
        transition = slow.timing(cell, "X", "A", "rise_transition")(SLOW_CLOCK_SLEW, load)
        rows.append([cell, f"{delay:.3f}", f"{transition:.3f}"])
    print(f"Leaf at the slow corner, {LEAF_FANOUT + 1} clock pins and {LEAF_WIRE * 1e3:.0f} fF (ns)")
    print()
    print(table(["leaf", "delay", "transition"], rows, "lrr"))
    print()


def read_insertion(path):
    text = read_text(path, "clock skew report")
    insertion = {match.group(1): float(match.group(2))
                 for match in re.finditer(r"^(\w+)\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+", text, re.M)}
    if not insertion:
        fail(f"no clock line in {path}")
    return insertion


def rising(slow, stages):
    # rising delay of a chain of (cell, output, input, load) from the clock slew at its start
    total = 0.0
    slew = SLOW_CLOCK_SLEW
    for cell, output, related, load in stages:
        total += slow.timing(cell, output, related, "cell_rise")(slew, load)
        slew = slow.timing(cell, output, related, "rise_transition")(slew, load)
    return total


def tile_stages(slow, levels):
    stages = []
    for level in range(levels):
        below = LEAF_CELL if level == levels - 1 else UPPER_CELL
        stages.append((UPPER_CELL, "X", "A", UPPER_FANOUT * slow.capacitance(below, "A") + UPPER_WIRE))
    stages.append((LEAF_CELL, "X", "A", (LEAF_FANOUT + 1) * slow.capacitance(FLOP, "CLK") + LEAF_WIRE))
    return stages


def branch_stages(slow, flops):
    # the most loaded buffer of every level
    stages = [(GATE, "GCLK", "CLK", slow.capacitance(GATE_ROOT, "A"))]
    for level in reversed(branch(slow, flops, LEAF_CELL)):
        cell, load = max(level, key=lambda part: part[1])
        stages.append((cell, "X", "A", load))
    return stages


def print_budget(slow, periods, uncertainty, derate, insertion):
    setup = max(slow.timing(GATE, "GATE", "CLK", kind, "setup_rising")(SLOW_DATA_SLEW, SLOW_CLOCK_SLEW)
                for kind in ("rise_constraint", "fall_constraint"))
    tile = {levels: rising(slow, tile_stages(slow, levels)) for levels in (2, 1)}
    names = {2: "tile, tap, branch and leaf", 1: "tile, tap and leaf"}
    rows = [[names[levels], f"{tile[levels]:.3f}", ""] for levels in (2, 1)]
    for flops in BRANCHES:
        arrival = rising(slow, branch_stages(slow, flops))
        rows.append([f"gated branch of {flops} registers", f"{arrival:.3f}", f"{arrival - tile[2]:+.3f}"])
    print("Register clock below the tap input at the slow corner (ns)")
    print()
    print(table(["registers", "arrival", "against tap, branch and leaf"], rows, "lrr"))
    print()

    rows = []
    for clock in ("raster_clk", "vid_clk"):
        if clock not in periods or clock not in uncertainty:
            fail(f"clock {clock} or its setup uncertainty is missing from the constraints")
        if clock not in insertion:
            fail(f"no insertion delay of {clock} in the clock skew report")
        for label, advance in (("tap, branch and leaf", tile[2]), ("tap and leaf", tile[1]),
                               ("whole insertion", insertion[clock])):
            budget = periods[clock] - advance - setup - uncertainty[clock]
            rows.append([clock, label, f"{periods[clock]:.3f}", f"{advance:.3f}", f"{setup:.3f}",
                         f"{uncertainty[clock]:.3f}", f"{budget:.3f}", f"{budget - 2 * derate * advance:.3f}"])
    print("Enable budget at the slow corner (ns)")
    print()
    print(table(["clock", "advance of", "period", "advance", "setup", "uncertainty", "budget", "with derate"],
                rows, "llrrrrrr"))


if __name__ == "__main__":
    main()
