#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import textwrap
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RECORD = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BLOCK_NOTE = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MEMORY = re.compile(r"^(fakeram|fakeregfile)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
HOLD_NAME = re.compile(r"^(eco_)?hold\d")
REPEATER_NAME = re.compile(r"^(rebuffer|split|wire|input|output|max_cap|max_length|fanout)\d")
NOISE_GATE = re.compile(r"^u_tables\.u_\w+_gate\.")
BANK = re.compile(r"^(.*?)(\[\d+\])?(\$_\w+)?$")

# The enable that would gate each clock pin of a memory
ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}

CLASSES = ("clock tree buffers", "clock gates", "registers", "memories", "hardened blocks",
           "hold buffers", "repeaters", "logic", "fill, decap and tap")
HOLD_CLASSES = ("scan shift path", "top port input", "slice port", "internal")

LIBERTY_EVENT = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*\(([^)]*)\)\s*;?|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?)')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"== {message}", file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


# Sign-off results

def read_report(run):
    path = need_file(os.path.join(run, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} holds no figures")
    missing = [name for name in FIGURES
               if isinstance(figures.get(name), bool) or not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    blocks = {}
    for note in notes:
        match = BLOCK_NOTE.match(note)
        if match:
            blocks[match.group(1)] = float(match.group(2))
    return report.get("name") or os.path.basename(os.path.normpath(run)), figures, blocks


def read_estimates(path):
    """Estimate of each memory master (mW a copy), from the limits' power section."""
    need_file(path)
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not TOML ({error})")
    estimates = limits.get("power", {}).get("macro_mw", {})
    for master, milliwatts in estimates.items():
        if isinstance(milliwatts, bool) or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            fail(f"{path}: power.macro_mw.{master} is not a power above zero")
    return estimates


def read_table(run):
    """Instance table of the power check: name to (cell, internal, switching, leakage, total) in W."""
    path = need_file(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path} line 1: the header is {header}, where {TABLE_HEADER} is expected")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path} line {number}: {len(fields)} fields, where 6 are expected ({line.strip()[:80]})")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power that is not a number ({line.strip()[:80]})")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: a power that is not finite ({line.strip()[:80]})")
            if abs(values[3] - sum(values[:3])) > 1e-12 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: the total is not the sum of its three parts")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(run):
    """Toggles a second and duty of every pin and port of the power run."""
    path = need_file(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # Stop at the loop that applies the records
            if line.startswith("foreach "):
                break
            match = RECORD.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: not an activity record ({line.strip()[:80]})")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: an activity that is not a number ({line.strip()[:80]})")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
        else:
            fail(f"{path} ends before the loop that applies it, so it may be cut short")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Liberty

class Group:
    __slots__ = ("kind", "name", "attributes", "complex", "children")

    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complex, self.children = {}, {}, []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"{path} line {text.count(chr(10), 0, position) + 1}: cannot read the Liberty there")
            break
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
            if not stack:
                fail(f"{path}: a brace closes more groups than were opened")
        elif match.group(4):
            stack[-1].complex[match.group(4)] = match.group(5)
        else:
            stack[-1].attributes[match.group(6)] = match.group(7).strip().strip('"')
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def read_macro_library(path, cells):
    """Pins, bus bits, clock pins with their energy (pJ an edge) and kind of each macro."""
    with open(path) as handle:
        root = parse_liberty(handle.read(), path)
    for library in root.all("library"):
        unit = re.match(r"\s*([\d.]+)\s*,\s*(\w+)", library.complex.get("capacitive_load_unit", ""))
        if not unit or unit.group(2).lower() not in ("pf", "ff"):
            fail(f"{path}: no capacitive_load_unit in pF or fF, so its energies cannot be read")
        picojoules = float(unit.group(1)) * (1.0 if unit.group(2).lower() == "pf" else 1e-3)
        types = {}
        for group in library.all("type"):
            try:
                types[group.name] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                fail(f"{path}: the type {group.name} has no bit range")
        for cell in library.all("cell"):
            entry = cells.setdefault(cell.name, {"pins": {}, "buses": {}})
            entry["macro"] = True
            entry["memory"] = bool(cell.all("memory")) or bool(MEMORY.match(cell.name))
            entry["clocks"] = {}
            for group in cell.all("pin") + cell.all("bus"):
                entry["pins"][group.name] = group.attributes.get("direction")
                if group.kind == "bus":
                    if group.attributes.get("bus_type") not in types:
                        fail(f"{path}: the bus {cell.name}/{group.name} has no known bus_type")
                    first, last = types[group.attributes["bus_type"]]
                    step = -1 if first > last else 1
                    entry["buses"][group.name] = list(range(first, last + step, step))
                    for member in group.all("pin"):
                        entry["pins"][member.name] = member.attributes.get("direction", group.attributes.get("direction"))
                if group.attributes.get("clock") == "true":
                    energy = {"rise_power": 0.0, "fall_power": 0.0}
                    for power in group.all("internal_power"):
                        for table in power.children:
                            if table.kind in energy:
                                values = numbers(table.complex.get("values", ""))
                                if not values:
                                    fail(f"{path}: {cell.name}/{group.name} has an energy table without values")
                                energy[table.kind] += picojoules * sum(values) / len(values)
                    entry["clocks"][group.name] = (energy["rise_power"], energy["fall_power"])


