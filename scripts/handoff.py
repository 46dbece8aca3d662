#!/usr/bin/env python3
"""Hand-off folder for chip integration."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap
import tomllib

import handoff_spares

TOP_DEF = "def/billow_top.def"
LEVELS = ("billow_slice", "billow_top")

BLOCK = ("Billow-RFC is built in ASAP7 as four copies of the hardened slice ``billow_slice`` around the spine "
         "``billow_top``.")
DROP_IN = ("The slice and the top have release 1.1's outlines, pins and pin order, which ``make handoff`` compared "
           "with release 1.1's slice abstract and top DEF, so the chip's floorplan and routing to the block stay as "
           "they are.")

# Stages and wording of each release
RELEASES = {
    "1.1": {
        "top_stage": "8_eco (release 1.1 ECO) of billow_top",
        "slice_final": "6_final (release 1.0) of billow_slice",
        "slice_abstract": "6_abstract (release 1.0) of billow_slice",
        "slice_constraints": "constraints/ of the commit (release 1.0)",
        "top_constraints": "constraints/ of the commit with the release 1.1 patches of eco/ (make eco-src)",
        "top_change": " with the release 1.1 ECO",
        "period_ps": 909,
        "intro": [
            f"{BLOCK[:-1]}, and runs at 1.1 GHz. This folder holds the views of release 1.1 that you need to "
            "integrate it. The top is release 1.0's routed top with the release 1.1 ECO, which adds the ports listed "
            "under Top pins. The slice's views are release 1.0's, unchanged.",
        ],
        "origin": "The top's files are the release 1.1 copies that ``make eco-src`` writes, which are "
                  "``constraints/`` with the patches in ``eco/`` applied.",
        "placed": "The pin placer chose each position within the span of its group on the edge, so no other file "
                  "gives them. The release 1.1 ECO kept every pin of release 1.0 in place and added each new pin at "
                  "the end of its edge's row nearest the valid pin that it travels with, to give no pin of release "
                  "1.0 a new neighbour. With the pins frozen by the ECO, these positions are now a fixed interface.",
        "resolved_names": "",
    },
    "1.2": {
        "top_stage": "7_eco (release 1.2) of billow_top_1200",
        "slice_final": "6_final (release 1.2) of billow_slice_1200",
        "slice_abstract": "6_abstract (release 1.2) of billow_slice_1200",
        "slice_constraints": "constraints/ of the commit (1,200 MHz grade)",
        "top_constraints": "constraints/ of the commit (1,200 MHz grade)",
        "top_change": "",
        "period_ps": 833,
        "intro": [
            f"{BLOCK} Release 1.2 is its 1,200 MHz grade, with a clock period of 833 ps. It has the function of "
            "release 1.1, implemented again for the shorter period, and this folder holds the views of release 1.2 "
            "that you need to integrate it.",
            f"Release 1.2 is a drop-in replacement for release 1.1. {DROP_IN}",
        ],
        "origin": "They are the grade's own files in ``constraints/`` of the commit, named after the level with the "
                  "suffix ``_1200``, which set the shorter period and the grade's port budgets.",
        "placed": "The grade's top placed every pin from release 1.1's pin table, so the table equals release 1.1's "
                  "row for row and the positions remain a fixed interface.",
        "resolved_names": " They have the names of release 1.1's resolved files, so a script that reads those needs "
                          "no change.",
    },
    "1.3": {
        "top_stage": "7_eco (release 1.3) of billow_top_lp",
        "slice_final": "6_final (release 1.3) of billow_slice_lp",
        "slice_abstract": "6_abstract (release 1.3) of billow_slice_lp",
        "slice_constraints": "constraints/ of the commit (release 1.3)",
        "top_constraints": "constraints/ of the commit (release 1.3)",
        "top_change": "",
        "period_ps": 909,
        "intro": [
            f"{BLOCK} Release 1.3 has the function of release 1.1 and its clock period of 909 ps, implemented again "
            "with clock gating for lower power. This folder holds the views of release 1.3 that you need to "
            "integrate it. Every clock gate takes ``scan_en`` as its test enable.",
            f"Release 1.3 is a drop-in replacement for release 1.1. {DROP_IN}",
        ],
        "origin": "They are release 1.3's own files in ``constraints/`` of the commit, named after the level with "
                  "the suffix ``_lp``. The top's files keep release 1.1's port budgets, and the slice's were "
                  "rebudgeted once from release 1.3's own flat timing.",
        "placed": "Release 1.3's top placed every pin from release 1.1's pin table, so the table equals release "
                  "1.1's row for row and the positions remain a fixed interface.",
        "resolved_names": " They have the names of release 1.1's resolved files, so a script that reads those needs "
                          "no change.",
        "power_against": ("1.1",),
    },
    "1.4": {
        "top_stage": "7_eco (release 1.4) of billow_top_spare",
        "slice_final": "6_final (release 1.4) of billow_slice_spare",
        "slice_abstract": "6_abstract (release 1.4) of billow_slice_spare",
        "slice_constraints": "constraints/ of the commit (release 1.4)",
        "top_constraints": "constraints/ of the commit (release 1.4)",
        "top_change": "",
        "period_ps": 909,
        "intro": [
            f"{BLOCK} Release 1.4 is release 1.3, with its clock gating and clock period of 909 ps, implemented "
            "again with clusters of spare cells at both levels for later metal changes. This folder holds the "
            "views of release 1.4 that you need to integrate it, and the place of every spare cell.",
            f"Release 1.4 is a drop-in replacement for releases 1.1 and 1.3. {DROP_IN}",
        ],
        "origin": "They are release 1.4's own files in ``constraints/`` of the commit, named after the level with "
                  "the suffix ``_spare``.",
        "placed": "The top's pins equal release 1.1's pin table row for row, so the positions remain a fixed "
                  "interface.",
        "resolved_names": " They have the names of release 1.1's resolved files, so a script that reads those needs "
                          "no change.",
        "power_against": ("1.3", "1.1"),
        "spares": True,
    },
    "1.5": {
        "top_stage": "metal 6_final (release 1.5) of billow_top_spare",
        "slice_final": "6_final (release 1.4) of billow_slice_spare",
        "slice_abstract": "6_abstract (release 1.4) of billow_slice_spare",
        "slice_constraints": "constraints/ of the commit (release 1.4)",
        "top_constraints": "constraints/ of the commit (release 1.4)",
        "top_change": " with the release 1.5 metal change",
        "period_ps": 909,
        "intro": [
            f"{BLOCK} Release 1.5 is release 1.4 with one change of function, made on the metal and via layers "
            "of the top alone. This folder holds the views of release 1.5 that you need to integrate it, and the "
            "place and use of every spare cell.",
            "Release 1.5 is a drop-in replacement for release 1.4. Its top has the same cells in the same places "
            "as release 1.4's top after the timing ECO, and only the metal and via layers differ. The change "
            "list that ``make handoff`` read counts no cell added, removed, resized or moved. The slice is "
            f"release 1.4's, unchanged. {DROP_IN}",
            "In release 1.4, only an error response to a write (``bl_stat_err[0]``) forced ``bl_stat_ref`` to 0 "
            "for the next frame. In release 1.5, an error response to a read (``bl_stat_err[1]``) does so too, "
            "so a read error in frame n takes the reference away from frame n+1, as a write error does. The "
            "error bits themselves keep their timing and meaning.",
        ],
        "origin": "They are release 1.4's own files in ``constraints/`` of the commit, named after the level with "
                  "the suffix ``_spare``, because the metal change needs no new constraint.",
        "placed": "The top's pins equal release 1.1's pin table row for row, so the positions remain a fixed "
                  "interface.",
        "resolved_names": " They have the names of release 1.1's resolved files, so a script that reads those needs "
                          "no change.",
        "power_against": ("1.4",),
        "spares": True,
        "metal_only": True,
        "spare_uses": {
            "billow_slice": {},
            "billow_top": {
                "spare_00_nand2_0": "ORs the two error bits (``bl_stat_err``) into the parser's reference "
                                    "register. It takes the inverted outputs (``QN``) of both error registers and "
                                    "drives pin C of the parser's OR5 (``_21680_``), which read bit 0 alone in "
                                    "release 1.4",
            },
        },
    },
    "1.6": {
        "top_stage": "7_eco (release 1.6) of billow_top_respin",
        "slice_final": "6_final (release 1.4) of billow_slice_spare",
        "slice_abstract": "6_abstract (release 1.4) of billow_slice_spare",
        "slice_constraints": "constraints/ of the commit (release 1.6)",
        "top_constraints": "constraints/ of the commit (release 1.6)",
        "top_change": "",
        "period_ps": 909,
        "intro": [
            f"{BLOCK} Release 1.6 is release 1.5's function with three faults at the top's ports mended, its top "
            "implemented again around release 1.4's slice. This folder holds the views of release 1.6 that you "
            "need to integrate it, and the place of every spare cell.",
            "Release 1.6 is a drop-in replacement at 1,100 MHz for releases 1.1, 1.3, 1.4 and 1.5. It does not "
            "replace the 1,200 MHz grade, which keeps release 1.1's function. Its slice is release 1.4's layout, "
            f"unchanged, and its top a new layout of the spine with new cells and spares. {DROP_IN}",
            "In release 1.6 the write master raises ``fab_wvalid`` without waiting for ``fab_awready``, streams 1 "
            "to 3 hold ``bl_in_ready`` low from a reset until a packet is applied, and the packet search for the "
            "next frame waits until every reference pixel of the frame has left the output streams. The "
            "interface document gives each rule.",
        ],
        "origin": "They are release 1.6's own files in ``constraints/`` of the commit, named after the level with "
                  "the suffix ``_respin``. The top's are release 1.4's, and the slice's budgets come from release "
                  "1.6's flat timing, against which ``make signoff`` holds every one of them.",
        "placed": "The top's pins equal release 1.1's pin table row for row, so the positions remain a fixed "
                  "interface.",
        "resolved_names": " They have the names of release 1.1's resolved files, so a script that reads those needs "
                          "no change.",
        "power_against": ("1.4",),
        "spares": True,
    },
}
# Counts of a metal-only change list that must be zero
METAL_ONLY_COUNTS = ("cells added", "cells removed", "cells resized", "cells moved", "ports added",
                     "ports removed", "ports moved")
MODE_WORDS = {"func": "function mode", "shift": "shift mode"}
CORNERS = ("SS", "TT", "FF")

BUDGETS = "budgets/billow_slice.port_budgets.csv"
PINS = "pins/billow_slice.pin_order.csv"
TOP_PINS = "pins/billow_top.pins.csv"
POWER = "power/sram_power.csv"
SPARES = "spares/{level}.spares.csv"
RUN_CHECK_COLUMNS = ("level", "run", "verdict", "kind", "key", "path", "sha256")
README = "README.rst"
MANIFEST = "manifest.csv"

MODES = ("func", "shift")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
MIRRORED_SIDE = {"east": "west", "west": "east", "north": "north", "south": "south"}
EDGE_ORDER = ("north", "east", "south", "west")
# DEF orientation as (a, b, c, d), with x' = a x + b y and y' = c x + d y
TRANSFORMS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
              "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def pairs(items, what):
    found = {}
    for item in items or ():
        name, separator, value = item.partition("=")
        if not separator or not value:
            raise Failure(f"{what} {item} is not NAME=VALUE")
        found[name] = value
    return found


def merge(into, other, where):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, f"{where}.{key}")
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        else:
            raise Failure(f"{where}.{key} is set twice in the sign-off configuration")


def load_config(root, path):
    """A sign-off configuration with its included files, as one table."""
    full = os.path.join(root, path)
    try:
        with open(full, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"can't read the sign-off configuration {path}: {error}")
    included = data.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(data, load_config(root, name), name)
    return data


def checkout(root):
    """The commit and the paths that differ from it."""
    try:
        git = ["git", "--no-optional-locks", "-C", root]
        head = subprocess.run(git + ["rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        status = subprocess.run(git + ["status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"can't read the commit of {root}: {error}")
    if not re.fullmatch(r"[0-9a-f]{40}", head):
        raise Failure(f"git gave no commit for {root}: {head!r}")
    return head, [line for line in status.splitlines() if line.strip()]


def copies(release, sources):
    """Copied views: name, path in the folder, content and stage."""
    top_stage, slice_final = release["top_stage"], release["slice_final"]
    slice_abstract, change = release["slice_abstract"], release["top_change"]
    found = [
        ("top_gds", "gds/billow_top.gds",
         f"GDS of the top{change}, with the slice merged at its four placements",
         f"{top_stage}, assembled with {slice_final}"),
        ("slice_gds", "gds/billow_slice.gds", "GDS of the slice", slice_final),
        ("top_netlist", "netlist/billow_top.v",
         f"routed netlist of the top{change}, with its scan flops and chains", top_stage),
        ("slice_netlist", "netlist/billow_slice.v",
         "routed netlist of the slice, with its scan flops and chains", slice_final),
        ("top_def", TOP_DEF, f"routed DEF of the top{change}", top_stage),
        ("slice_lef", "lef/billow_slice.lef", "abstract of the slice", f"{slice_abstract}, SS session"),
    ]
    for corner in CORNERS:
        view = corner.lower()
        found.append((f"slice_lib_{view}", f"lib/billow_slice_{view}.lib", f"timing view of the slice at {corner}",
                      f"{slice_abstract}, {corner} session"))
    found += [
        ("top_spef", "spef/billow_top.spef",
         f"extracted parasitics of the top{change}, one extraction for every corner", top_stage),
        ("slice_spef", "spef/billow_slice.spef",
         "extracted parasitics of the slice, one extraction for every corner", slice_final),
    ]

    # Constraint files keep their names, which the budgets file that each sources depends on
    for level, stage in (("slice", release["slice_constraints"]), ("top", release["top_constraints"])):
        for mode in MODES:
            name = f"{level}_{mode}_sdc"
            found.append((name, f"constraints/{os.path.basename(sources.get(name, ''))}",
                          f"constraints of the {level} in {MODE_WORDS[mode]}, unchanged as sign-off reads them",
                          stage))
        what = {"slice": "port budgets of the slice by group, sourced by both slice constraint files",
                "top": "port budgets of the top and the neighbours' clock insertion, sourced by both top "
                       "constraint files"}[level]
        name = f"{level}_budgets_tcl"
        found.append((name, f"constraints/{os.path.basename(sources.get(name, ''))}", what, stage))
    return found


def check_sources(sources, views):
    problems = []
    for name, _, _, _ in views:
        path = sources.get(name)
        if path is None:
            problems.append(f"no source given for {name}")
        elif not os.path.isfile(path):
            problems.append(f"{name}: {path} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name}: {path} is empty")
    if problems:
        raise Failure("views missing:\n  " + "\n  ".join(problems))


def signed_off_paths(configs):
    """The views that the sign-off configurations name, by view name."""
    slice_config, top_config = configs["billow_slice"], configs["billow_top"]
    macros = [macro for macro in top_config.get("macro", []) if macro.get("name") == "billow_slice"]
    if len(macros) != 1:
        raise Failure("the top's sign-off configuration has no single [[macro]] billow_slice")
    macro = macros[0]
    try:
        paths = {
            "top_gds": top_config["files"]["gds"],
            "top_def": top_config["files"]["def"],
            "slice_gds": slice_config["files"]["gds"],
            "slice_lef": macro["lef"],
            "slice_lib_ss": macro["lib"]["slow"],
            "slice_lib_tt": macro["lib"]["typical"],
            "slice_lib_ff": macro["lib"]["fast"],
        }
    except (KeyError, TypeError) as error:
        raise Failure(f"the sign-off configurations name no view for {error}")
    for level, config in (("slice", slice_config), ("top", top_config)):
        for mode in config.get("mode", []):
            files = mode.get("sdc", [])
            if len(files) != 1:
                raise Failure(f"{level} mode {mode.get('name')} reads {len(files)} constraint files, "
                              "where one is handed")
            paths[f"{level}_{mode['name']}_sdc"] = files[0]
        beside = {os.path.join(os.path.dirname(mode["sdc"][0]),
                               os.path.basename(mode["sdc"][0]).split(".")[0] + ".budgets.tcl")
                  for mode in config.get("mode", [])}
        if len(beside) != 1:
            raise Failure(f"the {level} constraint files read by sign-off are not in one folder with one budgets file")
        paths[f"{level}_budgets_tcl"] = beside.pop()
    return paths


def check_signed_off(root, sources, configs):
    for name, path in signed_off_paths(configs).items():
        read = os.path.join(root, path)
        if not os.path.isfile(read):
            raise Failure(f"sign-off reads {path} for {name}, which is missing")
        if sha256(read) != sha256(sources[name]):
            raise Failure(f"{name}: {sources[name]} differs from {path}, which sign-off reads")
        print(f"== {name} is the file that sign-off reads ({path})")


def read_lef(path, macro):
    """Size and pins of one macro: name, direction, use and shapes (layer, x0, y0, x1, y1)."""
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "signal", "shapes": []}
                pins[words[1]] = pin
            elif key == "OBS":
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif pin is None:
                continue
            elif key == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif key == "USE":
                pin["use"] = words[1].lower()
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
    if size is None or not pins:
        raise Failure(f"{path} holds no macro {macro} with pins")
    return size, pins


def side_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    for side, edge, at in (("east", x1, width), ("west", x0, 0.0), ("north", y1, height), ("south", y0, 0.0)):
        if math.isclose(edge, at, abs_tol=1e-6):
            return side
    return ""


def placed_pins(size, pins):
    """Signal pins in order along the edges, with their place as drawn and mirrored."""
    width, height = size
    rows = []
    for pin in pins.values():
        if pin["use"] in ("power", "ground"):
            continue
        if not pin["shapes"]:
            raise Failure(f"pin {pin['name']} of the slice has no shape")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        side = side_of(pin["shapes"][0], width, height)
        if not side:
            raise Failure(f"pin {pin['name']} of the slice is not on its boundary")
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        along = y if side in ("east", "west") else x
        rows.append({
            "name": pin["name"], "direction": pin["direction"], "layer": layer, "side": side,
            "x": x, "y": y, "offset": along,
            "my_side": MIRRORED_SIDE[side], "my_x": width - x, "my_y": y,
            "my_offset": along if side in ("east", "west") else width - x,
        })
    # North to south along the side edges, west to east along the others
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["side"]),
                               -row["offset"] if row["side"] in ("east", "west") else row["offset"]))
    return rows


def read_delays(path):
    """Clocks, and the outside delay of every port by side (min, max) from an SDC written by the timer."""
    clocks = {}
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*?)\s*\[get_ports \{([^}]*)\}\]\s*$")
    with open(path) as handle:
        for line in handle:
            clock = re.match(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
            if clock:
                clocks[clock.group(1)] = (float(clock.group(2)), clock.group(3))
                continue
            match = pattern.match(line)
            if not match:
                continue
            kind, value, options, ports = match.groups()
            flags = options.split()
            if "-clock_fall" in flags:
                raise Failure(f"{path}: a budget counts from the falling edge: {line.strip()}")
            sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
            for port in ports.split():
                for side in sides:
                    for edge in edges:
                        delays.setdefault(port, {"kind": kind})[(side, edge)] = float(value)
    for port, found in delays.items():
        for side in ("min", "max"):
            if found.get((side, "rise")) != found.get((side, "fall")):
                raise Failure(f"{path}: {port} has a different {side} budget for rise and fall")
    return clocks, delays


def clock_period_ps(config, mode, level="slice"):
    for clock in config.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", [mode]) and "period_ns" in clock:
            return clock["period_ns"] * 1000.0
    raise Failure(f"the {level}'s sign-off configuration gives no clock period in {mode} mode")


def check_period(configs, period):
    for level, config in configs.items():
        found = clock_period_ps(config, "func", level)
        if abs(found - period) > 1e-3:
            raise Failure(f"the sign-off configuration of {level} has a period of {found:g} ps, where the release "
                          f"runs at {period} ps")
    print(f"== both sign-off configurations have the release's period of {period} ps")


def write_budgets(out, pins, sessions, groups, config):
    """One row a port of the slice: direction, group and its budgets in each mode."""
    delays = {}
    clock_name = None
    for mode in MODES:
        clocks, delays[mode] = read_delays(sessions[mode])
        if len(clocks) != 1:
            raise Failure(f"{sessions[mode]} defines {len(clocks)} clocks, where the slice has one")
        clock_name, (period, source) = next(iter(clocks.items()))
        expected = clock_period_ps(config, mode)
        if abs(period - expected) > 1e-3:
            raise Failure(f"{sessions[mode]} gives a period of {period} where sign-off has {expected} ps, "
                          "so its delays are not in ps")
    ports = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        port = match.group(1) if match else pin["name"]
        ports.setdefault(port, []).append(pin)
    rows = []
    for port, bits in ports.items():
        directions = {bit["direction"] for bit in bits}
        if len(directions) != 1:
            raise Failure(f"the bits of {port} have different directions")
        direction = directions.pop()
        if bits[0]["name"] == source:
            rows.append([port, len(bits), direction, "clock", "", "", "", "", f"clock {clock_name}"])
            continue
        figures = []
        for mode in MODES:
            found = {}
            for bit in bits:
                delay = delays[mode].get(bit["name"])
                if delay is None:
                    raise Failure(f"{bit['name']} has no budget in {mode} mode")
                if delay["kind"] != direction:
                    raise Failure(f"{bit['name']} is an {direction} in the LEF and has an {delay['kind']} delay")
                if ("max", "rise") not in delay or ("min", "rise") not in delay:
                    raise Failure(f"{bit['name']} lacks a min or a max budget in {mode} mode")
                found.setdefault((delay[("max", "rise")], delay[("min", "rise")]), []).append(bit["name"])
            if len(found) != 1:
                raise Failure(f"the bits of {port} have different budgets in {mode} mode: {sorted(found)}")
            figures.extend(next(iter(found)))
        names = {groups.get(bit["name"], "") for bit in bits}
        group = names.pop() if len(names) == 1 else "mixed"
        rows.append([port, len(bits), direction, group, *(f"{value:g}" for value in figures),
                     f"mean arrival of {clock_name} at the slice's registers"])
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "bits", "direction", "group", "func_max_ps", "func_min_ps", "shift_max_ps",
                         "shift_min_ps", "counted_from"])
        writer.writerows(rows)
    print(f"== {len(rows)} ports of the slice with their budgets in {out}")
    return clock_name, source


def write_pins(out, pins, groups, source):
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["order", "pin", "direction", "group", "layer", "r0_side", "r0_offset_um", "r0_x_um",
                         "r0_y_um", "my_side", "my_offset_um", "my_x_um", "my_y_um"])
        for order, pin in enumerate(pins, 1):
            group = "clock" if pin["name"] == source else groups.get(pin["name"], "")
            writer.writerow([order, pin["name"], pin["direction"], group, pin["layer"], pin["side"],
                             number(pin["offset"]), number(pin["x"]), number(pin["y"]), pin["my_side"],
                             number(pin["my_offset"]), number(pin["my_x"]), number(pin["my_y"])])
    print(f"== {len(pins)} slice pins in order in {out}")


def count_instances(netlist, cell):
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+\S+\s*\(")
    with open(netlist) as handle:
        return sum(1 for line in handle if pattern.match(line))


def write_power(out, configs, netlists):
    """The memories' power figures that sign-off adds for the IR drop, with their instances at each level."""
    rows = []
    for level in ("billow_slice", "billow_top"):
        power = configs[level].get("power", {})
        figures = power.get("macro_mw", {})
        if not figures:
            raise Failure(f"the sign-off configuration of {level} gives no memory power")
        corner = power.get("corner", "typical")
        for memory, milliwatts in figures.items():
            size = re.search(r"(\d+)x(\d+)$", memory)
            if not size:
                raise Failure(f"the size of {memory} is not in its name")
            count = count_instances(netlists[level], memory)
            if count == 0:
                raise Failure(f"{netlists[level]} has no instance of {memory}")
            rows.append([level, memory, size.group(1), size.group(2), count, f"{milliwatts:g}",
                         f"{milliwatts * count:g}", corner, "specification's estimate"])
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "memory", "words", "bits", "instances", "mw_each", "mw_level", "corner",
                         "status"])
        writer.writerows(rows)
    print(f"== memory power figures in {out}")
    return rows


