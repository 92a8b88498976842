#!/usr/bin/env python3
# ============================================================================
# drop_report.py    Static drop of each supply rail
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib

SUPPLY = 1.2
TAP_LAYER = "TopMetal1"
TAP_SIZE = 3.0
AGREEMENT = 0.01


# ============================================================================
# Workloads
# ============================================================================

def signoff_workload(path):
    """Workload, power and drop items of a whole sign-off run."""
    report = json.load(open(path))
    checks = report.get("checks", {})
    power = checks.get("power", {})
    total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    window = next((re.search(r"from (\S+) to (\S+) ns", note) for note in power.get("notes", [])
                   if "counted from" in note), None)
    figures = report.get("figures", {})
    if not found or not window or "power_mw" not in figures:
        raise ValueError("%s names no workload, window or power" % path)
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        value = re.match(r"([\d.]+) %", item["text"])
        if item["name"].startswith("drop/") and value:
            drops[item["name"][5:]] = float(value.group(1))
    return {
        "run": found.group(1),
        "mode": found.group(2),
        "corner": found.group(3),
        "from_ns": float(window.group(1)),
        "to_ns": float(window.group(2)),
        "power_mw": figures["power_mw"],
        "macro_mw": figures.get("macro_power_mw"),
        "added_mw": None,
        "statuses": (power.get("status"), checks.get("ir", {}).get("status")),
        "signoff_drops": drops,
        "source": "the sign-off run's static analysis (%s)" % path,
    }


def instance_power(folder):
    """Total, SRAM and counted SRAM access power in W of an instance power table."""
    total = macros = added = 0.0
    count = 0
    with open("%s/instances.tsv" % folder) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            total += float(row["total_w"])
            added += float(row["added_w"])
            if row["cell"].startswith("RM_IHPSG13_"):
                macros += float(row["total_w"])
                count += 1
    if count != 16:
        raise ValueError("%s/instances.tsv holds %d SRAM macros, 16 expected" % (folder, count))
    return total, macros, added


def own_workload(folder):
    """Workload and power of an analysis of the project's own."""
    fields = {}
    for line in open("%s/workload.txt" % folder):
        if line.strip():
            key, value = line.split(None, 1)
            fields[key] = value.strip()
    groups = json.load(open("%s/power.json" % folder))
    total, macros, added = instance_power(folder)
    if abs(total - added - float(groups["Total"]["total"])) > 1e-3 * total:
        raise ValueError("%s/instances.tsv does not add up to the power report" % folder)
    counted = 0.0
    with open("%s/macro_power.tsv" % folder) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            counted += float(row["counted_w"])
    accesses = 0
    with open("%s/macro_access.tsv" % folder) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            accesses += int(row["reads"]) + int(row["writes"])
    return {
        "run": fields["run"],
        "mode": fields["mode"],
        "corner": fields["corner"],
        "from_ns": float(fields["from_ns"]),
        "to_ns": float(fields["to_ns"]),
        "power_mw": 1e3 * total,
        "macro_mw": 1e3 * macros,
        "added_mw": 1e3 * added,
        "counted_mw": 1e3 * counted,
        "accesses": accesses,
        "annotated": (int(fields["annotated"]), int(fields["pins"])),
        "statuses": ("pass", "pass"),
        "signoff_drops": {},
        "source": "the project's own static analysis (%s)" % folder,
    }


# ============================================================================
# Drop
# ============================================================================

def rail_drop(path, supply):
    """Worst and mean drop of one rail from a voltage file, in V."""
    worst = None
    total = 0.0
    count = 0
    with open(path) as stream:
        rows = csv.DictReader(stream)
        if rows.fieldnames is None or "Voltage" not in rows.fieldnames:
            raise ValueError("%s has no voltage column" % path)
        for row in rows:
            drop = abs(supply - float(row["Voltage"]))
            total += drop
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]), row["Layer"])
    if not count:
        raise ValueError("%s holds no pin" % path)
    return worst, total / count, count


def tap_currents(path, points):
    """Current in A that each feed point gives its rail, from a current file.

    The solver joins a feed point to the nodes of its layer inside the tap's
    square, so a tap's current is that of every segment that leaves them."""
    segments = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            raise ValueError("%s has no current column" % path)
        for row in rows:
            segments.append(((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])),
                             float(row[6])))
    currents = []
    for layer, x, y in points:
        fed = {node for segment in segments for node in segment[:2]
               if node[0] == layer and abs(node[1] - x) <= TAP_SIZE / 2 and abs(node[2] - y) <= TAP_SIZE / 2}
        if not fed:
            raise ValueError("no node of %s lies on the feed point (%.2f, %.2f) in %s" % (layer, x, y, path))
        currents.append(sum(abs(current) for first, second, current in segments
                            if (first in fed) != (second in fed)))
    return currents


