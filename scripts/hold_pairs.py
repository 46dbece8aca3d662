#!/usr/bin/env python3
"""Hold buffers by clock divide and skew"""

import argparse
import collections
import math
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402
from power_breakdown import fail, progress, need_file, base_cell  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
STANDARD_CELLS = re.compile(r"^asap7sc7p5t_")
PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
NAMED_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([a-z][a-z ]+?)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
GATE_SIDES = ("none", "launch", "capture", "both")
CORNER_ROLES = {"FF": "fast", "TT": "typical", "SS": "slow"}


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_libraries(paths):
    cells = {}
    for path in paths:
        need_file(path)
        if STANDARD_CELLS.match(os.path.basename(path)):
            breakdown.read_cell_library(path, cells)
        else:
            breakdown.read_macro_library(path, cells)
    return cells


class Level:
    """A routed level with its hold buffers classed as the power breakdown classes them."""

    def __init__(self, netlist, cells, def_path, clock):
        self.netlist = netlist
        self.cells = cells
        self.def_path = def_path
        self.clock = clock
        if def_path:
            progress(f"reading the components of {def_path}")
            self.def_components = breakdown.read_def_components(def_path)
        self.kind = {}
        for name, cell in netlist.cells.items():
            library = cells[cell]
            if library.get("macro"):
                self.kind[name] = "memories" if library.get("memory") else "hardened blocks"
            elif breakdown.REGISTER.match(base_cell(cell)):
                self.kind[name] = "registers"
        self.through = {name for name, cell in netlist.cells.items() if breakdown.BUFFER.match(base_cell(cell))}

    def hold_classes(self):
        return breakdown.Run.hold_classes(self)

    def output_pin(self, name):
        pins = [pin for pin, net in self.netlist.pins[name].items()
                if self.cells[self.netlist.cells[name]]["pins"].get(pin) == "output"]
        if len(pins) != 1:
            fail(f"the clock tree instance {name} has {len(pins)} outputs")
        return f"{name}/{pins[0]}"

    def trace_tree(self):
        """Parent stage of every clock buffer and gate, and the last stage in front of every clock sink pin."""
        netlist = self.netlist
        if netlist.ports.get(self.clock) != "input":
            fail(f"{netlist.path} has no input port {self.clock}")
        self.parent = {}
        self.sinks = {}
        queue = [(netlist.canonical(self.clock), None)]
        while queue:
            net, stage = queue.pop()
            for name, pin in netlist.loads[net]:
                if name is None:
                    continue
                cell = base_cell(netlist.cells[name])
                if breakdown.BUFFER.match(cell) or (breakdown.GATE.match(cell) and pin == "CLK"):
                    if name not in self.parent:
                        self.parent[name] = stage
                        queue.extend((output, name) for output in netlist.outputs[name])
                else:
                    self.sinks[f"{name}/{pin}"] = stage
        self.gates = {name for name in self.parent if breakdown.GATE.match(base_cell(netlist.cells[name]))}

    def stages(self, pin):
        """Clock buffers and gates from the port down to a sink pin."""
        path = []
        stage = self.sinks[pin]
        while stage is not None:
            path.append(stage)
            stage = self.parent[stage]
        return path[::-1]

    def trace_data(self, hold):
        """Sinks and drivers of a hold buffer through buffers and inverters."""
        netlist = self.netlist
        sinks = []
        queue = list(netlist.outputs[hold])
        seen = {hold}
        while queue:
            net = queue.pop()
            for name, _ in netlist.loads[net]:
                if name is not None and name in self.through:
                    if name not in seen:
                        seen.add(name)
                        queue.extend(netlist.outputs[name])
                else:
                    sinks.append(name)
        drivers = []
        queue = [net for net in netlist.pins[hold].values() if net not in netlist.outputs[hold]]
        while queue:
            net = queue.pop()
            name = netlist.driver.get(net, (None, None))[0]
            if name is not None and name in self.through and name not in seen:
                seen.add(name)
                queue.extend(other for other in netlist.pins[name].values() if other not in netlist.outputs[name])
            elif name not in seen:
                drivers.append(name)
        return sinks, drivers


