#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import os
import re
import sys

# Cap the maths library at four threads before it is loaded, because the checks share the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

FUNCTIONS = ("nand2", "nor2", "inv", "xor2", "aoi22", "oai22", "buf", "dff")
SPARE_CELLS = {
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv_0": "INVx2_ASAP7_75t_R",
    "inv_1": "INVx2_ASAP7_75t_R",
    "xor2_0": "XOR2x1_ASAP7_75t_R",
    "aoi22_0": "AOI22x1_ASAP7_75t_R",
    "oai22_0": "OAI22x1_ASAP7_75t_R",
    "buf_0": "BUFx4_ASAP7_75t_L",
    "dff_0": "SDFHx1_ASAP7_75t_R",
    "dff_1": "SDFHx1_ASAP7_75t_R",
}
TIE_CELL = "TIELOx1_ASAP7_75t_R"
TIE_PIN = "L"
SPARE_NAME = re.compile(r"^spare_(\d{2})_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF)")
FLOP_SCAN_PINS = ("D", "SE", "SI")
RECORD_HEADER = ["instance", "function", "cell", "x", "y", "orient", "cluster"]
KIT_LEFS = ["platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
ROTATED = ("E", "W", "FE", "FW")
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
SHOWN = 30


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    with open(path) as handle:
        return handle.read()


def section(text, keyword, path):
    """Statements of one DEF section, checked against the section's own count."""
    start = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    if not start:
        fail(f"{path} has no {keyword} section")
    end = re.compile(rf"^END {keyword}\b", re.M).search(text, start.end())
    if not end:
        fail(f"the {keyword} section of {path} has no end")
    statements = [part.strip() for part in text[start.end():end.start()].split(";")]
    statements = [part for part in statements if part]
    for statement in statements:
        if not statement.startswith("-"):
            fail(f"unparsed statement in the {keyword} section of {path}: {statement[:80]}")
    if len(statements) != int(start.group(1)):
        fail(f"the {keyword} section of {path} declares {start.group(1)} entries but holds {len(statements)}")
    return statements


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")

    # Read each component's master, status, origin and orientation
    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            fail(f"unparsed component in {path}: {statement[:80]}")
        status, origin, orient = "UNPLACED", None, None
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "FIRM", "COVER"):
                try:
                    status = words[index + 1]
                    origin = (int(words[index + 3]), int(words[index + 4]))
                    orient = words[index + 6]
                except (IndexError, ValueError):
                    fail(f"unparsed placement in {path}: {statement[:120]}")
                break
        components[unescape(words[1])] = (words[2], status, origin, orient)

    # Read each net's pins and use, ahead of any routing
    nets = {}
    pin_nets = {}
    for statement in section(text, "NETS", path):
        head, rest = statement, ""
        start = 0
        while True:
            plus = statement.find("+", start)
            if plus < 0:
                break
            if statement.count("(", 0, plus) == statement.count(")", 0, plus):
                head, rest = statement[:plus], statement[plus:]
                break
            start = plus + 1
        words = head.split()
        if len(words) < 2:
            fail(f"unparsed net in {path}: {statement[:80]}")
        name = unescape(words[1])
        pins = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.match(r"\+\s*USE\s+(\w+)", rest)
        if not use:
            use = re.search(r"\+\s*USE\s+(\w+)", rest[:2000])
        nets[name] = (pins, use.group(1) if use else "SIGNAL")
        for owner, pin in pins:
            if owner != "PIN":
                pin_nets[(owner, pin)] = name
    return int(units.group(1)), components, nets, pin_nets


