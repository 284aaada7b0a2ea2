#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : a level's power by unit and cell class
# ============================================================================
import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
Row = namedtuple("Row", "name cell internal switching leakage total")

FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
GATE = re.compile(r"^ICG")
MEMORY = re.compile(r"^fake(ram|regfile)_")
PARTITION = re.compile(r"^conv_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
ADDER = re.compile(r"^(FA|HA|MAJ)")
XOR = re.compile(r"^X(N)?OR")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
TREE_NAME = re.compile(r"^(clkbuf_|clknet_|memory_clock|clock_balance|clock_split)")
SPARE_NAME = re.compile(r"^spare_")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|input|output)\d+$")

# ----------------------------------------------------------------------------
# Arrays of flops and arithmetic units of each level
# ----------------------------------------------------------------------------
# Arrays follow the register arrays of the specification (section 1), matched
# on the flops' instance names. A FIFO's pointers count with its entries.
ARRAYS = {
    "conv_cluster": [
        ("pass queue",            r"u_queue\.entry_(channel|count|data|slot)\["),
        ("free slot table",       r"u_queue\.free_slot\["),
    ],
    "conv_tail": [
        ("write queue addresses", r"u_axi_write\.u_address_queue\."),
        ("sample staging",        r"u_input\.g_channel\[\d+\]\.g_slot\[\d+\]\.value\["),
        ("job queue",             r"u_sequencer\.(queue_entries|queue_stale|queue_write|queue_read)\["),
        ("scaled-spectrum queue", r"u_sequencer\.u_y_queue\."),
        ("channel tables",        r"u_input\.(block_table|high_table|slot_table|ready_table|ready_valid"
                                  r"|poisoned|job_lost|old_beats)\["),
        ("sample beat queue",     r"u_input\.u_beat_queue\."),
        ("FFT response queue",    r"u_fft_port\.u_response_queue\."),
        ("pending tout queue",    r"u_tout\.(pending_channel|pending_count|pending_parity)\["),
        ("zero request queue",    r"u_tout\.u_zero_queue\."),
        ("read ID queues",        r"u_axi_read\.u_[ab]_info\."),
    ],
    "conv_top": [
        ("result queue entries",  r"u_result_queue\.(g_entry\[\d+\]\.|entry_valid|entry_fresh|entry_tail)"),
        ("partial holding",       r"u_combiner\.g_source\[\d+\]\."),
    ],
}
ARITHMETIC_UNITS = {
    "conv_cluster": ["g_lane[", "u_reduce"],
    "conv_tail":    ["u_cmac"],
    "conv_top":     ["u_result_queue", "u_output_stage"],
}
ARRAYS["conv_top_revb"] = ARRAYS["conv_top"]
ARITHMETIC_UNITS["conv_top_revb"] = ARITHMETIC_UNITS["conv_top"]


class InputError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Instance power table
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = []
    seen = set()
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: columns {' '.join(header)}, expected {' '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            shown = " ".join(fields)[:100]
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}: {shown}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power column is not a number: {shown}")
            if any(value != value or abs(value) == float("inf") for value in values):
                raise InputError(f"{path}:{number}: undefined power: {shown}")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: total_w is not the sum of the three parts")
            if fields[0] in seen:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            seen.add(fields[0])
            rows.append(Row(fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    block = False
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            # The file ends by applying the values, which is Tcl for the timer
            if block:
                block = line != "}"
                continue
            if line.startswith("foreach {objects setter}"):
                block = True
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: line not understood: {line[:100]}")
            try:
                density, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: activity is not two numbers: {line[:100]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, probability)
    if block:
        raise InputError(f"{path}: Tcl block not closed at the end of the file")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
CELL_HEAD = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
PIN_HEAD = re.compile(r'\b(pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?')
CLOCK_PIN = re.compile(r'\bclock\s*:\s*"?true"?')
LIB_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"([^"]*)"|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)
UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def lib_tokens(text, start, path):
    position = start
    for match in LIB_TOKEN.finditer(text, start):
        if match.start() != position:
            raise InputError(f"{path}: Liberty text not understood near line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)
        elif match.group(2):
            yield match.group(2)
        elif match.group(3):
            yield match.group(3)


def parse_group(tokens, path, kind=None, args=None):
    def take():
        token = next(tokens, None)
        if token is None:
            raise InputError(f"{path}: Liberty ends inside a group")
        return token

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token)

    if kind is None:
        kind = take()
        if take() != "(":
            raise InputError(f"{path}: group {kind} has no arguments")
        args = arguments()
        if take() != "{":
            raise InputError(f"{path}: group {kind} has no body")
    group = Group(kind, args)
    pending = None
    while True:
        token = pending if pending is not None else take()
        pending = None
        if token == "}":
            return group
        if token == ";":
            continue
        following = take()
        if following == ":":
            value = []
            part = take()
            while part not in (";", "}"):
                value.append(part)
                part = take()
            group.attributes[token] = " ".join(value)
            if part == "}":
                return group
        elif following == "(":
            values = arguments()
            after = take()
            if after == "{":
                group.groups.append(parse_group(tokens, path, token, values))
            else:
                group.complex.setdefault(token, values)
                if after != ";":
                    pending = after
        else:
            raise InputError(f"{path}: Liberty statement {token} {following} not understood")


