#!/usr/bin/env python3
"""Port registers of a synthesized level"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
REGISTER_SUFFIX = re.compile(r"(\[\d+\])*(\$\S*)?$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                cell = pin = None
                for line in handle:
                    match = CELL.match(line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = PIN.match(line)
                    if match and cell:
                        pin = re.sub(r"\[.*", "", match.group(2))
                        continue
                    match = DIRECTION.match(line)
                    if match and cell and pin:
                        directions[cell][pin] = match.group(1)
                        pin = None
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    if not directions:
        fail("no cells in the libraries")
    return directions


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    body = None
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\(", text):
        if match.group(1) == top:
            header_end = text.find(";", match.end())
            end = text.find("endmodule", header_end)
            body = text[header_end + 1:end]
    if body is None:
        fail(f"no module {top} in {path}")
    inputs = set()
    statements = body.split(";")
    instances = []
    for statement in statements:
        line = statement.strip()
        if not line or line.startswith("//"):
            continue
        keyword = line.split()[0]
        if keyword in ("input", "output", "inout"):
            names = re.sub(r"^(input|output|inout)\s+(wire\s+)?(\[[^\]]+\]\s*)?", "", line)
            if keyword == "input":
                inputs.update(name.strip() for name in names.split(","))
            continue
        if keyword in ("wire", "assign", ")", "reg"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", line, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {line[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", pins):
            start = pin_match.end()
            depth = 1
            position = start
            while depth:
                if pins[position] == "(":
                    depth += 1
                elif pins[position] == ")":
                    depth -= 1
                position += 1
            connections[pin_match.group(1)] = split_bits(pins[start:position - 1])
        instances.append((cell, name.lstrip("\\"), connections))
    return inputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=["clk"], help="input ports that are not data")
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks whose outputs count as ports")
    parser.add_argument("--out", help="write the register names here")
    parser.add_argument("--check", help="compare with this list and fail on a difference")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    inputs, instances = read_netlist(args.netlist, args.top)
    print(f"{args.top}: {len(instances)} cells, {len(inputs)} input ports")

    # Index the netlist by net
    driver = {}
    for cell, name, connections in instances:
        pins = directions.get(cell)
        if pins is None:
            fail(f"no library cell {cell} for {name}")
        for pin, bits in connections.items():
            if pins.get(pin) == "output":
                for bit in bits:
                    driver[bit] = (cell, name, connections)
    sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")

    # Walk back from each register's data input through logic to the ports
    ignored = set(args.ignore)

    def from_port(net):
        base = re.sub(r"\[\d+\]$", "", net)
        return base in inputs and base not in ignored

    registers = set()
    for cell, name, connections in instances:
        if not cell.startswith("DFF"):
            continue
        seen = set()
        stack = list(connections.get("D", []))
        found = False
        while stack and not found:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if from_port(net):
                found = True
                break
            source = driver.get(net)
            if source is None:
                continue
            source_cell, _, source_connections = source
            if source_cell in args.block:
                found = True
                break
            if sequential.match(source_cell):
                continue
            source_pins = directions[source_cell]
            for pin, bits in source_connections.items():
                if source_pins.get(pin) == "input":
                    stack.extend(bits)
        if found:
            registers.add(REGISTER_SUFFIX.sub("", name))

    names = sorted(registers)
    print(f"{args.top}: {len(names)} register words capture an input or block port through logic alone")
    text = "".join(f"{name}\n" for name in names)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"wrote {args.out}")
    if args.check:
        with open(args.check) as handle:
            committed = handle.read()
        if committed != text:
            fail(f"{args.check} differs from the netlist's port registers")
        print(f"PASS: {args.check} matches")


if __name__ == "__main__":
    main()
