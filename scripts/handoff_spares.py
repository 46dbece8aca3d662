#!/usr/bin/env python3
"""Spare cell table of a level."""

import argparse
import csv
import os
import re
import sys

RECORD_HEADER = ["instance", "function", "cell", "x", "y", "orient", "cluster"]
TABLE_HEADER = ["instance", "function", "cell", "x", "y"]
USED_HEADER = TABLE_HEADER + ["used"]
SPARE = re.compile(r"spare_(\d\d)_([a-z0-9]+)_(\d+)")
TIE = re.compile(r"spare_(\d\d)_tie")
RECONNECTED = re.compile(r"^cell reconnected (\S+) (\S+)$", re.M)
COUNT = re.compile(r"^(cells \w+|ports \w+|nets \w+): (\d+)$", re.M)
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Failure(Exception):
    pass


def log(message):
    print(message, flush=True)


def number(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def read_record(path):
    """The flow's record of the spares and ties, with each place as written."""
    if not os.path.isfile(path):
        raise Failure(f"the spare record {path} is missing")
    rows = {}
    with open(path, newline="") as handle:
        lines = [line.rstrip("\r\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != RECORD_HEADER:
        raise Failure(f"{path} does not begin with the header {' '.join(RECORD_HEADER)}")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_HEADER):
            raise Failure(f"{path} line {line_number} has {len(fields)} fields, where the header has "
                          f"{len(RECORD_HEADER)}: {line}")
        row = dict(zip(RECORD_HEADER, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x"]), float(row["y"])
            row["cluster_index"] = int(row["cluster"])
        except ValueError:
            raise Failure(f"{path} line {line_number} has no numeric place or cluster: {line}")
        if row["instance"] in rows:
            raise Failure(f"{path} lists {row['instance']} twice")
        rows[row["instance"]] = row
    if not rows:
        raise Failure(f"{path} lists no spare")
    log(f"   {len(rows)} instances in the record {path}")
    return rows


def read_components(path):
    """Units and every component whose name starts with spare_, as cell, status, x, y and orientation."""
    if not os.path.isfile(path):
        raise Failure(f"the DEF {path} is missing")
    units = None
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statements.append(line)
        else:
            raise Failure(f"{path} has no complete COMPONENTS section")
    if units is None:
        raise Failure(f"{path} gives no UNITS DISTANCE MICRONS before its components")

    found = {}
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
    for statement in " ".join(statements).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        match = place.search(statement)
        if not match or match.group(1) == "UNPLACED" or match.group(2) is None:
            raise Failure(f"{path}: {words[1]} is not placed: {' '.join(words)}")
        status, x, y, orientation = match.groups()
        found[words[1]] = {"cell": words[2], "status": status, "x_um": int(x) / units, "y_um": int(y) / units,
                           "orient": ORIENTATIONS.get(orientation, orientation)}
    log(f"   {len(found)} spare_ components in {path}")
    return units, found


def tolerance(text, units):
    """Half a step of the record's last digit, and half a database unit of the DEF."""
    decimals = len(text.partition(".")[2])
    return 0.5 * 10 ** -decimals + 0.5 / units + 1e-9


def name_parts(instance):
    spare = SPARE.fullmatch(instance)
    if spare:
        return int(spare.group(1)), spare.group(2)
    tie = TIE.fullmatch(instance)
    if tie:
        return int(tie.group(1)), "tie"
    return None, None


def check_record(record, units, components, def_path, record_path):
    """Fail unless every instance of the record is in the DEF at its recorded place, and no other spare is."""
    problems = []
    for instance, row in record.items():
        cluster, function = name_parts(instance)
        if cluster is None:
            problems.append(f"{instance} of the record is not named spare_CC_FUNCTION_N or spare_CC_tie")
            continue
        if cluster != row["cluster_index"] or (function != "tie" and function != row["function"]):
            problems.append(f"{instance} is recorded as {row['function']} of cluster {row['cluster']}")
        placed = components.get(instance)
        if placed is None:
            problems.append(f"{instance} of the record is not in the DEF")
            continue
        if placed["cell"] != row["cell"]:
            problems.append(f"{instance} is a {placed['cell']} in the DEF and a {row['cell']} in the record")
        if abs(placed["x_um"] - row["x_um"]) > tolerance(row["x"], units) or \
                abs(placed["y_um"] - row["y_um"]) > tolerance(row["y"], units):
            problems.append(f"{instance} is at ({number(placed['x_um'])}, {number(placed['y_um'])}) in the DEF, "
                            f"where the record has ({row['x']}, {row['y']})")
        if placed["orient"] != ORIENTATIONS.get(row["orient"], row["orient"]):
            problems.append(f"{instance} is placed {placed['orient']} in the DEF and {row['orient']} in the record")
    # Allow ties that the record leaves out, because the flow records the spares only
    for instance in sorted(set(components) - set(record)):
        if name_parts(instance)[1] != "tie":
            problems.append(f"{instance} is in the DEF and not in the record")
    if problems:
        more = f"\n  and {len(problems) - 20} more" if len(problems) > 20 else ""
        raise Failure(f"the spares of {def_path} disagree with {record_path}:\n  " + "\n  ".join(problems[:20]) + more)
    log("   every instance of the record is in the DEF at its recorded place and orientation")


def check_clusters(components, clusters, def_path):
    """Fail unless the DEF has clusters numbered from 00, as many as expected if given, each with a tie and the
    same spares as the first."""
    members = {}
    for instance, placed in components.items():
        cluster, _ = name_parts(instance)
        if cluster is None:
            raise Failure(f"{def_path}: {instance} is not named spare_CC_FUNCTION_N or spare_CC_tie")
        members.setdefault(cluster, {})[instance[len("spare_00_"):]] = placed["cell"]
    if not members:
        raise Failure(f"{def_path} has no spare_ component")
    expected = clusters if clusters is not None else len(members)
    if sorted(members) != list(range(expected)):
        raise Failure(f"{def_path} has {len(members)} spare clusters numbered {min(members):02d} to "
                      f"{max(members):02d}, where clusters 00 to {expected - 1:02d} are expected")
    first = members[0]
    if "tie" not in first or len(first) < 2:
        raise Failure(f"{def_path}: cluster 00 has no tie cell or no spare")
    for cluster, found in members.items():
        if found != first:
            differing = sorted(set(found.items()) ^ set(first.items()))
            raise Failure(f"{def_path}: cluster {cluster:02d} differs from cluster 00 in {differing[:4]}")
    log(f"   {expected} clusters, each with {len(first) - 1} spares and a tie cell")
    return expected, {suffix: cell for suffix, cell in first.items() if suffix != "tie"}, first["tie"]


def read_changes(path):
    """Counts of a change list, and the spares that it names as reconnected with their cells."""
    if not os.path.isfile(path):
        raise Failure(f"the change list {path} is missing")
    with open(path) as handle:
        text = handle.read()
    counts = {name: int(value) for name, value in COUNT.findall(text)}
    if "cells reconnected" not in counts:
        raise Failure(f"{path} gives no count of reconnected cells, so it is not a change list")
    named = {instance: cell for instance, cell in RECONNECTED.findall(text) if instance.startswith("spare_")}
    log(f"   {len(named)} spares named as reconnected in {path}: {', '.join(sorted(named)) or 'none'}")
    return counts, named


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spare_nets(path):
    """Every net of the DEF that reaches a spare_ component, as its list of (instance, pin)."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text[start.end():], re.M) if start else None
    if not start or not end:
        raise Failure(f"{path} has no complete NETS section")
    nets = {}
    for statement in text[start.end():start.end() + end.start()].split(";"):
        if "spare_" not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if any(owner.startswith("spare_") for owner, _ in pins):
            nets[unescape(words[1])] = pins
    log(f"   {len(nets)} nets reach a spare in {path}")
    return nets


def spare_use(components, nets, def_path, named=None, change_path=None):
    """The spares wired into logic, which must be exactly those that the change list names.

    A free spare has every connected pin on its cluster's tie net. A spare in use has none there, each input
    that its free twins tie low on a net with other pins, and at least one more pin driving a net.
    """
    named = named or {}
    pins_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner in components:
                pins_of.setdefault(owner, {})[pin] = (net, len(pins))

    # Learn each cell's inputs from its free spares
    spares = {instance: name_parts(instance) for instance in components if name_parts(instance)[1] != "tie"}
    tied = {}
    inputs = {}
    for instance, (cluster, _) in spares.items():
        low = f"spare_{cluster:02d}_low"
        connected = {pin: net for pin, (net, count) in pins_of.get(instance, {}).items() if count > 1}
        tied[instance] = {pin for pin, net in connected.items() if net == low}
        if tied[instance] and len(tied[instance]) == len(connected):
            inputs.setdefault(components[instance]["cell"], set()).update(tied[instance])

    problems = []
    used = set()
    where = f" in {change_path}" if change_path else ""
    for name, cell in sorted(named.items()):
        if name not in spares:
            problems.append(f"the change list{where} names {name}, which is not a spare of {def_path}")
        elif components[name]["cell"] != cell:
            problems.append(f"the change list{where} names {name} as a {cell}, and the DEF has a "
                            f"{components[name]['cell']}")
    for instance, (cluster, _) in sorted(spares.items()):
        cell = components[instance]["cell"]
        low = f"spare_{cluster:02d}_low"
        connected = {pin: net for pin, (net, count) in pins_of.get(instance, {}).items() if count > 1}
        if instance not in named:
            if len(tied[instance]) != len(connected) or not connected:
                wired = ", ".join(f"{pin} on {net}" for pin, net in sorted(connected.items()) if net != low)
                problems.append(f"{instance} is wired into logic in {def_path} ({wired or 'no pin on ' + low}), "
                                "but no change list names it as reconnected")
            continue
        if cell not in inputs:
            problems.append(f"no free {cell} in {def_path} shows which pins of {instance} are inputs")
            continue
        missing = sorted(inputs[cell] - set(connected))
        on_tie = sorted(tied[instance])
        outputs = sorted(set(connected) - inputs[cell])
        if missing or on_tie or not outputs:
            found = [f"input {pin} {'is on ' + low if pin in on_tie else 'is open'}" for pin in on_tie + missing]
            found += [] if outputs else ["its output drives nothing"]
            problems.append(f"the change list{where} names {instance} as reconnected, but {def_path} does not "
                            f"show it wired: {', '.join(found)}")
            continue
        used.add(instance)
    if problems:
        more = f"\n  and {len(problems) - 20} more" if len(problems) > 20 else ""
        raise Failure(f"the spares in use disagree with the change list:\n  " + "\n  ".join(problems[:20]) + more)
    log(f"   {len(used)} spares wired into logic as the change list names them, {len(spares) - len(used)} free")
    return used


def spare_table(def_path, record_path, clusters=None, mark_used=False, change_path=None):
    """Rows of the spare table, the number of clusters, the cells of one cluster by instance suffix, the tie cell
    and, when the use is marked, the spares in use."""
    log(f"== spares of {def_path}")
    record = read_record(record_path)
    units, components = read_components(def_path)
    check_record(record, units, components, def_path, record_path)
    count, cluster_cells, tie_cell = check_clusters(components, clusters, def_path)
    used = None
    counts = None
    if mark_used or change_path:
        counts, named = read_changes(change_path) if change_path else (None, {})
        used = spare_use(components, read_spare_nets(def_path), def_path, named, change_path)
    rows = []
    for instance in sorted(components):
        _, function = name_parts(instance)
        if function == "tie":
            continue
        placed = components[instance]
        rows.append([instance, function, placed["cell"], number(placed["x_um"]), number(placed["y_um"])])
        if used is not None:
            rows[-1].append("yes" if instance in used else "no")
    return {"rows": rows, "clusters": count, "cells": cluster_cells, "tie": tie_cell, "used": used,
            "changes": counts}


def write_table(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(USED_HEADER if rows and len(rows[0]) == len(USED_HEADER) else TABLE_HEADER)
        writer.writerows(rows)
    log(f"== {len(rows)} spares in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--record", required=True, help="the flow's spare record of the same stage or earlier")
    parser.add_argument("--clusters", type=int, help="number of spare clusters of the level, if it is to be checked")
    parser.add_argument("--changes", help="change list of a metal-only change, whose reconnected spares are in use")
    parser.add_argument("--mark-used", action="store_true",
                        help="add the column used, also without a change list, where every spare must be free")
    parser.add_argument("--out", required=True, help="spare table to write")
    args = parser.parse_args()

    try:
        write_table(args.out, spare_table(args.def_path, args.record, args.clusters, args.mark_used,
                                          args.changes)["rows"])
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