def numbers(values):
    return [float(part) for value in values for part in re.split(r"[,\s]+", value) if part]


class Liberty:
    def __init__(self, paths):
        self.paths = paths
        self.cells = {}
        for path in paths:
            with open_text(path) as handle:
                text = handle.read()
            heads = list(CELL_HEAD.finditer(text))
            if not heads:
                raise InputError(f"{path}: no cell in the Liberty file")
            header = text[:heads[0].start()]
            units = self.units(header, path)
            for index, head in enumerate(heads):
                end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
                chunk = text[head.start():end]
                pins = {}
                clocks = set()
                buses = set()
                pin_heads = list(PIN_HEAD.finditer(chunk))
                for pin_index, pin_head in enumerate(pin_heads):
                    pin_end = pin_heads[pin_index + 1].start() if pin_index + 1 < len(pin_heads) else len(chunk)
                    body = chunk[pin_head.end():pin_end]
                    direction = DIRECTION.search(body)
                    if direction:
                        pins[pin_head.group(2)] = direction.group(1)
                    if pin_head.group(1) == "bus":
                        buses.add(pin_head.group(2))
                    if CLOCK_PIN.search(body):
                        clocks.add(pin_head.group(2))
                self.cells.setdefault(head.group(1), {
                    "pins": pins, "clocks": clocks, "buses": buses, "text": text, "start": head.start(),
                    "path": path, "units": units, "parsed": None})

    @staticmethod
    def units(header, path):
        time = re.search(r'time_unit\s*:\s*"?1([a-z]?)s"?', header)
        load = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?([a-zA-Z]?)[fF]"?\s*\)', header)
        voltage = re.search(r'voltage_unit\s*:\s*"?1([a-z]?)V"?', header)
        if not (time and load and voltage):
            raise InputError(f"{path}: time, capacitance or voltage unit not found")
        return {
            "time_ps": UNIT_SCALE[time.group(1)] / 1e-12,
            "energy_j": float(load.group(1)) * UNIT_SCALE[load.group(2).lower()] * UNIT_SCALE[voltage.group(1)] ** 2,
        }

    def cell(self, name):
        if name not in self.cells:
            raise InputError(f"cell {name} is in no Liberty file the power check read")
        return self.cells[name]

    def direction(self, cell, pin):
        pins = self.cell(cell)["pins"]
        base = re.sub(r"\[\d+\]$", "", pin)
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise InputError(f"pin {pin} of {cell} has no direction in Liberty")

    def parsed(self, name):
        entry = self.cell(name)
        if entry["parsed"] is None:
            entry["parsed"] = parse_group(lib_tokens(entry["text"], entry["start"], entry["path"]), entry["path"])
        return entry["parsed"]

    def pin_energy(self, cell, pin, slew_ps):
        """Internal energy per transition of an input pin, as (when, joules) pairs."""
        entry = self.cell(cell)
        slew = slew_ps / entry["units"]["time_ps"]
        result = []
        for group in self.parsed(cell).groups:
            if group.kind not in ("pin", "bus") or not group.args or group.args[0] != pin:
                continue
            for power in group.groups:
                if power.kind != "internal_power":
                    continue
                energies = []
                for kind in ("rise_power", "fall_power"):
                    tables = [table for table in power.groups if table.kind == kind]
                    energies.append(table_value(tables[0], slew, cell) if tables else 0.0)
                result.append((power.attributes.get("when"), sum(energies) / 2 * entry["units"]["energy_j"]))
        return result


def table_value(table, slew, cell):
    values = numbers(table.complex.get("values", []))
    if len(values) == 1:
        return values[0]
    index = numbers(table.complex.get("index_1", []))
    if not values or len(index) != len(values):
        raise InputError(f"{cell}: power table {table.kind} is not one-dimensional")
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= slew)
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (slew - index[low]) / span


# ----------------------------------------------------------------------------
# Liberty conditions
# ----------------------------------------------------------------------------
WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!()*&|+^'01])")