def slice_placements(path):
    """Instance, location in um and orientation of every slice in the top's DEF."""
    units = None
    found = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+billow_slice\s.*?\+\s+(?:FIXED|PLACED)"
                           r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = placement.match(line)
            if match:
                name, x, y, orientation = match.groups()
                found.append((name, int(x) / units, int(y) / units, ORIENTATIONS.get(orientation, orientation)))
            if line.startswith("END COMPONENTS"):
                break
    if not found:
        raise Failure(f"{path} places no billow_slice")
    for name, _, _, orientation in found:
        if orientation not in ("R0", "MY"):
            raise Failure(f"{name} is placed {orientation}, which the pin order does not cover")
    return found


def read_def_pins(path):
    """Units, die box, declared count and pins of a DEF, each with its direction, use and ports."""
    units = None
    die = None
    declared = None
    collected = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                if line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                match = re.match(r"^PINS (\d+)", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END PINS"):
                break
            collected.append(line)
        else:
            raise Failure(f"{path} has no complete PINS section")
    if units is None or die is None:
        raise Failure(f"{path} gives no UNITS DISTANCE MICRONS or no DIEAREA before its pins")

    pins = []
    text = " ".join(collected).replace("(", " ( ").replace(")", " ) ")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: can't read the pin statement {' '.join(words[:6])}")
        pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "signal", "ports": []}
        port = None
        try:
            index = 2
            while index < len(words):
                if words[index] != "+":
                    index += 1
                    continue
                key = words[index + 1]
                if key == "PORT" or (port is None and key in ("LAYER", "PLACED", "FIXED", "COVER")):
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                    if key == "PORT":
                        index += 2
                        continue
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2].lower()
                    index += 3
                elif key == "USE":
                    pin["use"] = words[index + 2].lower()
                    index += 3
                elif key == "LAYER":
                    start = words.index("(", index)
                    x0, y0, x1, y1 = (int(words[start + offset]) for offset in (1, 2, 5, 6))
                    port["shapes"].append((words[index + 2], x0, y0, x1, y1))
                    index = start + 8
                elif key in ("PLACED", "FIXED", "COVER"):
                    port["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                    index += 7
                else:
                    index += 2
        except (IndexError, ValueError):
            raise Failure(f"{path}: can't read the shapes of pin {pin['name']}")
        pins.append(pin)
    return units, die, declared, pins


def top_pins(path):
    """Signal pins of the top's DEF in order along the die's edges, with supply pins apart."""
    units, die, declared, pins = read_def_pins(path)
    if declared != len(pins):
        raise Failure(f"{path} declares {declared} pins and holds {len(pins)}")
    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        placed = [port for port in pin["ports"] if port["shapes"] and port["place"]]
        if not placed:
            raise Failure(f"pin {pin['name']} of {path} has no placed shape")
        layer, x0, y0, x1, y1 = placed[0]["shapes"][0]
        x, y, orientation = placed[0]["place"]
        if orientation not in TRANSFORMS:
            raise Failure(f"pin {pin['name']} of {path} has the unknown orientation {orientation}")
        a, b, c, d = TRANSFORMS[orientation]
        corners = [(x + a * cx + b * cy, y + c * cx + d * cy) for cx, cy in ((x0, y0), (x1, y1))]
        xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
        box = (layer, min(xs) - die[0], min(ys) - die[1], max(xs) - die[0], max(ys) - die[1])
        edge = side_of(box, die[2] - die[0], die[3] - die[1])
        if not edge:
            raise Failure(f"pin {pin['name']} of {path} is not on the die's boundary")
        centre_x, centre_y = (box[1] + box[3]) / 2 / units, (box[2] + box[4]) / 2 / units
        rows.append({"port": pin["name"], "direction": pin["direction"], "edge": edge, "layer": layer,
                     "x": centre_x, "y": centre_y})

    # North to south along the side edges, west to east along the others
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]),
                               -row["y"] if row["edge"] in ("east", "west") else row["x"]))
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return rows, supplies, die_size


