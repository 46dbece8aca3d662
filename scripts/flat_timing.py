#!/usr/bin/env python3
"""Flat timing results and slice port budgets."""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# Checks that count: setup at the slow corner, hold at both
JUDGED = {("setup", "SS"), ("hold", "SS"), ("hold", "FF")}

# Budgets are rounded to this step (ps)
STEP = 5


class Failure(Exception):
    pass


def read_summary(flat, session):
    path = os.path.join(flat, session, "summary.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing: the {session} session did not finish")
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            summary[key] = value
    for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing", "period",
                "setup_uncertainty", "hold_uncertainty", "sinks_flop", "sinks_memory", "sinks_missing",
                "flop_cells", "memory_cells"):
        if key not in summary:
            raise Failure(f"{path} has no {key}")
    return summary


def where(pin, slices):
    for slice_name in slices:
        if pin.startswith(slice_name + "/"):
            return slice_name
    return "port" if "/" not in pin else "spine"


def failing_by_place(flat, session, label, slices):
    path = os.path.join(flat, session, f"{label}_failing.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    places = {}
    with open(path) as handle:
        for line in handle:
            pin, slack = line.rstrip("\n").split("\t")
            place = where(pin, slices)
            count, worst = places.get(place, (0, 0.0))
            places[place] = (count + 1, min(worst, float(slack)))
    return places


def read_groups(flat, session):
    path = os.path.join(flat, session, "port_groups.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing: the {session} session wrote no port groups")
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            key = (row["group"], row["direction"])
            if row["check"] == ("setup" if session.endswith("_SS") else "hold"):
                if row["slack"] == "-":
                    raise Failure(f"{path}: no {row['check']} path for {row['group']} {row['direction']}")
                rows[key] = (row["slack"], row["start"], row["end"])
    if not rows:
        raise Failure(f"{path} holds no port group")
    return rows


def read_listed(path, level):
    """Misses of the margins that are listed with their floor and reason: (session, check) -> (floor, reason)."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    listed = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) < 5:
            raise Failure(f"{path}, line {number}: want LEVEL SESSION CHECK FLOOR REASON, got: {line}")
        name, session, label, floor, reason = fields
        if label not in ("setup", "hold"):
            raise Failure(f"{path}, line {number}: check {label} is neither setup nor hold")
        if name == level:
            listed[(session, label)] = (float(floor), reason)
    return listed


def check(args):
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    slices = args.slices
    failed = []
    missed = []
    listed = read_listed(args.listed, args.level) if args.listed else {}
    say("Flat timing of billow_top with its four slices, extracted wires, derates as the constraints set them")
    say()
    say(f"{'mode':<6}{'corner':<7}{'check':<7}{'WNS (ps)':>10}{'TNS (ps)':>12}{'failing':>9}  judged  where")
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            summary = read_summary(args.flat, session)

            # Every flop and memory must have a clock
            if int(summary["sinks_missing"]):
                failed.append(f"{session}: {summary['sinks_missing']} clock pins without a clock")
            if summary["sinks_flop"] != summary["flop_cells"] or summary["sinks_memory"] != summary["memory_cells"]:
                failed.append(f"{session}: clock sinks ({summary['sinks_flop']} flops, {summary['sinks_memory']}"
                              f" memories) differ from the netlist ({summary['flop_cells']},"
                              f" {summary['memory_cells']})")

            for label in ("setup", "hold"):
                wns = float(summary[f"{label}_wns"])
                tns = float(summary[f"{label}_tns"])
                count = int(summary[f"{label}_failing"])
                judged = (label, corner) in JUDGED
                places = failing_by_place(args.flat, session, label, slices)
                spread = ", ".join(f"{place} {number} (worst {worst:.1f})"
                                   for place, (number, worst) in sorted(places.items()))
                margin = args.setup_margin if label == "setup" else args.hold_margin
                entry = listed.get((session, label))
                if judged and wns < 0:
                    failed.append(f"{session} {label}: WNS {wns:.2f} ps over {count} endpoints")
                elif judged and wns < margin and entry and wns >= entry[0]:
                    missed.append(f"{session} {label}: WNS {wns:.2f} ps, under the margin of {margin:g} ps and at"
                                  f" least the listed {entry[0]:g} ps: {entry[1]}")
                elif judged and wns < margin:
                    failed.append(f"{session} {label}: WNS {wns:.2f} ps, under the margin of {margin:g} ps")
                verdict = ("FAIL" if wns < margin else "pass") if judged else "info"
                if verdict == "FAIL" and entry and 0 <= wns >= entry[0]:
                    verdict = "MISS"
                say(f"{mode:<6}{corner:<7}{label:<7}{wns:>10.2f}{tns:>12.2f}{count:>9}  {verdict:<6}  {spread}")
    say()
    say(f"Margins judged: setup at SS at least {args.setup_margin:g} ps, hold at least {args.hold_margin:g} ps")
    say()
    say("Least margin of each port group (ps)")
    say()
    for mode in MODES:
        setup = read_groups(args.flat, f"{mode}_SS")
        hold = read_groups(args.flat, f"{mode}_FF")
        say(f"{'mode':<6}{'ports':<8}{'direction':<11}{'setup SS':>10}{'hold FF':>10}  worst setup path")
        for key, (slack, start, end) in setup.items():
            if key not in hold:
                raise Failure(f"{mode}_FF has no hold row for {key[0]} {key[1]}")
            group, direction = key
            say(f"{mode:<6}{group:<8}{direction:<11}{slack:>10}{hold[key][0]:>10}  {start} -> {end}")
        say()
    for text in missed:
        say(f"MISS (listed): {text}")
    if failed:
        for text in failed:
            say(f"FAIL: {text}")
    elif missed:
        say(f"PASS with {len(missed)} listed misses of the margins: setup at SS and hold at SS and FF in both modes")
    else:
        say("PASS: setup at SS and hold at SS and FF in both modes")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


def read_budgets(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"set\s+slice_budgets\s*\{(.*?)\}", text, re.S)
    minimum = re.search(r"set\s+slice_budget_min\s+(-?\d+)", text)
    shift = re.search(r"set\s+slice_shift_budget\s+(-?\d+)", text)
    if not block or not minimum or not shift:
        raise Failure(f"{path} lacks slice_budgets, slice_budget_min or slice_shift_budget")
    groups = []
    for line in block.group(1).strip().splitlines():
        words = line.split()
        if len(words) != 3:
            raise Failure(f"{path}: cannot read the budget line '{line.strip()}'")
        groups.append((words[0], int(words[1]), int(words[2])))
    return groups, int(minimum.group(1)), int(shift.group(1)), text


def group_of(port, groups):
    base = port.split("[")[0]
    for pattern, _, _ in groups:
        if fnmatch.fnmatchcase(base, pattern):
            return pattern
    return None


def number(text):
    return None if text in ("-", "") else float(text)


def read_ports(flat, session, groups):
    path = os.path.join(flat, session, "slice_ports.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} lists no slice pin")
    for row in rows:
        row["group"] = group_of(row["port"], groups)
        if row["group"] is None:
            raise Failure(f"slice port {row['port']} is in no budget group")
    return rows


def window(rows, summary, side):
    """Each timed pin's outside delay and the room that the slice leaves it, from the mean clock arrival."""
    period = float(summary["period"])
    setup = float(summary["setup_uncertainty"])
    hold = float(summary["hold_uncertainty"])
    found = []
    for row in rows:
        mean = float(row["mean"])
        arrival = number(row[f"arrival_{side}"])
        required = number(row[f"required_{side}"])
        if arrival is None or required is None:
            continue
        if side == "max" and row["direction"] == "input":
            outside, room = arrival - mean, required - mean
        elif side == "max":
            outside, room = period - setup + mean - required, period - setup + mean - arrival
        elif row["direction"] == "input":
            outside, room = arrival - mean, required - mean
        else:
            outside, room = mean + hold - required, mean + hold - arrival
        found.append((row, outside, room))
    return found


def settle(low, high, cover_low):
    """A budget between its two bounds, on the step, with equal margins; where none fits, the bound that covers the spine."""
    if low > high:
        value = math.ceil(low / STEP) * STEP if cover_low else math.floor(high / STEP) * STEP
        return value, None
    middle = (low + high) / 2
    value = STEP * round(middle / STEP)
    if not low <= value <= high:
        value = middle
    return int(round(value)), min(value - low, high - value)


def budgets(args):
    groups, old_min, old_shift, text = read_budgets(args.budgets)
    slices = args.slices
    summaries = {f"{m}_{c}": read_summary(args.flat, f"{m}_{c}") for m in MODES for c in CORNERS}
    ports = {session: read_ports(args.flat, session, groups) for session in summaries}
    problems = []
    table = []

    # Function-mode figures by group and direction, at the slow corner
    proposed = {}
    timed = window(ports["func_SS"], summaries["func_SS"], "max")
    for pattern, old_input, old_output in groups:
        for direction, old in (("input", old_input), ("output", old_output)):
            members = [(row, outside, room) for row, outside, room in timed
                       if row["group"] == pattern and row["direction"] == direction]
            listed = sum(1 for row in ports["func_SS"] if row["group"] == pattern and row["direction"] == direction)
            if not listed:
                proposed[(pattern, direction)] = old
                continue
            if not members:
                proposed[(pattern, direction)] = old
                table.append((pattern, direction, listed, 0, old, old, None, None, {}, "untimed, kept"))
                continue
            low = max(outside for _, outside, _ in members)
            high = min(room for _, _, room in members)
            value, margin = settle(low, high, True)
            per_slice = {}
            for slice_name in slices:
                mine = [(outside, room) for row, outside, room in members if row["slice"] == slice_name]
                if mine:
                    per_slice[slice_name] = (max(o for o, _ in mine), min(r for _, r in mine))
            note = "" if margin is not None else "no budget holds"
            if margin is None:
                problems.append(f"{pattern} {direction}s: the spine takes {low:.0f} ps and the slice leaves {high:.0f}")
            proposed[(pattern, direction)] = value
            table.append((pattern, direction, listed, len(members), old, value, low, high, per_slice, note))

    # Least outside delay of every port in both modes, at the fast corner
    low_side = []
    for mode in MODES:
        low_side += window(ports[f"{mode}_FF"], summaries[f"{mode}_FF"], "min")
    for pattern, _, _ in groups:
        members = [(outside, room) for row, outside, room in low_side if row["group"] == pattern]
        if members:
            low = max(room for _, room in members)
            high = min(outside for outside, _ in members)
            value, margin = settle(low, high, False)
            listed = sum(1 for mode in MODES for row in ports[f"{mode}_FF"] if row["group"] == pattern)
            table.append((pattern, "least", listed,
                          len(members), old_min, value, low, high, {},
                          f"slice needs {low:.0f}, spine gives {high:.0f}" if margin is not None else "no budget holds"))
    hold_room = max(room for _, _, room in low_side)
    hold_outside = min(outside for _, outside, _ in low_side)
    new_min, min_margin = settle(hold_room, hold_outside, False)
    if min_margin is None:
        problems.append(f"least outside delay: the slice needs {hold_room:.0f} ps and the spine gives {hold_outside:.0f}")

    # Shift-mode figure of every port, at the slow corner
    shift_side = window(ports["shift_SS"], summaries["shift_SS"], "max")
    shift_outside = max(outside for _, outside, _ in shift_side)
    shift_room = min(room for _, _, room in shift_side)
    new_shift, shift_margin = settle(shift_outside, shift_room, True)
    if shift_margin is None:
        problems.append(f"shift mode: the spine takes {shift_outside:.0f} ps and the slice leaves {shift_room:.0f}")

    # Write the proposal in the budgets file's own form
    width = max(len(pattern) for pattern, _, _ in groups)
    body = "\n".join(f"    {pattern:<{width}}  {proposed[(pattern, 'input')]} {proposed[(pattern, 'output')]}"
                     for pattern, _, _ in groups)
    new_text = re.sub(r"(set\s+slice_budgets\s*\{)(.*?)(\})", lambda m: m.group(1) + "\n" + body + "\n" + m.group(3),
                      text, count=1, flags=re.S)
    new_text = re.sub(r"(set\s+slice_budget_min\s+)-?\d+", lambda m: m.group(1) + str(new_min), new_text)
    new_text = re.sub(r"(set\s+slice_shift_budget\s+)-?\d+", lambda m: m.group(1) + str(new_shift), new_text)
    with open(args.proposal, "w") as handle:
        handle.write(new_text)

    # Tabulate the old and new figures with the flat times at each placement
    rows = []
    for pattern, direction, listed, count, old, new, low, high, per_slice, note in table:
        cells = []
        for slice_name in slices:
            if slice_name in per_slice:
                outside, room = per_slice[slice_name]
                cells.append(f"{outside:.0f} / {room:.0f}")
            else:
                cells.append("")
        margin = "" if low is None or note.startswith("no") else f"{min(new - low, high - new):.0f}"
        rows.append([f"``{pattern}``", direction, f"{count} of {listed}", str(old), str(new), *cells, margin, note])
    rows.append(["least, all ports", "both", f"{len(low_side)}", str(old_min), str(new_min), "", "", "", "",
                 "" if min_margin is None else f"{min_margin:.0f}",
                 f"slice needs {hold_room:.0f}, spine gives {hold_outside:.0f}"])
    rows.append(["shift, all ports", "both", f"{len(shift_side)}", str(old_shift), str(new_shift), "", "", "", "",
                 "" if shift_margin is None else f"{shift_margin:.0f}",
                 f"spine takes {shift_outside:.0f}, slice leaves {shift_room:.0f}"])
    header = ["ports", "direction", "timed pins", "budget now (ps)", "proposed (ps)",
              *[f"{name}: spine / room (ps)" for name in slices], "margin (ps)", "note"]
    with open(args.table, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            handle.write("   * - " + "\n     - ".join(cell if cell else " " for cell in row) + "\n")

    print(f"{'ports':<17}{'dir':<7}{'timed':>12}{'now':>7}{'new':>7}  "
          + "".join(f"{name:>16}" for name in slices) + f"{'margin':>8}  note")
    for row in rows:
        print(f"{row[0].strip('`'):<17}{row[1]:<7}{row[2]:>12}{row[3]:>7}{row[4]:>7}  "
              + "".join(f"{cell:>16}" for cell in row[5:5 + len(slices)]) + f"{row[-2]:>8}  {row[-1]}")
    print(f"spine / room: the outside delay that the spine takes and the most that the slice leaves, from the mean"
          f" clock arrival of that slice's registers")
    print(f"proposal written to {args.proposal}, table to {args.table}")
    for text in problems:
        print(f"FAIL: {text}")
    if not problems:
        print("PASS: every proposed budget holds at all four placements")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    judged = commands.add_parser("check", help="judge setup and hold of every mode and corner")
    judged.add_argument("--report")
    judged.add_argument("--setup-margin", type=float, default=0.0, help="least setup WNS at SS (ps)")
    judged.add_argument("--hold-margin", type=float, default=0.0, help="least hold WNS at SS and FF (ps)")
    judged.add_argument("--listed", help="misses of the margins listed with a floor that each must still meet")
    judged.add_argument("--level", default="", help="the configuration whose rows of --listed apply")
    proposal = commands.add_parser("budgets", help="propose slice port budgets from the flat times")
    proposal.add_argument("--budgets", required=True, help="the slice's present budgets file")
    proposal.add_argument("--proposal", required=True)
    proposal.add_argument("--table", required=True)
    for sub in (judged, proposal):
        sub.add_argument("--flat", required=True, help="folder of the flat sessions")
        sub.add_argument("--slices", nargs="+", default=["u_slice0", "u_slice1", "u_slice2", "u_slice3"])
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else budgets(args)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
