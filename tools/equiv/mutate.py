#!/usr/bin/env python3
"""Netlist fault"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn one XOR2 gate of a netlist into an XNOR2, in place.")
    parser.add_argument("netlist")
    parser.add_argument("--instance", help="the gate to change, by default the first XOR2 gate")
    options = parser.parse_args()

    with open(options.netlist) as stream:
        text = stream.read()

    gates = list(re.finditer(r"^(\s*)XOR2(x\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, flags=re.M))
    if options.instance:
        gates = [gate for gate in gates if gate.group(3).lstrip("\\") == options.instance]
    if not gates:
        sys.exit("error: no XOR2 gate to change")
    gate = gates[0]

    # Keep the size and threshold voltage, which XNOR2 has in the same steps
    master = "XNOR2" + gate.group(2)
    text = text[:gate.start()] + f"{gate.group(1)}{master} {gate.group(3)} (" + text[gate.end():]
    print(f"changed {gate.group(3)} from XOR2{gate.group(2)} to {master}")

    with open(options.netlist, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