def netlist_ports(path, module):
    """Port bits of one module of a netlist, with their direction."""
    bits = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, first, last, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if first is None:
                    bits[name] = direction
                    continue
                for bit in range(min(int(first), int(last)), max(int(first), int(last)) + 1):
                    bits[f"{name}[{bit}]"] = direction
    if not bits:
        raise Failure(f"{path} declares no ports of {module}")
    return bits


def spef_ports(path, design):
    """Ports of a SPEF with their direction, names taken through its name map."""
    names = {}
    ports = {}
    section = None
    found_design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                found_design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "map" and (match := re.match(r"^(\*\d+)\s+(\S+)", line)):
                names[match.group(1)] = match.group(2).replace("\\", "")
            elif section == "ports" and (match := re.match(r"^(\S+)\s+([IOB])\b", line)):
                name = names.get(match.group(1), match.group(1)).replace("\\", "")
                ports[name] = SPEF_DIRECTIONS[match.group(2)]
    if found_design != design:
        raise Failure(f"{path} is the SPEF of {found_design}, where {design} is handed")
    if not ports:
        raise Failure(f"{path} lists no ports")
    return ports


def check_top_ports(rows, netlist, spef):
    """Fail unless the top's netlist and SPEF have exactly the DEF's signal ports, in the same directions."""
    pins = {row["port"]: row["direction"] for row in rows}
    for view, ports in (("netlist", netlist_ports(netlist, "billow_top")), ("SPEF", spef_ports(spef, "billow_top"))):
        missing = sorted(set(pins) - set(ports))
        extra = sorted(set(ports) - set(pins))
        turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
        if missing or extra or turned:
            raise Failure(f"the top's {view} and DEF disagree: not in the {view} {missing[:4]}, "
                          f"not in the DEF {extra[:4]}, other direction {turned[:4]}")
        print(f"== the top's {view} has the {len(pins)} signal ports of its DEF")


