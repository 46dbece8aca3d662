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
    parser.add_argument("--anchors", help="names of registers that hold a cluster each, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = [line.split("\t") for line in open(args.registers).read().splitlines() if line]
    if len(rows) < args.clusters:
        sys.exit(f"FAIL: {len(rows)} registers for {args.clusters} clusters")
    points = numpy.array([[float(row[0]), float(row[1])] for row in rows])
    order = numpy.lexsort((points[:, 0], points[:, 1]))

    # Hold a cluster on each anchor register
    names = [row[2] for row in rows]
    anchors = []
    if args.anchors:
        for name in open(args.anchors).read().split():
            if name not in names:
                sys.exit(f"FAIL: no register {name} for an anchor")
            anchors.append(names.index(name))
    free = args.clusters - len(anchors)
    if free < 1:
        sys.exit(f"FAIL: {len(anchors)} anchors leave no cluster free of {args.clusters}")

    # Start the free centres on registers spread through the list sorted by place, then move them by k-means
    picks = [order[int((index + 0.5) * len(points) / free)] for index in range(free)]
    centres = numpy.concatenate([points[anchors], points[picks]])
    for _ in range(60):
        distances = numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
        nearest = distances.argmin(axis=1)
        moved = 0.0
        for index in range(len(anchors), args.clusters):
            members = points[nearest == index]
            if len(members):
                new = members.mean(axis=0)
                moved = max(moved, numpy.abs(new - centres[index]).sum())
                centres[index] = new
        if moved < args.dbu / 10:
            break
    print(f"k-means: {args.clusters} centres, {len(anchors)} of them on anchors, over {len(points)} registers")

    # Pull the nearest centre toward the register farthest from any, until every register is within reach
    reach = args.reach * args.dbu
    moves = 0
    for moves in range(2000):
        distances = numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
        best = distances.min(axis=1)
        worst = int(best.argmax())
        if best[worst] <= reach:
            break
        index = len(anchors) + int(distances[worst, len(anchors):].argmin())
        step = (best[worst] - reach + args.dbu / 2) / best[worst]
        centres[index] += (points[worst] - centres[index]) * step
    distances = numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
    best = distances.min(axis=1)
    print(f"coverage: farthest register {best.max() / args.dbu:.1f} um from a centre after {moves} moves, "
          f"mean {best.mean() / args.dbu:.1f} um")

    # Put each centre on the register nearest to it, which keeps clusters out of macro halos and the channels
    # between slices, where no register stands
    sites = []
    for centre in centres:
        nearest = int(numpy.abs(points - centre).sum(axis=1).argmin())
        sites.append(points[nearest])
    sites = numpy.array(sites)
    best = numpy.abs(points[:, None, :] - sites[None, :, :]).sum(axis=2).min(axis=1)
    print(f"sites: farthest register {best.max() / args.dbu:.1f} um from a site, mean {best.mean() / args.dbu:.1f} um")
    with open(args.out, "w") as handle:
        for x, y in sites:
            handle.write(f"{int(round(x))}\t{int(round(y))}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
