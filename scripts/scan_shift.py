#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

import numpy as np

# Spare cells by name, which join no chain
SPARE = re.compile(r"^\\?spare_")

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = re.compile(r"^(asap7sc7p5t_.*|empty)\.v$")
MACRO_MODELS = os.path.join(ROOT, "tb/macros")
SIMULATE = os.path.join(ROOT, "tools/simulate.sh")
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(message, flush=True)
    sys.exit(1)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Netlist:
    """Module name, port widths and cell masters of a flat gate-level netlist."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"FAIL: no netlist {path}")
        self.path = path
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"^\s*module\s+(\S+)\s*\(", text, re.M)
        if len(modules) != 1:
            fail(f"FAIL: {path} holds {len(modules)} modules, where one flat module is expected")
        self.name = modules[0]
        self.widths = {}
        for _, msb, lsb, name in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
            self.widths[name] = int(msb) - int(lsb) + 1 if msb else 1
        self.masters = {}
        for master, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
            if master not in ("module", "input", "output", "wire", "assign"):
                self.masters.setdefault(master, []).append(instance)

    def count(self, pattern):
        return sum(len([name for name in names if not SPARE.match(name)])
                   for master, names in self.masters.items() if re.match(pattern, master))

    def spares(self, pattern):
        return sum(len([name for name in names if SPARE.match(name)])
                   for master, names in self.masters.items() if re.match(pattern, master))


def kit_modules():
    """Ports and directions of every kit cell model, by module name."""
    modules = {}
    for name in sorted(os.listdir(KIT_MODELS)):
        if not KIT_FILES.match(name):
            continue
        with open(os.path.join(KIT_MODELS, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?;(.*?)^endmodule", text, re.M | re.S):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[match.group(1)] = [(port, directions[port]) for port in ports]
    return modules


def write_cell_models(netlists, folder):
    """Kit model files, and a wrapper around the regular-Vt model for each other Vt in use."""
    modules = kit_modules()
    files = [os.path.join(KIT_MODELS, name) for name in sorted(os.listdir(KIT_MODELS))
             if KIT_FILES.match(name)]
    macros = {os.path.splitext(name)[0]: os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS)}
    netlist_names = {netlist.name for netlist in netlists}

    wrappers = []
    missing = []
    used = sorted({master for netlist in netlists for master in netlist.masters})
    for master in used:
        if master in modules or master in netlist_names:
            continue
        if master in macros:
            files.append(macros[master])
            continue
        match = CELL_SUFFIX.match(master)
        regular = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if regular not in modules:
            missing.append(master)
            continue
        ports = modules[regular]
        lines = [f"module {master} ({', '.join(port for port, _ in ports)});"]
        lines += [f"  {direction} {port};" for port, direction in ports]
        lines.append(f"  {regular} regular_vt ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    if missing:
        fail(f"FAIL: no simulation model for {len(missing)} cells, such as {', '.join(missing[:5])}")

    path = os.path.join(folder, "cells_other_vt.v")
    with open(path, "w") as handle:
        handle.write("// Other threshold voltages, on the regular-Vt models\n\n")
        handle.write("\n\n".join(wrappers) + "\n")
    return files + [path]


def stitch_lengths(flops, chains):
    """Chain lengths as the stitch shares the flops out in bands."""
    return [(chain + 1) * flops // chains - chain * flops // chains for chain in range(chains)]


def expected_chains(level, slice_level, config, slice_config):
    """Scan bit, expected length and route of every chain through the level."""
    settings = read_config(config)
    chains = int(settings["SCAN_CHAINS"])
    bits = [int(bit) for bit in settings["SCAN_PORT_BITS"].split()]
    flops = level.count(r"^SDF")
    if level.spares(r"^SDF"):
        print(f"{level.name}: {level.spares(r'^SDF')} spare flip-flops left out, in no chain")
    if flops == 0:
        fail(f"FAIL: {level.path} has no scan flops")
    lengths = stitch_lengths(flops, chains)
    print(f"{level.name}: {flops} scan flops in {chains} chains on scan_in bits {bits}")
    expected = {bit: (length, level.name) for bit, length in zip(bits, lengths)}

    if slice_level is not None:
        slice_settings = read_config(slice_config)
        slice_chains = int(slice_settings["SCAN_CHAINS"])
        slice_bits = [int(bit) for bit in slice_settings["SCAN_PORT_BITS"].split()]
        slice_flops = slice_level.count(r"^SDF")
        if slice_level.spares(r"^SDF"):
            print(f"{slice_level.name}: {slice_level.spares(r'^SDF')} spare flip-flops left out, in no chain")
        slice_lengths = stitch_lengths(slice_flops, slice_chains)
        instances = sorted(name.lstrip("\\") for name in level.masters.get(slice_level.name, []))
        print(f"{slice_level.name}: {slice_flops} scan flops in {slice_chains} chains, placed as {instances}")

        # Bits 4s to 4s+3 of the level run through slice s, in the order of the slice's own bits
        through = [bit for bit in range(level.widths["scan_in"]) if bit not in expected]
        if len(through) != len(instances) * slice_chains:
            fail(f"FAIL: {len(through)} scan bits for {len(instances)} slices of {slice_chains} chains")
        for index, bit in enumerate(through):
            instance = instances[index // slice_chains]
            chain = index % slice_chains
            expected[bit] = (slice_lengths[chain], f"{instance} scan_in[{slice_bits[chain]}]")

    if sorted(expected) != list(range(level.widths["scan_in"])):
        fail(f"FAIL: chains on bits {sorted(expected)}, but scan_in has {level.widths['scan_in']}")
    return expected


def make_pattern(width, longest, margin, seed):
    """A random stream on each bit, then its complement, then enough of it again to flush the longest chain."""
    generator = random.Random(seed)
    half = longest + margin
    stream = np.array([[generator.getrandbits(1) for _ in range(width)] for _ in range(half)], dtype=np.int8)
    return np.concatenate([stream, 1 - stream, stream[:longest + 2]])


def read_record(path, width, cycles):
    """Recorded scan_out as 0, 1, or -1 for X and Z, one row a cycle and bit 0 first."""
    if not os.path.isfile(path):
        fail(f"FAIL: the simulation wrote no record {path}")
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        fail(f"FAIL: the record holds {len(rows)} rows, where {cycles} of {width} bits were expected")
    values = {"0": 0, "1": 1}
    return np.array([[values.get(bit, -1) for bit in reversed(row)] for row in rows], dtype=np.int8)


def best_match(observed, driven):
    """Source bit, lag and polarity whose stream the observed bit carries best, by correlation."""
    cycles = len(observed)
    size = 1 << (2 * cycles - 1).bit_length()
    signed = np.where(observed < 0, 0.0, 2.0 * observed - 1.0)
    spectrum = np.fft.rfft(signed, size)
    best = (0.0, None, None, None)
    for source in range(driven.shape[1]):
        reference = np.fft.rfft(2.0 * driven[:, source] - 1.0, size)
        correlation = np.fft.irfft(spectrum * np.conj(reference), size)[:cycles]
        lag = int(np.argmax(np.abs(correlation)))
        # Scale by the overlap, so that a long lag with few cycles cannot win
        score = abs(correlation[lag]) / max(cycles - lag, 1)
        if score > best[0]:
            best = (score, source, lag, 1 if correlation[lag] < 0 else 0)
    return best


def judge_chain(bit, observed, driven, length):
    """Verdict on one chain, which must carry its own scan_in bit, exactly, after its length."""
    cycles = len(observed)
    known = np.nonzero(observed >= 0)[0]
    if len(known) == 0:
        return False, f"scan_out[{bit}] never leaves X"
    lag = length - 1
    window = observed[lag:]
    sent = driven[:cycles - lag, bit]
    for polarity in (0, 1):
        if np.array_equal(window, sent ^ polarity):
            return True, f"{length} flops, {'inverting' if polarity else 'true'}"

    # Describe the fault
    if len(np.unique(observed[known])) == 1 and known[0] <= lag:
        return False, f"stuck at {observed[known[0]]} from cycle {known[0]}"
    score, source, found_lag, polarity = best_match(observed, driven)
    if source is None or score < 0.9:
        unknown = int(np.count_nonzero(window < 0))
        return False, (f"carries no scan_in stream ({unknown} unknown cycles after {length} flops, "
                       f"best match {score:.2f})")
    found = found_lag + 1
    exact = np.array_equal(observed[found_lag:], driven[:cycles - found_lag, source] ^ polarity)
    parts = []
    if source != bit:
        parts.append(f"carries scan_in[{source}] (crossed chains)")
    if found != length:
        parts.append(f"{found} flops where {length} are expected")
    if not exact:
        parts.append(f"only {score:.0%} of cycles match")
    return False, ", ".join(parts) or "mismatch"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--config", required=True, help="the level's flow settings, with its chains")
    parser.add_argument("--slice-netlist", help="the hardened slice's netlist, for a level that places it")
    parser.add_argument("--slice-config", help="the slice's flow settings")
    parser.add_argument("--work", required=True, help="folder for the bench's files")
    parser.add_argument("--margin", type=int, default=64, help="cycles of pattern beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()
    if bool(args.slice_netlist) != bool(args.slice_config):
        parser.error("--slice-netlist and --slice-config go together")
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # Read the netlists and what each chain should be
    level = Netlist(args.netlist)
    slice_level = Netlist(args.slice_netlist) if args.slice_netlist else None
    if slice_level is not None and slice_level.name not in level.masters:
        fail(f"FAIL: {level.name} places no {slice_level.name}")
    expected = expected_chains(level, slice_level, args.config, args.slice_config)
    width = level.widths["scan_in"]
    longest = max(length for length, _ in expected.values())

    # Write the pattern and the file list
    driven = make_pattern(width, longest, args.margin, args.seed)
    cycles = len(driven)
    pattern_path = os.path.join(args.work, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for row in driven:
            handle.write("".join(str(value) for value in reversed(row)) + "\n")
    netlists = [level] + ([slice_level] if slice_level else [])
    models = write_cell_models(netlists, args.work)
    files_path = os.path.join(args.work, "files.f")
    with open(files_path, "w") as handle:
        handle.write(f"+define+SCAN_DUT={level.name}\n+define+SCAN_WIDTH={width}\n")
        for path in models + [netlist.path for netlist in netlists] + [os.path.join(ROOT, "tb/scan/scan_tb.sv")]:
            handle.write(path + "\n")

    # Shift
    record_path = os.path.join(args.work, "record.txt")
    log_path = os.path.join(args.work, "sim.log")
    if os.path.exists(record_path):
        os.remove(record_path)
    print(f"Shifting {cycles} cycles through {width} chains of {level.name} (longest {longest} flops)", flush=True)
    simulation_started = time.time()
    status = subprocess.call([SIMULATE, "--zero-delay", "--seed", str(args.seed), "--timeout", str(args.timeout),
                              files_path, "scan_tb", log_path, f"+pattern={pattern_path}",
                              f"+record={record_path}", f"+cycles={cycles}"])
    simulation_seconds = time.time() - simulation_started
    if status != 0:
        with open(log_path) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        fail(f"FAIL: the simulation ended with status {status} after {simulation_seconds:.0f} s (log {log_path})")
    print(f"Simulation took {simulation_seconds:.1f} s")

    # Judge every chain
    observed = read_record(record_path, width, cycles)
    failures = 0
    print(f"{'chain':>5}  {'route':<28} {'flops':>6}  result")
    for bit in range(width):
        length, route = expected[bit]
        passed, detail = judge_chain(bit, observed[:, bit], driven, length)
        failures += not passed
        print(f"{bit:>5}  {route:<28} {length:>6}  {'pass' if passed else 'FAIL'}: {detail}")

    elapsed = time.time() - started
    if failures:
        print(f"FAIL: {failures} of {width} chains of {level.name} are broken ({elapsed:.0f} s)")
        return 1
    print(f"PASS: all {width} chains of {level.name} shift a pattern and its complement ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
