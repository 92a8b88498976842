#!/usr/bin/env python3
# ============================================================================
# handoff_timing_compare.py    One path in sign-off and in the views
# ============================================================================

import argparse
import heapq
import re
import sys
from collections import defaultdict
from pathlib import Path

SUMMARY_LINES = ("clock source latency", "clock uncertainty", "clock reconvergence pessimism",
                 "library setup time", "library hold time", "library recovery time", "library removal time",
                 "data required time", "data arrival time")
HEADER_FIELDS = ("Fanout", "Cap", "Slew", "Delay", "Time")


class CompareError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CompareError(f"{path}: missing")
    return path.read_text()


# ============================================================================
# Path reports
# ============================================================================

def columns(header):
    """End column of each numeric field of a report_checks header."""
    return {field: match.end() for field in HEADER_FIELDS
            for match in [re.search(rf"\b{field}\b", header)] if match}


def numbers(line, ends):
    """Numbers before the description, each put under the header field that it ends under."""
    values = {}
    for match in re.finditer(r"-?\d+\.\d+|\b\d+\b", line):
        field = min(ends, key=lambda name: abs(ends[name] - match.end()))
        if abs(ends[field] - match.end()) <= 2:
            values[field] = float(match.group())
    return values


def parse_path(block):
    path = {"points": [[], []], "summary": [{}, {}], "slack": None}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (\S+)", block, re.M)
        path[key] = match.group(1) if match else None
    header = next((line for line in block.splitlines() if line.startswith("Fanout") or "Description" in line), None)
    if header is None:
        raise CompareError(f"path from {path['Startpoint']}: no column header")
    ends = columns(header)
    section = 0
    for line in block.splitlines()[block.splitlines().index(header) + 1:]:
        text = line.strip()
        point = re.search(r"\s([\^v])\s+(\S+) \(([^)]+)\)\s*$", line)
        label = re.sub(r"^[-\d.\s]+", "", text)
        if text.endswith("slack (MET)") or text.endswith("slack (VIOLATED)"):
            path["slack"] = float(text.split()[0])
        elif label in SUMMARY_LINES:
            values = numbers(line[:len(line) - len(label)], ends)
            path["summary"][section][label] = values.get("Delay", values.get("Time"))
            if label == "data arrival time":
                section = 1
        elif point:
            values = numbers(line[:point.start() + 1], ends)
            path["points"][section].append({"edge": point.group(1), "pin": point.group(2), "cell": point.group(3),
                                             **{field.lower(): values.get(field) for field in HEADER_FIELDS}})
    if path["slack"] is None or not path["points"][0]:
        raise CompareError(f"path from {path['Startpoint']}: no slack or no points")
    return path