def read_cell_library(path, cells):
    """Pin directions of standard cells, read without parsing their tables."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = pin = None
    for match in LIBERTY_EVENT.finditer(text):
        kind = match.group(1)
        if kind == "cell":
            cell, pin = match.group(2), None
            cells.setdefault(cell, {"pins": {}, "buses": {}, "macro": False, "memory": False, "clocks": {}})
        elif kind in ("pin", "bus"):
            pin = match.group(2)
        elif kind == "pg_pin":
            pin = None
        elif cell and pin:
            cells[cell]["pins"][pin] = match.group(3)


def read_libraries(run):
    """The libraries that the power check read, with macros from the run's own power folder."""
    script = need_file(os.path.join(run, "power", "power.tcl"))
    with open(script) as handle:
        text = handle.read()
    here = re.search(r'^set ::so::here "([^"]*)"', text, re.M)
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not listed:
        fail(f"{script} names no libraries")
    cells = {}
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        if os.path.dirname(path) == here.group(1):
            read_macro_library(need_file(os.path.join(run, "power", os.path.basename(path))), cells)
        else:
            read_cell_library(need_file(path), cells)
    return cells


# Netlist

class Netlist:
    """Instances, pins and nets of a flat gate-level netlist."""

    def __init__(self, path, cells):
        self.path = need_file(path)
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()
        self.connect(cells)

    def error(self, message):
        near = " ".join(self.tokens[max(self.position - 3, 0):self.position + 4])
        fail(f"{self.path}: {message} (near '{near}')")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("the netlist ends early")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.error(f"'{expected}' expected")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expression(self):
        """Bits of a net expression, most significant first, None for a constant."""
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if re.match(r"\d+'", token):
            return [None] * int(token.split("'")[0])
        if not re.match(r"\\|[A-Za-z_]", token):
            self.error(f"'{token}' is not a net")
        name = token.lstrip("\\")
        if self.peek() == "[":
            self.take()
            high = self.take()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.take()
            self.take("]")
            if not (high.isdigit() and low.isdigit()):
                self.error("a bit index that is not a number")
            step = -1 if int(high) >= int(low) else 1
            return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        return list(self.vectors.get(name, [name]))

    def parse(self):
        self.take("module")
        self.module = self.take().lstrip("\\")
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bits = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    step = -1 if high >= low else 1
                    bits = list(range(high, low + step, step))
                while True:
                    name = self.take().lstrip("\\")
                    if bits is not None:
                        self.vectors[name] = [f"{name}[{bit}]" for bit in bits]
                    if token != "wire":
                        for bit in self.vectors.get(name, [name]):
                            self.ports[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("an assign of unequal widths")
                for one, other in zip(left, right):
                    if one is not None and other is not None:
                        self.aliases[one] = other
            else:
                name = self.take().lstrip("\\")
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                if name in self.instances:
                    self.error(f"the instance {name} is placed twice")
                self.instances[name] = (token, pins)
        if self.peek() is not None:
            self.error("text after endmodule; one flat module is expected")

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self, cells):
        """Driver and loads of every net, with each bus pin split into its bits."""
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for port, direction in self.ports.items():
            net = self.canonical(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        unknown = collections.Counter()
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            if library is None:
                unknown[cell] += 1
                continue
            self.cells[name] = cell
            connected = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if len(bits) == 1 and pin in library["pins"] and pin not in library["buses"]:
                    names = [pin]
                elif pin in library["buses"] and len(library["buses"][pin]) == len(bits):
                    names = [f"{pin}[{bit}]" for bit in library["buses"][pin]]
                else:
                    fail(f"{self.path}: {name} connects {len(bits)} bits to {cell}/{pin}, which its Liberty does not have")
                for member, bit in zip(names, bits):
                    if bit is None:
                        continue
                    net = self.canonical(bit)
                    connected[member] = net
                    direction = library["pins"].get(member) or library["pins"].get(pin)
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{self.path}: the net {net} has two drivers")
                        self.driver[net] = (name, member)
                        self.outputs[name].append(net)
                    elif direction == "input":
                        self.loads[net].append((name, member))
                    else:
                        fail(f"{self.path}: the Liberty gives {cell}/{member} no input or output direction")
            self.pins[name] = connected
        if unknown:
            fail(f"{self.path}: no Liberty for {', '.join(f'{cell} ({count})' for cell, count in unknown.most_common(5))}")

    def ahead(self, name):
        """Loads of an instance's outputs."""
        return [load for net in self.outputs[name] for load in self.loads[net]]


def read_def_components(path):
    """Component names and the SOURCE of each, from the COMPONENTS section of a DEF."""
    need_file(path)
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if match:
                    source = re.search(r"\+\s*SOURCE\s+(\w+)", match.group(3))
                    components[match.group(1).replace("\\", "")] = source.group(1) if source else None
    fail(f"{path} has no complete COMPONENTS section")


# Analysis of one run

class Run:
    def __init__(self, folder, netlist, limits, clock, def_path):
        self.folder = folder
        progress(f"reading the sign-off run {folder}")
        self.name, self.figures, self.block_notes = read_report(folder)
        limits = limits or os.path.join(ROOT, "signoff", f"{self.name}.limits.toml")
        self.estimates = read_estimates(limits)
        self.table = read_table(folder)
        self.activity = read_activity(folder)
        progress(f"{self.name}: {len(self.table)} instances, {len(self.activity)} activity records; reading the libraries")
        self.libraries = read_libraries(folder)
        progress(f"{self.name}: reading the netlist {netlist}")
        self.netlist = Netlist(netlist, self.libraries)
        self.clock = clock
        self.def_path = def_path
        self.check_instances()
        if clock not in self.activity:
            fail(f"{folder}: the activity has no clock port {clock}")
        self.clock_toggles = self.activity[clock][0]
        self.cycles = self.clock_toggles / 2
        self.classify()
        self.split_macros()
        self.assign_units()
        progress(f"{self.name}: {len(self.clock_tree)} clock tree buffers, {len(self.gates)} clock gates, "
                 f"{sum(1 for kind in self.kind.values() if kind == 'registers')} registers")

    def check_instances(self):
        """Every netlist instance is in the table, and every other table row is a physical cell without power."""
        listed = set(self.table)
        placed = set(self.netlist.instances)
        if placed - listed:
            fail(f"{self.netlist.path} holds {len(placed - listed)} instances that the power table of {self.folder} "
                 f"lacks, such as {sorted(placed - listed)[0]}: the netlist is not that run's")
        extra = [name for name in listed - placed
                 if not PHYSICAL.match(self.table[name][0]) or self.table[name][4] != 0.0]
        if extra:
            fail(f"{self.folder} lists {len(extra)} instances with power that {self.netlist.path} lacks, such as {extra[0]}")
        if self.def_path:
            components = read_def_components(self.def_path)
            if set(components) != listed:
                fail(f"{self.def_path} and the power table of {self.folder} differ in "
                     f"{len(set(components) ^ listed)} instances")
            self.def_components = components

    def classify(self):
        """Class of each table row, with the clock network traced from the clock port."""
        netlist = self.netlist
        start = netlist.canonical(self.clock)
        if netlist.ports.get(self.clock) != "input":
            fail(f"{netlist.path} has no input port {self.clock}")
        # Trace the clock network from the port
        network = set()
        queue = [start]
        while queue:
            net = queue.pop()
            for name, pin in netlist.loads[net]:
                if name is None or name in network:
                    continue
                cell = base_cell(netlist.cells[name])
                if BUFFER.match(cell) or (GATE.match(cell) and pin == "CLK"):
                    network.add(name)
                    queue.extend(netlist.outputs[name])
        self.gates = sorted(name for name in network if GATE.match(base_cell(netlist.cells[name])))
        self.clock_tree = network - set(self.gates)

        # Class every row
        self.kind = {}
        for name, (cell, *_) in self.table.items():
            base = base_cell(cell)
            library = self.libraries.get(cell, {})
            if PHYSICAL.match(base):
                kind = "fill, decap and tap"
            elif library.get("macro"):
                kind = "memories" if library.get("memory") else "hardened blocks"
            elif REGISTER.match(base):
                kind = "registers"
            elif GATE.match(base):
                kind = "clock gates"
            elif name in self.clock_tree:
                kind = "clock tree buffers"
            elif HOLD_NAME.match(name):
                kind = "hold buffers"
            elif REPEATER_NAME.match(name) or BUFFER.match(base):
                kind = "repeaters"
            else:
                kind = "logic"
            self.kind[name] = kind

        # Find the registers behind each gate
        self.gated = {}
        for gate in self.gates:
            registers = set()
            queue = list(netlist.outputs[gate])
            seen = set()
            while queue:
                net = queue.pop()
                for name, _ in netlist.loads[net]:
                    if name is None or name in seen:
                        continue
                    seen.add(name)
                    if self.kind.get(name) == "registers":
                        registers.add(name)
                    elif name in self.clock_tree:
                        queue.extend(netlist.outputs[name])
            self.gated[gate] = registers

    def split_macros(self):
        """Memory estimates and hardened blocks that the figure adds to the table."""
        self.memory_estimates = {}
        for master, milliwatts in self.estimates.items():
            copies = sum(1 for cell, *_ in self.table.values() if cell == master)
            if copies == 0:
                fail(f"the limits of {self.name} give an estimate for {master}, which the run does not place")
            self.memory_estimates[master] = (copies, milliwatts)
        estimated = sum(copies * milliwatts for copies, milliwatts in self.memory_estimates.values())
        self.table_mw = 1e3 * sum(row[4] for row in self.table.values())
        blocks = collections.Counter(row[0] for name, row in self.table.items() if self.kind[name] == "hardened blocks")
        # A hardened block counts with its own run's power, which the report rounds. Take it from what
        # power_mw leaves, and check it against the report's note.
        rest = self.figures["power_mw"] - self.table_mw - estimated
        self.blocks = {}
        if blocks:
            copies = sum(blocks.values())
            if len(blocks) > 1:
                fail(f"{self.name} places {len(blocks)} kinds of hardened block, whose own powers cannot be told apart")
            master = next(iter(blocks))
            each = rest / copies
            noted = self.block_notes.get(master)
            if noted is None or abs(each - noted) > 0.005 * noted + 0.01:
                fail(f"{self.name}: the figure leaves {each:.3f} mW for each {master}, "
                     f"but the report counts {noted} mW")
            self.blocks[master] = (copies, each)
        elif abs(rest) > 0.001:
            fail(f"{self.name}: power_mw is {self.figures['power_mw']:.4f} mW, but the table and the memory "
                 f"estimates give {self.table_mw + estimated:.4f} mW")
        kinds = 1e3 * sum(row[1] + row[2] + row[3] for row in self.table.values())
        reported = sum(self.figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage"))
        if abs(kinds - reported) > 0.001:
            fail(f"{self.name}: the table's internal, switching and leakage power sum to {kinds:.4f} mW, "
                 f"the report's to {reported:.4f} mW")

    def assign_units(self):
        """Unit of each instance by its name, or else by the units of the loads that it drives."""
        unit = {}
        for name, kind in self.kind.items():
            if kind == "fill, decap and tap":
                unit[name] = kind
            elif kind in ("clock tree buffers", "clock gates") and "." not in name:
                unit[name] = "clock tree"
            elif "." in name:
                unit[name] = name.split(".", 1)[0]
            elif kind in ("registers", "memories", "hardened blocks"):
                unit[name] = f"{self.netlist.module} (own)" if kind == "registers" else f"{name} and the cells feeding it"
        self.named = set(unit)
        netlist = self.netlist
        waiting = [name for name in self.kind if name not in unit]
        while waiting:
            left = []
            for name in waiting:
                votes = collections.Counter()
                for load, _ in netlist.ahead(name):
                    if load is None:
                        votes["output ports"] += 1
                    elif load in unit:
                        votes[unit[load]] += 1
                if votes:
                    unit[name] = min(votes, key=lambda key: (-votes[key], key))
                else:
                    left.append(name)
            if len(left) == len(waiting):
                for name in left:
                    unit[name] = "no load"
                break
            waiting = left
        self.unit = unit

    def register_clock_power(self):
        """Clock-pin internal power of each register (W) and its share of the leaf net's switching power."""
        netlist = self.netlist
        per_toggle = {}
        idle = collections.defaultdict(list)
        everyone = collections.defaultdict(list)
        for name, kind in self.kind.items():
            if kind != "registers":
                continue
            cell, internal = self.table[name][0], self.table[name][1]
            clock = self.activity.get(f"{name}.CLK", (0.0, 0.0))[0]
            if clock < 0.99 * self.clock_toggles:
                continue
            everyone[cell].append(internal / clock)
            others = [pin for pin in netlist.pins[name] if pin != "CLK"]
            if all(self.activity.get(f"{name}.{pin}", (1.0, 0.0))[0] == 0.0 for pin in others):
                idle[cell].append(internal / clock)
        # Take the clock pin's energy from registers that toggle nothing else, or else the least of the cell
        for cell, values in everyone.items():
            per_toggle[cell] = sum(idle[cell]) / len(idle[cell]) if idle[cell] else min(values)
        clock_pin = {}
        leaf = {}
        for name, kind in self.kind.items():
            if kind != "registers":
                continue
            cell = self.table[name][0]
            clock = self.activity.get(f"{name}.CLK", (0.0, 0.0))[0]
            energy = per_toggle.get(cell) or min(per_toggle.values())
            clock_pin[name] = min(energy * clock, self.table[name][1])
            net = netlist.pins[name].get("CLK")
            driver = netlist.driver.get(net, (None, None))[0]
            leaf[name] = self.table[driver][2] / len(netlist.loads[net]) if driver in self.table else 0.0
        return clock_pin, leaf, per_toggle

    def memories(self):
        """Clock-pin energy, enable share and power of each memory."""
        rows = []
        for name in sorted(self.kind):
            if self.kind[name] != "memories":
                continue
            cell = self.table[name][0]
            library = self.libraries[cell]
            if not library["clocks"]:
                fail(f"the view of {cell} has no clock pin")
            energy = 0.0
            clock_w = 0.0
            saving_w = 0.0
            enables = []
            for pin, (rise, fall) in sorted(library["clocks"].items()):
                if pin not in ENABLES:
                    fail(f"{cell}/{pin} is a clock pin of no known enable")
                toggles = self.activity.get(f"{name}.{pin}")
                enable = self.activity.get(f"{name}.{ENABLES[pin]}")
                if toggles is None or enable is None:
                    fail(f"the activity of {self.name} lacks {name}.{pin} or {name}.{ENABLES[pin]}")
                energy += rise + fall
                pin_w = 1e-12 * (rise + fall) / 2 * toggles[0]
                clock_w += pin_w
                saving_w += pin_w * (1 - enable[1])
                enables.append((ENABLES[pin], enable[1]))
            rows.append({"name": name, "cell": cell, "energy_pj": energy, "clock_mw": 1e3 * clock_w,
                         "enables": enables, "table_mw": 1e3 * self.table[name][4],
                         "estimate_mw": self.estimates.get(cell, 0.0), "saving_mw": 1e3 * saving_w})
        return rows

    def banks(self):
        """Registers grouped by RTL name, with their clock power and the share of cycles on which they load."""
        if hasattr(self, "bank_list"):
            return self.bank_list
        clock_pin, leaf, per_toggle = self.register_clock_power()
        behind = {register for registers in self.gated.values() for register in registers}
        groups = collections.defaultdict(list)
        for name, kind in self.kind.items():
            if kind == "registers":
                groups[BANK.match(name).group(1)].append(name)
        banks = []
        for bank, members in groups.items():
            shares = []
            for name in members:
                output = self.activity.get(f"{name}.QN") or self.activity.get(f"{name}.Q")
                if output is None:
                    fail(f"the activity of {self.name} has no Q or QN of {name}")
                shares.append(output[0] / self.cycles)
            banks.append({"bank": bank, "width": len(members),
                          "register_mw": 1e3 * sum(self.table[name][4] for name in members),
                          "clock_pin_mw": 1e3 * sum(clock_pin[name] for name in members),
                          "leaf_mw": 1e3 * sum(leaf[name] for name in members),
                          "mean_share": sum(shares) / len(shares), "busiest_share": max(shares),
                          "gated": any(name in behind for name in members)})
        for bank in banks:
            bank["opportunity"] = 0.0 if bank["gated"] else bank["width"] * (1 - bank["mean_share"])
        banks.sort(key=lambda bank: (-bank["opportunity"], bank["bank"]))
        self.bank_list = (banks, per_toggle)
        return self.bank_list

    def levers(self):
        """The most that each change can take off the instance table (mW)."""
        banks, _ = self.banks()
        free = [bank for bank in banks if not bank["gated"]]
        counts, leakage, as_regular, _ = self.thresholds()

        def kinds(*names):
            return 1e3 * sum(row[4] for name, row in self.table.items() if self.kind[name] in names)

        return [
            ("clock gating of every ungated register bank, idle while its busiest bit holds",
             sum((bank["clock_pin_mw"] + bank["leaf_mw"]) * (1 - bank["busiest_share"]) for bank in free)),
            ("the same, idle by the mean toggles (looser)",
             sum((bank["clock_pin_mw"] + bank["leaf_mw"]) * (1 - bank["mean_share"]) for bank in free)),
            ("the same, banks of 8 bits or more only",
             sum((bank["clock_pin_mw"] + bank["leaf_mw"]) * (1 - bank["busiest_share"]) for bank in free if bank["width"] >= 8)),
            ("clock gating of each memory by its enable", sum(row["saving_mw"] for row in self.memories())),
            ("removal of every hold buffer", kinds("hold buffers")),
            ("LVT cells back to RVT", 1e3 * (leakage["LVT"] - as_regular)),
            ("all leakage of the standard cells", 1e3 * sum(leakage.values())),
            ("all power of logic, repeaters and hold buffers", kinds("logic", "repeaters", "hold buffers")),
        ]

    def gate_rows(self):
        rows = []
        for gate in self.gates:
            enable = self.activity.get(f"{gate}.ENA")
            if enable is None:
                fail(f"the activity of {self.name} has no {gate}.ENA")
            rows.append((gate, enable[1], len(self.gated[gate]), bool(NOISE_GATE.match(gate))))
        return rows

    def thresholds(self):
        """Cells and leakage by threshold voltage, and the leakage of the LVT cells were they RVT."""
        counts = collections.Counter()
        leakage = collections.Counter()
        by_cell = collections.defaultdict(list)
        for name, (cell, _, _, leak, _) in self.table.items():
            match = CELL_SUFFIX.search(cell)
            if not match or PHYSICAL.match(cell):
                continue
            counts[VT_NAMES[match.group(1)]] += 1
            leakage[VT_NAMES[match.group(1)]] += leak
            by_cell[cell].append(leak)
        mean = {cell: sum(values) / len(values) for cell, values in by_cell.items()}
        pairs = [(mean[cell], mean[cell[:-1] + "R"]) for cell in mean if cell.endswith("_L") and cell[:-1] + "R" in mean]
        ratio = sum(regular for _, regular in pairs) / sum(low for low, _ in pairs) if pairs else None
        as_regular = 0.0
        for cell, values in by_cell.items():
            if cell.endswith("_L"):
                twin = cell[:-1] + "R"
                if twin in mean:
                    as_regular += mean[twin] * len(values)
                elif ratio is not None:
                    as_regular += ratio * sum(values)
                else:
                    as_regular += sum(values)
        return counts, leakage, as_regular, ratio

    def hold_classes(self):
        """Class of the path of each hold buffer, traced through buffers and inverters."""
        netlist = self.netlist
        through = {name for name in netlist.cells if BUFFER.match(base_cell(netlist.cells[name]))}
        holds = sorted(name for name in netlist.instances if HOLD_NAME.match(name))
        if self.def_path:
            placed = {name for name in self.def_components if HOLD_NAME.match(name)}
            if placed != set(holds):
                fail(f"{self.def_path} and {netlist.path} differ in {len(placed ^ set(holds))} hold buffers")
            unsourced = [name for name in holds if self.def_components[name] != "TIMING"]
            if unsourced:
                fail(f"{self.def_path} places {len(unsourced)} hold buffers not as SOURCE TIMING, such as {unsourced[0]}")
        classes = {}
        for hold in holds:
            sinks = []
            queue = list(netlist.outputs[hold])
            seen = {hold}
            while queue:
                net = queue.pop()
                for name, pin in netlist.loads[net]:
                    if name is not None and name in through:
                        if name not in seen:
                            seen.add(name)
                            queue.extend(netlist.outputs[name])
                    else:
                        sinks.append((name, pin))
            drivers = []
            queue = [net for pin, net in netlist.pins[hold].items() if net not in netlist.outputs[hold]]
            seen = {hold}
            while queue:
                net = queue.pop()
                name, pin = netlist.driver.get(net, (None, None))
                if name is not None and name in through and name not in seen:
                    seen.add(name)
                    queue.extend(other for other in netlist.pins[name].values() if other not in netlist.outputs[name])
                elif name not in seen:
                    drivers.append((name, pin))

            def is_block(name):
                return name is not None and self.kind.get(name) == "hardened blocks"

            if any(name is not None and pin == "SI" and REGISTER.match(base_cell(netlist.cells[name])) for name, pin in sinks):
                kind = "scan shift path"
            elif any(name is None and pin is not None and netlist.ports.get(pin) == "input" for name, pin in drivers):
                kind = "top port input"
            elif any(is_block(name) for name, _ in drivers + sinks):
                kind = "slice port"
            else:
                kind = "internal"
            classes[hold] = kind
        return classes


# Tables

def mw(value):
    return f"{value:,.3f}"


def percent(value):
    return f"{100 * value:.2f}%" if 0 < abs(value) < 0.01 else f"{100 * value:.1f}%"


class Writer:
    def __init__(self):
        self.lines = []

    def paragraph(self, text):
        self.lines += textwrap.wrap(text, 88, break_on_hyphens=False) + [""]

    def table(self, title, header, rows):
        self.lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            self.lines.append(f"   * - {row[0]}".rstrip())
            self.lines += [f"     - {cell}".rstrip() for cell in row[1:]]
        self.lines.append("")

    def text(self):
        return "\n".join(self.lines) + "\n"


def group_table(writer, runs):
    header = ["figure"] + [f"{run.name} ({unit})" for run in runs for unit in ("mW", "share")]
    labels = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
    rows = []
    for label, key in labels:
        rows.append([label] + [cell for run in runs for cell in (mw(run.figures[key]), percent(run.figures[key] / run.figures["power_mw"]))])
    views = []
    for run in runs:
        memories = 1e3 * sum(row[4] for name, row in run.table.items() if run.kind[name] == "memories")
        views += [mw(memories), percent(memories / run.figures["power_mw"])]
    rows.append(["memories' views in macro, instance table"] + views)
    for label, key in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")):
        rows.append([f"{label}, instance table"] + [cell for run in runs for cell in (mw(run.figures[key]), percent(run.figures[key] / run.figures["power_mw"]))])
    masters = sorted({master for run in runs for master in run.memory_estimates})
    for master in masters:
        cells = []
        for run in runs:
            if master in run.memory_estimates:
                copies, each = run.memory_estimates[master]
                cells += [f"{copies} × {each:g} = {mw(copies * each)}", percent(copies * each / run.figures["power_mw"])]
            else:
                cells += ["", ""]
        rows.append([f"estimate of {master}, added to macro"] + cells)
    for master in sorted({master for run in runs for master in run.blocks}):
        cells = []
        for run in runs:
            if master in run.blocks:
                copies, each = run.blocks[master]
                cells += [f"{copies} × {each:.3f} = {mw(copies * each)}", percent(copies * each / run.figures["power_mw"])]
            else:
                cells += ["", ""]
        rows.append([f"{master}, its own run, added to macro"] + cells)
    rows.append(["power_mw"] + [cell for run in runs for cell in (mw(run.figures["power_mw"]), "100%")])
    writer.table("Power by group and by kind, from report.json", header, rows)
    writer.paragraph("The four groups sum to power_mw. The three kinds are the instance table's, and sum to "
                     "power_mw with the estimates and the blocks that macro adds to the table.")


def class_table(writer, runs):
    header = ["class"] + [f"{run.name} {label}" for run in runs
                          for label in ("cells", "internal mW", "switching mW", "leakage mW", "total mW", "share")]
    rows = []
    for kind in CLASSES:
        cells = []
        for run in runs:
            members = [run.table[name] for name, own in run.kind.items() if own == kind]
            total = 1e3 * sum(row[4] for row in members)
            cells += [f"{len(members):,}", mw(1e3 * sum(row[1] for row in members)), mw(1e3 * sum(row[2] for row in members)),
                      mw(1e3 * sum(row[3] for row in members)), mw(total), percent(total / run.table_mw)]
        rows.append([kind] + cells)
    cells = []
    for run in runs:
        cells += [f"{len(run.table):,}", mw(run.figures["internal_power_mw"]), mw(run.figures["switching_power_mw"]),
                  mw(run.figures["leakage_power_mw"]), mw(run.table_mw), "100%"]
    rows.append(["instance table"] + cells)
    writer.table("Instance table by cell class", header, rows)


def unit_table(writer, runs):
    order = []
    for run in runs:
        for unit in sorted(set(run.unit.values()), key=lambda unit: -sum(run.table[name][4] for name in run.unit if run.unit[name] == unit)):
            if unit not in order:
                order.append(unit)
    header = ["unit"] + [f"{run.name} {label}" for run in runs for label in ("cells", "mW", "share")]
    rows = []
    for unit in order:
        cells = []
        for run in runs:
            members = [name for name in run.unit if run.unit[name] == unit]
            total = 1e3 * sum(run.table[name][4] for name in members)
            cells += [f"{len(members):,}", mw(total), percent(total / run.table_mw)] if members else ["", "", ""]
        rows.append([unit] + cells)
    writer.table("Instance table by unit", header, rows)
    for run in runs:
        guessed = [name for name in run.unit if name not in run.named]
        writer.paragraph(f"In {run.name}, {len(guessed):,} cells ({mw(1e3 * sum(run.table[name][4] for name in guessed))} mW) "
                         "have no unit in their names and are counted with the unit that most of their loads belong to.")


def threshold_table(writer, runs):
    header = ["threshold voltage"] + [f"{run.name} {label}" for run in runs
                                      for label in ("cells", "share of cells", "leakage mW", "share of leakage")]
    found = [run.thresholds() for run in runs]
    rows = []
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        if not any(counts[vt] for counts, _, _, _ in found):
            continue
        cells = []
        for counts, leakage, _, _ in found:
            cells += [f"{counts[vt]:,}", percent(counts[vt] / sum(counts.values())), mw(1e3 * leakage[vt]),
                      percent(leakage[vt] / sum(leakage.values()))]
        rows.append([vt] + cells)
    writer.table("Standard cells by threshold voltage", header, rows)
    for run, (counts, leakage, as_regular, ratio) in zip(runs, found):
        writer.paragraph(f"In {run.name}, the LVT cells would leak {mw(1e3 * as_regular)} mW as their RVT twins "
                         f"(the mean of each twin in the same table), {mw(1e3 * (leakage['LVT'] - as_regular))} mW less.")


def memory_table(writer, run):
    rows = []
    for row in run.memories():
        rows.append([f"``{row['name']}``", row["cell"], f"{row['energy_pj']:.3f}", mw(row["clock_mw"]),
                     ", ".join(f"{pin} {percent(duty)}" for pin, duty in row["enables"]),
                     mw(row["table_mw"]), mw(row["estimate_mw"]), mw(row["saving_mw"])])
    if not rows:
        writer.paragraph(f"{run.name} places no memory.")
        return
    total = run.memories()
    rows.append(["all", "", "", mw(sum(row["clock_mw"] for row in total)), "", mw(sum(row["table_mw"] for row in total)),
                 mw(sum(row["estimate_mw"] for row in total)), mw(sum(row["saving_mw"] for row in total))])
    writer.table(f"Memories of {run.name}",
                 ["instance", "master", "clock-pin energy a cycle (pJ)", "clock pins (mW)", "enable on",
                  "instance table (mW)", "estimate (mW)", "clock gated by its enable, saves at most (mW)"], rows)


def bank_table(writer, run, shown):
    banks, per_toggle = run.banks()
    rows = []
    for rank, bank in enumerate(banks[:shown], 1):
        rows.append([str(rank), f"``{bank['bank']}``", str(bank["width"]), mw(bank["register_mw"]), mw(bank["clock_pin_mw"]),
                     percent(bank["mean_share"]), percent(bank["busiest_share"]), f"{bank['opportunity']:.1f}"])
    free = [bank for bank in banks if not bank["gated"]]
    gated = [bank for bank in banks if bank["gated"]]
    rows.append([f"all {len(free)} ungated banks", "", str(sum(bank["width"] for bank in free)),
                 mw(sum(bank["register_mw"] for bank in free)), mw(sum(bank["clock_pin_mw"] for bank in free)),
                 percent(sum(bank["mean_share"] * bank["width"] for bank in free) / max(sum(bank["width"] for bank in free), 1)),
                 "", f"{sum(bank['opportunity'] for bank in free):.1f}"])
    writer.table(f"Register banks of {run.name}, by clock-gating opportunity",
                 ["rank", "bank", "width", "registers (mW)", "clock pins (mW)", "mean Q toggles a cycle",
                  "busiest bit's toggles a cycle", "width × (1 - mean)"], rows)
    clock_pins = sum(bank["clock_pin_mw"] for bank in free)
    leaf = sum(bank["leaf_mw"] for bank in free)
    by_mean = sum((bank["clock_pin_mw"] + bank["leaf_mw"]) * (1 - bank["mean_share"]) for bank in free)
    by_busiest = sum((bank["clock_pin_mw"] + bank["leaf_mw"]) * (1 - bank["busiest_share"]) for bank in free)
    wide = [bank for bank in free if bank["width"] >= 8]
    wide_saving = sum((bank["clock_pin_mw"] + bank["leaf_mw"]) * (1 - bank["busiest_share"]) for bank in wide)
    behind = (f"Of the {len(banks)} banks, {len(gated)} ({sum(bank['width'] for bank in gated):,} registers) "
              "are behind a clock gate already." if gated else "No bank is behind a clock gate.")
    energy = ", ".join(f"{cell} {1e15 * value:.3f} fJ" for cell, value in sorted(per_toggle.items()))
    writer.paragraph(f"In {run.name}, the clock pins of the {sum(bank['width'] for bank in free):,} ungated registers draw "
                     f"{mw(clock_pins)} mW and their share of the leaf clock nets {mw(leaf)} mW. Gating every ungated bank "
                     f"saves at most {mw(by_busiest)} mW with each bank idle whenever its busiest bit holds, or "
                     f"{mw(by_mean)} mW by the mean toggles, the looser bound. The {len(wide)} banks of 8 bits or more "
                     f"account for {mw(wide_saving)} mW of the first figure. " + behind +
                     f" Clock-pin energy an edge, from the registers that toggle no other pin: {energy}.")


def gate_table(writer, run):
    rows = [[f"``{gate}``", percent(duty), str(count), "yes" if noise else "no"] for gate, duty, count, noise in run.gate_rows()]
    if not rows:
        writer.paragraph(f"{run.name} holds no clock gate.")
        return
    writer.table(f"Clock gates of {run.name}", ["gate", "enable on (ENA duty)", "registers behind it", "noise table"], rows)


def lever_table(writer, runs):
    found = [run.levers() for run in runs]
    rows = [[label] + [mw(levers[index][1]) for levers in found] for index, (label, _) in enumerate(found[0])]
    writer.table("The most that each change saves, instance table of one copy",
                 ["change"] + [f"{run.name} (mW)" for run in runs], rows)


def hold_table(writer, run):
    classes = run.hold_classes()
    rows = []
    for kind in HOLD_CLASSES:
        members = [name for name, own in classes.items() if own == kind]
        rows.append([kind, f"{len(members):,}", mw(1e3 * sum(run.table[name][4] for name in members))])
    rows.append(["all", f"{len(classes):,}", mw(1e3 * sum(run.table[name][4] for name in classes))])
    writer.table(f"Hold buffers of {run.name} by path ({os.path.basename(run.netlist.path)})",
                 ["path", "hold buffers", "power (mW)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="routed netlist of that run's level")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to check the instances and hold buffers against")
    parser.add_argument("--limits", help="limits file of the run (default signoff/NAME.limits.toml)")
    parser.add_argument("--compare-run", help="a second run folder, shown beside the first")
    parser.add_argument("--compare-netlist", help="routed netlist of the second run")
    parser.add_argument("--compare-def")
    parser.add_argument("--compare-limits")
    parser.add_argument("--clock", default="clk", help="clock port (default clk)")
    parser.add_argument("--banks", type=int, default=25, help="register banks shown (default 25)")
    parser.add_argument("--hold", action="store_true", help="also class the hold buffers of each netlist by path")
    parser.add_argument("--rst", help="write the tables to this file too")
    args = parser.parse_args()
    if bool(args.compare_run) != bool(args.compare_netlist):
        fail("--compare-run and --compare-netlist go together")

    # Read the runs
    runs = [Run(args.run, args.netlist, args.limits, args.clock, args.def_path)]
    if args.compare_run:
        runs.append(Run(args.compare_run, args.compare_netlist, args.compare_limits, args.clock, args.compare_def))

    # Write the tables
    progress("writing the tables")
    writer = Writer()
    group_table(writer, runs)
    class_table(writer, runs)
    unit_table(writer, runs)
    threshold_table(writer, runs)
    for run in runs:
        memory_table(writer, run)
    for run in runs:
        bank_table(writer, run, args.banks)
        gate_table(writer, run)
    lever_table(writer, runs)
    if args.hold:
        for run in runs:
            progress(f"{run.name}: tracing the hold buffers")
            hold_table(writer, run)

    text = writer.text()
    print(text, end="")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
        progress(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