def added_pins(rows, start_def):
    """The pins that the ECO added, after checking that every pin of its start is where it was."""
    start_rows, _, _ = top_pins(start_def)
    now = {row["port"]: row for row in rows}
    for row in start_rows:
        kept = now.get(row["port"])
        if kept is None:
            raise Failure(f"pin {row['port']} of {start_def} is gone after the ECO")
        if (kept["edge"], kept["layer"], number(kept["x"]), number(kept["y"])) != \
                (row["edge"], row["layer"], number(row["x"]), number(row["y"])):
            raise Failure(f"pin {row['port']} moved in the ECO, from {row['layer']} at "
                          f"({number(row['x'])}, {number(row['y'])}) to {kept['layer']} at "
                          f"({number(kept['x'])}, {number(kept['y'])})")
    print(f"== every one of the {len(start_rows)} pins of {start_def} is in place after the ECO")
    start_names = {row["port"] for row in start_rows}
    return [row for row in rows if row["port"] not in start_names]


def write_top_pins(out, rows):
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["port"], row["direction"], row["edge"], row["layer"], number(row["x"]),
                             number(row["y"])])
    print(f"== {len(rows)} top pins in edge order in {out}")


def top_pin_key(row):
    return row["port"], row["direction"], row["edge"], row["layer"], number(row["x"]), number(row["y"])


def slice_pin_key(pin):
    return pin["name"], pin["direction"], pin["layer"], pin["side"], number(pin["x"]), number(pin["y"])