def parse_when(text):
    tokens = []
    position = 0
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise InputError(f"condition not understood: {text}")
        tokens.append(match.group(1))
        position = match.end()
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = peek()
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = either()
            if take() != ")":
                raise InputError(f"condition not understood: {text}")
        elif token in ("0", "1"):
            node = lambda values, constant=(token == "1"): constant
        elif token and re.match(r"[A-Za-z_]", token):
            node = lambda values, name=token: values[name]
        else:
            raise InputError(f"condition not understood: {text}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() and (peek() in "!(01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            left, right = node, primary()
            node = (lambda left, right: lambda values: left(values) and right(values))(left, right)
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            left, right = node, both()
            node = (lambda left, right: lambda values: left(values) != right(values))(left, right)
        return node

    def either():
        node = differ()
        while peek() in ("+", "|"):
            take()
            left, right = node, differ()
            node = (lambda left, right: lambda values: left(values) or right(values))(left, right)
        return node

    expression = either()
    if peek() is not None:
        raise InputError(f"condition not understood: {text}")
    return names, expression


class PinModel:
    """Energy of one input pin per state of the pins its conditions name."""

    def __init__(self, groups):
        parsed = [(parse_when(when) if when else ([], None), energy) for when, energy in groups]
        self.names = sorted({name for (names, _), _ in parsed for name in names})
        self.energy = []
        for state in range(1 << len(self.names)):
            values = {name: bool(state >> bit & 1) for bit, name in enumerate(self.names)}
            self.energy.append(sum(energy for (_, expression), energy in parsed
                                   if expression is None or expression(values)))

    def joules(self, probabilities):
        total = 0.0
        for state, energy in enumerate(self.energy):
            weight = 1.0
            for bit, name in enumerate(self.names):
                weight *= probabilities[name] if state >> bit & 1 else 1.0 - probabilities[name]
            total += weight * energy
        return total


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
V_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
                     r"|([()\[\]{},;:.=#])", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}


class Netlist:
    def __init__(self, path, liberty):
        with open_text(path) as handle:
            text = handle.read()
        self.path = path
        self.tokens = []
        position = 0
        for match in V_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.lastindex:
                self.tokens.append((match.group(match.lastindex).lstrip("\\") if match.lastindex == 1
                                    else match.group(match.lastindex), match.lastindex, match.start()))
        if position != len(text):
            raise InputError(f"{path}:{text.count(chr(10), 0, position) + 1}: text not understood: "
                             f"{text[position:position + 60].splitlines()[0]}")
        self.text = text
        self.index = 0
        self.ports = {}
        self.ranges = {}
        self.alias = {}
        self.instances = {}
        self.parse()
        self.text = None
        self.connect(liberty)

    def where(self):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def take(self, wanted=None):
        if self.index >= len(self.tokens):
            raise InputError(f"{self.path}: netlist ends early")
        token = self.tokens[self.index]
        if wanted is not None and token[0] != wanted:
            raise InputError(f"{self.where()}: expected {wanted}, found {token[0]}")
        self.index += 1
        return token[0]

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                raise InputError(f"{self.path}: no endmodule")
            if word == "endmodule":
                self.take()
                break
            if word in DECLARATIONS:
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                if len(left) != 1 or len(right) != 1:
                    raise InputError(f"{self.where()}: only single-bit assigns are understood")
                self.alias[left[0]] = right[0]
            elif self.tokens[self.index][1] in (1, 2):
                self.instance()
            else:
                raise InputError(f"{self.where()}: statement not understood at {word}")
        if self.peek() is not None:
            raise InputError(f"{self.where()}: text after endmodule")

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            name = self.take()
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    def reference(self):
        kind = self.tokens[self.index][1] if self.index < len(self.tokens) else None
        token = self.take()
        if kind == 4 and token != "{":
            raise InputError(f"{self.where()}: net expected, found {token}")
        if token == "{":
            parts = []
            while True:
                parts += self.reference()
                if self.take() == "}":
                    return parts
        if re.match(r"\d", token):
            return [None]
        if self.peek() == "[":
            self.take()
            bit = self.take()
            self.take("]")
            return [f"{token}[{bit}]"]
        if token in self.ranges:
            return [f"{token}[{bit}]" for bit in self.ranges[token]]
        return [token]

    def instance(self):
        cell = self.take()
        name = self.take()
        if name in self.instances:
            raise InputError(f"{self.where()}: instance {name} appears twice")
        pins = {}
        self.take("(")
        if self.peek() == ")":
            self.take()
        else:
            while True:
                self.take(".")
                pin = self.take()
                self.take("(")
                nets = [] if self.peek() == ")" else self.reference()
                self.take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if self.take() == ")":
                    break
        self.take(";")
        self.instances[name] = (cell, pins)

    def net(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > 100:
                raise InputError(f"{self.path}: assign loop at {name}")
        return name

    def connect(self, liberty):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            net = self.net(port)
            if kind == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        self.inputs = {}
        self.outputs = {}
        for name, (cell, pins) in self.instances.items():
            inputs, outputs = {}, {}
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.net(net)
                direction = liberty.direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise InputError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    outputs[pin] = net
                elif direction == "input":
                    self.loads[net].append((name, pin))
                    inputs[pin] = net
                else:
                    raise InputError(f"{self.path}: pin {pin} of {cell} is {direction}")
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def cell(self, name):
        return self.instances[name][0]


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
def single_input(netlist, name):
    inputs = netlist.inputs[name]
    return next(iter(inputs.values())) if len(inputs) == 1 else None


def trace_clocks(netlist, liberty):
    """Each clock sink pin with its root and the cells between them."""
    memo = {}

    def climb(net):
        path = []
        while net not in memo:
            driver = netlist.driver.get(net)
            if driver is None:
                memo[net] = ("(undriven)", 0, None)
                break
            instance, pin = driver
            if instance is None:
                memo[net] = (pin, 0, None)
                break
            cell = netlist.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                upstream = single_input(netlist, instance)
            elif GATE.match(cell):
                upstream = netlist.inputs[instance].get("CLK")
            else:
                memo[net] = (f"{instance} ({cell})", 0, None)
                break
            if upstream is None:
                raise InputError(f"{netlist.path}: clock cell {instance} has no clock input")
            path.append((net, instance))
            net = upstream
        root, depth, _ = memo[net]
        for net_below, instance in reversed(path):
            depth += 1
            memo[net_below] = (root, depth, instance)
        return memo

    sinks = []
    for name, (cell, pins) in netlist.instances.items():
        if GATE.match(cell) or not pins:
            continue
        for pin in liberty.cell(cell)["clocks"]:
            net = netlist.inputs[name].get(pin)
            if net is not None:
                climb(net)
                sinks.append((name, pin, net))
    for name, (cell, _) in netlist.instances.items():
        if GATE.match(cell) and "CLK" in netlist.inputs[name]:
            climb(netlist.inputs[name]["CLK"])
    tree = {entry[2] for entry in memo.values()
            if entry[2] is not None and not GATE.match(netlist.cell(entry[2]))}
    return sinks, memo, tree


def feedback_nets(netlist, start):
    nets = {start}
    frontier = [start]
    for _ in range(3):
        following = []
        for net in frontier:
            for instance, _ in netlist.loads.get(net, []):
                if instance is None:
                    continue
                cell = netlist.cell(instance)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    for out in netlist.outputs[instance].values():
                        if out not in nets:
                            nets.add(out)
                            following.append(out)
        frontier = following
    return nets


def hold_mux(netlist, name):
    """The cell that feeds the flop's own output back to its D input, or None."""
    outputs = netlist.outputs[name]
    data = netlist.inputs[name].get("D")
    if data is None or not outputs:
        return None
    loop = set()
    for net in outputs.values():
        loop |= feedback_nets(netlist, net)
    net = data
    for _ in range(8):
        if net in loop:
            return None
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return None
        instance = driver[0]
        cell = netlist.cell(instance)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = single_input(netlist, instance)
            continue
        if FLOP.match(cell) or GATE.match(cell):
            return None
        if any(source in loop for source in netlist.inputs[instance].values()):
            return instance
        return None
    return None


def attribute_units(netlist, rows, fixed_units):
    """Units for cells without a hierarchical name, from their loads and then their drivers."""
    labels = dict(fixed_units)
    pending = sorted(row.name for row in rows if row.name not in labels and row.name in netlist.instances)

    def loads(name):
        for net in netlist.outputs[name].values():
            for instance, _ in netlist.loads.get(net, []):
                yield ("(ports)",) if instance is None else labels.get(instance)

    def drivers(name):
        for net in netlist.inputs[name].values():
            driver = netlist.driver.get(net)
            yield labels.get(driver[0]) if driver and driver[0] is not None else None

    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in pending:
                if name in labels:
                    continue
                votes = Counter(label for label in neighbours(name) if label is not None)
                if votes:
                    labels[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
    return labels


# ----------------------------------------------------------------------------
# Names and tables
# ----------------------------------------------------------------------------
def path_of(name):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    return tuple(parts[:-1])


def unit_name(path, depth):
    return ".".join(path[:depth]) if path else "(level's own)"


def table(headers, rows, out):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)] if rows else \
        [len(header) for header in headers]
    line = lambda values: "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                                    for index, (value, width) in enumerate(zip(values, widths)))
    out.append(line(headers))
    out.append("  ".join("-" * width for width in widths))
    out.extend(line(row) for row in rows)
    out.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, whole):
    return f"{100.0 * watts / whole:.1f}" if whole else "n/a"


