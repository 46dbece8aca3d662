#!/usr/bin/env python3
"""Change list of a layout ECO"""

import argparse
import re
import sys
import tomllib

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|ANTENNA)")
REGISTER = re.compile(r"^(SDF|DFF)")


def log(message):
    print(message, flush=True)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise SystemExit(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    """Cells, pins and nets of a DEF, each net with its pins and its wiring as text."""
    with open(path) as source:
        text = source.read()
    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3), re.S)
        pins[match.group(1).replace("\\", "")] = place.groups() if place else None
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.group(1).replace("\\", ""), match.group(2)
        split = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", rest)
        connections = rest[:split.start()] if split else rest
        wiring = " ".join(rest[split.start():].split()) if split else ""
        pins_on_net = sorted(" ".join(pair).replace("\\", "")
                             for pair in re.findall(r"\( (\S+) (\S+) \)", connections))
        nets[name] = (pins_on_net, wiring)
    return cells, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True, help="change list to write")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list must match")
    parser.add_argument("--before-name", default="release 1.0", help="what the DEF before the ECO is called")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail unless every cell, fill and taps included, and every port is as it was")
    options = parser.parse_args()

    log(f"reading {options.start}")
    start_cells, start_pins, start_nets = read_def(options.start)
    log(f"reading {options.final}")
    final_cells, final_pins, final_nets = read_def(options.final)

    # Compare the cells, fill aside
    def logic(cells):
        return {name: value for name, value in cells.items() if not PHYSICAL.match(name)}

    before, after = logic(start_cells), logic(final_cells)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])

    # Compare the pins and the nets
    ports_added = sorted(set(final_pins) - set(start_pins))
    ports_removed = sorted(set(start_pins) - set(final_pins))
    ports_moved = sorted(name for name in set(start_pins) & set(final_pins)
                         if start_pins[name] != final_pins[name])
    nets_added = sorted(set(final_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(final_nets))
    reconnected = sorted(name for name in set(start_nets) & set(final_nets)
                         if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][1] != final_nets[name][1])

    # Kept cells with a pin on another net, such as spares taken into use
    def pin_nets(nets):
        return {pin: name for name, (pins, _) in nets.items() for pin in pins}

    start_pin_nets, final_pin_nets = pin_nets(start_nets), pin_nets(final_nets)
    changed_pins = {pin for pin in set(start_pin_nets) | set(final_pin_nets)
                    if start_pin_nets.get(pin) != final_pin_nets.get(pin)}
    kept = set(start_cells) & set(final_cells)
    rewired = sorted({pin.split(" ")[0] for pin in changed_pins} & kept)

    # New registers on the clock tree's nets are its new sinks
    clock_nets = {name for name, (pins, _) in start_nets.items()
                  if any(pin.endswith(" CLK") for pin in pins) and name.startswith("clknet")}
    sinks = sorted(name for name in added if REGISTER.match(after[name][0])
                   and any(f"{name} CLK" in final_nets[net][0] for net in clock_nets if net in final_nets))

    total_nets = len(start_nets)
    lines = ["# Generated by scripts/eco_changes.py from the DEF before and after the ECO. Do not edit.", ""]
    figures = [
        ("cells added", len(added)), ("cells removed", len(removed)), ("cells resized", len(resized)),
        ("cells moved", len(moved)), ("cells reconnected", len(rewired)), ("ports added", len(ports_added)), ("ports removed", len(ports_removed)),
        ("ports moved", len(ports_moved)), ("clock sinks added", len(sinks)), ("nets added", len(nets_added)),
        ("nets removed", len(nets_removed)), (f"{options.before_name} nets reconnected", len(reconnected)),
        (f"{options.before_name} nets rerouted", len(rerouted)),
    ]
    for label, count in figures:
        lines.append(f"{label}: {count}")
    touched = len(rerouted) + len(nets_added) + len(nets_removed)
    lines.append(f"nets routed anew (rerouted, added or removed): {touched}, "
                 f"{100.0 * touched / total_nets:.2f}% of the {total_nets} nets of {options.before_name}")
    lines.append("")
    for label, names, describe in (
            ("cell added", added, lambda n: after[n][0]),
            ("cell removed", removed, lambda n: before[n][0]),
            ("cell resized", resized, lambda n: f"{before[n][0]} to {after[n][0]}"),
            ("cell moved", moved, lambda n: f"{before[n][1]} to {after[n][1]}"),
            ("cell reconnected", rewired, lambda n: final_cells[n][0]),
            ("port added", ports_added, lambda n: " ".join(final_pins[n] or ())),
            ("clock sink added", sinks, lambda n: after[n][0]),
            ("net reconnected", reconnected, lambda n: ""),
            ("net rerouted", rerouted, lambda n: "")):
        for name in names:
            lines.append(f"{label} {name} {describe(name)}".rstrip())
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines[2:2 + len(figures) + 1]:
        log(line)
    log(f"wrote {options.out}")

    # A metal-only change keeps every cell, fill and taps included, with its master, place and orientation
    if options.metal_only:
        differ = sorted(name for name in set(start_cells) | set(final_cells)
                        if start_cells.get(name) != final_cells.get(name))
        for name in differ[:20]:
            log(f"cell {name}: {start_cells.get(name)} before, {final_cells.get(name)} after")
        if differ or ports_added or ports_removed or ports_moved:
            log(f"FAIL: not metal-only: {len(differ)} cells and "
                f"{len(ports_added) + len(ports_removed) + len(ports_moved)} ports differ")
            return 1
        log(f"metal-only: all {len(final_cells)} cells, fill and taps included, and all {len(final_pins)} ports "
            f"as they were")

    # The sign-off configuration must except exactly what the ECO removed, added to the pins and added to the tree
    if options.config:
        with open(options.config, "rb") as config:
            frozen = tomllib.load(config).get("frozen", {})
        listed = set(frozen.get("except", []))
        expected = set(removed) | set(ports_added) | set(sinks)
        missing = sorted(expected - listed)
        extra = sorted(listed - expected)
        if missing or extra:
            log(f"FAIL: [frozen] except in {options.config} differs from the change list: "
                f"missing {missing}, not in the change list {extra}")
            return 1
        log(f"[frozen] except in {options.config} equals the change list ({len(expected)} names)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
