#!/usr/bin/env python3
"""Assemble a level's GDS with the layout of a hardened block merged into its placements."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's own GDS, with the block as an empty cell")
    parser.add_argument("--block", required=True, help="cell of the hardened block")
    parser.add_argument("--block-gds", required=True, help="the block's own GDS")
    parser.add_argument("--out", required=True, help="assembled GDS")
    args = parser.parse_args()

    print(f"reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.block)
    if cell is None or not cell.is_empty():
        print(f"FAIL: {args.gds} has no empty cell {args.block} to fill")
        return 1

    # Read the block so that it fills its empty cell, while cells of the same name that the level already
    # holds, such as the standard cells, keep their own layout rather than get a second copy of it
    print(f"merging {args.block_gds}")
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(args.block_gds, options)
    layout.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