def mux_like(cell):
    match = re.match(r"^(AOI|OAI|AO|OA)(\d+)", cell)
    return bool(match) and sum(1 for digit in match.group(2) if digit != "1") >= 2


# ----------------------------------------------------------------------------
# Inputs of one level
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, args):
        self.args = args
        self.rows = read_instances(args.instances)
        self.by_name = {row.name: row for row in self.rows}
        here = os.path.dirname(os.path.abspath(args.instances))

        fixed = {}
        for item in args.fixed:
            match = re.match(r"^([^=]+)=([\d.]+)$", item)
            if not match:
                raise InputError(f"--fixed {item}: expected CELL=MW")
            fixed[match.group(1)] = float(match.group(2)) * 1e-3
            if not any(row.cell == match.group(1) for row in self.rows):
                raise InputError(f"--fixed {match.group(1)}: no instance of that cell in {args.instances}")
        self.fixed = fixed
        self.fixed_of = {row.name: fixed.get(row.cell, 0.0) for row in self.rows}

        self.liberty = None
        if args.netlist or args.activity:
            script = args.power_script or os.path.join(here, "power.tcl")
            with open_text(script) as handle:
                match = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
            if not match:
                raise InputError(f"{script}: no Liberty list (set ::so::libs)")
            # The power check's own copies of the macro views sit beside its table
            paths = []
            for path in re.findall(r'"([^"]+)"', match.group(1)):
                local = os.path.join(here, os.path.basename(path))
                paths.append(local if os.path.isfile(local) else path)
            self.liberty = Liberty(paths)
        self.netlist = Netlist(args.netlist, self.liberty) if args.netlist else None
        self.activity = read_activity(args.activity) if args.activity else None
        if self.netlist:
            missing = [row.name for row in self.rows if row.name not in self.netlist.instances]
            extra = [name for name in self.netlist.instances if name not in self.by_name]
            if missing or extra:
                raise InputError(f"{args.netlist} and {args.instances} differ: {len(missing)} instances only in "
                                 f"the table (first {missing[:1]}), {len(extra)} only in the netlist "
                                 f"(first {extra[:1]})")

        self.name = args.level or (self.netlist.module if self.netlist else os.path.basename(os.path.dirname(here)))
        self.arrays = [(label, re.compile(pattern)) for label, pattern in ARRAYS.get(self.name, [])]
        self.arithmetic = ARITHMETIC_UNITS.get(self.name, [])
        self.cells_total = sum(row.total for row in self.rows)
        self.total = self.cells_total + sum(self.fixed_of.values())
        self.flops = [row for row in self.rows if FLOP.match(row.cell)]

        self.trace_clocks()
        self.find_units()
        self.array_of = {}
        for row in self.flops:
            if not SPARE_NAME.match(row.name):
                label = next((label for label, pattern in self.arrays if pattern.match(row.name)), None)
                if label:
                    self.array_of[row.name] = label
        self.estimate_clock_pins()

    def trace_clocks(self):
        self.sinks, self.clock_memo = [], {}
        if self.netlist:
            self.sinks, self.clock_memo, self.tree = trace_clocks(self.netlist, self.liberty)
        else:
            self.tree = {row.name for row in self.rows
                         if TREE_NAME.match(row.name) and (BUFFER.match(row.cell) or INVERTER.match(row.cell))}
        self.root_of = {name: self.clock_memo[net][0] for name, _, net in self.sinks}

    def find_units(self):
        named = {}
        for row in self.rows:
            path = path_of(row.name)
            if path:
                named[row.name] = path
            elif MEMORY.match(row.cell) or PARTITION.match(row.cell):
                named[row.name] = (row.name,)
            elif FLOP.match(row.cell) and not SPARE_NAME.match(row.name):
                named[row.name] = ("(level's own)",)
        fixed_units = dict(named)
        for row in self.rows:
            if row.name in self.tree:
                fixed_units[row.name] = ("(clock tree)",)
            elif SPARE_NAME.match(row.name):
                fixed_units[row.name] = ("(spares)",)
            elif PHYSICAL.match(row.cell):
                fixed_units[row.name] = ("(physical)",)
        self.attributed = set()
        self.unit_of = dict(fixed_units)
        if self.netlist:
            for name, label in attribute_units(self.netlist, self.rows, fixed_units).items():
                if name not in fixed_units:
                    self.unit_of[name] = label
                    self.attributed.add(name)
        for row in self.rows:
            self.unit_of.setdefault(row.name, ("(unattributed)",))

    def estimate_clock_pins(self):
        self.clock_pin, self.clock_density, self.full_rate = {}, {}, {}
        self.quiet = [0, 0.0, 0.0]
        if self.activity is None:
            return
        activity = self.activity
        highest = max(activity[f"{row.name}.{pin}"][0] for row in self.flops
                      for pin in self.liberty.cell(row.cell)["clocks"] if f"{row.name}.{pin}" in activity) \
            if self.flops else 0.0
        models = {}
        for row in self.flops:
            if row.cell not in models:
                pins = self.liberty.cell(row.cell)["clocks"]
                if len(pins) != 1:
                    raise InputError(f"{row.cell}: {len(pins)} clock pins in Liberty, expected one")
                pin = next(iter(pins))
                models[row.cell] = (pin, PinModel(self.liberty.pin_energy(row.cell, pin, self.args.clock_slew_ps)))
            pin, model = models[row.cell]
            probabilities = {}
            for name in [pin] + model.names:
                if f"{row.name}.{name}" not in activity:
                    raise InputError(f"{self.args.activity}: no activity for {row.name}.{name}")
                probabilities[name] = activity[f"{row.name}.{name}"][1]
            density = activity[f"{row.name}.{pin}"][0]
            self.clock_density[row.name] = density
            self.clock_pin[row.name] = model.joules(probabilities) * density
            root = self.root_of.get(row.name)
            self.full_rate[row.name] = activity[root][0] if root in activity else highest
            others = [activity[f"{row.name}.{name}"][0] for name in ("D", "QN", "Q", "SI", "SE")
                      if f"{row.name}.{name}" in activity]
            if all(value == 0 for value in others):
                self.quiet[0] += 1
                self.quiet[1] += self.clock_pin[row.name]
                self.quiet[2] += row.internal

    def every_cycle(self, name):
        return name in self.clock_density and self.clock_density[name] >= 0.99 * self.full_rate[name]

    def class_of(self, row):
        if MEMORY.match(row.cell):
            return "memory macros"
        if PARTITION.match(row.cell):
            return "partitions"
        if row.name in self.tree:
            return "clock tree buffers and inverters"
        if GATE.match(row.cell):
            return "clock gates (ICG)"
        if SPARE_NAME.match(row.name):
            return "spare cells"
        if FLOP.match(row.cell):
            return "storage-array flops" if row.name in self.array_of else "other flops"
        if ADDER.match(row.cell):
            return "multipliers and adders"
        if XOR.match(row.cell) and any(unit_name(self.unit_of[row.name], 3).startswith(prefix)
                                       for prefix in self.arithmetic):
            return "multipliers and adders"
        if mux_like(row.cell):
            return "muxes (AO/OA of two or more terms)"
        if HOLD_NAME.match(row.name):
            return "hold buffers"
        if REPAIR_NAME.match(row.name) and (BUFFER.match(row.cell) or INVERTER.match(row.cell)):
            return "repair and port buffers"
        if PHYSICAL.match(row.cell):
            return "fill, tap and tie cells"
        return "other logic"


