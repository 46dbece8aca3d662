#!/usr/bin/env python3
"""Compare two GDS files of one level layer by layer, and fail if a layer below the first metal differs.

A metal-only change may touch the first metal and everything above it (GDS layers 19 to 95 of the kit's layer map:
M1 to M9 and V1 to V9). Every other layer (wells, fins, gates, active, implants, local interconnect, V0, outlines)
is a base layer and must come out the same, polygon for polygon, once both cells are flattened.
"""

import argparse
import sys

import klayout.db as db

# M1 to M9 and V1 to V9 of the kit's layer map
METAL_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def log(message):
    print(message, flush=True)


# The regions read from a layout are valid only while the layout lives
LAYOUTS = []


def flat(path, top):
    layout = db.Layout()
    LAYOUTS.append(layout)
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"FAIL: {path} has no cell {top}")
    cell.flatten(True)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            layers[(info.layer, info.datatype)] = region
    return layout.dbu, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="the level's cell")
    options = parser.parse_args()

    dbu_before, before = flat(options.before, options.top)
    dbu_after, after = flat(options.after, options.top)
    if dbu_before != dbu_after:
        log(f"FAIL: database units differ ({dbu_before} and {dbu_after})")
        return 1
    if not before or not after:
        log("FAIL: a GDS has no shapes")
        return 1

    base_changed = []
    metal_changed = []
    log(f"{'layer':>8}  {'kind':5}  {'polygons before':>15}  {'after':>8}  {'area differing um2':>18}")
    for key in sorted(set(before) | set(after)):
        region_before = before.get(key, db.Region())
        region_after = after.get(key, db.Region())
        difference = region_before ^ region_after
        kind = "metal" if key[0] in METAL_LAYERS else "base"
        area = difference.area() * dbu_before * dbu_before
        if difference.is_empty():
            continue
        log(f"{key[0]:>5}/{key[1]:<3}  {kind:5}  {region_before.count():>15}  {region_after.count():>8}  {area:>18.4f}")
        (metal_changed if kind == "metal" else base_changed).append(key)
    log(f"{len(set(before) | set(after))} layers compared: {len(base_changed)} base and {len(metal_changed)} metal "
        f"layers differ")
    if base_changed:
        log("FAIL: base layers differ: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in base_changed))
        return 1
    if not metal_changed:
        log("FAIL: no layer differs, so the change is not in the GDS")
        return 1
    log("PASS: every base layer is as it was; only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
