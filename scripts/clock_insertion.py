#!/usr/bin/env python3
"""Clock insertion and skew over both levels."""

import argparse
import csv
import os
import sys

# Insertion is judged at the slow corner, skew at both
CORNERS = ("SS", "FF")


def read_sinks(flat, corner):
    path = os.path.join(flat, f"func_{corner}", "clock_sinks.tsv")
    summary = os.path.join(flat, f"func_{corner}", "summary.tsv")
    if not os.path.isfile(path) or not os.path.isfile(summary):
        raise SystemExit(f"FAIL: {path} is missing: the function-mode {corner} session did not finish")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL: {path} lists no clock sink")
    return rows


def figures(rows):
    late = [float(row["late"]) for row in rows]
    early = [float(row["early"]) for row in rows]
    return {
        "count": len(rows),
        "memories": sum(1 for row in rows if row["kind"] == "memory"),
        "min": min(late),
        "mean": sum(late) / len(late),
        "max": max(late),
        "skew": max(late) - min(late),
        "early_min": min(early),
        "latest": max(rows, key=lambda row: float(row["late"]))["pin"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat sessions")
    parser.add_argument("--slices", nargs="+", required=True)
    parser.add_argument("--max-insertion", type=float, required=True, help="latest sink at the slow corner (ps)")
    parser.add_argument("--max-skew", type=float, required=True, help="spread of the late arrivals (ps)")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failed = []

    def say(text=""):
        print(text)
        lines.append(text)

    say("Clock arrival from the clk pin of billow_top at every flip-flop and memory clock pin, flat, function mode,")
    say("late arrivals with the late derate; skew is the spread of the late arrivals")
    for corner in CORNERS:
        rows = read_sinks(args.flat, corner)
        missing = [row["pin"] for row in rows if row["late"] == "-" or row["early"] == "-"]
        if missing:
            failed.append(f"{corner}: {len(missing)} clock pins have no clock, such as {missing[0]}")
            rows = [row for row in rows if row["pin"] not in set(missing)]

        # Group the sinks by placement, with the spine's own and all together
        groups = {"spine": [row for row in rows if row["level"] == "spine"]}
        for slice_name in args.slices:
            groups[slice_name] = [row for row in rows if row["level"] == slice_name]
            if not groups[slice_name]:
                failed.append(f"{corner}: no clock sink in {slice_name}")
        for slice_name in args.slices:
            groups[f"{slice_name} and spine"] = groups[slice_name] + groups["spine"]
        groups["all"] = rows

        say()
        say(f"{corner}: {'sinks':>7} {'memories':>9} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7}  latest sink")
        for name, members in groups.items():
            if not members:
                continue
            found = figures(members)
            say(f"  {name:<18} {found['count']:>6} {found['memories']:>9} {found['min']:>8.1f} {found['mean']:>8.1f}"
                f" {found['max']:>8.1f} {found['skew']:>7.1f}  {found['latest']}")
            if name == "all" or name.endswith("and spine"):
                continue
            if corner == "SS" and found["max"] > args.max_insertion:
                failed.append(f"{corner} {name}: latest sink at {found['max']:.1f} ps, over {args.max_insertion:.0f}")
        overall = figures(rows)
        if overall["skew"] > args.max_skew:
            failed.append(f"{corner}: skew {overall['skew']:.1f} ps over both levels, over {args.max_skew:.0f}")

    say()
    if failed:
        for text in failed:
            say(f"FAIL: {text}")
    else:
        say(f"PASS: latest sink within {args.max_insertion:.0f} ps at SS and skew within {args.max_skew:.0f} ps"
            f" at every placement")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