def same_top(rows, die_size, reference):
    """Fail unless the top has the outline and every pin of the reference DEF, in the same place and order."""
    if not os.path.isfile(reference):
        raise Failure(f"release 1.1's top DEF {reference} is missing, so the pins can't be compared with it")
    wanted, _, wanted_die = top_pins(reference)
    if tuple(map(number, die_size)) != tuple(map(number, wanted_die)):
        raise Failure(f"the die is {number(die_size[0])} by {number(die_size[1])} um, where {reference} gives "
                      f"{number(wanted_die[0])} by {number(wanted_die[1])} um")
    found = [top_pin_key(row) for row in rows]
    expected = [top_pin_key(row) for row in wanted]
    if found != expected:
        differing = sorted(set(found) ^ set(expected))
        raise Failure(f"the top's pins differ from {reference}: {differing[:4] or 'in their order'}")
    print(f"== the top has the outline and the {len(rows)} pins of {reference}, in place and in order")


def same_slice(size, pins, reference):
    """Fail unless the slice has the outline and every pin of the reference LEF, in the same place and order."""
    if not os.path.isfile(reference):
        raise Failure(f"release 1.1's slice abstract {reference} is missing, so the pins can't be compared with it")
    wanted_size, wanted_pins = read_lef(reference, "billow_slice")
    if tuple(map(number, size)) != tuple(map(number, wanted_size)):
        raise Failure(f"the slice is {number(size[0])} by {number(size[1])} um, where {reference} gives "
                      f"{number(wanted_size[0])} by {number(wanted_size[1])} um")
    found = [slice_pin_key(pin) for pin in pins]
    expected = [slice_pin_key(pin) for pin in placed_pins(wanted_size, wanted_pins)]
    if found != expected:
        differing = sorted(set(found) ^ set(expected))
        raise Failure(f"the slice's pins differ from {reference}: {differing[:4] or 'in their order'}")
    print(f"== the slice has the outline and the {len(pins)} pins of {reference}, in place and in order")


def read_resolved(folder, summaries, release, sources):
    """The resolved constraint files as their checks listed them, one for each level, mode and corner."""
    rows = {}
    for summary in summaries:
        try:
            with open(summary, newline="") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    rows[(row["level"], row["mode"], row["corner"])] = row
        except (OSError, KeyError) as error:
            raise Failure(f"can't read the resolved files' checks from {summary}: {error}")
    found = []
    for level in ("billow_slice", "billow_top"):
        short = level.split("_")[1]
        stage = {"slice": release["slice_final"], "top": release["top_stage"]}[short]
        for mode in MODES:
            for corner in CORNERS:
                row = rows.get((level, mode, corner))
                if row is None:
                    raise Failure(f"no resolved file of {level} in {mode} mode at {corner} passed its checks")
                path = os.path.join(folder, row["file"])
                if row["file"] != f"{level}.{mode}.{corner}.sdc" or not os.path.isfile(path):
                    raise Failure(f"the resolved file {row['file']} of {level} is missing from {folder}")
                if sha256(path) != row["sha256"]:
                    raise Failure(f"{path} is not the file that passed its checks")
                if row["source"] != os.path.basename(sources[f"{short}_{mode}_sdc"]):
                    raise Failure(f"{row['file']} was resolved from {row['source']}, where "
                                  f"{os.path.basename(sources[f'{short}_{mode}_sdc'])} is handed")
                found.append((row, path,
                              f"constraints of the {short} in {MODE_WORDS[mode]} with the port budgets resolved "
                              f"at {corner}",
                              f"resolved at {corner} from {row['source']} on {stage}"))
    print(f"== {len(found)} resolved constraint files passed their checks")
    return found


def report_power(folder, level):
    """The power figure of one level's sign-off run, in mW."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"the sign-off run {folder} has no report.json, so the power of {level} is unknown")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"can't read {path}: {error}")
    if report.get("top") != level:
        raise Failure(f"{path} is the report of {report.get('top')}, where the power of {level} is wanted")
    if report.get("early"):
        raise Failure(f"{path} is the report of an early run, which measures no power of the routed {level}")
    value = report.get("figures", {}).get("power_mw")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        status = report.get("checks", {}).get("power", {}).get("status", "absent")
        raise Failure(f"{path} gives no power_mw figure for {level} (its power check is {status})")
    print(f"== {level} draws {value:.2f} mW in {path} (verdict {report.get('verdict')})")
    return value


def read_power(runs, name, release, configs):
    """Power of each level of the release and of the releases it is compared with, with the runs' names."""
    against = release.get("power_against")
    if against is None:
        if runs:
            raise Failure(f"release {name} has no power section, so --power-run has nothing to go into")
        return None
    found = {}
    for label, folder in runs.items():
        run_release, separator, level = label.partition(":")
        if not separator or run_release not in (name, *against) or level not in LEVELS:
            raise Failure(f"--power-run {label} is not RELEASE:LEVEL, with RELEASE one of "
                          f"{', '.join((name, *against))} and LEVEL one of {', '.join(LEVELS)}")
        found[(run_release, level)] = (report_power(folder, level), os.path.basename(os.path.normpath(folder)))
    for level in LEVELS:
        if (name, level) not in found:
            raise Failure(f"no sign-off run of {level} given for release {name}'s power")
        for other in against:
            if (other, level) not in found:
                print(f"== no release {other} sign-off run of {level} given, so its power is not compared")
    corners = {configs[level].get("power", {}).get("corner", "typical") for level in LEVELS}
    return {"against": against, "figures": found, "corner": " and ".join(sorted(corners))}


def power_section(name, power):
    against, figures = power["against"], power["figures"]
    rows = []
    missing = []
    for level in LEVELS:
        now = figures[(name, level)][0]
        row = [f"``{level}``", f"{now:.2f}"]
        for other in against:
            before = figures.get((other, level))
            row += [f"{before[0]:.2f}" if before else "no run in this build",
                    f"{(now / before[0] - 1) * 100:+.1f}%" if before else ""]
            if not before and other not in missing:
                missing.append(other)
        rows.append(row)
    header = ["level", f"release {name} (mW)"]
    for other in against:
        header += [f"release {other} (mW)", "change" if len(against) == 1 else f"change from {other}"]
    runs = []
    for release in (name, *against):
        names = [f"``{figures[(release, level)][1]}``" for level in LEVELS if (release, level) in figures]
        if names:
            runs.append(f"{' and '.join(names)} for release {release}")
    listed = ", and ".join(runs) if len(runs) < 3 else f"{', '.join(runs[:-1])}, and {runs[-1]}"
    lines = [
        "Power",
        "-----",
        "",
        *paragraph(f"The sign-off command measured each level's power on its routed netlist and parasitics, with "
                   f"the activity of the bench's simulated workload at the release's period, at {power['corner']}. "
                   "The top's figure includes its four slices at the figure of the slice's own run. Both figures "
                   "rest on the memories' estimated power (see Memory power), so they are estimates too."),
        *table(header, rows),
        "",
        *paragraph(f"Each figure is ``power_mw`` in the ``report.json`` of the sign-off runs {listed}."
                   + "".join(f" A level without a release {other} figure had no release {other} sign-off run in "
                             "the build folder when this hand-off was written." for other in missing)),
    ]
    return lines


def read_run_checks(path):
    """The files that each level's sign-off run recorded, as the run check listed them, hashed again."""
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if tuple(reader.fieldnames or ()) != RUN_CHECK_COLUMNS:
                raise Failure(f"{path} does not have the columns {', '.join(RUN_CHECK_COLUMNS)}")
            rows = list(reader)
    except OSError as error:
        raise Failure(f"can't read the sign-off run checks from {path}: {error}")
    for level in LEVELS:
        if not any(row["level"] == level and row["kind"] == "DEF" for row in rows):
            raise Failure(f"{path} has no checked DEF of {level}")
    for row in rows:
        if row["verdict"] != "PASS":
            raise Failure(f"{path}: the sign-off run {row['run']} of {row['level']} has the verdict {row['verdict']}")
        if sha256(row["path"]) != row["sha256"]:
            raise Failure(f"{row['path']} changed after it was checked against the sign-off run {row['run']}")
    print(f"== {len(rows)} files are still those that their passing sign-off runs recorded")
    return rows


