#!/usr/bin/env python3
"""Sign-off runs of a hand-off."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

LEVELS = ("billow_slice", "billow_top")
DIGEST = re.compile(r"[0-9a-f]{64}")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(items, what):
    found = {}
    for item in items or ():
        name, separator, value = item.partition("=")
        if not separator or not value:
            raise Failure(f"{what} {item} is not LEVEL=PATH")
        if name not in LEVELS:
            raise Failure(f"{what} {item} names no level of {', '.join(LEVELS)}")
        found[name] = value
    return found


def log(message):
    print(message, flush=True)


def shown(root, path):
    """A path as the project names it, when it lies in the project."""
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(root))
    return path if relative.startswith("..") else relative


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"the sign-off run {run} has no report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"can't read {path}: {error}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Failure(f"{path} has no inputs map, so the files that the run read are unknown")
    for key, value in inputs.items():
        if not isinstance(value, str) or not DIGEST.fullmatch(value):
            raise Failure(f"{path} records {value!r} for {key}, which is not a SHA-256 digest")
    return path, report


def recorded(root, inputs, handed):
    """The run's key and digest for the handed file, matched on the file that each key names."""
    wanted = os.path.realpath(handed)
    for key, digest in inputs.items():
        if os.path.realpath(os.path.join(root, key)) == wanted:
            return key, digest
    return None, None


def check_level(root, level, run, files):
    """Fail unless the run is of the level, passed, and recorded each handed file with its digest."""
    path, report = read_report(run)
    if report.get("top") != level:
        raise Failure(f"the sign-off run {run} is a run of {report.get('top')}, where {level} is handed")
    inputs = report["inputs"]
    rows = []

    for kind, handed, required in files:
        if not os.path.isfile(handed):
            raise Failure(f"the handed {kind} of {level} {handed} is missing")
        digest = sha256(handed)
        key, expected = recorded(root, inputs, handed)
        if key is None:
            if not required:
                log(f"   {level}: the run lists no {kind} at {shown(root, handed)}, so it is not compared")
                continue
            suffix = os.path.splitext(handed)[1]
            others = [f"{name} (sha256 {value})" for name, value in sorted(inputs.items()) if name.endswith(suffix)]
            raise Failure(f"the sign-off run {run} did not read the handed {kind} of {level}: it recorded no digest "
                          f"for {shown(root, handed)} (sha256 {digest}), and its {suffix} inputs are "
                          f"{', '.join(others) or 'none'}")
        if expected != digest:
            raise Failure(f"the sign-off run {run} read another {kind} of {level}: it recorded sha256 {expected} "
                          f"for {key}, where the handed file {shown(root, handed)} has sha256 {digest}")
        log(f"   {level}: {key} has the digest that the run recorded, {digest[:16]}")
        rows.append({"level": level, "run": run, "verdict": report.get("verdict"), "kind": kind, "key": key,
                     "path": handed, "sha256": digest})

    # Take the verdict after the files, because a run of another layout says more than its verdict
    if report.get("verdict") != "PASS":
        raise Failure(f"the sign-off run {run} of {level} has the verdict {report.get('verdict')!r} in {path}, "
                      "where a hand-off needs PASS")
    log(f"== {level}: the sign-off run {run} passed and read the handed layout")
    return rows


def check(root, runs, defs, gds):
    """Every given level's run against its handed DEF, and its GDS where the run lists one."""
    if not runs:
        raise Failure("no sign-off run given")
    rows = []
    for level in [level for level in LEVELS if level in runs]:
        if level not in defs:
            raise Failure(f"no handed DEF given for {level}")
        files = [("DEF", defs[level], True)]
        if level in gds:
            files.append(("GDS", gds[level], False))
        log(f"== {level}: sign-off run {runs[level]}")
        rows += check_level(root, level, runs[level], files)
    return rows


def write_summary(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, ["level", "run", "verdict", "kind", "key", "path", "sha256"],
                                delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    log(f"== {len(rows)} files checked against their runs, listed in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the project's root, which the runs' input paths start from")
    parser.add_argument("--run", action="append", metavar="LEVEL=RUN", help="a level's sign-off run folder")
    parser.add_argument("--def", dest="defs", action="append", metavar="LEVEL=DEF", help="a level's handed DEF")
    parser.add_argument("--gds", action="append", metavar="LEVEL=GDS", help="a level's handed GDS")
    parser.add_argument("--summary", required=True, help="TSV of the checked files, for the hand-off's README")
    args = parser.parse_args()

    try:
        rows = check(args.root, pairs(args.run, "--run"), pairs(args.defs, "--def"), pairs(args.gds, "--gds"))
        write_summary(args.summary, rows)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
