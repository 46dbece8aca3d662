#!/usr/bin/env python3
"""Check of an assembled GDS: the block's layout stands in each of its placements."""

import argparse
import sys

import klayout.db as kdb


def shape_count(layout, cell):
    """Shapes in a cell and everything below it."""
    total = 0
    for index in cell.called_cells() + [cell.cell_index()]:
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            total += child.shapes(layer).size()
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="assembled GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--block", required=True, help="cell of the hardened block")
    parser.add_argument("--copies", type=int, required=True, help="placements of the block in the top")
    parser.add_argument("--block-gds", required=True, help="the block's own GDS")
    args = parser.parse_args()

    failures = []
    print(f"checking {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    if top is None:
        failures.append(f"no top cell {args.top}")
    if block is None:
        failures.append(f"no cell {args.block}")

    if top is not None and block is not None:
        placements = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
        copies = sum(instance.size() for instance in placements)
        print(f"{args.block}: {copies} placements in {args.top}")
        if copies != args.copies:
            failures.append(f"{args.block} is placed {copies} times, not {args.copies}")

        own = kdb.Layout()
        own.read(args.block_gds)
        own_block = own.cell(args.block)
        if own_block is None:
            failures.append(f"{args.block_gds} has no cell {args.block}")
        else:
            expected = shape_count(own, own_block)
            found = shape_count(layout, block)
            print(f"{args.block}: {found} shapes, {expected} in its own GDS")
            if found == 0 or found != expected:
                failures.append(f"{args.block} holds {found} shapes, its own GDS {expected}")
            if block.bbox() != own_block.bbox():
                failures.append(f"{args.block} spans {block.bbox()}, its own GDS {own_block.bbox()}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("assembly: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