def check_run_files(rows, sources):
    """Fail unless the run check hashed the top's DEF and the GDS files that are handed, where it lists them."""
    handed = {("billow_top", "DEF"): "top_def", ("billow_top", "GDS"): "top_gds", ("billow_slice", "GDS"): "slice_gds"}
    for row in rows:
        name = handed.get((row["level"], row["kind"]))
        if name and os.path.realpath(row["path"]) != os.path.realpath(sources[name]):
            raise Failure(f"the sign-off run check of {row['level']} hashed {row['path']}, where {sources[name]} is "
                          f"handed as {name}")


def runs_section(rows):
    return [
        "Sign-off runs",
        "-------------",
        "",
        *paragraph("``make handoff`` checked each level's sign-off run before it collected the views. Both runs "
                   "have the verdict PASS, and each recorded the files below with the SHA-256 that they had when "
                   "this folder was written. The slice's DEF is not handed. It is the routed slice in the build "
                   "folder, from which the slice's views were written."),
        *table(["level", "run", "file", "SHA-256"],
               [[f"``{row['level']}``", f"``{os.path.basename(os.path.normpath(row['run']))}``", f"``{row['key']}``",
                 f"``{row['sha256']}``"] for row in rows]),
        "",
    ]


def read_spares(release, name, defs, records, changes, run_rows):
    """Each level's spare table from the DEF that its sign-off run read, or None for a release without spares."""
    if not release.get("spares"):
        if defs or records or changes:
            raise Failure(f"release {name} has no spare cells, so --spare-def, --spare-record and --spare-changes "
                          "have nothing to go into")
        return None
    uses = release.get("spare_uses")
    if changes and uses is None:
        raise Failure(f"release {name} uses no spare, so --spare-changes has nothing to go into")
    found = {}
    for level in LEVELS:
        if level not in defs or level not in records:
            raise Failure(f"release {name} needs the DEF and the spare record of {level}")
        checked = {os.path.realpath(row["path"]) for row in run_rows if row["level"] == level and row["kind"] == "DEF"}
        if os.path.realpath(defs[level]) not in checked:
            raise Failure(f"the spares of {level} are taken from {defs[level]}, which is not the DEF that its "
                          "sign-off run was checked against")
        if uses is not None and uses.get(level) and level not in changes:
            raise Failure(f"release {name} uses spares of {level}, so it needs the change list of {level}")
        found[level] = handoff_spares.spare_table(defs[level], records[level], mark_used=uses is not None,
                                                  change_path=changes.get(level))
        if uses is None:
            continue

        # Hold the spares in use to those that the README describes, and the change to metal alone
        described = set(uses.get(level, {}))
        if found[level]["used"] != described:
            raise Failure(f"{level} has the spares {', '.join(sorted(found[level]['used'])) or 'none'} in use, "
                          f"where release {name} describes {', '.join(sorted(described)) or 'none'}")
        counts = found[level]["changes"]
        if counts is not None and release.get("metal_only"):
            changed = [f"{counts[key]} {key}" for key in METAL_ONLY_COUNTS if counts.get(key)]
            missing = [key for key in METAL_ONLY_COUNTS if key not in counts]
            if changed or missing:
                raise Failure(f"release {name} is a metal-only change, but the change list {changes[level]} "
                              f"counts {', '.join(changed) or 'nothing for ' + ', '.join(missing)}")
            print(f"== the change list {changes[level]} counts no cell or port added, removed, resized or moved")
        found[level]["uses"] = uses.get(level, {})
        found[level]["change_list"] = changes.get(level)
    return found


def spares_section(spares):
    first = spares[LEVELS[0]]
    same = all((spares[level]["cells"], spares[level]["tie"]) == (first["cells"], first["tie"]) for level in LEVELS)
    clusters = []
    for level in LEVELS[:1] if same else LEVELS:
        functions = {row[0][len("spare_00_"):]: row[1] for row in spares[level]["rows"]}
        clusters += [
            f"Every cluster of {'both levels' if same else f'``{level}``'} holds these spares, where CC is the "
            "cluster's number from 00:",
            "",
            *table(["instance", "function", "cell"],
                   [[f"``spare_CC_{suffix}``", functions[suffix], f"``{cell}``"]
                    for suffix, cell in sorted(spares[level]["cells"].items())]),
            "",
        ]
    ties = " and ".join(sorted({f"``{spares[level]['tie']}``" for level in LEVELS}))
    marked = all(spares[level]["used"] is not None for level in LEVELS)
    columns = "function, its cell and the lower left corner of the cell (x and y in um)"
    uses = [f"``{instance}`` of the {level.split('_')[1]} {what}" for level in LEVELS
            for instance, what in sorted(spares[level].get("uses", {}).items())] if marked else []
    lines = [
        "Spare cells",
        "-----------",
        "",
        *paragraph("Both levels hold clusters of spare cells for later metal changes. "
                   "``spares/LEVEL.spares.csv`` lists every spare of the level, one row an instance, with its "
                   + (f"{columns}, in the level's own coordinates, and in the column ``used`` whether the "
                      "release uses it (``yes``) or leaves it free (``no``)." if marked else
                      f"{columns}, in the level's own coordinates.")
                   + " The slice's table is drawn as R0. In a slice placed MY, the cell's x within the "
                   "slice becomes the slice's width less x less the cell's width."),
        *table(["level", "clusters", "spares", *(["in use"] if marked else []), "table"],
               [[f"``{level}``", spares[level]["clusters"], len(spares[level]["rows"]),
                 *([len(spares[level]["used"])] if marked else []), f"``{SPARES.format(level=level)}``"]
                for level in LEVELS]),
        "",
        *(paragraph(f"The release uses {'one spare' if len(uses) == 1 else f'{len(uses)} spares'}. "
                    + " ".join(f"{use[0].upper()}{use[1:]}." for use in uses)) if uses else []),
        *clusters,
        *paragraph(f"Each cluster also holds a tie-low cell ``spare_CC_tie`` ({ties}), which holds "
                   f"the inputs of the cluster's {'free ' if marked else ''}spares low and is not in the tables. "
                   "The flip-flops are the design's scan flip-flop and belong to no scan chain. The routed "
                   "netlists in ``netlist/`` give every connection."),
        *paragraph("``make handoff`` wrote each table from the level's final DEF, the one that its sign-off run "
                   "read, and checked it against the flow's record of where detailed placement put each spare "
                   "(``3_spares.tsv``). Every spare of the record is in the DEF with its cell, place and orientation, "
                   "and the DEF holds no other spare."),
    ]
    if marked:
        lists = [f"``{spares[level]['change_list']}`` for the {level.split('_')[1]}"
                 for level in LEVELS if spares[level]["change_list"]]
        lines += paragraph("It took the use of each spare from the nets of the same DEF. A spare in use has no "
                           "input on its cluster's tie net, every input on a net of the design and its output "
                           "driving one, and a free spare has every connected pin on the tie net. The spares in "
                           "use must be exactly those that the change list names as reconnected "
                           f"({' and '.join(lists) or 'none given'}). A level without a change list must have "
                           "every spare free.")
    return lines


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=90) + [""]


