#!/usr/bin/env python3
"""Resolved constraints of one level."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODE_NAMES = {"func": "function mode", "shift": "scan shift mode"}

# SDC commands with literal values, and the commands that may name objects inside brackets
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group", "set_units", "set_hierarchy_separator",
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
                   "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


class Failure(Exception):
    pass


def log(message):
    print(message, flush=True)


def pairs(items, what):
    found = {}
    for item in items or ():
        name, separator, value = item.partition("=")
        if not separator or not value:
            raise Failure(f"{what} {item} is not NAME=VALUE")
        found[name] = value
    return found


def netlist_ports(path, module):
    """Port bits of one module of a netlist, with their direction."""
    bits = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, first, last, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if first is None:
                    bits[name] = direction
                    continue
                for bit in range(min(int(first), int(last)), max(int(first), int(last)) + 1):
                    bits[f"{name}[{bit}]"] = direction
    if not bits:
        raise Failure(f"{path} declares no ports of {module}")
    return bits


def commands(path):
    """Each command of an SDC file as (line number, text), with continued lines joined."""
    found = []
    pending = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            found.append((start, pending + line))
            pending = ""
    if pending:
        found.append((start, pending))
    return found


def check_literal(path):
    """Fail unless every command is an SDC command with literal values, and nothing calls the helper."""
    problems = []
    lines = commands(path)
    if not lines:
        raise Failure(f"{path} holds no command")
    with open(path) as handle:
        text = handle.read()
    for word in ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "sdc.tcl"):
        if word in text:
            problems.append(f"names the sign-off helper ({word})")
    for number, line in lines:
        words = line.split()
        if words[0] not in SDC_COMMANDS:
            problems.append(f"line {number}: {words[0]} is no SDC command")
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare:
            problems.append(f"line {number}: reads a Tcl variable")
        if ";" in bare:
            problems.append(f"line {number}: holds more than one command")
        for called in re.findall(r"\[\s*(\S+)", bare):
            if called not in OBJECT_COMMANDS:
                problems.append(f"line {number}: calls {called}")
    if problems:
        raise Failure(f"{path} is not plain SDC:\n  " + "\n  ".join(problems[:12]))
    return len(lines)


def port_delays(path):
    """The ports that each of set_input_delay and set_output_delay reaches, by side (min, max) and edge."""
    delays = {}
    for number, line in commands(path):
        words = line.split(None, 1)
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        kind = words[0][4:-6]
        rest = re.sub(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\s*\]", " ", words[1])
        flags = rest.split()
        sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
        ports = []
        for braced, bare in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\s*\]", rest):
            ports += (braced or bare).split()
        if not ports:
            raise Failure(f"{path}:{number}: a {kind} delay on no port")
        for port in ports:
            for side in sides:
                for edge in edges:
                    delays.setdefault(port, set()).add((kind, side, edge))
    return delays


def check_ports(path, ports, clocks):
    """Fail unless every port but the clocks has its input or output delay, min and max on both edges."""
    delays = port_delays(path)
    problems = []
    for port, direction in sorted(ports.items()):
        if port in clocks:
            continue
        kinds = {"input": ["input"], "output": ["output"], "inout": ["input", "output"]}[direction]
        for kind in kinds:
            missing = [f"{side} {edge}" for side in ("min", "max") for edge in ("rise", "fall")
                       if (kind, side, edge) not in delays.get(port, set())]
            if missing:
                problems.append(f"{port} ({direction}) has no {kind} delay for {', '.join(missing)}")
    unknown = sorted(set(delays) - set(ports))
    if unknown:
        problems.append(f"delays on ports that the netlist lacks: {unknown[:6]}")
    if problems:
        raise Failure(f"{path} leaves ports without their delay:\n  " + "\n  ".join(problems[:12]))
    return sum(1 for port in ports if port not in clocks)


def read_slacks(path):
    worst = {}
    ports = {}
    clocks = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst":
                    worst[fields[1]] = fields[2]
                elif fields[0] == "port":
                    ports[fields[1]] = (fields[2], fields[3], fields[4])
                elif fields[0] == "clock":
                    clocks[fields[1]] = fields[2]
    except OSError as error:
        raise Failure(f"can't read the slacks: {error}")
    if set(worst) != {"setup", "hold"} or not ports or not clocks:
        raise Failure(f"{path} gives no worst setup and hold slack, no port or no clock")
    return worst, ports, clocks


def differ(first, second, tolerance):
    if first == "inf" or second == "inf":
        return first != second
    return abs(float(first) - float(second)) > tolerance


def compare(original, resolved, tolerance):
    """Fail unless the worst slacks, and the worst slack at every port, agree within the tolerance."""
    problems = []
    for check in ("setup", "hold"):
        if differ(original[0][check], resolved[0][check], tolerance):
            problems.append(f"worst {check} slack {resolved[0][check]} ps, where the original gives "
                            f"{original[0][check]} ps")
    if set(original[1]) != set(resolved[1]):
        problems.append(f"other ports: {sorted(set(original[1]) ^ set(resolved[1]))[:6]}")
    for port in sorted(set(original[1]) & set(resolved[1])):
        for index, check in ((1, "setup"), (2, "hold")):
            if differ(original[1][port][index], resolved[1][port][index], tolerance):
                problems.append(f"{port}: {check} slack {resolved[1][port][index]} ps, where the original gives "
                                f"{original[1][port][index]} ps")
    if original[2] != resolved[2]:
        problems.append(f"clocks {resolved[2]}, where the original has {original[2]}")
    if problems:
        raise Failure(f"the slacks differ by more than {tolerance} ps:\n  " + "\n  ".join(problems[:12]))


def run_session(args, environment, log_path):
    command = [args.pnr, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), args.script]
    try:
        with open(log_path, "w") as handle:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT)
    except OSError as error:
        raise Failure(f"can't run {args.pnr}: {error}")
    if status.returncode != 0:
        with open(log_path) as handle:
            tail = handle.readlines()[-12:]
        raise Failure(f"the session ended with status {status.returncode} (log {log_path}):\n" + "".join(tail))


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def reference_pin(path):
    with open(path) as handle:
        pins = {braced or bare for braced, bare in
                re.findall(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\]\s]+))\s*\]", handle.read())}
    if len(pins) > 1:
        raise Failure(f"{path} counts its port delays from {len(pins)} registers, where the helper picks one")
    return pins.pop() if pins else ""


def title(level, mode, corner, source):
    name = level.split("_")[1] if "_" in level else level
    return (f"# Billow-RFC {name}, {MODE_NAMES.get(mode, mode)} at {corner}: {os.path.basename(source)} with its "
            f"port budgets resolved\n")


def resolve(args, mode, corner, sdc, libs, ports, given=None):
    """Write one corner's resolved file, or take the given one, and check it against the original."""
    name = f"{args.level}.{mode}.{corner}"
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    environment = {
        "RESOLVE_LIBS": libs, "RESOLVE_DB": args.db, "RESOLVE_SPEF": args.spef_of[corner],
        "SIGNOFF_MODE": mode, "SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": ROLES[corner],
    }

    # Read the original as sign-off does and write what the timer holds
    written = os.path.join(work, "written.sdc")
    original_slacks = os.path.join(work, "original.tsv")
    for path in (written, original_slacks):
        if os.path.exists(path):
            os.remove(path)
    run_session(args, {**environment, "RESOLVE_SDC": sdc, "RESOLVE_OUT": written,
                       "RESOLVE_SLACKS": original_slacks}, os.path.join(work, "original.log"))
    original = read_slacks(original_slacks)
    if given is None:
        if not os.path.isfile(written) or os.path.getsize(written) == 0:
            raise Failure(f"the timer wrote no constraints for {name}")
        resolved_path = os.path.join(args.out, f"{name}.sdc")
        with open(resolved_path, "w") as out, open(written) as body:
            out.write(title(args.level, mode, corner, sdc))
            shutil.copyfileobj(body, out)
    else:
        resolved_path = given

    # Check the text, the ports and the slacks of a fresh session that reads the resolved file alone
    count = check_literal(resolved_path)
    clocks = set(original[2])
    checked = check_ports(resolved_path, ports, clocks)
    resolved_slacks = os.path.join(work, "resolved.tsv")
    if os.path.exists(resolved_slacks):
        os.remove(resolved_slacks)
    run_session(args, {**environment, "RESOLVE_SDC": resolved_path, "RESOLVE_SLACKS": resolved_slacks},
                os.path.join(work, "resolved.log"))
    resolved = read_slacks(resolved_slacks)
    compare(original, resolved, args.tolerance)
    log(f"== {name}: {count} commands, {checked} ports with their delays, setup {original[0]['setup']} / "
        f"{resolved[0]['setup']} ps, hold {original[0]['hold']} / {resolved[0]['hold']} ps (original / resolved)")
    return {"file": os.path.basename(resolved_path), "level": args.level, "mode": mode, "corner": corner,
            "role": ROLES[corner], "source": os.path.basename(sdc), "reference": reference_pin(resolved_path),
            "setup_original": original[0]["setup"], "setup_resolved": resolved[0]["setup"],
            "hold_original": original[0]["hold"], "hold_resolved": resolved[0]["hold"], "ports": checked,
            "sha256": sha256(resolved_path)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool, which takes OpenROAD's command line")
    parser.add_argument("--script", required=True, help="the session script, scripts/resolved_sdc.tcl")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--level", required=True, help="module of the level, which names the files")
    parser.add_argument("--db", required=True, help="routed database of the level")
    parser.add_argument("--spef", action="append", required=True, metavar="[CORNER=]SPEF",
                        help="parasitics of the level, one file for every corner or one for each")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level, for its ports")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC", help="constraints of a mode")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=LIBS",
                        help="the corner's libraries, separated by spaces")
    parser.add_argument("--out", required=True, help="folder for the resolved files")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and slacks")
    parser.add_argument("--summary", help="table of the files written and their slacks")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--check", metavar="MODE.CORNER=SDC",
                        help="check this resolved file instead of writing one")
    args = parser.parse_args()

    rows = []
    failures = []
    try:
        sdcs = pairs(args.sdc, "--sdc")
        corners = pairs(args.libs, "--libs")
        for corner in corners:
            if corner not in ROLES:
                raise Failure(f"corner {corner} has no sign-off role; name one of {', '.join(ROLES)}")
        if all("=" in entry for entry in args.spef):
            args.spef_of = pairs(args.spef, "--spef")
            missing = [corner for corner in corners if corner not in args.spef_of]
            if missing:
                raise Failure(f"no parasitics for corner {', '.join(missing)}")
        elif len(args.spef) == 1:
            args.spef_of = {corner: args.spef[0] for corner in corners}
        else:
            raise Failure("give one --spef for every corner, or CORNER=SPEF for each")
        for path in [args.db, *args.spef_of.values(), args.netlist, args.script, *sdcs.values()]:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Failure(f"{path} is missing or empty")
        ports = netlist_ports(args.netlist, args.level)
        log(f"== {args.level}: {len(ports)} ports in {args.netlist}")
        os.makedirs(args.out, exist_ok=True)
        os.makedirs(args.work, exist_ok=True)
        jobs = [(mode, corner, None) for mode in sdcs for corner in corners]
        if args.check:
            key, _, given = args.check.partition("=")
            mode, _, corner = key.partition(".")
            if mode not in sdcs or corner not in corners or not os.path.isfile(given):
                raise Failure(f"--check {args.check} names no mode, corner and file that were given")
            jobs = [(mode, corner, given)]
        for mode, corner, given in jobs:
            try:
                rows.append(resolve(args, mode, corner, sdcs[mode], corners[corner], ports, given))
            except Failure as failure:
                failures.append(f"{args.level}.{mode}.{corner}: {failure}")
                log(f"FAIL: {args.level}.{mode}.{corner}: {failure}")
    except Failure as failure:
        failures.append(str(failure))
        log(f"FAIL: {failure}")

    if args.summary and rows and not failures:
        with open(args.summary, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t")
            writer.writeheader()
            writer.writerows(rows)
        log(f"== {len(rows)} resolved files of {args.level} listed in {args.summary}")
    if failures:
        log(f"FAIL: {len(failures)} of the resolved files of {args.level} failed their checks")
        return 1
    log(f"PASS: {len(rows)} resolved files of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