def read_lefs(paths):
    """Size and signal pins of every cell."""
    macros = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                macros[cell] = {"size": None, "pins": {}}
            elif cell is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[cell]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[cell]["pins"][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                macros[cell]["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                macros[cell]["pins"][pin][1] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    if not macros:
        fail("no cell was read from the LEFs")
    return macros


def signal_pins(macros, cell, direction):
    if cell not in macros:
        fail(f"cell {cell} is in none of the LEFs")
    return sorted(pin for pin, (way, use) in macros[cell]["pins"].items()
                  if use not in ("POWER", "GROUND") and (way == direction or (direction == "OUTPUT" and way == "INOUT")))


def read_record(path):
    text = read_text(path, "record")
    rows = [line.split("\t") for line in text.splitlines() if line.strip()]
    if not rows or rows[0] != RECORD_HEADER:
        fail(f"{path} does not begin with the header {' '.join(RECORD_HEADER)}")
    record = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(RECORD_HEADER):
            fail(f"{path} line {number} has {len(row)} fields, not {len(RECORD_HEADER)}")
        name, function, cell, x, y, orient, cluster = row
        try:
            record[name] = (function, cell, float(x), float(y), orient, int(cluster))
        except ValueError:
            fail(f"{path} line {number} has an unreadable position or cluster: {' '.join(row)}")
    if not record:
        fail(f"{path} lists no spares")
    return record


def read_netlist(path, top):
    """Cell and pin connections of every instance of the level's module."""
    text = read_text(path, "netlist")
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path} ends inside module {top}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[start.end():end], re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instance was read from module {top} of {path}")
    return instances


def centre(cell_size, origin, orient, units):
    width, height = cell_size
    if orient in ROTATED:
        width, height = height, width
    return origin[0] / units + width / 2, origin[1] / units + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's layout with components and nets")
    parser.add_argument("--record", required=True, help="spare record written by the flow")
    parser.add_argument("--level", required=True, choices=("billow_slice", "billow_top"))
    parser.add_argument("--clusters", type=int, required=True, help="expected number of clusters")
    parser.add_argument("--max-distance", type=float, default=20.0, help="largest register distance in um")
    parser.add_argument("--netlist", help="the level's netlist, to hold the same spares and connections")
    parser.add_argument("--status", nargs="+", default=["FIXED", "FIRM"],
                        help="placement status the spares must have in the layout")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, by default the kit's under FLOW_HOME")
    parser.add_argument("--changes", help="change list of a metal-only change, whose reconnected spares are in use")
    args = parser.parse_args()

    print(f"== spare check of {args.level}: {args.def_file} against {args.record}", flush=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    macros = read_lefs(args.lef or [os.path.join(flow_home, path) for path in KIT_LEFS])
    units, components, nets, pin_nets = read_def(args.def_file)
    print(f"   {len(components)} components and {len(nets)} nets at {units} units a micron", flush=True)
    record = read_record(args.record)
    print(f"   {len(record)} instances in the record", flush=True)
    problems = []

    # Sort the layout's spare_* instances into clusters
    spares = {}
    ties = {}
    for name, (cell, status, origin, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} is not a spare name of the form spare_cc_function_n")
            continue
        cluster, member = int(match.group(1)), match.group(2)
        if cluster >= args.clusters:
            problems.append(f"{name} is in cluster {cluster:02d}, beyond the {args.clusters} expected")
        if member == "tie":
            ties[name] = cluster
        elif member in SPARE_CELLS:
            spares[name] = (cluster, member)
        else:
            problems.append(f"{name} is no member of a spare cluster")
    if not spares:
        fail(f"{args.def_file} holds no spare cells")

    # Check every cluster's members and masters
    for cluster in range(args.clusters):
        for member, cell in list(SPARE_CELLS.items()) + [("tie", TIE_CELL)]:
            name = f"spare_{cluster:02d}_{member}"
            if name not in components:
                problems.append(f"cluster {cluster:02d} lacks {name}")
            elif components[name][0] != cell:
                problems.append(f"{name} is {components[name][0]}, not {cell}")
    per_cluster = {}
    for name, (cluster, member) in spares.items():
        per_cluster[cluster] = per_cluster.get(cluster, 0) + 1
    for cluster, count in sorted(per_cluster.items()):
        if count != len(SPARE_CELLS):
            problems.append(f"cluster {cluster:02d} has {count} spares, not {len(SPARE_CELLS)}")

    # Print the count by function
    print(f"   {'function':<10}{'a cluster':>10}{'expected':>10}{'found':>8}")
    for function in FUNCTIONS + ("tie",):
        each = 1 if function == "tie" else sum(1 for member in SPARE_CELLS if member.rsplit("_", 1)[0] == function)
        found = len(ties) if function == "tie" else \
            sum(1 for cluster, member in spares.values() if member.rsplit("_", 1)[0] == function)
        print(f"   {function:<10}{each:>10}{each * args.clusters:>10}{found:>8}"
              f"{'' if found == each * args.clusters else '  differs'}")
        if found != each * args.clusters:
            problems.append(f"{found} {function} cells, not {each * args.clusters}")

    # Take the spares that a change list names as reconnected out of the free ones, each wired into logic
    used = set()
    if args.changes:
        text = read_text(args.changes, "change list")
        used = set(re.findall(r"^cell reconnected (spare_\d{2}_\w+)", text, re.M))
        if not re.search(r"^cells reconnected: \d+$", text, re.M):
            problems.append(f"the change list {args.changes} gives no count of reconnected cells")
        for name in sorted(used):
            if name not in spares:
                problems.append(f"the change list names {name}, which is not a spare of this layout")
                continue
            cell = components[name][0]
            low = f"spare_{spares[name][0]:02d}_low"
            inputs = [pin_nets.get((name, pin)) for pin in signal_pins(macros, cell, "INPUT")]
            outputs = [pin_nets.get((name, pin)) for pin in signal_pins(macros, cell, "OUTPUT")]
            if any(net in (None, low) for net in inputs) or any(net is None for net in outputs):
                problems.append(f"{name} is named as used, but an input is still on {low} or open, "
                                f"or its output drives nothing")
        print(f"   spares in use by the change list: {', '.join(sorted(used)) or 'none'}", flush=True)

    # Hold every other spare input on its cluster's tie net, and every output free
    for name, (cluster, member) in sorted(spares.items()):
        if name in used:
            continue
        cell = components[name][0]
        low = f"spare_{cluster:02d}_low"
        for pin in signal_pins(macros, cell, "INPUT"):
            net = pin_nets.get((name, pin))
            if net == low:
                continue
            if net is None:
                problems.append(f"{name} input {pin} is unconnected, not on {low}")
                continue
            pins, use = nets[net]
            functional = [owner for owner, _ in pins if owner == "PIN" or not owner.startswith("spare_")]
            if member.startswith("dff") and pin == "CLK":
                problems.append(f"{name} clock pin CLK is on net {net}{' (a clock net)' if use == 'CLOCK' else ''}, "
                                f"not on {low}")
            elif member.startswith("dff") and pin in FLOP_SCAN_PINS and functional:
                problems.append(f"{name} scan pin {pin} is on functional net {net}, so it is in a scan chain")
            elif functional:
                problems.append(f"{name} input {pin} is on functional net {net}")
            else:
                problems.append(f"{name} input {pin} is on net {net}, not {low}")
        for pin in signal_pins(macros, cell, "OUTPUT"):
            net = pin_nets.get((name, pin))
            if net is not None and len(nets[net][0]) > 1:
                others = [f"{owner}/{other}" for owner, other in nets[net][0] if (owner, other) != (name, pin)]
                problems.append(f"{name} output {pin} drives net {net} with {len(others)} other pins "
                                f"({', '.join(others[:3])})")

    # Hold each tie net to its own tie and its own cluster's spares
    for cluster in range(args.clusters):
        low = f"spare_{cluster:02d}_low"
        tie = f"spare_{cluster:02d}_tie"
        if low not in nets:
            problems.append(f"cluster {cluster:02d} has no net {low}")
            continue
        pins, use = nets[low]
        if use == "CLOCK":
            problems.append(f"net {low} is a clock net")
        if pin_nets.get((tie, TIE_PIN)) != low:
            problems.append(f"{tie} pin {TIE_PIN} does not drive {low}")
        for owner, pin in pins:
            if (owner, pin) == (tie, TIE_PIN):
                continue
            if owner == "PIN":
                problems.append(f"net {low} reaches the port {pin}")
            elif owner not in spares or spares[owner][0] != cluster:
                problems.append(f"net {low} loads {owner}/{pin}, which is not a spare of cluster {cluster:02d}")
            elif pin not in signal_pins(macros, components[owner][0], "INPUT"):
                problems.append(f"net {low} is driven by {owner}/{pin} besides {tie}")
    print(f"   inputs, outputs and tie nets of {len(spares)} spares checked", flush=True)

    # Hold every spare and tie where the record places it
    placed = dict(spares)
    placed.update({name: (cluster, "tie") for name, cluster in ties.items()})
    for name in sorted(set(placed) - set(record)):
        problems.append(f"{name} is in the layout but not in the record")
    for name in sorted(set(record) - set(placed)):
        problems.append(f"{name} is in the record but not in the layout")
    for name in sorted(set(record) & set(placed)):
        function, cell, x, y, orient, cluster = record[name]
        member = placed[name][1]
        layout_cell, status, origin, layout_orient = components[name]
        orient = DEF_ORIENT.get(orient, orient)
        expected = TIE_CELL if member == "tie" else SPARE_CELLS[member]
        if function != member.rsplit("_", 1)[0] or cluster != placed[name][0] or cell != expected:
            problems.append(f"{name} is recorded as {function} {cell} of cluster {cluster:02d}")
        if status not in args.status:
            problems.append(f"{name} is {status} in the layout, not {' or '.join(args.status)}")
        if origin is None or abs(origin[0] - x * units) > 1 or abs(origin[1] - y * units) > 1 \
                or layout_orient != orient:
            at = f"at ({origin[0] / units:.3f}, {origin[1] / units:.3f}) {layout_orient}" if origin else "unplaced"
            problems.append(f"{name} is {at}, recorded at ({x:.3f}, {y:.3f}) {orient}")
    print(f"   {len(record)} recorded instances compared with the layout", flush=True)

    # Measure each register's distance to the nearest cluster
    cluster_points = {}
    for name, (cluster, member) in spares.items():
        cell, status, origin, orient = components[name]
        if origin is not None and cell in macros:
            cluster_points.setdefault(cluster, []).append(centre(macros[cell]["size"], origin, orient, units))
    registers = []
    for name, (cell, status, origin, orient) in components.items():
        if REGISTER.match(cell) and name not in spares:
            if cell not in macros or origin is None:
                problems.append(f"register {name} ({cell}) has no size or is unplaced")
                continue
            registers.append((name, centre(macros[cell]["size"], origin, orient, units)))
    if not registers:
        fail(f"{args.def_file} holds no registers")
    if not cluster_points:
        fail(f"{args.def_file} has no placed spares")
    centroids = np.array([np.mean(points, axis=0) for points in cluster_points.values()])
    positions = np.array([point for _, point in registers])
    distance = np.abs(positions[:, None, :] - centroids[None, :, :]).sum(axis=2).min(axis=1)
    far = np.flatnonzero(distance > args.max_distance)
    worst = int(np.argmax(distance))
    print(f"   {len(registers)} registers to {len(centroids)} clusters: largest {distance[worst]:.2f} um "
          f"({registers[worst][0]}), mean {distance.mean():.2f} um, {len(far)} beyond {args.max_distance:g} um",
          flush=True)
    for index in far[np.argsort(-distance[far])]:
        problems.append(f"register {registers[index][0]} is {distance[index]:.2f} um from the nearest cluster")

    # Hold the netlist to the same spares and connections
    if args.netlist:
        instances = read_netlist(args.netlist, args.level)
        netlist_spares = {name for name in instances if name.startswith("spare_")}
        layout_spares = set(spares) | set(ties)
        for name in sorted(netlist_spares - layout_spares):
            problems.append(f"{name} is in the netlist but not in the layout")
        for name in sorted(layout_spares - netlist_spares):
            problems.append(f"{name} is in the layout but not in the netlist")
        for name in sorted(layout_spares & netlist_spares):
            cell, connections = instances[name]
            if cell != components[name][0]:
                problems.append(f"{name} is a {cell} in the netlist and a {components[name][0]} in the layout")
            layout = {pin: net for (owner, pin), net in pin_nets.items() if owner == name}
            for pin in sorted(set(layout) | set(connections)):
                if layout.get(pin) != connections.get(pin):
                    problems.append(f"{name} pin {pin} is on {connections.get(pin, 'no net')} in the netlist "
                                    f"and on {layout.get(pin, 'no net')} in the layout")
        loads = {}
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                if net.startswith("spare_"):
                    loads.setdefault(net, set()).add((name, pin))
        for cluster in range(args.clusters):
            low = f"spare_{cluster:02d}_low"
            layout = {(owner, pin) for owner, pin in nets.get(low, ([], ""))[0] if owner != "PIN"}
            if loads.get(low, set()) != layout:
                extra = sorted(f"{owner}/{pin}" for owner, pin in loads.get(low, set()) ^ layout)
                problems.append(f"net {low} has other pins in the netlist than in the layout: {', '.join(extra[:4])}")
        print(f"   {len(netlist_spares)} spare instances of the netlist compared with the layout", flush=True)

    # Report
    for problem in problems[:SHOWN]:
        print(f"FAIL: {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL: and {len(problems) - SHOWN} more")
    if problems:
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"FAIL: {args.level}: {count} with the spares of {args.def_file}")
        sys.exit(1)
    state = f"{len(used)} in use by the change list and the rest free" if args.changes else "free"
    print(f"PASS: {args.level}: {len(spares)} spares and {len(ties)} ties in {args.clusters} clusters, {state} and "
          f"placed as recorded, {len(registers)} registers within {args.max_distance:g} um "
          f"(largest {distance[worst]:.2f} um)")


if __name__ == "__main__":
    main()