def parse_report(path):
    blocks = re.split(r"(?m)^(?=Startpoint: )", read_text(path))
    paths = [parse_path(block) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise CompareError(f"{path}: no path")
    return paths


def worst_path(path, group):
    paths = [one for one in parse_report(path) if group is None or one["Path Group"] == group]
    if not paths:
        raise CompareError(f"{path}: no path in group {group}")
    return min(paths, key=lambda one: one["slack"])


# ============================================================================
# Parasitics
# ============================================================================

def spef_nets(path, driver_pins):
    """{driver pin: (net, total capacitance in fF, {load pin: ohms from the driver})} for the pins asked."""
    wanted = {pin.replace("/", ":") for pin in driver_pins}
    names, found = {}, {}
    scale, section, part, net = 1.0, None, None, None

    def plain(word):
        match = re.match(r"\*(\d+)(.*)", word)
        word = names.get(match.group(1), word) + match.group(2) if match else word
        return word.replace("\\", "")

    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = {"name": plain(fields[1]), "total": float(fields[2]) * scale, "pins": [], "res": []}
            section, part = "net", None
        elif section == "map" and line.startswith("*") and len(line.split()) == 2:
            key, name = line.split()
            names[key[1:]] = name
        elif section == "net":
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                part = fields[0]
            elif fields[0] == "*END":
                driver = [pin for pin, kind in net["pins"] if kind == "O" and pin in wanted]
                if driver:
                    found[driver[0]] = net
                section = None
            elif part == "*CONN":
                # An input port drives its net from outside, an output port loads it.
                kind = fields[2] if fields[0] == "*I" else {"I": "O", "O": "I"}.get(fields[2], fields[2])
                net["pins"].append((plain(fields[1]), kind))
            elif part == "*RES":
                net["res"].append((plain(fields[1]), plain(fields[2]), float(fields[3])))

    result = {}
    for driver, net in found.items():
        graph = defaultdict(list)
        for a, b, ohms in net["res"]:
            graph[a].append((b, ohms))
            graph[b].append((a, ohms))
        distance, queue = {driver: 0.0}, [(0.0, driver)]
        while queue:
            here, node = heapq.heappop(queue)
            if here > distance[node]:
                continue
            for other, ohms in graph[node]:
                if here + ohms < distance.get(other, float("inf")):
                    distance[other] = here + ohms
                    heapq.heappush(queue, (here + ohms, other))
        loads = {pin.replace(":", "/"): distance.get(pin) for pin, kind in net["pins"] if kind == "I"}
        result[driver.replace(":", "/")] = (net["name"], net["total"], loads)
    return result


# ============================================================================
# Timer script for the same path
# ============================================================================

def write_script(args):
    path = worst_path(args.report, args.group)
    points = path["points"][0]
    start = next((index for index, point in enumerate(points)
                  if point["pin"].startswith(path["Startpoint"] + "/")), None)
    if start is None:
        raise CompareError(f"{args.report}: startpoint {path['Startpoint']} has no pin on the path")
    data = points[start:]
    if len(data) < 2:
        raise CompareError(f"{args.report}: the path from {path['Startpoint']} has no data pins")

    def edge(point, word):
        return f"-{'rise' if point['edge'] == '^' else 'fall'}_{word} [get_pins {{{point['pin']}}}]"

    through = " ".join([edge(data[0], "from")] + [edge(point, "through") for point in data[1:-1]])
    end = data[-1]
    delay = {"max": "max", "min": "min"}[path["Path Type"]]
    lines = [f"# {path['Startpoint']} to {path['Endpoint']}, {path['Path Type']}, slack {path['slack']:.4f} in "
             f"{args.report}"]
    lines += [f"read_lef {lef}" for lef in args.lef]
    lines += [f"read_liberty {lib}" for lib in args.liberty]
    lines += [f"read_verilog {args.netlist}", "link_design ple", f"read_sdc {args.sdc}", f"read_spef {args.spef}"]
    lines.append(f"report_checks -path_delay {delay} {through} "
                 f"{edge(end, 'to')} "
                 f"-format full_clock_expanded -fields {{slew cap fanout}} -digits 4 > {args.out_report}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"path: {path['Startpoint']} to {path['Endpoint']} ({path['Path Type']}, {path['slack']:.4f} ns), "
          f"{len(data)} points, script {args.out}")
    return 0


# ============================================================================
# Point by point
# ============================================================================

def load_ohms(net, following):
    """Resistance from the driver to the load that the path goes on through: the pin itself where the
    report lists it, else the input pin of the next point's instance."""
    if not net or not following:
        return None
    loads = net[2]
    if following in loads:
        return loads[following]
    instance = following.rsplit("/", 1)[0]
    found = [ohms for pin, ohms in loads.items() if pin.rsplit("/", 1)[0] == instance]
    return found[0] if len(found) == 1 else None


def value(number, digits=4):
    return "-" if number is None else f"{number:.{digits}f}"


def difference(first, second):
    return "-" if first is None or second is None else f"{(second - first) * 1000:+.1f}"


def compare(args):
    first, second = worst_path(args.first, args.group), worst_path(args.second, args.group)
    if (first["Startpoint"], first["Endpoint"]) != (second["Startpoint"], second["Endpoint"]):
        raise CompareError(f"the reports hold different paths: {first['Startpoint']} to {first['Endpoint']}, "
                           f"{second['Startpoint']} to {second['Endpoint']}")
    names = args.names
    lines = [f"{first['Startpoint']} to {first['Endpoint']} ({first['Path Type']})", ""]

    # Summary
    lines.append(f"{'Item':34s} {names[0]:>10s} {names[1]:>10s} {'Diff (ps)':>10s}")
    launch = [next(point["time"] for point in path["points"][0] if point["pin"].startswith(path["Startpoint"] + "/"))
              for path in (first, second)]
    capture = [next((point["time"] for point in reversed(path["points"][1])), None) for path in (first, second)]
    rows = [("clock source latency", [path["summary"][0].get("clock source latency") for path in (first, second)]),
            ("launch clock at the startpoint", launch),
            ("capture clock at the endpoint", capture)]
    for label in SUMMARY_LINES[1:7]:
        found = [path["summary"][1].get(label) for path in (first, second)]
        if found != [None, None]:
            rows.append((label, found))
    rows += [("data arrival time", [path["summary"][0].get("data arrival time") for path in (first, second)]),
             ("data required time", [path["summary"][1].get("data required time") for path in (first, second)]),
             ("slack", [first["slack"], second["slack"]])]
    for label, (a, b) in rows:
        lines.append(f"{label:34s} {value(a):>10s} {value(b):>10s} {difference(a, b):>10s}")

    # Points
    parasitics = [spef_nets(spef, [point["pin"] for path in (first, second) for section in path["points"]
                                   for point in section]) for spef in args.spef] if args.spef else None
    for section, title in ((0, "Launch clock and data"), (1, "Capture clock")):
        lines += ["", title, ""]
        width = max(len(point["pin"]) for point in first["points"][section]) + 2
        head = f"{'Pin':{width}s} {'Delay ' + names[0]:>14s} {'Delay ' + names[1]:>14s} {'Diff':>6s}"
        if parasitics:
            head += f" {'C ' + names[0]:>11s} {'C ' + names[1]:>11s} {'R ' + names[0]:>11s} {'R ' + names[1]:>11s}"
        lines.append(head)
        others = {point["pin"]: point for point in second["points"][section]}
        points = first["points"][section]
        for index, point in enumerate(points):
            other = others.get(point["pin"], {})
            row = (f"{point['pin']:{width}s} {value(point['delay']):>14s} {value(other.get('delay')):>14s} "
                   f"{difference(point['delay'], other.get('delay')):>6s}")
            following = points[index + 1]["pin"] if index + 1 < len(points) else None
            if parasitics:
                for table in parasitics:
                    net = table.get(point["pin"])
                    row += f" {value(net[1], 2) if net else '-':>11s}"
                for table in parasitics:
                    net = table.get(point["pin"])
                    row += f" {value(load_ohms(net, following), 1):>11s}"
            lines.append(row)
        missing = [pin for pin in others if pin not in {point["pin"] for point in points}]
        if missing:
            lines.append(f"only in {names[1]}: {', '.join(missing)}")

    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="One timing path in sign-off and in the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    script = commands.add_parser("script", help="timer script that reports a report's worst path in the views")
    script.add_argument("--report", required=True, help="report_checks output with the path to follow")
    script.add_argument("--group", help="path group, for example clk")
    script.add_argument("--lef", nargs="*", default=[])
    script.add_argument("--liberty", nargs="+", required=True)
    script.add_argument("--netlist", required=True)
    script.add_argument("--sdc", required=True)
    script.add_argument("--spef", required=True)
    script.add_argument("--out", required=True, help="timer script")
    script.add_argument("--out-report", required=True, help="path report that the script writes")

    table = commands.add_parser("compare", help="the same path from two reports, point by point")
    table.add_argument("--first", required=True)
    table.add_argument("--second", required=True)
    table.add_argument("--names", nargs=2, default=["sign-off", "views"])
    table.add_argument("--group", help="path group, for example clk")
    table.add_argument("--spef", nargs=2, help="parasitics of each side, for each net's C and R")
    table.add_argument("--report")

    args = parser.parse_args()
    try:
        return {"script": write_script, "compare": compare}[args.command](args)
    except (CompareError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