CLASSES = [
    "memory macros", "partitions", "clock tree buffers and inverters", "clock gates (ICG)",
    "spare cells", "storage-array flops", "other flops", "multipliers and adders",
    "muxes (AO/OA of two or more terms)", "hold buffers", "repair and port buffers",
    "other logic", "fill, tap and tie cells",
]


# ----------------------------------------------------------------------------
# Sections of the report
# ----------------------------------------------------------------------------
def totals_section(level, out):
    args, rows = level.args, level.rows
    if args.run:
        out.append(f"Generated by tools/power_breakdown.py from {args.run}")
    out.append(f"Level {level.name}: {args.instances}")
    for label, path in (("netlist", args.netlist), ("activity", args.activity)):
        out.append(f"  {label}: {path if path else 'not given, so the figures that need it are left out'}")
    out.append("")
    totals = [["cells of the table", len(rows), mw(sum(r.internal for r in rows)),
               mw(sum(r.switching for r in rows)), mw(sum(r.leakage for r in rows)), mw(level.cells_total)]]
    for cell, value in sorted(level.fixed.items()):
        count = sum(1 for row in rows if row.cell == cell)
        totals.append([f"fixed {value * 1e3:g} mW x {count} {cell}", count, "", "", "", mw(value * count)])
    totals.append(["level", "", "", "", "", mw(level.total)])
    out.append("Totals (mW):")
    table(["item", "cells", "internal", "switching", "leakage", "total"], totals, out)
    if not args.report:
        return
    with open_text(args.report) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except ValueError as error:
            raise InputError(f"{args.report}: not JSON ({error})")
    if "power_mw" not in figures:
        raise InputError(f"{args.report}: no power_mw figure")
    difference = level.total * 1e3 - figures["power_mw"]
    out.append(f"Report power_mw {figures['power_mw']:.4f} mW, this sum {level.total * 1e3:.4f} mW, "
               f"difference {difference:+.6f} mW")
    parts = [f"{key[:-9]} {figures[key]:.4f}" for key in
             ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if key in figures]
    out.append("Report parts (mW): " + ", ".join(parts))
    out.append("")
    if abs(difference) > 1e-3:
        raise InputError(f"the sum {level.total * 1e3:.4f} mW differs from {args.report}'s power_mw "
                         f"{figures['power_mw']:.4f} mW; check the --fixed figures")


