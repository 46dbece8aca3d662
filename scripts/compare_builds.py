#!/usr/bin/env python3
"""Compare two builds of both levels, stage by stage."""

import argparse
import hashlib
import json
import os
import re
import sys

# Files that each stage leaves, in flow order
STAGES = {
    "billow_slice": [
        ("synthesis", "synth/billow_slice.v"),
        ("floorplan", "results/asap7/billow_slice/base/2_floorplan.def"),
        ("global placement", "results/asap7/billow_slice/base/3_3_place_gp.def"),
        ("detailed placement", "results/asap7/billow_slice/base/3_place.def"),
        ("clock tree", "results/asap7/billow_slice/base/4_cts.def"),
        ("final", "results/asap7/billow_slice/base/6_final.def"),
        ("parasitics", "results/asap7/billow_slice/base/6_final.spef"),
        ("slow view", "abstract/billow_slice_ss.lib"),
        ("fast view", "abstract/billow_slice_ff.lib"),
    ],
    "billow_top": [
        ("synthesis", "synth/billow_top.v"),
        ("floorplan", "results/asap7/billow_top/base/2_floorplan.def"),
        ("global placement", "results/asap7/billow_top/base/3_3_place_gp.def"),
        ("detailed placement", "results/asap7/billow_top/base/3_place.def"),
        ("clock tree", "results/asap7/billow_top/base/4_cts.def"),
        ("final", "results/asap7/billow_top/base/6_final.def"),
        ("ECO", "results/asap7/billow_top/base/7_eco.def"),
        ("parasitics after the ECO", "results/asap7/billow_top/base/7_eco.spef"),
    ],
}

# Figures of the routed database, from the flow's metrics
METRICS = [
    ("setup WNS (ps)", "6_report.json", "finish__timing__setup__ws"),
    ("setup TNS (ps)", "6_report.json", "finish__timing__setup__tns"),
    ("hold WNS (ps)", "6_report.json", "finish__timing__hold__ws"),
    ("standard cells", "6_report.json", "finish__design__instance__count__stdcell"),
    ("cell area (um2)", "6_report.json", "finish__design__instance__area__stdcell"),
    ("wire length (um)", "5_2_route.json", "detailedroute__route__wirelength"),
]


class Failure(Exception):
    pass


def digest(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} is missing or empty")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def figures(build, level):
    logs = os.path.join(build, level, "logs", "asap7", level, "base")
    values = {}
    for label, name, key in METRICS:
        path = os.path.join(logs, name)
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        with open(path) as handle:
            data = json.load(handle)
        if key not in data:
            raise Failure(f"{path} has no {key}")
        values[label] = data[key]

    # Insertion of the level's own registers at the slow corner, from the final clock report
    report = os.path.join(build, level, "reports", "asap7", level, "base", "6_final_clock.rpt")
    if not os.path.isfile(report):
        raise Failure(f"{report} is missing")
    with open(report) as handle:
        text = handle.read()
    found = re.search(r"^slow\s+registers\s+\d+ sinks: mean\s+([-\d.]+).*latest\s+([-\d.]+) ps", text, re.M)
    if not found:
        raise Failure(f"{report} has no slow-corner register line")
    values["insertion mean, SS (ps)"] = float(found.group(1))
    values["insertion latest, SS (ps)"] = float(found.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="build folder of the first checkout")
    parser.add_argument("second", help="build folder of the second checkout")
    args = parser.parse_args()

    differ = []
    try:
        for level, stages in STAGES.items():
            print(f"== {level}")
            parted = None
            for stage, name in stages:
                first = digest(os.path.join(args.first, level, name))
                second = digest(os.path.join(args.second, level, name))
                same = first == second
                if not same and parted is None:
                    parted = stage
                print(f"{stage:<26}{first[:16]}  {second[:16]}  {'same' if same else 'DIFFERENT'}")
            first = figures(args.first, level)
            second = figures(args.second, level)
            for label in first:
                same = first[label] == second[label]
                print(f"{label:<26}{first[label]!s:>16}  {second[label]!s:>16}  {'same' if same else 'DIFFERENT'}")
                if not same:
                    differ.append(f"{level} {label}")
            if parted:
                differ.append(f"{level} parts at {parted}")
                print(f"{level}: the builds part at {parted}")
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    if differ:
        print("FAIL: the builds differ: " + ", ".join(differ))
        return 1
    print("PASS: both builds are identical at every stage of both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
