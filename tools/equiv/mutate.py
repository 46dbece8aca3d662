#!/usr/bin/env python3
"""Netlist fault"""

import argparse
import gzip
import re
import sys

DUALS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR", "XNOR": "XOR",
         "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI", "BUF": "INV", "INV": "BUF"}
MASTER = re.compile(r"(AOI|OAI|AO|OA|NAND|NOR|AND|OR|XNOR|XOR|BUF|INV)(\d*)x(\w+?)_(ASAP7_\w+)")
BUFFER = re.compile(r"(BUF|INV|HB\d|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def plain(name):
    return name.lstrip("\\")


def read_libraries(paths):
    # Collect every cell and its output pins
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if found:
                    cell, pin = found.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", line)
                if found:
                    pin = found.group(1)
                elif cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(text, outputs):
    body = text[text.index(");") + 2:]
    cells, drivers = {}, {}
    for found in INSTANCE.finditer(body):
        master, name, connections = found.groups()
        if master not in outputs:
            continue
        pins = {}
        for pin, expression in PIN.findall(connections):
            nets = [net.strip() for net in expression.strip("{} ").split(",") if net.strip()]
            pins[pin] = nets
            if pin in outputs[master]:
                for net in nets:
                    drivers[net] = name
        cells[name] = (master, pins)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return cells, drivers, assigns


def through_buffers(net, cells, drivers):
    # Follow a net back past buffers and inverters to the cell that makes its value
    while True:
        name = drivers.get(net)
        if name is None:
            sys.exit(f"error: nothing in the netlist drives {net}")
        master, pins = cells[name]
        if not BUFFER.match(master):
            return name
        net = pins["A"][0]


def gate_before_register(port, cells, drivers, assigns):
    register = through_buffers(assigns.get(port, port), cells, drivers)
    master, pins = cells[register]
    if "D" not in pins or "CLK" not in pins:
        sys.exit(f"error: {port} is driven by {register} ({master}), which is not a flip-flop")
    gate = through_buffers(pins["D"][0], cells, drivers)
    print(f"{port} is driven by register {plain(register)}, whose D pin comes from {plain(gate)}")
    return gate


def dual_master(master, library):
    parts = MASTER.fullmatch(master)
    if not parts:
        sys.exit(f"error: no dual function is known for {master}")
    family, inputs, size, suffix = parts.groups()
    choices = {}
    for cell in library:
        found = MASTER.fullmatch(cell)
        if found and found.group(1, 2, 4) == (DUALS[family], inputs, suffix):
            drive = re.match(r"[\dp]+", found.group(3)).group()
            choices[cell] = float(drive.replace("p", "."))
    if not choices:
        sys.exit(f"error: the libraries have no {DUALS[family]}{inputs} cell to replace {master}")
    same_size = f"{DUALS[family]}{inputs}x{size}_{suffix}"
    # Take the same drive where the dual has it, otherwise the weakest
    if same_size in choices:
        return same_size
    return min(choices, key=lambda cell: (choices[cell], cell))


def main():
    parser = argparse.ArgumentParser(description="Give one gate of a netlist its dual function.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, metavar="LIBERTY")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--port", help="change the gate before the register behind this output")
    target.add_argument("--instance", help="change this gate")
    options = parser.parse_args()

    with open(options.netlist) as stream:
        text = stream.read()
    library = read_libraries(options.lib)
    cells, drivers, assigns = read_netlist(text, library)

    # Find the gate
    if options.port:
        gate = gate_before_register(options.port, cells, drivers, assigns)
    else:
        gate = next((name for name in cells if plain(name) == options.instance), None)
        if gate is None:
            sys.exit(f"error: the netlist has no instance {options.instance}")
    master = cells[gate][0]
    dual = dual_master(master, library)

    # Swap its master, keeping the connections
    pattern = re.compile(rf"^(\s*){re.escape(master)}(\s+{re.escape(gate)}\s*\()", re.M)
    text, swapped = pattern.subn(lambda found: found.group(1) + dual + found.group(2), text)
    if swapped != 1:
        sys.exit(f"error: found {gate} {swapped} times")
    print(f"changed {plain(gate)} from {master} to {dual}")

    with open(options.netlist, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
