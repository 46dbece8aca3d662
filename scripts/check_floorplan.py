#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys

# Floorplan targets of each level
TARGETS = {
    "billow_slice": {
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "start_utilization": 54.0,
        "pin_edges": {"*": "east"},
    },
    "billow_top": {
        "max_routing_layer": "M7",
        "supply_pin_layer": None,
        "start_utilization": None,
        "pin_edges": {"bl_*": "north", "fab_*": "south"},
    },
}

# The floorplan's utilization may differ from the target by this many points
UTILIZATION_TOLERANCE = 2.0

# Grid of the top, on which the slices stand across (sites and vertical tracks) and upward (rows and M4 tracks)
GRID_X = 1.728
GRID_Y = 2.16
ROW_HEIGHT = 0.27
SPINE_WIDTH = 69.12
MAX_CHANNEL = 10.0

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
FLIPPED_EAST_WEST = {"N": False, "FS": False, "S": True, "FN": True}


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size and signal-pin side (in R0) of every cell in the LEF files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            xs = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", pin.group(2)):
                    xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            side = None
            if xs:
                mean = sum(xs) / len(xs)
                side = "west" if mean < width / 4 else "east" if mean > 3 * width / 4 else None
            cells[name] = {"width": width, "height": height,
                           "block": bool(kind and kind.group(1) == "BLOCK"), "pin_side": side}
    return cells


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": []}

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y = float(row.group(2)) / units, float(row.group(3)) / units
        count_x, count_y = int(row.group(4)), int(row.group(5))
        step_x, step_y = float(row.group(6)) / units, float(row.group(7)) / units
        design["rows"].append((x, y, x + count_x * max(step_x, 0.054), y + max(count_y * step_y, 0.27)))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "place": (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
            if place else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        net = re.search(r"\+\s+NET\s+(\S+)", body)
        pin = {"use": use.group(1) if use else "SIGNAL", "net": net.group(1) if net else None,
               "layer": layer.group(1) if layer else None, "box": None}
        if layer and place:
            ox, oy = float(place.group(2)), float(place.group(3))
            x1, y1, x2, y2 = (float(v) for v in layer.groups()[1:])
            turn = PIN_ORIENTATIONS[place.group(4)]
            corners = [turn(x, y) for x, y in ((x1, y1), (x2, y2))]
            xs = [ox + c[0] for c in corners]
            ys = [oy + c[1] for c in corners]
            pin["box"] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
        design["pins"][match.group(1).replace("\\", "")] = pin

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        design["nets"][match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                design["blockages"].append(tuple(float(v) / units for v in rect.groups()))
    return design


def area_setting(settings, name):
    values = settings.get(name, "").split()
    return tuple(float(v) for v in values) if len(values) == 4 else None


def cell_box(component, cells):
    x, y, orient = component["place"]
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def utilization(design, cells, settings, spares=True):
    core = area_setting(settings, "CORE_AREA")
    area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("TAPCELL") or master not in cells:
            continue
        if not spares and name.startswith("spare_"):
            continue
        area += cells[master]["width"] * cells[master]["height"]
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def edge_of(box, die, tolerance=0.5):
    if box is None:
        return None
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    return None


def port_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_outline(report, design, cells, level):
    die = design["die"]
    if level == "billow_slice":
        width, height = die[2] - die[0], die[3] - die[1]
        report.check("outline grid", on_grid(width, GRID_X) and on_grid(height, ROW_HEIGHT),
                     f"die {width:.3f} x {height:.3f} um, {width / GRID_X:.2f} steps of {GRID_X} um across, "
                     f"{height / ROW_HEIGHT:.2f} rows")
        return

    slices = {name: cell_box(c, cells) for name, c in design["components"].items()
              if c["master"] == "billow_slice" and c["place"] and c["master"] in cells}
    if len(slices) != 4:
        report.check("slice grid", False, f"{len(slices)} placed slices, expected 4")
        return
    off_grid = [name for name, box in slices.items() if not on_grid(box[0], GRID_X) or not on_grid(box[1], GRID_Y)]
    report.check("slice grid", not off_grid, f"slices on {GRID_X} um across and {GRID_Y} um upward"
                 if not off_grid else f"off the grid: {', '.join(sorted(off_grid))}")

    centre = (die[0] + die[2]) / 2
    west = sorted((box for box in slices.values() if box[2] <= centre), key=lambda box: box[1])
    east = sorted((box for box in slices.values() if box[0] >= centre), key=lambda box: box[1])
    if len(west) != 2 or len(east) != 2:
        report.check("spine and channels", False, f"{len(west)} slices west and {len(east)} east of the middle")
        return
    spine = min(box[0] for box in east) - max(box[2] for box in west)
    channels = [(side[0][0], side[0][3], side[1][2], side[1][1]) for side in (west, east)]
    rows_in = [row for row in design["rows"] for channel in channels if overlaps(row, channel)]
    widest = max(channel[3] - channel[1] for channel in channels)
    report.check("spine and channels",
                 abs(spine - SPINE_WIDTH) < 1e-3 and 0 < widest <= MAX_CHANNEL and not rows_in,
                 f"spine {spine:.3f} um (target {SPINE_WIDTH}), channels up to {widest:.3f} um "
                 f"(at most {MAX_CHANNEL}), {len(rows_in)} rows in them")


def check_pins(report, design, level, root):
    target = TARGETS[level]["pin_edges"]
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signal_pins.items():
        for pattern, edge in target.items():
            if re.fullmatch(pattern.replace("*", ".*"), name):
                side = edge_of(pin["box"], die)
                if side != edge:
                    misplaced.append(f"{name} on {side or 'no edge'}")
                break
    report.check("pin edges", not misplaced and signal_pins,
                 f"{len(signal_pins)} pins, {len(misplaced)} off their edge"
                 + (f" ({', '.join(misplaced[:5])})" if misplaced else ""))

    if level != "billow_slice":
        return
    with open(os.path.join(root, "flow", level, "pin_order.txt")) as handle:
        order = handle.read().split()
    expected = sorted(signal_pins, key=lambda n: (order.index(port_of(n)) if port_of(n) in order else len(order),
                                                  bit_of(n)))
    placed = sorted(signal_pins, key=lambda n: -(signal_pins[n]["box"] or (0, 0, 0, 0))[1])
    unlisted = [n for n in signal_pins if port_of(n) not in order]
    report.check("pin order north to south", placed == expected and not unlisted,
                 "as in the interface document" if placed == expected and not unlisted else
                 f"first difference at {next((p, e) for p, e in zip(placed, expected) if p != e) if placed != expected else unlisted[:3]}")
    clock = signal_pins.get("clk")
    middle = (die[1] + die[3]) / 2
    height = die[3] - die[1]
    near = clock is not None and clock["box"] is not None and abs((clock["box"][1] + clock["box"][3]) / 2 - middle) < 0.1 * height
    report.check("clock pin near the middle", near,
                 f"clk at {(clock['box'][1] + clock['box'][3]) / 2:.2f} um, middle {middle:.2f} um" if clock and clock["box"] else "no clk pin")


def check_macros(report, design, cells, settings, placed_cells_legal):
    die = design["die"]
    centre_x = (die[0] + die[2]) / 2
    macros = {n: c for n, c in design["components"].items()
              if c["master"] in cells and cells[c["master"]]["block"] and c["place"]}
    facing = []
    for name, component in sorted(macros.items()):
        cell = cells[component["master"]]
        x, y, orient = component["place"]
        side = cell["pin_side"]
        if side is None:
            facing.append(f"{name} has no pin side")
            continue
        if FLIPPED_EAST_WEST.get(orient) is None:
            facing.append(f"{name} turned {orient}")
            continue
        if FLIPPED_EAST_WEST[orient]:
            side = "east" if side == "west" else "west"
        box = cell_box(component, cells)
        wanted = "east" if (box[0] + box[2]) / 2 < centre_x else "west"
        if side != wanted:
            facing.append(f"{name} ({orient}) faces {side}")
    report.check("macro orientation", not facing and macros,
                 f"{len(macros)} macros with pins facing the logic" if not facing else "; ".join(facing[:5]))

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = []
    for name, component in macros.items():
        box = cell_box(component, cells)
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    rows_in = [f"row at {row[1]:.2f} um in the keep-out of {name}"
               for row in design["rows"] for name, keepout in keepouts if overlaps(row, keepout)]
    inside = []
    for name, component in design["components"].items():
        if not placed_cells_legal:
            break
        if name in macros or not component["place"] or component["master"] not in cells:
            continue
        box = cell_box(component, cells)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                inside.append(f"{name} in the keep-out of {macro}")
                break
    judged = "rows and cells" if placed_cells_legal else "rows (cells are not legalized yet)"
    report.check("macro keep-outs", not rows_in and not inside and (halo_x > 0 or halo_y > 0),
                 f"{halo_x} x {halo_y} um round {len(macros)} macros, judged on {judged}: "
                 f"{len(rows_in)} rows and {len(inside)} cells inside"
                 + (f" ({(rows_in + inside)[0]})" if rows_in or inside else ""))


def follow_chain(design, start_net, end_pin):
    """Scan flops from a scan_in net to a scan_out pin, through buffers and inverters."""
    by_term = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_term[term] = net
    masters = {n: c["master"] for n, c in design["components"].items()}
    order = []
    visited = set()
    net = start_net
    while net is not None:
        reached_end = False
        following = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, depth = queue.pop(0)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" and pin == end_pin:
                    reached_end = True
                elif pin == "SI" and masters.get(inst, "").startswith("SDF") and inst not in visited:
                    following.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")) and depth < 8:
                    output = by_term.get((inst, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, depth + 1))
        if reached_end and not following:
            return order, True
        if len(following) != 1:
            return order, False
        order.append(following[0])
        visited.add(following[0])
        net = by_term.get((following[0], "QN"))
    return order, False


def check_chains(report, design, settings):
    chains = int(settings.get("SCAN_CHAINS", "0"))
    bits = settings.get("SCAN_PORT_BITS", "").split()
    flops = [n for n, c in design["components"].items() if c["master"].startswith("SDF")]
    spares = [n for n in flops if n.lstrip("\\").startswith("spare_")]
    if spares:
        print(f"scan chains: {len(spares)} spare flip-flops left out, in no chain")
    flops = [n for n in flops if n not in set(spares)]
    scan_in_nets = {pin: p["net"] for pin, p in design["pins"].items()}
    stitched = 0
    covered = 0
    details = []
    for bit in bits[:chains]:
        net = scan_in_nets.get(f"scan_in[{bit}]")
        order, reached = follow_chain(design, net, f"scan_out[{bit}]") if net else ([], False)
        if reached and order:
            stitched += 1
            covered += len(order)
            details.append(f"scan_in[{bit}] {len(order)} flops")
        else:
            details.append(f"scan_in[{bit}] not stitched")
    report.check("scan chains", stitched == chains == len(bits) and covered == len(flops) and chains > 0,
                 f"{stitched} of {chains} stitched, {covered} of {len(flops)} scan flops ({', '.join(details)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", help="layout of the floorplan stage, for the starting utilization")
    parser.add_argument("--outline", required=True, help="die and core that the floorplan derived")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a block's abstract")
    parser.add_argument("--chains", action="store_true", help="require the scan chains to be stitched")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so the keep-outs are judged by the rows alone")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    target = TARGETS[args.level]
    report = Report()
    print(f"Checking {args.placed} against the floorplan of {args.level}", flush=True)

    for path in [args.config, args.outline, args.placed] + ([args.floorplan] if args.floorplan else []) + args.lef:
        if not os.path.isfile(path):
            report.check("inputs", False, f"{path} is missing")
            return 1
    settings = read_config(args.config)
    settings.update(read_config(args.outline))
    die = area_setting(settings, "DIE_AREA")
    if die is None or area_setting(settings, "CORE_AREA") is None:
        report.check("outline", False, f"{args.outline} gives no DIE_AREA or CORE_AREA")
        return 1
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + args.lef
    cells = read_lefs(lefs)
    placed = read_def(args.placed)
    report.check("outline", all(abs(a - b) < 1e-3 for a, b in zip(die, placed["die"])),
                 f"die {' '.join(f'{v:g}' for v in placed['die'])} um, derived {' '.join(f'{v:g}' for v in die)}")
    unknown = sorted({c["master"] for c in placed["components"].values() if c["master"] not in cells})
    report.check("cell views", not unknown, "every cell has a LEF view" if not unknown else f"no view of {unknown[:5]}")

    layer = settings.get("MAX_ROUTING_LAYER")
    report.check("top routing layer", layer == target["max_routing_layer"],
                 f"MAX_ROUTING_LAYER {layer}, target {target['max_routing_layer']}")
    high = [n for n, p in placed["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["layer"]
            and LAYER_ORDER.index(p["layer"]) > LAYER_ORDER.index(target["max_routing_layer"])]
    report.check("signal pin layers", not high, f"all at or below {target['max_routing_layer']}"
                 if not high else f"{len(high)} above, such as {high[0]}")
    if target["supply_pin_layer"]:
        supply = [p for p in placed["pins"].values() if p["use"] in ("POWER", "GROUND")]
        layers = sorted({p["layer"] for p in supply if p["layer"]})
        report.check("supply pins", supply and layers == [target["supply_pin_layer"]],
                     f"{len(supply)} supply pins on {', '.join(layers) or 'no layer'}")

    if target["start_utilization"] is not None:
        if args.floorplan:
            start = utilization(read_def(args.floorplan), cells, settings)
            report.check("starting utilization", abs(start - target["start_utilization"]) <= UTILIZATION_TOLERANCE,
                         f"{start:.1f}% of the core in cells and macros without tap cells, "
                         f"target {target['start_utilization']:.0f}"
                         f" +/- {UTILIZATION_TOLERANCE:.0f}%")
        else:
            report.check("starting utilization", False, "no floorplan layout given")
    spare_count = sum(1 for name in placed["components"] if name.startswith("spare_"))
    if spare_count:
        print(f"INFO  placed utilization: {utilization(placed, cells, settings):.1f}% of the core with the "
              f"{spare_count} spare cells and ties, {utilization(placed, cells, settings, spares=False):.1f}% "
              f"without them", flush=True)
    else:
        print(f"INFO  placed utilization: {utilization(placed, cells, settings):.1f}% of the core", flush=True)

    check_outline(report, placed, cells, args.level)
    check_pins(report, placed, args.level, root)
    check_macros(report, placed, cells, settings, not args.global_placement)
    if args.chains:
        check_chains(report, placed, settings)

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
