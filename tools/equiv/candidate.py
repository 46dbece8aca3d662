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
    text, declared = re.subn(rf"^\s*output\s*(\[[^\]]*\])?\s*{name}\s*;\n", "", text, flags=re.M)
    text, assigned = re.subn(rf"^\s*assign\s+{name}(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)
    if not declared:
        sys.exit(f"error: {port} is not declared as an output")

    # Refuse a port that a cell drives directly, since dropping its assigns would not free it
    left = re.findall(rf"[^\w\\$.]{name}(?![\w$])", text)
    if left:
        sys.exit(f"error: {port} is still used {len(left)} times after its assigns were removed")
    print(f"removed output {port} and its {assigned} assigns")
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
