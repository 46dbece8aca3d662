#!/usr/bin/env python3
"""Write the signal pins of a routed layout as a table: name, direction, layer, centre and size in um.

The 1,200 MHz grade's top places its pins from this table of release 1.1's routed top, so that every pin keeps
its shape and place. With --check, compare the table with a layout instead and fail on any difference.
"""
import argparse
import re
import sys

HEADER = ("# Signal pins of release 1.1's routed top, written by scripts/pin_table.py from its layout\n"
          "# (make pin-table). Do not edit: the 1,200 MHz grade's top places its pins from it.\n")
COLUMNS = "name,direction,layer,x_um,y_um,width_um,height_um"


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"FAIL: {path} gives no distance units")
    dbu = int(units.group(1))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no PINS section")
    rows = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or len(layers) != 1 or not placed:
            sys.exit(f"FAIL: pin {name} in {path} is not one placed shape on one layer: {entry[:200]}")
        layer, x0, y0, x1, y1 = layers[0]
        if placed.group(3) != "N":
            sys.exit(f"FAIL: pin {name} in {path} has orientation {placed.group(3)}, not N")
        x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
        cx = int(placed.group(1)) + (x0 + x1) / 2
        cy = int(placed.group(2)) + (y0 + y1) / 2
        rows.append((name, direction.group(1), layer, cx / dbu, cy / dbu, (x1 - x0) / dbu, (y1 - y0) / dbu))
    if len(rows) + section.group(2).count("+ SPECIAL") != int(section.group(1)):
        sys.exit(f"FAIL: {path} declares {section.group(1)} pins and {len(rows)} signal pins were read")
    return sorted(rows)


def format_rows(rows):
    return [f"{n},{d},{l},{x:.3f},{y:.3f},{w:.3f},{h:.3f}" for n, d, l, x, y, w, h in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="write the table here")
    parser.add_argument("--check", help="compare this table with the layout")
    args = parser.parse_args()
    lines = format_rows(read_def(args.def_file))
    if args.out:
        with open(args.out, "w") as out:
            out.write(HEADER + COLUMNS + "\n" + "\n".join(lines) + "\n")
        print(f"wrote {len(lines)} pins to {args.out}")
    if args.check:
        table = [l for l in open(args.check).read().splitlines() if l and not l.startswith("#")]
        if not table or table[0] != COLUMNS:
            sys.exit(f"FAIL: {args.check} has no column line {COLUMNS}")
        wanted, found = set(table[1:]), set(lines)
        for line in sorted(wanted - found)[:20]:
            print(f"in the table, not in the layout: {line}")
        for line in sorted(found - wanted)[:20]:
            print(f"in the layout, not in the table: {line}")
        if wanted != found:
            sys.exit(f"FAIL: {len(wanted ^ found)} pin rows differ between {args.check} and {args.def_file}")
        print(f"PASS: the {len(lines)} pins of {args.def_file} match {args.check}")


if __name__ == "__main__":
    main()
