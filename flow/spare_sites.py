#!/usr/bin/env python3
"""Spare cluster sites"""

import argparse
import sys

import numpy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="x, y and name of each register, tab-separated, in DEF units")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--dbu", type=int, required=True, help="DEF units per micrometre")
    parser.add_argument("--reach", type=float, required=True, help="distance in um that every register should be within")
    parser.add_argument("--keepout", help="boxes (x0 y0 x1 y1 in DEF units, one a line) that no site may fall in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = [line.split("\t") for line in open(args.registers).read().splitlines() if line]
    if len(rows) < args.clusters:
        sys.exit(f"FAIL: {len(rows)} registers for {args.clusters} clusters")
    points = numpy.array([[float(row[0]), float(row[1])] for row in rows])

    # Cover every register within reach with as few sites as the greedy choice finds, each site on a register, so
    # that no cluster lands in a macro halo or in the channels between slices, where no register stands
    distances = numpy.abs(points[:, None, :] - points[None, :, :]).sum(axis=2).astype(numpy.float32)
    reach = args.reach * args.dbu
    allowed = numpy.ones(len(points), dtype=bool)
    if args.keepout:
        for line in open(args.keepout).read().splitlines():
            x0, y0, x1, y1 = (float(value) for value in line.split())
            allowed &= ~((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))
        print(f"keep-out: {int((~allowed).sum())} of {len(points)} registers are kept out unless no other site reaches")
    within = distances <= reach
    uncovered = numpy.ones(len(points), dtype=bool)
    picks = []
    kept_out = 0
    while uncovered.any():
        gains = (within & uncovered[None, :]).sum(axis=1)
        best = int(numpy.where(allowed, gains, 0).argmax())
        if gains[best] == 0 or not allowed[best]:
            best = int(gains.argmax())
            kept_out += 1
        picks.append(best)
        uncovered &= ~within[best]
    if kept_out:
        print(f"keep-out: {kept_out} sites stand in it, for registers that no other site reaches")
    print(f"cover: {len(picks)} sites put every register within {args.reach:.0f} um")
    if len(picks) > args.clusters:
        sys.exit(f"FAIL: {len(picks)} sites are needed for a reach of {args.reach} um, more than {args.clusters}")

    # Spend the other sites where they shorten the registers' distances most, which follows their density
    nearest = distances[picks, :].min(axis=0)
    while len(picks) < args.clusters:
        gains = numpy.where(allowed[:, None], numpy.maximum(nearest[None, :] - distances, 0), 0).sum(axis=1)
        best = int(gains.argmax())
        picks.append(best)
        nearest = numpy.minimum(nearest, distances[best])
    sites = points[sorted(picks)]
    print(f"sites: farthest register {nearest.max() / args.dbu:.1f} um from a site, mean {nearest.mean() / args.dbu:.1f} um")
    with open(args.out, "w") as handle:
        for x, y in sites:
            handle.write(f"{int(round(x))}\t{int(round(y))}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