def macro_drops(path, supply):
    """Worst drop in V at the supply pins of each SRAM macro, and the pins' west edge."""
    worst = {}
    west = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            found = re.match(r"(.*u_sram)_\d+$", row["Instance"])
            if found:
                name = found.group(1).replace("\\", "")
                worst[name] = max(worst.get(name, 0.0), abs(supply - float(row["Voltage"])))
                west[name] = min(west.get(name, float("inf")), float(row["X location"]))
    if len(worst) != 16:
        raise ValueError("%s holds the pins of %d SRAM macros, 16 expected" % (path, len(worst)))
    return worst, west


# ============================================================================
# Commands
# ============================================================================

def read_taps(path):
    """Supply pin shapes of the layout by net: layer and box in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    taps = {}
    for pin in re.finditer(r"^\s*-\s+\S+\s+\+\s+NET\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        if "+ SPECIAL" not in pin.group(2):
            continue
        for layer, x1, y1, x2, y2, x, y, orient in re.findall(
                r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", pin.group(2)):
            box = [int(value) / units for value in (x1, y1, x2, y2)]
            if orient in ("E", "W", "FE", "FW"):
                box = [box[1], box[0], box[3], box[2]]
            half_x, half_y = max(abs(box[0]), abs(box[2])), max(abs(box[1]), abs(box[3]))
            centre = (int(x) / units, int(y) / units)
            taps.setdefault(pin.group(1), []).append(
                (layer, [centre[0] - half_x, centre[1] - half_y, centre[0] + half_x, centre[1] + half_y]))
    return taps


def write_sources(options):
    """One file of feed points a rail, from the sign-off configuration."""
    config = tomllib.load(open(options.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    taps = read_taps(options.def_file)
    for net, volts in (("VDD", options.supply), ("VSS", 0.0)):
        points = sources.get(net, [])
        if len(points) != 5:
            raise ValueError("%s has %d sources of %s, five expected" % (options.config, len(points), net))

        # Each point must fall on its own tap of the layout, and every tap
        # must be fed.
        fed = set()
        for layer, x, y in points:
            found = [number for number, (tap_layer, box) in enumerate(taps.get(net, []))
                     if tap_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not found:
                raise ValueError("the %s source at (%.2f, %.2f) on %s is on no tap of %s"
                                 % (net, x, y, layer, options.def_file))
            fed.add(found[0])
        if len(fed) != len(taps.get(net, [])) or len(fed) != len(points):
            raise ValueError("%d sources of %s feed %d of its %d taps"
                             % (len(points), net, len(fed), len(taps.get(net, []))))
        # The solver feeds a rail on its top layer, so every point must lie there.
        if {point[0] for point in points} != {TAP_LAYER}:
            raise ValueError("%s feeds %s on %s, not on %s alone"
                             % (options.config, net, ", ".join(sorted({point[0] for point in points})), TAP_LAYER))
        with open("%s/%s.vsrc" % (options.out, net), "w") as stream:
            for layer, x, y in points:
                stream.write("%.3f, %.3f, %.3f, %.3f\n" % (x, y, TAP_SIZE, volts))
    return 0


def write_report(options):
    limits = tomllib.load(open(options.limits, "rb")).get("limits", {})
    bar = float(limits["ir_drop_pct"])
    if options.bar_pct is not None:
        if options.bar_pct > bar:
            raise ValueError("a bar of %.2f%% is looser than the specification's %.2f%%" % (options.bar_pct, bar))
        bar = options.bar_pct

    if options.signoff_report:
        workload = signoff_workload(options.signoff_report)
    else:
        workload = own_workload(options.ir)

    faults = []
    if workload["statuses"] != ("pass", "pass"):
        faults.append("the sign-off run's power and ir checks did not both pass")
    if "annotated" in workload:
        annotated, pins = workload["annotated"]
        if annotated < 0.95 * pins:
            faults.append("only %d of %d pins have activity from the dump" % (annotated, pins))

    out = []
    out.append("Static drop, %s mode" % workload["mode"])
    out.append("")
    out.append("%-12s %s, mode %s, corner %s" % ("workload", workload["run"], workload["mode"], workload["corner"]))
    out.append("%-12s %.1f to %.1f ns (%.1f ns)" % ("window", workload["from_ns"], workload["to_ns"],
                                                  workload["to_ns"] - workload["from_ns"]))
    out.append("%-12s %.2f mW" % ("power", workload["power_mw"]))
    if workload["macro_mw"] is not None:
        out.append("%-12s %.2f mW in the 16 SRAM macros (estimate)" % ("of which", workload["macro_mw"]))
    if workload.get("counted_mw") is not None:
        out.append("%-12s %.2f mW of it at their clock pins, counted per edge from the dump" % (
            "", workload["counted_mw"]))
        out.append("%-12s %d reads and writes at the macros' clock edges" % ("accesses", workload["accesses"]))
    elif options.config:
        given = tomllib.load(open(options.config, "rb")).get("power", {}).get("macro_mw", {})
        if given:
            out.append("%-12s macro_mw of the sign-off configuration added to each macro (%s)" % (
                "", ", ".join("%s %.3f mW" % (master, value) for master, value in sorted(given.items()))))
    out.append("%-12s %s" % ("analysis", workload["source"]))
    out.append("%-12s %.2f%% of %.2f V a rail, fed at the ten %s taps" % ("bar", bar, options.supply, TAP_LAYER))
    out.append("")

    shares = []
    header = "%-5s %10s %8s %10s %7s  %-9s  %-22s  %s" % (
        "Rail", "Worst mV", "Worst %", "Mean mV", "Pins", "Layer", "Where (um)", "Instance")
    out.append(header)
    out.append("-" * len(header))
    for net in options.nets:
        supply = 0.0 if net == "VSS" else options.supply
        (worst, instance, x, y, layer), mean, count = rail_drop("%s/%s.voltage.csv" % (options.ir, net), supply)
        share = 100 * worst / options.supply
        shares.append(share)
        out.append("%-5s %10.2f %7.3f%% %10.2f %7d  %-9s  %-22s  %s" % (
            net, 1e3 * worst, share, 1e3 * mean, count, layer, "(%.2f, %.2f)" % (x, y), instance))
        if share > bar:
            faults.append("%s drops %.3f%%, over %.2f%%" % (net, share, bar))
        signoff = workload["signoff_drops"].get(net)
        if options.signoff_report:
            if signoff is None:
                faults.append("the sign-off report gives no drop of %s" % net)
            elif abs(signoff - share) > AGREEMENT * max(signoff, share):
                faults.append("%s drop of %.4f%% differs from the sign-off report's %.4f%%" % (net, share, signoff))
            else:
                out.append("%-5s agrees with the sign-off report's %.4f%%" % ("", signoff))
    out.append("")

    # Tap currents
    points = tomllib.load(open(options.config, "rb")).get("power", {}).get("sources", {})
    currents = {net: tap_currents("%s/%s.current.csv" % (options.ir, net), points.get(net, []))
                for net in options.nets}
    header = "%-5s" % "Tap" + "".join(" %12s" % ("%s (mA)" % net) for net in options.nets)
    out.append(header)
    out.append("-" * len(header))
    for site in range(max(len(values) for values in currents.values())):
        out.append("%-5d" % (site + 1) + "".join(" %12.2f" % (1e3 * currents[net][site]) for net in options.nets))
    out.append("%-5s" % "Sum" + "".join(" %12.2f" % (1e3 * sum(currents[net])) for net in options.nets))
    expected = workload["power_mw"] / options.supply
    for net in options.nets:
        if abs(1e3 * sum(currents[net]) - expected) > 0.02 * expected:
            faults.append("the taps of %s give %.2f mA, not the %.2f mA of the power" % (
                net, 1e3 * sum(currents[net]), expected))
    out.append("")

    # Drop at the macros
    drops = {net: macro_drops("%s/%s.voltage.csv" % (options.ir, net), 0.0 if net == "VSS" else options.supply)
             for net in options.nets}
    header = "%-42s" % "SRAM macro, west to east" + "".join(" %12s" % ("%s (mV)" % net) for net in options.nets)
    out.append(header)
    out.append("-" * len(header))
    west = drops[options.nets[0]][1]
    for name in sorted(west, key=west.get):
        out.append("%-42s" % name + "".join(" %12.2f" % (1e3 * drops[net][0][name]) for net in options.nets))
    out.append("")

    out.append("The SRAM macros' power is the internal energy of their pins in the kit's Liberty views and")
    if workload.get("counted_mw") is not None:
        out.append("is an estimate. Their clock pins' energy is counted per edge for the state of the enables.")
    else:
        out.append("is an estimate.")
    for fault in faults:
        out.append("FAIL %s" % fault)
    out.append("drop: %s, worst %.3f%% (bar %.2f%%)" % ("FAIL" if faults else "PASS", max(shares), bar))

    with open(options.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="feed points of each rail")
    sources.add_argument("--config", required=True, help="sign-off configuration")
    sources.add_argument("--def", dest="def_file", required=True, help="layout with the supply taps")
    sources.add_argument("--supply", type=float, default=SUPPLY)
    sources.add_argument("--out", required=True)

    report = commands.add_parser("report", help="drop report of each rail")
    report.add_argument("--ir", required=True, help="folder of the voltage files")
    given = report.add_mutually_exclusive_group(required=True)
    given.add_argument("--signoff-report", help="report.json of a whole sign-off run")
    given.add_argument("--own", action="store_true", help="workload and power files lie in the folder")
    report.add_argument("--limits", required=True, help="limits of the specification")
    report.add_argument("--bar-pct", type=float, help="a tighter bar than the specification's")
    report.add_argument("--supply", type=float, default=SUPPLY)
    report.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    report.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    report.add_argument("--report", required=True)

    options = parser.parse_args()
    return write_sources(options) if options.command == "sources" else write_report(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print("drop: FAIL cannot read the inputs: %s" % error)
        sys.exit(1)