def units_section(level, out):
    for depth in (1, 2):
        groups = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
        for row in level.rows:
            entry = groups[unit_name(level.unit_of[row.name], depth)]
            entry[0] += 1
            entry[1] += 1 if FLOP.match(row.cell) else 0
            entry[2] += 1 if row.name in level.attributed else 0
            entry[3] += row.total
            entry[4] += level.fixed_of[row.name]
        listing = sorted(groups.items(), key=lambda item: -(item[1][3] + item[1][4]))
        if depth == 2:
            listing = [item for item in listing if (item[1][3] + item[1][4]) >= 0.001 * level.total]
            out.append("Power by unit, 2 levels of the instance path (units of at least 0.1% of the level):")
        else:
            out.append("Power by unit, 1 level of the instance path:")
        table(["unit", "cells", "flops", "attributed", "cells mW", "% cells", "fixed mW", "mW", "% level"],
              [[key, n, f, a, mw(p), share(p, level.cells_total), mw(x) if x else "", mw(p + x),
                share(p + x, level.total)] for key, (n, f, a, p, x) in listing], out)
    if level.netlist:
        out.append("Cells without a hierarchical name count with the unit that most of their loads belong to, "
                   "and failing that, most of their drivers (column attributed).")
        out.append("")


def classes_section(level, out):
    class_rows = defaultdict(lambda: [0, 0.0, 0.0])
    for row in level.rows:
        entry = class_rows[level.class_of(row)]
        entry[0] += 1
        entry[1] += row.total
        entry[2] += level.fixed_of[row.name]
    listing = []
    for label in CLASSES:
        n, p, x = class_rows.get(label, [0, 0.0, 0.0])
        listing.append([label, n, mw(p), share(p, level.cells_total), mw(p + x), share(p + x, level.total)])
    out.append("Power by cell class (each cell in the first class that fits, in this order):")
    table(["class", "cells", "cells mW", "% cells", "with fixed mW", "% level"], listing, out)
    found = "traced from the clock pins in the netlist" if level.netlist else "found by name"
    out.append(f"Clock tree cells are {found}; arithmetic XOR/XNOR are those in "
               f"{', '.join(level.arithmetic) or 'no unit'}; the library has no mux cell.")
    out.append("")
    if not level.arrays:
        out.append(f"No array patterns are kept for level {level.name}.")
        out.append("")
        return
    listing = []
    for label, _ in level.arrays:
        members = [name for name, value in level.array_of.items() if value == label]
        power = sum(level.by_name[name].total for name in members)
        clock = sum(level.clock_pin.get(name, 0.0) for name in members)
        ungated = sum(1 for name in members if level.every_cycle(name))
        listing.append([label, len(members), mw(power), share(power, level.total),
                        mw(clock) if level.clock_pin else "n/a", ungated if level.clock_pin else "n/a"])
    out.append("Storage arrays built from flops (flops only, matched by instance name, with the patterns of "
               "tools/power_breakdown.py):")
    table(["array", "flops", "mW", "% level", "clock pins mW", "ungated"], listing, out)


