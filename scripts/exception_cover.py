#!/usr/bin/env python3
# ============================================================================
# exception_cover.py    Exception endpoints against their written classes
# ============================================================================

import argparse
import csv
import fnmatch
import sys
from collections import OrderedDict


def read_classes(path, mode):
    classes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"exception_cover: {path}:{number}: five tab-separated fields expected")
            if fields[0] != mode:
                continue
            classes.append({"order": int(fields[1]), "command": fields[2],
                            "endpoint": fields[3], "described": fields[4]})
    orders = [entry["order"] for entry in classes]
    if orders != list(range(1, len(classes) + 1)):
        sys.exit(f"exception_cover: {path}: the orders of mode {mode} must run from 1 without a gap")
    return classes


def read_cover(path):
    exceptions = OrderedDict()
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"exception_cover: {path} lists no endpoint")
    for row in rows:
        key = int(row["line"])
        entry = exceptions.setdefault(key, {"command": row["command"], "endpoints": set()})
        entry["endpoints"].add(row["endpoint"])
    return exceptions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--lines", required=True, help="every exception's line, one a line, as the timer ran them")
    parser.add_argument("--classes", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    classes = read_classes(args.classes, args.mode)
    cover = read_cover(args.table)
    with open(args.lines) as handle:
        lines = [tuple(line.split()) for line in handle if line.strip()]

    faults = []
    out = []
    if len(lines) != len(classes):
        faults.append(f"{len(lines)} exceptions in the constraints, {len(classes)} in the classes")

    out.append(f"{'order':>5}  {'line':>5}  {'command':<15} {'class':<26} {'endpoints':>9}  {'outside':>7}")
    total = 0
    for order, (line, command) in enumerate(lines, 1):
        line = int(line)
        endpoints = cover.get(line, {"endpoints": set()})["endpoints"]
        total += len(endpoints)
        if order > len(classes):
            out.append(f"{order:>5}  {line:>5}  {command:<15} {'(none)':<26} {len(endpoints):>9}  {'-':>7}")
            continue
        expected = classes[order - 1]
        if expected["command"] != command:
            faults.append(f"exception {order} at line {line} is {command}, the classes give {expected['command']}")
        outside = sorted(end for end in endpoints if not fnmatch.fnmatchcase(end, expected["endpoint"]))
        out.append(f"{order:>5}  {line:>5}  {command:<15} {expected['endpoint']:<26} {len(endpoints):>9}  {len(outside):>7}")
        for end in outside[:5]:
            out.append(f"{'':>14}outside its class: {end}")
        if outside:
            faults.append(f"exception {order} at line {line} covers {len(outside)} endpoints outside {expected['endpoint']}"
                          f" ({expected['described']})")
    out.append(f"covered endpoints, summed over the exceptions: {total}")
    for fault in faults:
        out.append(f"FAULT: {fault}")
    verdict = "FAIL" if faults else "PASS"
    out.append(f"exception_cover: {verdict}, {len(lines)} exceptions, {total} endpoints, {len(faults)} faults")
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[-1 - len(faults):]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
