#!/usr/bin/env python3
"""Threshold recovery check."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TREE_OUTPUTS = ("Y", "GCLK")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path, top):
    """Cell and pin connections of every instance of the top module."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path} ends inside module {top}")
    instances = {}
    for match in INSTANCE.finditer(text, start.end(), end):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name.strip().lstrip("\\")] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    if not instances:
        fail(f"no instance was read from module {top} of {path}")
    return instances


def clock_network(instances, clock):
    """Every buffer, inverter and gate reached from the clock port through such cells."""
    loads = {}
    for name, (cell, pins) in instances.items():
        if not TREE_CELL.match(cell):
            continue
        for pin, net in pins.items():
            if pin not in TREE_OUTPUTS:
                loads.setdefault(net, []).append(name)
    found = set()
    nets = [clock]
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            if name in found:
                continue
            found.add(name)
            cell, pins = instances[name]
            nets.extend(pins[pin] for pin in TREE_OUTPUTS if pin in pins)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="change list of the recovery (instance, from, to)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    print(f"== threshold recovery of {args.top}: {args.changes} against {args.netlist}")
    with open(args.changes) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0] != ["instance", "from", "to"]:
        fail(f"{args.changes} does not begin with the header instance, from, to")
    changes = rows[1:]
    instances = read_netlist(args.netlist, args.top)
    tree = clock_network(instances, args.clock)
    if not tree:
        fail(f"no clock network was traced from {args.clock}")
    print(f"   {len(instances)} instances, {len(tree)} in the clock network, {len(changes)} changed")

    problems = []
    later = []
    for row in changes:
        if len(row) != 3:
            problems.append(f"line {row} does not have three fields")
            continue
        name, before, after = row
        if name in tree:
            problems.append(f"{name} ({before} to {after}) is in the clock network")
        if REGISTER.match(before):
            problems.append(f"{name} ({before}) is a register")
        if not before.endswith("_ASAP7_75t_L") or after != before[:-1] + "R":
            problems.append(f"{name}: {before} to {after} is not a low to regular threshold twin")
        if name not in instances or instances[name][0] != after:
            later.append(name)
    if later:
        print(f"   {len(later)} changed cells were resized or removed by a later stage, such as {later[0]}")
    for problem in problems[:20]:
        print(f"   {problem}")
    if problems:
        fail(f"{len(problems)} of the {len(changes)} changes break the recovery's rules")
    print(f"PASS: none of the {len(changes)} changed cells is a register or in the clock network")


if __name__ == "__main__":
    main()
