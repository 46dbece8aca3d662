#!/usr/bin/env python3
"""Equivalence candidate"""

import argparse
import re
import sys


def remove_port(text, port):
    name = re.escape(port)

    # Take the port out of the module's list and drop its declaration and assigns
    header = re.search(r"^module\s+\S+\s*\((.*?)\)\s*;", text, flags=re.M | re.S)
    ports = [item.strip() for item in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"error: the netlist has no port {port}")
    ports = [item for item in ports if item != port]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    declaration = re.search(rf"^\s*output\s*(\[[^\]]*\])?\s*{name}\s*;\n", text, flags=re.M)
    if not declaration:
        sys.exit(f"error: {port} is not declared as an output")
    width = declaration.group(1) or ""
    text = text[:declaration.start()] + text[declaration.end():]
    text, assigned = re.subn(rf"^\s*assign\s+{name}(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)

    # Leave the pins of cells that drive the port directly on a wire of their own, which nothing reads
    pattern = rf"(?<=[^\w\\$.]){name}(?![\w$])"
    driven = len(re.findall(pattern, text))
    if driven:
        wire = f"{port}_unread"
        if re.search(rf"(?<![\w$]){re.escape(wire)}(?![\w$])", text):
            sys.exit(f"error: the netlist already has a net {wire}")
        text = re.sub(pattern, wire, text)
        header = re.search(r"^module\s+\S+\s*\(.*?\)\s*;\n", text, flags=re.M | re.S)
        text = text[:header.end()] + f" wire {width} {wire};\n" + text[header.end():]
    print(f"removed output {port}, its {assigned} assigns and {driven} cell pins on it")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for the equivalence check.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    options = parser.parse_args()

    with open(options.netlist) as stream:
        text = stream.read()

    for port in options.remove_port:
        text = remove_port(text, port)

    # Drop taps and other cells with no pin connected, which no timing library describes
    text, empty = re.subn(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    print(f"removed {empty} cells with no pin connected")

    with open(options.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