def run_session(args, level, request_path, out_path, log_path):
    env = dict(os.environ, HOLD_DESIGN=level.netlist.module, HOLD_CORNER=args.corner,
               HOLD_ROLE=CORNER_ROLES[args.corner], HOLD_NETLIST=os.path.abspath(args.netlist),
               HOLD_SPEF=os.path.abspath(args.spef), HOLD_SDC=os.path.abspath(args.sdc),
               HOLD_LIBS=" ".join(os.path.abspath(path) for path in args.lib),
               HOLD_REQUEST=request_path, HOLD_OUT=out_path)
    if args.lef:
        env["HOLD_LEFS"] = " ".join(os.path.abspath(path) for path in args.lef)
    command = [args.timer, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
               os.path.join(ROOT, "scripts", "hold_pairs.tcl")]
    progress(f"timing session: {' '.join(command)} > {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("== ", "constrained", "request:", "reported")):
            progress(f"session: {line}")
    if result.returncode != 0 or not os.path.isfile(out_path):
        print("\n".join(lines[-20:]), file=sys.stderr)
        fail(f"the timing session ended with code {result.returncode} (log {log_path})")


def read_session(path):
    arrivals = {}
    reports = {}
    missing = []
    with open(path) as handle:
        current = None
        for line in handle:
            line = line.rstrip("\n")
            if current is not None:
                if line == "== end":
                    current = None
                else:
                    reports[name].append(line)
            elif line.startswith("== hold "):
                name = line[len("== hold "):]
                reports[name] = []
                current = name
            elif line.startswith("arrival\t"):
                _, pin, early, late = line.split("\t")
                try:
                    arrivals[pin] = (float(early), float(late))
                except ValueError:
                    fail(f"{path}: the arrival of {pin} is '{early}' and '{late}', which are not numbers")
            elif line.startswith("missing\t"):
                missing.append(line.split("\t")[1])
            elif line.strip():
                fail(f"{path}: cannot read the line '{line}'")
    if current is not None:
        fail(f"{path}: the report of {current} is cut off")
    if missing:
        fail(f"the timing session found no {len(missing)} requested pins, such as {missing[0]}")
    return arrivals, reports


def parse_report(name, lines):
    """Launch and capture pins, clock stages, arrivals and slack of one minimum-delay path report."""
    text = "\n".join(lines)
    if "No paths found" in text:
        return None
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = next((SLACK_LINE.match(line) for line in lines if SLACK_LINE.match(line)), None)
    if not start or not end or not slack:
        fail(f"the hold path through {name} has no startpoint, endpoint or slack:\n{text[:600]}")
    path = {"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
            "from_port": bool(re.search(r"^Startpoint: \S+\s*\(input port", text, re.M)),
            "to_port": bool(re.search(r"^Endpoint: \S+\s*\(output port", text, re.M))}
    sections = [[], []]
    section = 0
    for line in lines:
        if "data arrival time" in line:
            section = 1
            continue
        if "data required time" in line:
            break
        pin = PIN_LINE.match(line)
        if pin:
            sections[section].append(("pin", float(pin.group(1)), float(pin.group(2)), pin.group(3)))
            continue
        named = NAMED_LINE.match(line)
        if named:
            sections[section].append(("named", float(named.group(1)), float(named.group(2)), named.group(3)))
    launch, capture = sections
    pins = [row for row in launch if row[0] == "pin"]
    first = next((index for index, row in enumerate(pins) if instance_of(row[3]) == path["start"]), None)
    if first is None:
        path["launch_pin"] = None
        path["launch_stages"] = []
    else:
        path["launch_pin"] = pins[first][3]
        path["launch_early"] = pins[first][2]
        path["launch_stages"] = [instance_of(row[3]) for row in pins[:first] if instance_of(row[3])]
    data = pins[first + 1:] if first is not None else pins
    path["hold_delay"] = sum(row[1] for row in data if breakdown.HOLD_NAME.match(instance_of(row[3]) or ""))
    pins = [row for row in capture if row[0] == "pin"]
    named = {row[3]: row[1] for row in capture if row[0] == "named"}
    if not pins or instance_of(pins[-1][3]) != path["end"]:
        path["capture_pin"] = None
        path["capture_stages"] = []
    else:
        path["capture_pin"] = pins[-1][3]
        path["capture_late"] = pins[-1][2]
        path["capture_stages"] = [instance_of(row[3]) for row in pins[:-1] if instance_of(row[3])]
    path["crpr"] = named.get("clock reconvergence pessimism", 0.0)
    path["hold_time"] = named.get("library hold time")
    return path


def unit_of(name, module):
    return name.split(".", 1)[0] if "." in name else f"{module} (own)"


def bank_of(name, kind):
    return breakdown.BANK.match(name).group(1) if kind == "registers" else name


def skew_bin(value, width):
    low = math.floor(value / width) * width
    return (low, low + width)


def bin_label(bounds):
    return f"{bounds[0]:+.0f} to {bounds[1]:+.0f}"


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else float("nan")


def rst_text(cell):
    cell = re.sub(r"([\\*`|])", r"\\\1", cell)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", cell)


def top(counter, shown=3):
    return ", ".join(f"{name} {count}" for name, count in counter.most_common(shown))


class Table:
    def __init__(self, title, header):
        self.title, self.header, self.rows = title, header, []

    def add(self, *row):
        self.rows.append([str(cell) for cell in row])

    def text(self):
        widths = [max(len(row[column]) for row in [self.header] + self.rows) for column in range(len(self.header))]
        lines = [self.title]
        for row in [self.header] + self.rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        return "\n".join(lines) + "\n"

    def rst(self):
        lines = [f".. list-table:: {self.title}", "   :header-rows: 1", ""]
        for row in [self.header] + self.rows:
            lines.append(f"   * - {rst_text(row[0])}")
            lines.extend(f"     - {rst_text(cell)}" if cell else "     -" for cell in row[1:])
        return "\n".join(lines) + "\n"


def summarize(buffers, key, title, label):
    groups = collections.defaultdict(list)
    for buffer in buffers:
        groups[key(buffer)].append(buffer)
    table = Table(title, [label, "buffers", "pairs", "divide arrival (ps)", "nominal skew (ps)",
                          "OCV charge (ps)", "slack (ps)", "slack without hold cells (ps)"])
    for value in sorted(groups):
        members = groups[value]
        table.add(value if not isinstance(value, tuple) else bin_label(value), len(members),
                  len({(buffer["launch"], buffer["capture"]) for buffer in members}),
                  f"{mean(buffer['divide_arrival'] for buffer in members):.1f}",
                  f"{mean(buffer['skew'] for buffer in members):+.1f}",
                  f"{mean(buffer['ocv'] for buffer in members):.1f}",
                  f"{mean(buffer['slack'] for buffer in members):.1f}",
                  f"{mean(buffer['slack_without'] for buffer in members):+.1f}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to check the hold buffers against")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the level")
    parser.add_argument("--sdc", required=True, help="function-mode constraints of the level")
    parser.add_argument("--lib", nargs="+", required=True, help="views of every cell, macro and block at the corner")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views, for a timer that links from LEF")
    parser.add_argument("--corner", choices=sorted(CORNER_ROLES), default="FF",
                        help="corner of the views, for the constraints (default FF)")
    parser.add_argument("--clock", default="clk", help="clock port (default clk)")
    parser.add_argument("--timer", default=os.environ.get("PNR_EXE", "openroad"),
                        help="timer that runs scripts/hold_pairs.tcl (default $PNR_EXE, else openroad)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the session's request, report and log")
    parser.add_argument("--reuse", action="store_true", help="read the session's report from --work if it is there")
    parser.add_argument("--skew-bin", type=float, default=10.0, help="width of the skew bins (ps, default 10)")
    parser.add_argument("--groups", type=int, default=10, help="largest groups printed (default 10)")
    parser.add_argument("--rst", help="write every group, with its units and banks, to this file")
    args = parser.parse_args()
    if not 1 <= args.threads <= 4:
        fail("--threads takes 1 to 4")

    # Read the views and the netlist
    progress(f"reading {len(args.lib)} libraries")
    cells = read_libraries(args.lib)
    progress(f"reading the netlist {args.netlist}")
    netlist = breakdown.Netlist(args.netlist, cells)
    level = Level(netlist, cells, args.def_path, args.clock)
    module = netlist.module
    progress(f"{module}: {len(netlist.instances):,} instances")

    # Class the hold buffers by path
    classes = level.hold_classes()
    counts = collections.Counter(classes.values())
    class_table = Table(f"Hold buffers of {module} by path", ["path", "hold buffers"])
    for kind in breakdown.HOLD_CLASSES:
        class_table.add(kind, f"{counts[kind]:,}")
    class_table.add("all", f"{len(classes):,}")
    print(class_table.text())
    internal = sorted(name for name, kind in classes.items() if kind == "internal")
    if not internal:
        fail(f"{module} has no internal hold buffer")

    # Trace the clock tree
    level.trace_tree()
    progress(f"{module}: clock tree of {len(level.parent)} stages ({len(level.gates)} gates) "
             f"in front of {len(level.sinks)} sink pins")

    # Time the worst hold path through every internal buffer
    os.makedirs(args.work, exist_ok=True)
    stem = os.path.abspath(os.path.join(args.work, f"{module}_{args.corner}"))
    request_path, out_path, log_path = f"{stem}.request", f"{stem}.paths", f"{stem}.log"
    request = [f"pin {level.output_pin(name)}" for name in sorted(level.parent)]
    request += [f"pin {pin}" for pin in sorted(level.sinks)]
    request += [f"hold {name}" for name in internal]
    request = "\n".join(request) + "\n"
    unchanged = os.path.isfile(request_path) and open(request_path).read() == request
    if args.reuse and unchanged and os.path.isfile(out_path):
        progress(f"reusing {out_path}")
    else:
        with open(request_path, "w") as handle:
            handle.write(request)
        if os.path.exists(out_path):
            os.remove(out_path)
        run_session(args, level, request_path, out_path, log_path)
    arrivals, reports = read_session(out_path)
    if set(reports) != set(internal):
        fail(f"{out_path} reports {len(reports)} hold paths for {len(internal)} internal hold buffers")

    def nominal(pin):
        early, late = arrivals[pin]
        return (early + late) / 2

    # Split the internal class by the ends of each buffer's worst hold path
    buffers = []
    ported = []
    structural = collections.Counter()
    for name in internal:
        path = parse_report(name, reports[name])
        if path is None:
            ported.append({"name": name, "path": "on no timed hold path", "port": "", "unit": ""})
            continue
        if path["from_port"] or path["to_port"]:
            port, register = (path["start"], path["end"]) if path["from_port"] else (path["end"], path["start"])
            kind = "input port to " if path["from_port"] else "register to "
            kind += "output port" if path["to_port"] else "register"
            ported.append({"name": name, "path": kind, "port": re.sub(r"\[\d+\]$", "", port),
                           "unit": unit_of(register, module) if not (path["from_port"] and path["to_port"]) else "",
                           "slack": path["slack"], "slack_without": path["slack"] - path["hold_delay"]})
            continue
        if path["launch_pin"] is None or path["capture_pin"] is None:
            fail(f"the hold path through {name} from {path['start']} to {path['end']} shows no clock pin at one end")

        # Find where the launch and capture clock paths divide
        for side in ("launch", "capture"):
            pin = path[f"{side}_pin"]
            if pin not in level.sinks:
                fail(f"{pin}, the {side} pin of the path through {name}, is no sink of the clock tree")
            if level.stages(pin) != path[f"{side}_stages"]:
                fail(f"the {side} clock path of {pin} in the timing report differs from the netlist's tree: "
                     f"{path[side + '_stages']} against {level.stages(pin)}")
        launch_stages = level.stages(path["launch_pin"])
        capture_stages = level.stages(path["capture_pin"])
        depth = 0
        while depth < min(len(launch_stages), len(capture_stages)) and launch_stages[depth] == capture_stages[depth]:
            depth += 1
        divide = launch_stages[depth - 1] if depth else None
        launch_gated = any(stage in level.gates for stage in launch_stages[depth:])
        capture_gated = any(stage in level.gates for stage in capture_stages[depth:])
        launch = instance_of(path["launch_pin"])
        capture = instance_of(path["capture_pin"])
        skew = nominal(path["capture_pin"]) - nominal(path["launch_pin"])
        check_skew = path["capture_late"] - path["launch_early"] + path["crpr"]

        # Check the timed pair against the netlist's own trace through buffers and inverters
        sinks, drivers = level.trace_data(name)
        structural["capture found"] += capture in sinks
        if len(drivers) == 1 and level.kind.get(drivers[0]) in ("registers", "memories", "hardened blocks"):
            structural["launch traced"] += 1
            structural["launch equal"] += drivers[0] == launch

        launch_kind = level.kind.get(launch, "other")
        capture_kind = level.kind.get(capture, "other")
        buffers.append({
            "name": name, "launch": launch, "capture": capture, "depth": depth,
            "divide_arrival": nominal(level.output_pin(divide)) if divide else 0.0,
            "gated": GATE_SIDES[launch_gated + 2 * capture_gated], "skew": skew, "ocv": check_skew - skew,
            "hold_time": path["hold_time"] if path["hold_time"] is not None else float("nan"),
            "slack": path["slack"], "slack_without": path["slack"] - path["hold_delay"],
            "launch_unit": unit_of(launch, module), "capture_unit": unit_of(capture, module),
            "launch_bank": bank_of(launch, launch_kind), "capture_bank": bank_of(capture, capture_kind),
            "capture_kind": capture_kind, "bin": skew_bin(skew, args.skew_bin),
        })
    progress(f"{module}: {len(buffers)} internal hold buffers between registers, {len(ported)} elsewhere")
    if not buffers:
        fail(f"no internal hold buffer of {module} lies between two registers")

    split = Table(f"Internal hold buffers of {module} by the ends of their worst hold path at {args.corner}",
                  ["path", "buffers", "ports", "register units", "slack (ps)", "slack without hold cells (ps)"])
    split.add("register to register", len(buffers), "", top(collections.Counter(
              buffer["capture_unit"] for buffer in buffers)), f"{mean(buffer['slack'] for buffer in buffers):.1f}",
              f"{mean(buffer['slack_without'] for buffer in buffers):+.1f}")
    for kind in sorted({entry["path"] for entry in ported}):
        members = [entry for entry in ported if entry["path"] == kind]
        timed = [entry for entry in members if "slack" in entry]
        split.add(kind, len(members), top(collections.Counter(entry["port"] for entry in members)),
                  top(collections.Counter(entry["unit"] for entry in members)),
                  f"{mean(entry['slack'] for entry in timed):.1f}" if timed else "",
                  f"{mean(entry['slack_without'] for entry in timed):+.1f}" if timed else "")
    print(split.text())
    print(f"Capture register among the buffer's sinks through buffers and inverters: "
          f"{structural['capture found']} of {len(buffers)}")
    print(f"Launch register the only driver through buffers and inverters: {structural['launch traced']} of "
          f"{len(buffers)}, the timed startpoint in {structural['launch equal']} of them, the rest behind logic\n")

    # Summarize the register-to-register buffers by divide depth, gate side, skew and capture
    tables = [
        summarize(buffers, lambda buffer: buffer["depth"],
                  f"Hold buffers between registers of {module} by divide depth", "shared stages"),
        summarize(buffers, lambda buffer: buffer["gated"],
                  f"Hold buffers between registers of {module} by clock gate below the divide", "gate below the divide"),
        summarize(buffers, lambda buffer: buffer["bin"],
                  f"Hold buffers between registers of {module} by nominal skew", "capture minus launch (ps)"),
        summarize(buffers, lambda buffer: buffer["capture_kind"],
                  f"Hold buffers between registers of {module} by capture", "capture"),
    ]
    for table in tables:
        print(table.text())

    # Rank the groups by depth, gate side and skew bin
    groups = collections.defaultdict(list)
    for buffer in buffers:
        groups[(buffer["depth"], buffer["gated"], buffer["bin"])].append(buffer)
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    group_table = Table(f"Largest groups of {module} by shared stages, gate below the divide and nominal skew",
                        ["rank", "shared stages", "gate", "skew (ps)", "buffers", "pairs", "divide arrival (ps)",
                         "OCV charge (ps)", "hold time (ps)", "slack (ps)", "slack without hold cells (ps)",
                         "capture units", "capture banks", "launch banks"])
    for rank, ((depth, gated, bounds), members) in enumerate(ranked, 1):
        group_table.add(rank, depth, gated, bin_label(bounds), len(members),
                        len({(buffer["launch"], buffer["capture"]) for buffer in members}),
                        f"{mean(buffer['divide_arrival'] for buffer in members):.1f}",
                        f"{mean(buffer['ocv'] for buffer in members):.1f}",
                        f"{mean(buffer['hold_time'] for buffer in members):.1f}",
                        f"{mean(buffer['slack'] for buffer in members):.1f}",
                        f"{mean(buffer['slack_without'] for buffer in members):+.1f} "
                        f"(least {min(buffer['slack_without'] for buffer in members):+.1f})",
                        top(collections.Counter(buffer["capture_unit"] for buffer in members)),
                        top(collections.Counter(buffer["capture_bank"] for buffer in members)),
                        top(collections.Counter(buffer["launch_bank"] for buffer in members)))
    print("\n".join(group_table.text().splitlines()[:args.groups + 2]) + "\n")

    # Rank the capture banks
    banks = Table(f"Hold buffers between registers of {module} by capture bank",
                  ["capture bank", "buffers", "pairs", "launch banks", "mean shared stages", "divide arrival (ps)",
                   "nominal skew (ps)", "OCV charge (ps)", "slack without hold cells (ps)", "gate"])
    by_bank = collections.defaultdict(list)
    for buffer in buffers:
        by_bank[buffer["capture_bank"]].append(buffer)
    for bank, members in sorted(by_bank.items(), key=lambda item: (-len(item[1]), item[0])):
        banks.add(bank, len(members), len({(buffer["launch"], buffer["capture"]) for buffer in members}),
                  top(collections.Counter(buffer["launch_bank"] for buffer in members)),
                  f"{mean(buffer['depth'] for buffer in members):.1f}",
                  f"{mean(buffer['divide_arrival'] for buffer in members):.1f}",
                  f"{mean(buffer['skew'] for buffer in members):+.1f}",
                  f"{mean(buffer['ocv'] for buffer in members):.1f}",
                  f"{mean(buffer['slack_without'] for buffer in members):+.1f}",
                  top(collections.Counter(buffer["gated"] for buffer in members), 2))
    print("\n".join(banks.text().splitlines()[:args.groups + 2]) + "\n")

    # Write every table in full to the companion file
    if args.rst:
        command = " ".join(shlex.quote(word) for word in [os.path.relpath(sys.argv[0], ROOT)] + sys.argv[1:])
        title = f"Internal hold buffers of {module} by clock divide and skew at {args.corner}"
        with open(args.rst, "w") as handle:
            handle.write(f".. Generated by scripts/hold_pairs.py with this command, run from the repository:\n"
                         f"   python3 {command}\n\n{title}\n{'=' * len(title)}\n\n")
            for table in [class_table, split] + tables + [group_table, banks]:
                handle.write(table.rst() + "\n")
        progress(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