def write_readme(out, name, release, head, changes, entries, placements, power, supplies, clock_name, top_rows,
                 new_pins, top_supplies, die_size, resolved, run_rows, level_power=None, spares=None):
    views = [[f"``{path}``", what, stage] for path, what, stage in entries]
    views.append([f"``{MANIFEST}``", "every file with its stage, commit and SHA-256", "written by make handoff"])
    edges = [edge for edge in EDGE_ORDER if any(row["edge"] == edge for row in top_rows)]
    counts = " and ".join(f"{sum(row['edge'] == edge for row in top_rows)} pins on the {edge} edge" for edge in edges)
    commit = paragraph(f"Every database was built, or found up to date by the digests of its inputs, at commit "
                       f"``{head}``.")
    if changes:
        words = {"M": "modified", "A": "added", "D": "deleted", "R": "renamed", "??": "untracked"}
        commit += ["The checkout had uncommitted changes when the folder was written:", ""]
        for line in changes:
            code, path = line[:2].strip(), line[3:]
            commit.append(f"- ``{path}`` ({words.get(code[:1] if code != '??' else code, code)})")
        commit.append("")
    else:
        commit += paragraph("The checkout was clean when the folder was written.")
    heading = f"Billow-RFC release {name} hand-off"

    intro = [line for text in release["intro"] for line in paragraph(text)]
    origin, placed = release["origin"], release["placed"]

    lines = [
        heading,
        "=" * len(heading),
        "",
        *intro,
        *paragraph("The views were collected by ``make handoff`` from the signed-off databases of both levels, "
                   "and ``manifest.csv`` lists every file with the release and stage it came from, the commit "
                   "and its SHA-256."),
        "Views",
        "-----",
        "",
        *table(["file", "content", "stage"], views),
        "",
        *paragraph("The parasitics come from one extraction, which stands for every corner because the kit has "
                   "one set of extraction rules. Sign-off extracts again on its own."),
        "Commit",
        "------",
        "",
        *commit,
        *runs_section(run_rows),
        "Constraints",
        "-----------",
        "",
        *paragraph("The constraint files are the ones that sign-off reads, unchanged, because they are exact only "
                   f"in that form. {origin} Their port budgets count from the mean clock arrival at the level's own "
                   "registers, which the helper measures at each corner on the layout that the file is read on. An "
                   "SDC written out after reading them holds the figures of one corner and one extraction, so the "
                   "resolved files below come one for each corner."),
        *paragraph("Each file sources the budgets file beside it and ``/opt/signoff/sdc.tcl``, the SDC helper "
                   "that is installed with the sign-off command, which measures the mean arrival. It is not "
                   "part of this hand-off. To read a file as sign-off does, load the routed database and its "
                   "parasitics, set the Tcl variable ``clock_tree_built`` to 1, source the file and set the clocks "
                   "propagated. Leave ``scan_en_free`` and ``port_drivers`` unset."),
        "Resolved constraints",
        "--------------------",
        "",
        *paragraph("If you time the blocks without the sign-off command, read the resolved files instead. "
                   "``constraints/LEVEL.MODE.CORNER.sdc``, where LEVEL is ``billow_slice`` or ``billow_top``, holds "
                   "the same constraints as the level's file of that mode, with the port budgets resolved from the "
                   "signed-off layout's clock arrival at that corner. The files contain SDC commands with literal "
                   "values only, and no ``source``, helper procedure, Tcl variable or ``expr``."
                   + release["resolved_names"]),
        *paragraph("The timer wrote each file after it had read the original as sign-off does, with the corner's "
                   "cell views of every threshold voltage, the memories' single views and, for the top, the slice's "
                   "timing view of that corner, on the routed database with the parasitics in ``spef/``. Every "
                   "input and output delay counts from the clock pin of the register nearest the mean arrival at "
                   "that corner, which ``-reference_pin`` names, and the clocks are propagated. Read a file on the "
                   "routed netlist in ``netlist/``, and use the file of the corner that you time, because at "
                   "another corner that register is no longer at the mean and the top's neighbour budgets differ."),
        *paragraph("``make handoff`` checked each file. It names no helper, every port other than the clock has "
                   "its input or output delay, min and max, and a fresh session that read it in place of the "
                   "original gave the same worst setup and hold slack, and the same worst slack at every port, "
                   "within 0.5 ps. These are the worst slacks of those sessions in ps:"),
        *table(["file", "reference register", "setup", "hold"],
               [[f"``{os.path.basename(path)}``", f"``{row['reference']}``", row["setup_resolved"],
                 row["hold_resolved"]] for row, path, _, _ in resolved]),
        "",
        "Top pins",
        "--------",
        "",
        *paragraph(f"``{TOP_PINS}`` lists every signal pin of the top, one row a port bit, from the PINS section of "
                   f"``{TOP_DEF}``. Take the pin positions from this table or from the layout. {placed}"),
        *paragraph("The rows follow the edges in the order north, east, south, west, from west to east along "
                   "the north and south edges and from north to south along the others. x and y are the centre "
                   "of the pin in um, in the die's coordinates, where the die spans (0, 0) to "
                   f"({number(die_size[0])}, {number(die_size[1])}). The table holds {counts}. The supply pins are "
                   f"{top_supplies}, which run across the die and are not in the table."),
    ]
    if new_pins is not None:
        lines += [
            "The release 1.1 ECO added these pins (x and y in um):",
            "",
            *table(["port", "direction", "edge", "layer", "x", "y"],
                   [[f"``{row['port']}``", row["direction"], row["edge"], row["layer"], number(row["x"]),
                     number(row["y"])] for row in new_pins]),
            "",
        ]
    lines += [
        "Slice",
        "-----",
        "",
        "The slice is placed at the top as follows (locations in um, lower-left corner):",
        "",
        *table(["instance", "x", "y", "orientation"],
               [[name, number(x), number(y), orientation] for name, x, y, orientation in placements]),
        "",
        *paragraph(f"``{PINS}`` takes every signal pin from the slice's LEF, in order along its edge from north to "
                   "south. Offsets run along the edge from its southern end, and x and y are the centre of the pin "
                   "from the instance's lower-left corner, in um. The group is the budget group of the slice's "
                   f"budgets file. The supply pins are {supplies}."),
        *paragraph(f"``{BUDGETS}`` gives each port's outside delay in ps, before the pin for an input and after "
                   "it for an output, as the timer reads the slice's constraint files. Every figure counts "
                   f"from the mean arrival of ``{clock_name}`` at the slice's own registers. After the tree this is "
                   "the register nearest the mean at each corner, before it the clock edge."),
        *(spares_section(spares) if spares else []),
        *(power_section(name, level_power) if level_power else []),
        "Memory power",
        "------------",
        "",
        *paragraph("The memory power figures are the specification's estimates. Sign-off adds each figure to "
                   "the power of every instance of its memory at the corner given when it computes the static IR "
                   "drop, and the layout flow does not read them. At the top, each slice counts with the power of "
                   "its own sign-off run."),
        *table(["level", "memory", "instances", "mW each", "mW at the level", "corner"],
               [[row[0], f"``{row[1]}``", row[4], row[5], row[6], row[7]] for row in power]),
        "",
    ]
    with open(os.path.join(out, README), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the project's root")
    parser.add_argument("--out", required=True, help="folder to write")
    parser.add_argument("--release", required=True, choices=sorted(RELEASES), help="the release handed off")
    parser.add_argument("--source", action="append", metavar="VIEW=PATH", help="a view to copy")
    parser.add_argument("--signoff", action="append", metavar="LEVEL=CONFIG", help="sign-off configuration")
    parser.add_argument("--budget-sdc", action="append", metavar="MODE=SDC",
                        help="the slice's constraints of a mode as written by the timer")
    parser.add_argument("--budget-groups", required=True, help="the slice's ports by budget group")
    parser.add_argument("--resolved-dir", required=True, help="folder of the resolved constraint files")
    parser.add_argument("--resolved-checks", action="append", required=True, metavar="TSV",
                        help="the checks of one level's resolved files, as scripts/resolved_sdc.py lists them")
    parser.add_argument("--same-as-top-def", help="release 1.1's top DEF, whose outline and pins the top keeps")
    parser.add_argument("--same-as-slice-lef", help="release 1.1's slice LEF, whose outline and pins the slice keeps")
    parser.add_argument("--power-run", action="append", metavar="RELEASE:LEVEL=RUN",
                        help="a sign-off run whose report.json gives the level's power")
    parser.add_argument("--run-checks", required=True, metavar="TSV",
                        help="the files that each level's sign-off run recorded, as scripts/handoff_runs.py lists them")
    parser.add_argument("--spare-def", action="append", metavar="LEVEL=DEF", help="the DEF of a level's spares")
    parser.add_argument("--spare-record", action="append", metavar="LEVEL=TSV",
                        help="the flow's record of where a level's spares were placed")
    parser.add_argument("--spare-changes", action="append", metavar="LEVEL=TXT",
                        help="the change list of a level whose spares the release uses")
    args = parser.parse_args()

    try:
        release = RELEASES[args.release]
        sources = pairs(args.source, "--source")
        sessions = pairs(args.budget_sdc, "--budget-sdc")
        config_paths = pairs(args.signoff, "--signoff")
        power_runs = pairs(args.power_run, "--power-run")
        for level in LEVELS:
            if level not in config_paths:
                raise Failure(f"no sign-off configuration given for {level}")
        for mode in MODES:
            if not os.path.isfile(sessions.get(mode, "")):
                raise Failure(f"the slice's {mode} constraints as read by the timer are missing")
        if not os.path.isfile(args.budget_groups) or os.path.getsize(args.budget_groups) == 0:
            raise Failure(f"{args.budget_groups} is missing or empty")
        frozen = args.release == "1.1"
        if not frozen and not (args.same_as_top_def and args.same_as_slice_lef):
            raise Failure(f"release {args.release} needs release 1.1's top DEF and slice LEF to compare its pins with")

        # Check every view and that it is the one sign-off reads
        views = copies(release, sources)
        check_sources(sources, views)
        configs = {level: load_config(args.root, path) for level, path in config_paths.items()}
        check_signed_off(args.root, sources, configs)
        check_period(configs, release["period_ps"])
        resolved = read_resolved(args.resolved_dir, args.resolved_checks, release, sources)
        level_power = read_power(power_runs, args.release, release, configs)
        run_rows = read_run_checks(args.run_checks)
        check_run_files(run_rows, sources)
        spares = read_spares(release, args.release, pairs(args.spare_def, "--spare-def"),
                             pairs(args.spare_record, "--spare-record"), pairs(args.spare_changes, "--spare-changes"),
                             run_rows)
        for found in (spares or {}).values():
            if found.get("change_list"):
                found["change_list"] = os.path.relpath(os.path.abspath(found["change_list"]),
                                                       os.path.abspath(args.root))
        head, changes = checkout(args.root)
        print(f"== commit {head}{' with uncommitted changes' if changes else ''}")

        # Copy the views
        os.makedirs(args.out, exist_ok=True)
        entries = []
        for name, path, what, stage in views:
            target = os.path.join(args.out, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(sources[name], target)
            if sha256(target) != sha256(sources[name]):
                raise Failure(f"{target} differs from {sources[name]} after copying")
            entries.append((path, what, stage))
            print(f"== {path} from {sources[name]}")

        # Copy the resolved constraints
        for row, path, what, stage in resolved:
            target = os.path.join(args.out, "constraints", os.path.basename(path))
            shutil.copyfile(path, target)
            if sha256(target) != row["sha256"]:
                raise Failure(f"{target} differs from the file that passed its checks")
            entries.append((os.path.join("constraints", os.path.basename(path)), what, stage))
        print(f"== {len(resolved)} resolved constraint files in {os.path.join(args.out, 'constraints')}")

        # Write the top's pins from the copied DEF, and hold them against its netlist, SPEF and release 1.1
        top_def = os.path.join(args.out, TOP_DEF)
        top_rows, top_supplies, die_size = top_pins(top_def)
        check_top_ports(top_rows, sources["top_netlist"], sources["top_spef"])
        new_pins = None
        if frozen:
            start = configs["billow_top"].get("frozen", {}).get("start")
            if not start:
                raise Failure("the top's sign-off configuration names no [frozen] start for the ECO")
            new_pins = added_pins(top_rows, os.path.join(args.root, start))
        else:
            same_top(top_rows, die_size, args.same_as_top_def)
        os.makedirs(os.path.join(args.out, os.path.dirname(TOP_PINS)), exist_ok=True)
        write_top_pins(os.path.join(args.out, TOP_PINS), top_rows)

        # Write the slice's pins, budgets and the memory power
        groups = {}
        with open(args.budget_groups) as handle:
            for line in handle:
                if line.strip():
                    port, pattern = line.rstrip("\n").split("\t")
                    groups[port] = pattern
        size, lef_pins = read_lef(sources["slice_lef"], "billow_slice")
        pins = placed_pins(size, lef_pins)
        if not frozen:
            same_slice(size, pins, args.same_as_slice_lef)
        for directory in (BUDGETS, PINS, POWER):
            os.makedirs(os.path.join(args.out, os.path.dirname(directory)), exist_ok=True)
        clock_name, source = write_budgets(os.path.join(args.out, BUDGETS), pins, sessions, groups,
                                           configs["billow_slice"])
        write_pins(os.path.join(args.out, PINS), pins, groups, source)
        power = write_power(os.path.join(args.out, POWER), configs,
                            {"billow_slice": sources["slice_netlist"], "billow_top": sources["top_netlist"]})
        slice_sdcs = f"constraints/{os.path.basename(sources['slice_func_sdc']).split('.')[0]}.{{func,shift}}.sdc"
        entries += [
            (TOP_PINS, "pins of the top in edge order, with edge, layer and centre",
             f"PINS of the DEF from {release['top_stage']}"),
            (BUDGETS, "port budgets of the slice, one row a port",
             f"{slice_sdcs} read by the timer on {release['slice_final']}"),
            (PINS, "pin order of the slice with side, layer and offset, drawn (R0) and mirrored (MY)",
             f"LEF from {release['slice_abstract']}"),
            (POWER, "memory power figures for the IR drop, the specification's estimates",
             f"[power] of the sign-off configurations; instances from {release['slice_final']} and "
             f"{release['top_stage']}"),
        ]

        # Write the spare tables
        for level, found in (spares or {}).items():
            path = SPARES.format(level=level)
            handoff_spares.write_table(os.path.join(args.out, path), found["rows"])
            stage = release["slice_final"] if level == "billow_slice" else release["top_stage"]
            marked = found["used"] is not None
            entries.append((path, f"spare cells of the {level.split('_')[1]} with function, cell and lower-left "
                                  f"corner{', and whether the release uses each' if marked else ''}",
                            f"COMPONENTS of the DEF from {stage}, checked against its 3_spares.tsv"
                            f"{'; use from its NETS' if marked else ''}"))

        supply_pins = [pin for pin in lef_pins.values() if pin["use"] in ("power", "ground")]
        supplies = " and ".join(
            f"{pin['name']} ({len(pin['shapes'])} {'/'.join(sorted({shape[0] for shape in pin['shapes']}))} stripes)"
            for pin in supply_pins) or "not in the LEF"
        top_supplies = " and ".join(
            f"{pin['name']} ({sum(len(port['shapes']) for port in pin['ports'])} "
            f"{'/'.join(sorted({shape[0] for port in pin['ports'] for shape in port['shapes']}))} stripes)"
            for pin in top_supplies) or "not in the DEF"
        write_readme(args.out, args.release, release, head, changes, entries, slice_placements(top_def), power,
                     supplies, clock_name, top_rows, new_pins, top_supplies, die_size, resolved, run_rows,
                     level_power, spares)
        entries.append((README, "how to use this folder", "written by make handoff"))

        # List every file, and fail on any that is missing or empty
        with open(os.path.join(args.out, MANIFEST), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["path", "view", "stage", "commit", "checkout", "sha256"])
            for path, what, stage in entries:
                full = os.path.join(args.out, path)
                if not os.path.isfile(full) or os.path.getsize(full) == 0:
                    raise Failure(f"{path} is missing or empty in {args.out}")
                writer.writerow([path, what, stage, head, "dirty" if changes else "clean", sha256(full)])
        print(f"== {len(entries)} files listed in {os.path.join(args.out, MANIFEST)}")
    except (Failure, handoff_spares.Failure) as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
