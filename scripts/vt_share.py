#!/usr/bin/env python3
"""Threshold-voltage share of both levels."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*|billow_slice)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_cells(path, module):
    """Cells of one module by threshold voltage, and its macros by name."""
    cells = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    current = None
    seen = set()
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
            if header:
                current = header.group(1)
                seen.add(current)
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            if current != module:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            kind = CELL.search(cell)
            if PHYSICAL.match(cell):
                continue
            if kind:
                cells[NAMES[kind.group(1)]] += 1
            elif MACRO.match(cell):
                macros[cell] += 1
            else:
                unknown[cell] += 1
    if module not in seen:
        raise SystemExit(f"FAIL: {path} has no module {module}")
    if unknown:
        raise SystemExit(f"FAIL: {path} has cells of no known library: {', '.join(sorted(unknown))}")
    if not cells:
        raise SystemExit(f"FAIL: {path} has no standard cell in {module}")
    return cells, macros, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist of billow_top")
    parser.add_argument("--slice", required=True, help="final netlist of billow_slice")
    parser.add_argument("--copies", type=int, required=True, help="slices placed at the top")
    parser.add_argument("--max-share", type=float, required=True, help="largest SLVT share of the cells (%%)")
    parser.add_argument("--report")
    args = parser.parse_args()

    print(f"== threshold voltages of {args.top} and {args.slice}")
    top, top_macros, top_modules = count_cells(args.top, "billow_top")
    slice_cells, _, _ = count_cells(args.slice, "billow_slice")

    # The slice must be a block of the top, placed as often as planned
    if "billow_slice" in top_modules:
        raise SystemExit(f"FAIL: {args.top} defines billow_slice itself, which would be counted twice")
    if top_macros["billow_slice"] != args.copies:
        raise SystemExit(f"FAIL: {args.top} places {top_macros['billow_slice']} slices, not {args.copies}")

    placed = collections.Counter(top)
    for name, count in slice_cells.items():
        placed[name] += args.copies * count
    levels = top + slice_cells

    lines = [f"{'cells':<22}{'total':>9}" + "".join(f"{NAMES[key]:>9}" for key in ("R", "L", "SL", "SRAM"))
             + f"{'SLVT %':>9}"]
    failed = []
    for label, counts, judged in (("billow_slice", slice_cells, False), ("billow_top", top, False),
                                  ("both levels", levels, True), (f"as placed ({args.copies} slices)", placed, True)):
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        lines.append(f"{label:<22}{total:>9}" + "".join(f"{counts[NAMES[key]]:>9}" for key in ("R", "L", "SL", "SRAM"))
                     + f"{share:>9.2f}")
        if judged and share > args.max_share:
            failed.append(f"SLVT is {share:.2f}% of the cells of {label}, over {args.max_share:.0f}%")
    lines.append("")
    lines += [f"FAIL: {text}" for text in failed] or [f"PASS: SLVT within {args.max_share:.0f}% of the cells"]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