def clock_section(level, out):
    gates = [row for row in level.rows if GATE.match(row.cell)]
    tree_power = sum(level.by_name[name].total for name in level.tree)
    gate_power = sum(row.total for row in gates)
    pin_power = sum(level.clock_pin.values())
    network = [
        ["tree buffers and inverters", len(level.tree), mw(tree_power), share(tree_power, level.total)],
        ["clock gates", len(gates), mw(gate_power), share(gate_power, level.total)],
    ]
    if level.clock_pin:
        whole = tree_power + gate_power + pin_power
        network.append(["register clock pins (estimate)", len(level.clock_pin), mw(pin_power),
                        share(pin_power, level.total)])
        network.append(["total", "", mw(whole), share(whole, level.total)])
    else:
        network.append(["register clock pins", len(level.flops), "n/a", "needs --activity"])
    out.append("Clock network (mW):")
    table(["part", "cells", "mW", "% level"], network, out)
    if level.clock_pin:
        out.append(f"A register's clock pin is its Liberty internal energy on the clock pin at "
                   f"{level.args.clock_slew_ps:g} ps, weighted by the static probability of the pins its "
                   f"conditions name, times the pin's toggle rate.")
        if level.quiet[0]:
            out.append(f"Model check: {level.quiet[0]} flops whose other pins never toggle, estimate "
                       f"{level.quiet[1] * 1e6:.3f} uW against the power check's internal "
                       f"{level.quiet[2] * 1e6:.3f} uW.")
        out.append("The register clock pins are also part of the flops' own power in the class table.")
        out.append("")
    if not level.netlist:
        return
    netlist = level.netlist
    names = Counter()
    for name in level.tree:
        match = TREE_NAME.match(name)
        names[match.group(1) if match else re.sub(r"\d+", "N", name)] += 1
    out.append("Tree cells by name: " + ", ".join(f"{key}* {value}" for key, value in names.most_common()))
    out.append("")
    roots = defaultdict(lambda: {"registers": 0, "memories": 0, "other": 0, "depths": [],
                                 "tree": set(), "gates": set()})
    for name, _, net in level.sinks:
        root, depth, _ = level.clock_memo[net]
        entry = roots[root]
        cell = netlist.cell(name)
        if FLOP.match(cell):
            entry["registers"] += 1
            entry["depths"].append(depth)
        elif MEMORY.match(cell):
            entry["memories"] += 1
        else:
            entry["other"] += 1
        while level.clock_memo[net][2] is not None:
            instance = level.clock_memo[net][2]
            if GATE.match(netlist.cell(instance)):
                entry["gates"].add(instance)
                net = netlist.inputs[instance]["CLK"]
            else:
                entry["tree"].add(instance)
                net = single_input(netlist, instance)
    listing = []
    for root, entry in sorted(roots.items(), key=lambda item: -item[1]["registers"]):
        depths = entry["depths"] or [0]
        listing.append([root, entry["registers"], entry["memories"], entry["other"], len(entry["tree"]),
                        len(entry["gates"]), f"{min(depths)}-{max(depths)}"])
    out.append("Clock roots (levels count the buffers, inverters and gates from the root to a register):")
    table(["root", "registers", "memory pins", "other sinks", "tree cells", "gates", "levels"], listing, out)


