#!/usr/bin/env python3
"""Functional patch between two synthesized netlists"""

import argparse
import gzip
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}.,;\[\]:]")


VECTORS = 4096


def plain(name):
    """A name for a new cell or net, without the bus brackets that netlists and parasitics escape differently."""
    return "eco_" + name.replace("[", "_").replace("]", "")


def log(message):
    print(message, flush=True)


def read_lef_pins(paths):
    """Direction of every pin of every macro, bus bits by their own names."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return pins


def read_liberty_functions(paths):
    """Output functions of every combinational cell, as Python expressions over its pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


class Netlist:
    """A flat gate-level netlist: ports, instances and the nets between them."""

    def __init__(self, path, lef_pins, assigns=False):
        self.assigns = assigns
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.lef_pins = lef_pins
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            tokens = TOKEN.findall(statement)
            keyword = tokens[0]
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, tokens[1:])
            elif keyword == "wire":
                continue
            elif keyword == "assign" and self.assigns:
                continue
            elif keyword == "assign":
                raise SystemExit(f"assign statements are not handled: {statement[:80]}")
            else:
                self.instance(tokens)

    def declare(self, direction, tokens):
        width = None
        if tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            width = (high, low)
            tokens = tokens[5:]
        for name in [token for token in tokens if token != ","]:
            if width is None:
                self.ports[name] = direction
            else:
                step = 1 if width[0] >= width[1] else -1
                for bit in range(width[1], width[0] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self, tokens):
        master, name = tokens[0], tokens[1].lstrip("\\")
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                token = tokens[position]
                if token not in ("{", "}", ","):
                    nets.append(token.lstrip("\\"))
                position += 1
            position += 1
            if len(nets) == 1 and f"{pin}[0]" not in self.lef_pins.get(master, {}):
                connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
        self.instances[name] = (master, connections)

    def direction(self, master, pin):
        pins = self.lef_pins.get(master)
        if pins is None:
            raise SystemExit(f"no LEF for {master}")
        if pin not in pins:
            raise SystemExit(f"{master} has no pin {pin}")
        return pins[pin]

    def index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, name):
        """Registers, memories and blocks end a cone."""
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL"))

    def endpoints(self):
        """Every input of a register, memory or block but its clock, and every output port."""
        points = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in connections.items():
                if pin in ("CLK", "clk") or self.direction(master, pin) == "output":
                    continue
                points[f"{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[port] = port
        return points

    def simulate(self, functions, free):
        """Values of every net over random vectors, registers' outputs and inputs being free."""
        mask = (1 << VECTORS) - 1
        values = {}

        def value(net):
            if net in values:
                return values[net]
            driver = self.driver.get(net)
            if driver is None:
                raise SystemExit(f"net {net} has no driver")
            if driver[0] == "port" or self.is_boundary(driver[0]):
                key = driver[1] if driver[0] == "port" else f"{driver[0]}/{driver[1]}"
                values[net] = free(key)
                return values[net]
            master, connections = self.instances[driver[0]]
            expression = functions.get(master, {}).get(driver[1])
            if expression is None:
                raise SystemExit(f"no function for {master} pin {driver[1]}")
            inputs = {pin: value(net_in) for pin, net_in in connections.items()
                      if self.direction(master, pin) != "output"}
            if expression in ("0", "1"):
                values[net] = mask if expression == "1" else 0
            else:
                values[net] = eval(expression, {}, {"v": inputs}) & mask
            return values[net]

        for net in self.driver:
            value(net)
        return values


def tcl_reference(ref):
    """A net of the patch as the layout script looks it up."""
    for kind in ("net", "port", "new_port", "pin"):
        if kind in ref:
            return f"{{{kind} {{{ref[kind]}}}}}"
    raise SystemExit(f"bad reference {ref}")


def tcl_lists(patch):
    lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists. Do not edit.", ""]
    lines.append("set eco_ports {")
    for port, direction in sorted(patch["new_ports"].items()):
        lines.append(f"  {{{port}}} {direction}")
    lines.append("}")
    for key, variable in (("new_registers", "eco_registers"), ("cells", "eco_cells")):
        lines.append(f"set {variable} {{")
        for name, cell in sorted(patch[key].items()):
            pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(cell["pins"].items()))
            lines.append(f"  {{{name}}} {cell['master']} {{{pins}}}")
        lines.append("}")
    lines.append("set eco_rewire {")
    for point, ref in sorted(patch["rewire"].items()):
        lines.append(f"  {{{point}}} {tcl_reference(ref)}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed sources")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists, for the layout script")
    options = parser.parse_args()

    lef_pins = read_lef_pins(options.lef)
    log(f"reading {options.old}")
    old = Netlist(options.old, lef_pins)
    log(f"reading {options.new}")
    new = Netlist(options.new, lef_pins)
    log(f"reading {options.layout}")
    layout = Netlist(options.layout, lef_pins, assigns=True)

    # Simulate both netlists from the same random register states and inputs
    functions = read_liberty_functions(options.lib)
    generator = random.Random(1)
    free_values = {}

    def free(key):
        if key not in free_values:
            free_values[key] = generator.getrandbits(VECTORS)
        return free_values[key]

    old_values = old.simulate(functions, free)
    new_values = new.simulate(functions, free)

    # Find the endpoints that are new or whose function changed
    old_points = old.endpoints()
    new_points = new.endpoints()
    removed_points = sorted(set(old_points) - set(new_points))
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points or new_values[net] != old_values[old_points[point]]:
            changed.append(point)
    new_registers = sorted(name for name in new.instances if new.is_boundary(name)
                           and name not in old.instances)
    removed_registers = sorted(name for name in old.instances if old.is_boundary(name)
                               and name not in new.instances)
    new_ports = sorted(port for port in new.ports if port not in old.ports)
    log(f"endpoints: {len(new_points)}, changed or new: {len(changed)}")
    for point in changed:
        log(f"  {point}")
    if removed_registers or removed_points:
        raise SystemExit(f"the change removes registers or endpoints: {removed_registers[:5]} {removed_points[:5]}")

    # Walk each changed cone back to registers, ports or logic that the old netlist already has
    cells = {}
    nets = {}

    def reference(net):
        """Where a net of the new netlist comes from in the layout."""
        if net in nets:
            return nets[net]
        driver = new.driver[net]
        if driver[0] == "port":
            ref = {"port": driver[1]} if driver[1] in old.ports else {"new_port": driver[1]}
        elif new.is_boundary(driver[0]):
            ref = {"pin": f"{driver[0]}/{driver[1]}", "new": driver[0] in new_registers}
        else:
            ref = {"net": plain(net)}
            walk(driver[0])
        nets[net] = ref
        return ref

    def walk(name):
        if plain(name) in cells:
            return
        master, connections = new.instances[name]
        cells[plain(name)] = {"master": master, "pins": {}}
        for pin, net in connections.items():
            if new.direction(master, pin) == "output":
                cells[plain(name)]["pins"][pin] = {"net": plain(net)}
            else:
                cells[plain(name)]["pins"][pin] = reference(net)

    rewire = {}
    for point in changed:
        if point.split("/")[0] in new_registers:
            continue
        net = new_points[point]
        rewire[point] = reference(net)
    registers = {}
    for name in new_registers:
        master, connections = new.instances[name]
        pins = {}
        for pin, net in connections.items():
            if pin in ("CLK", "clk"):
                continue
            if new.direction(master, pin) == "output":
                pins[pin] = {"net": plain(net)}
            else:
                pins[pin] = reference(net)
        registers[name] = {"master": master, "pins": pins}

    # Every old register or block that the cones read must be in the layout under its name
    missing = set()
    for ref in list(nets.values()) + list(rewire.values()):
        if "pin" in ref and not ref["new"] and ref["pin"].split("/")[0] not in layout.instances:
            missing.add(ref["pin"])
    for point in rewire:
        if "/" in point and point.split("/")[0] not in layout.instances:
            missing.add(point)
    if missing:
        raise SystemExit(f"the layout lacks {len(missing)} instances the patch needs: {sorted(missing)[:5]}")

    patch = {
        "new_ports": {port: new.ports[port] for port in new_ports},
        "new_registers": registers,
        "cells": cells,
        "rewire": rewire,
    }
    with open(options.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
    with open(options.tcl, "w") as out:
        out.write(tcl_lists(patch))
    log(f"new ports: {len(new_ports)}, new registers: {len(registers)}, cone cells: {len(cells)}, "
        f"endpoints to rewire: {len(rewire)}")
    log(f"wrote {options.out}")


if __name__ == "__main__":
    sys.exit(main())
