#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

from scan_shift import KIT_MODELS, ROOT, SIMULATE, Netlist, fail, write_cell_models

BENCHES = {
    "billow_slice": ("slice_xcheck_tb", "tb/xcheck/slice_xcheck_tb.sv"),
    "billow_top": ("top_xcheck_tb", "tb/xcheck/top_xcheck_tb.sv"),
}
REPORT_LINES = re.compile(r"^(reset:|cycle \d+:|transfers:|fabric:|fields X|XCHECK|ERROR|FATAL|.*error:|.*Error)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--design", help="the level's design description, for its RTL files")
    parser.add_argument("--swap", action="append", default=[],
                        help="an RTL file to take in place of the design's file of the same name")
    parser.add_argument("--netlist", nargs="*", help="gate-level netlists in place of the RTL, the level's first")
    parser.add_argument("--work", required=True, help="folder for the bench's files")
    parser.add_argument("--sources", default=ROOT, help="root of the package and the bench (a release's copy)")
    parser.add_argument("--strict", action="store_true",
                        help="hold sideband fields (sof, last, id, len, write, stat_ref) known without their valid")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    bench_top, bench = BENCHES[args.level]

    # Gather the design, its memories and clock gate cell, and the bench
    if args.netlist:
        netlists = [Netlist(path) for path in args.netlist]
        if netlists[0].name != args.level:
            fail(f"FAIL: {args.netlist[0]} holds {netlists[0].name}, not {args.level}")
        sources = write_cell_models(netlists, args.work) + [netlist.path for netlist in netlists]
        sources.insert(0, os.path.join(args.sources, "rtl/billow_pkg.sv"))
        kind = "netlist"
    else:
        with open(args.design or os.path.join(ROOT, "designs", f"{args.level}.json")) as handle:
            sources = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
        for swap in args.swap:
            names = [os.path.basename(path) for path in sources]
            if os.path.basename(swap) not in names:
                fail(f"FAIL: the design has no file {os.path.basename(swap)} to swap")
            sources[names.index(os.path.basename(swap))] = os.path.abspath(swap)
            print(f"Taking {swap} in place of the design's {os.path.basename(swap)}")
        memories = sorted(os.path.join(ROOT, "tb/macros", name) for name in os.listdir(os.path.join(ROOT, "tb/macros")))
        sources += memories + [os.path.join(KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
        kind = "RTL"
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail(f"FAIL: missing sources {missing[:3]}")
    files_path = os.path.join(args.work, "files.f")
    with open(files_path, "w") as handle:
        handle.write("\n".join(sources + [os.path.join(args.sources, bench)]) + "\n")

    # Simulate from all-X
    log_path = os.path.join(args.work, "sim.log")
    print(f"Simulating the {kind} of {args.level} from all-X registers and memories", flush=True)
    simulation_started = time.time()
    status = subprocess.call([SIMULATE, "--zero-delay", "--seed", str(args.seed), "--timeout", str(args.timeout),
                              files_path, bench_top, log_path] + (["+strict"] if args.strict else []))
    simulation_seconds = time.time() - simulation_started

    # Report the bench's findings
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    repeats = {}
    for line in lines:
        line = line.strip()
        if REPORT_LINES.match(line):
            repeats[line] = repeats.get(line, 0) + 1
            if repeats[line] == 1:
                print("  " + line)
    for line, count in repeats.items():
        if count > 1:
            print(f"  ({count} times: {line})")
    passed = status == 0 and any(line.strip() == "XCHECK PASS" for line in lines)
    elapsed = time.time() - started
    if not passed:
        if not any(line.startswith("XCHECK") for line in lines):
            sys.stdout.write("\n".join(lines[-15:]) + "\n")
        print(f"FAIL: reset X check of the {kind} of {args.level} (status {status}, "
              f"{simulation_seconds:.0f} s simulated, {elapsed:.0f} s in all, log {log_path})")
        return 1
    print(f"PASS: reset X check of the {kind} of {args.level} ({simulation_seconds:.0f} s simulated, "
          f"{elapsed:.0f} s in all)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
