#!/usr/bin/env python3
"""Print setup at the slow corner and hold at the fast corner of each group side by side."""
import csv
import sys


def read(path):
    with open(path) as f:
        return {(r["group"], r["kind"], r["check"]): r for r in csv.DictReader(f, delimiter="\t")}


slow, fast = read(sys.argv[1]), read(sys.argv[2])
keys = []
for group, kind, _ in list(slow) + list(fast):
    if (group, kind) not in keys:
        keys.append((group, kind))
if not keys:
    sys.exit("FAIL: no groups were read")
print(f"{'group':28} {'kind':9} {'setup SS':>9} {'hold FF':>8}  worst setup path")
for group, kind in keys:
    s = slow.get((group, kind, "setup"), {})
    h = fast.get((group, kind, "hold"), {})
    print(f"{group:28} {kind:9} {s.get('slack', '?'):>9} {h.get('slack', '?'):>8}  "
          f"{s.get('start', '?')} -> {s.get('end', '?')}")