def flops_section(level, out):
    if not level.flops:
        return
    timed = bool(level.clock_pin)
    pins = lambda group: mw(sum(level.clock_pin[row.name] for row in group)) if timed else "n/a"
    every = [row for row in level.flops if level.every_cycle(row.name)]
    lines = [["all flops", len(level.flops), mw(sum(r.total for r in level.flops)), pins(level.flops)]]
    if timed:
        lines.append(["clocked every cycle of their clock", len(every), mw(sum(r.total for r in every)), pins(every)])
    muxes = {}
    if level.netlist:
        for row in level.flops:
            cell = hold_mux(level.netlist, row.name)
            if cell is not None:
                muxes[row.name] = cell
        held = [level.by_name[name] for name in muxes]
        lines.append(["hold-mux flops", len(held), mw(sum(r.total for r in held)), pins(held)])
        if timed:
            held_every = [row for row in held if level.every_cycle(row.name)]
            lines.append(["hold-mux flops clocked every cycle", len(held_every),
                          mw(sum(r.total for r in held_every)), pins(held_every)])
    out.append("Flops:")
    table(["flops", "count", "mW", "clock pins mW"], lines, out)
    if not level.netlist:
        out.append("Hold-mux flops are found in the netlist, which was not given.")
        out.append("")
        return
    out.append("A hold-mux flop's D comes, through buffers and inverters only, from a cell that also takes "
               "the flop's own output (directly or through up to three buffers or inverters).")
    out.append("")
    kinds = Counter(re.sub(r"x\w+$", "", level.netlist.cell(cell).split("_ASAP7")[0]) for cell in muxes.values())
    out.append("Hold-mux cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    out.append("")
    groups = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name in muxes:
        entry = groups[level.array_of.get(name) or unit_name(level.unit_of[name], 2)]
        entry[0] += 1
        entry[1] += 1 if level.every_cycle(name) else 0
        entry[2] += level.by_name[name].total
        entry[3] += level.clock_pin.get(name, 0.0)
    listing = sorted(groups.items(), key=lambda item: -item[1][2])
    shown, rest = listing[:level.args.top], listing[level.args.top:]
    if rest:
        shown.append((f"{len(rest)} others", [sum(values[index] for _, values in rest) for index in range(4)]))
    out.append("Hold-mux flops by array or unit:")
    table(["array or unit", "flops", "every cycle", "mW", "clock pins mW"],
          [[key, n, e if timed else "n/a", mw(p), mw(c) if timed else "n/a"] for key, (n, e, p, c) in shown], out)


def memories_section(level, out):
    memories = [row for row in level.rows if MEMORY.match(row.cell)]
    if not memories:
        return
    listing = []
    for row in memories:
        whole = row.total + level.fixed_of[row.name]
        listing.append([row.name, row.cell, mw(row.internal), mw(row.switching), mw(row.leakage),
                        mw(level.fixed_of[row.name]), mw(whole), share(whole, level.total)])
    total = sum(row.total + level.fixed_of[row.name] for row in memories)
    listing.append(["all", "", "", "", "", "", mw(total), share(total, level.total)])
    out.append("Memory macros:")
    table(["instance", "cell", "internal", "switching", "leakage", "fixed", "mW", "% level"], listing, out)
    if level.liberty is None or level.activity is None:
        return
    listing = []
    for row in memories:
        entry = level.liberty.cell(row.cell)
        for pin in sorted(entry["pins"]):
            if entry["pins"][pin] != "input" or pin in entry["buses"]:
                continue
            key = f"{row.name}.{pin}"
            if key not in level.activity:
                raise InputError(f"{level.args.activity}: no activity for {key}")
            density, probability = level.activity[key]
            energy = level.liberty.pin_energy(row.cell, pin, level.args.clock_slew_ps)
            joules = sum(value for _, value in energy)
            power = "conditional" if any(when for when, _ in energy) else mw(joules * density)
            listing.append([row.name, pin, "clock" if pin in entry["clocks"] else "", f"{density:.4g}",
                            f"{probability:.4f}", f"{joules * 1e12:.4g}", power])
    out.append("Memory input pins other than buses: toggles per second, static probability, Liberty "
               "internal energy per transition (pJ, mean of rise and fall) and the power it gives:")
    table(["instance", "pin", "kind", "toggles/s", "probability", "pJ", "mW"], listing, out)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def options():
    parser = argparse.ArgumentParser(
        description="Where a level's power goes: by RTL unit, by cell class, in the clock network, in flops "
                    "that hold through a mux and in the memory macros. Reads the power check's per-instance "
                    "table and, for the structural and clock-pin figures, the level's routed netlist, the "
                    "activity the power was computed with and the Liberty files of the power check.")
    parser.add_argument("instances", help="the power check's instances.tsv")
    parser.add_argument("--netlist", help="the level's routed netlist (final.v)")
    parser.add_argument("--activity", help="the activity file the power check sourced (activity.tcl)")
    parser.add_argument("--power-script", help="the power check's power.tcl, for its Liberty list "
                                               "(default: power.tcl beside instances.tsv)")
    parser.add_argument("--report", help="the sign-off report.json whose power_mw the sum must match")
    parser.add_argument("--fixed", action="append", default=[], metavar="CELL=MW",
                        help="fixed power added per instance of CELL, as sign-off adds it (repeatable)")
    parser.add_argument("--level", help="level name for the array patterns (default: the netlist's module)")
    parser.add_argument("--run", help="the run the inputs come from, for the first line")
    parser.add_argument("--clock-slew-ps", type=float, default=30.0,
                        help="slew at which the clock-pin energy is read from Liberty (default 30)")
    parser.add_argument("--top", type=int, default=12, help="rows of the longest lists (default 12)")
    return parser.parse_args()


def main():
    args = options()
    out = []
    try:
        level = Level(args)
        totals_section(level, out)
        units_section(level, out)
        classes_section(level, out)
        clock_section(level, out)
        flops_section(level, out)
        memories_section(level, out)
    except (InputError, OSError) as error:
        fail(str(error))
    print("\n".join(out))


if __name__ == "__main__":
    main()
