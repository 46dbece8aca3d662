#!/usr/bin/env python3
"""Broken scan chain netlists"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        yield match, dict((pin, net.strip()) for pin, net in PIN.findall(match.group(4)))


def rewire(text, match, pin, net):
    """The text with one pin of one instance moved to another net."""
    body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", match.group(4), count=1)
    return text[:match.start(4)] + body + text[match.end(4):]


def scan_in_net(text, bit):
    """The net that carries scan_in[bit] to the chain, behind the input buffer if there is one."""
    port = f"scan_in[{bit}]"
    for match, pins in instances(text):
        if pins.get("A") == port and "Y" in pins and match.group(2).startswith("BUF"):
            return pins["Y"]
    return port


def loads_by_net(text):
    loads = {}
    for match, pins in instances(text):
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "GCLK"):
                loads.setdefault(net, []).append((match, pins, pin))
    return loads


def follow(loads, net):
    """The scan flop that a net reaches, through buffers and inverters, at its SI pin."""
    nets = [net]
    while nets:
        for match, pins, pin in loads.get(nets.pop(0), []):
            if match.group(2).startswith("SDF") and pin == "SI":
                return match, pins
            if re.match(r"(BUF|INV|HB)", match.group(2)):
                nets.append(pins["Y"])
    sys.exit(f"no scan flop takes {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["cross", "skip", "stuck", "gate", "swap-out"])
    parser.add_argument("--bit", type=int, default=2, help="scan bit of the broken chain")
    parser.add_argument("--other", type=int, default=1, help="scan bit that the chain is crossed with")
    parser.add_argument("--instance", default="u_slice1", help="placed block whose scan_out bits swap-out crosses")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    loads = loads_by_net(text)

    # Feed the chain's first flop from another scan input
    if args.fault == "cross":
        match, pins = follow(loads, scan_in_net(text, args.bit))
        text = rewire(text, match, "SI", scan_in_net(text, args.other))
        print(f"{match.group(3)} takes scan_in[{args.other}] in place of scan_in[{args.bit}]")

    # Take the second flop out of the chain, which is then one flop short
    elif args.fault == "skip":
        first, first_pins = follow(loads, scan_in_net(text, args.bit))
        second, second_pins = follow(loads, first_pins["QN"])
        third, _ = follow(loads, second_pins["QN"])
        text = rewire(text, third, "SI", first_pins["QN"])
        print(f"{third.group(3)} takes {first.group(3)} directly, past {second.group(3)}")

    # Tie the scan input of a flop in the chain's middle low
    elif args.fault == "stuck":
        match, pins = follow(loads, scan_in_net(text, args.bit))
        for _ in range(100):
            match, pins = follow(loads, pins["QN"])
        text = rewire(text, match, "SI", "1'b0")
        print(f"{match.group(3)} takes a constant 0 on SI")

    # Take the clock gates' test enable off scan_en
    elif args.fault == "gate":
        gates = [match for match, pins in instances(text) if match.group(2).startswith("ICG")]
        if not gates:
            sys.exit("no clock gate")
        for match in reversed(gates):
            text = rewire(text, match, "SE", "1'b0")
        print(f"{len(gates)} clock gates have their test enable tied low")

    # Cross two scan_out bits of a placed block
    else:
        pattern = re.compile(rf"^\s*\w+\s+{re.escape(args.instance)}\s*\(.*?\);", re.M | re.S)
        block = pattern.search(text)
        if block is None:
            sys.exit(f"no instance {args.instance}")
        port = re.search(r"\.scan_out\(\{([^}]*)\}\)", block.group(0))
        nets = [net.strip() for net in port.group(1).split(",")]
        width = len(nets)
        first, second = width - 1 - args.bit, width - 1 - args.other
        nets[first], nets[second] = nets[second], nets[first]
        start = block.start() + port.start(1)
        text = text[:start] + ", ".join(nets) + text[block.start() + port.end(1):]
        print(f"{args.instance} scan_out[{args.bit}] and scan_out[{args.other}] are crossed")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
