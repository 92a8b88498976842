#!/usr/bin/env python3
# ============================================================================
# trunk_check.py    Clock trunk width and current from the routed layout
# ============================================================================
"""Hold each segment of the clock trunk, from the clock port to the first
branch, to the specification's width and current limits."""

import argparse
import json
import re
import sys

# Limits of the specification: the technology LEF's DC limit is derated by
# half for the 20-year life, and the current stays under 70% of that.
DERATE = 0.5
BAR = 0.7
WIDTH_FACTOR = 2.0


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_tech_lef(path):
    """Routing layers' least width and DC limit (mA/um), cut layers' DC limit
    (mA/cut), and the cut count of each fixed via."""
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        current = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        layers[match.group(1)] = {
            "type": kind.group(1) if kind else "",
            "width": float(width.group(1)) if width else None,
            "dc": float(current.group(1)) if current else None,
        }
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S | re.I):
        cuts = {}
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            elif line.strip().startswith("RECT") and layer and layers.get(layer, {}).get("type") == "CUT":
                cuts[layer] = cuts.get(layer, 0) + 1
        vias[match.group(1)] = cuts
    return layers, vias


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_wires(body, units):
    """Pins, wires (layer, length, taper) and vias of one net's routing."""
    head = body.split("+")[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    wires = []
    vias = []
    for part in re.split(r"\bNEW\b|\+ ROUTED", body)[1:]:
        found = re.match(r"\s*(\S+)\s+(TAPER\s+)?(.*)$", part.strip(), re.S)
        if not found:
            continue
        layer, taper, rest = found.group(1), bool(found.group(2)), found.group(3)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
        if "RECT" in rest:
            continue
        if len(points) >= 2:
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
            wires.append((layer, length, taper))
        via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
        if via and len(points) == 1:
            vias.append(via.group(1))
    return {"pins": pins, "wires": wires, "vias": vias}


def read_def(path, rule_name, port):
    """Nets under the rule, and the net from the clock port to the trunk."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    for match in re.finditer(r"-\s+(\S+)(.*?);", def_section(text, "NONDEFAULTRULES"), re.S):
        rules[match.group(1)] = {layer: int(width) / units for layer, width in
                                 re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", match.group(2))}
    nets = {}
    entry = None
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", def_section(text, "NETS"), re.M | re.S):
        body = match.group(2)
        name = match.group(1).replace("\\", "")
        if re.match(r"\s*\(\s*PIN\s+%s\s*\)" % re.escape(port), body):
            entry = (name, read_wires(body, units), "NONDEFAULTRULE %s" % rule_name in body)
        elif "NONDEFAULTRULE %s" % rule_name in body:
            nets[name] = read_wires(body, units)
    return units, rules.get(rule_name), nets, entry


def read_spef_caps(path, names):
    """Total wire capacitance in pF of the named nets."""
    text = open(path).read()
    unit = re.search(r"\*C_UNIT\s+([\d.]+)\s+(\w+)", text)
    scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[unit.group(2).upper()]
    index = {}
    map_section = re.search(r"\*NAME_MAP(.*?)\n\*(?:PORTS|D_NET)", text, re.S)
    if map_section:
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", map_section.group(1), re.M):
            index[key] = name.replace("\\", "")
    caps = {}
    for key, cap in re.findall(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)", text, re.M):
        name = index.get(key, key.replace("\\", ""))
        if name in names:
            caps[name] = float(cap) * scale
    return caps


def read_liberty(path):
    """Supply voltage and input pin capacitance (pF) of each cell."""
    text = open(path).read()
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
    pins = {}
    for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        start = cell.end()
        following = re.search(r'\n\s*cell\s*\(', text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S):
            cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin.group(2))
            if cap and 'direction : "input"' in pin.group(2).replace("direction:", "direction :"):
                pins[(cell.group(1), pin.group(1))] = float(cap.group(1))
    return voltage, pins


def read_masters(path):
    text = open(path).read()
    return {name.replace("\\", ""): master for name, master in
            re.findall(r"^\s*-\s+(\S+)\s+(\S+)", def_section(text, "COMPONENTS"), re.M)}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics of the routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="cell Liberty views, of which the highest supply and largest pin capacitance count")
    parser.add_argument("--design", default="design.json", help="design description with the clock periods")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunk")
    parser.add_argument("--report", required=True)
    parser.add_argument("--handoff", help="report of every segment's layers and vias")
    arguments = parser.parse_args()

    layers, via_cuts = read_tech_lef(arguments.tech_lef)
    units, rule, nets, entry = read_def(arguments.def_file, arguments.rule, arguments.clock)
    masters = read_masters(arguments.def_file)

    # The highest supply with the largest capacitance bounds the current
    # over every corner, though no one corner pairs them.
    voltage = 0.0
    pin_caps = {}
    for path in arguments.liberty:
        nominal, caps = read_liberty(path)
        voltage = max(voltage, nominal)
        for key, cap in caps.items():
            pin_caps[key] = max(cap, pin_caps.get(key, 0.0))
    period = next(clock["period_ns"] for clock in json.load(open(arguments.design))["clocks"]
                  if clock["port"] == arguments.clock)
    frequency = 1e9 / period

    lines = []
    faults = []
    if rule is None or not nets:
        faults.append("no net is routed under the rule %s" % arguments.rule)
    if entry is None:
        faults.append("no net leaves the port %s" % arguments.clock)
    # The entry wire is drawn at the rule's widths only where it carries the rule.
    segments = ([(entry[0], entry[1], (rule or {}) if entry[2] else {})] if entry else []) \
        + [(name, net, rule or {}) for name, net in sorted(nets.items())]
    caps = read_spef_caps(arguments.spef, {name for name, _, _ in segments})

    # Width: every layer of the rule is at least twice the layer's least width.
    for layer, width in sorted((rule or {}).items()):
        least = layers.get(layer, {}).get("width")
        if least and width < WIDTH_FACTOR * least - 1e-9:
            faults.append("rule %s draws %s %.3f um wide, under %.1f x %.3f um"
                          % (arguments.rule, layer, width, WIDTH_FACTOR, least))

    lines.append("%-16s %-22s %9s %9s %9s %8s %8s  %s" % (
        "segment", "drives", "full_um", "taper_um", "C_fF", "I_uA", "worst", "worst on"))
    rows = []
    for name, net, widths in segments:
        loads = [(instance, pin) for instance, pin in net["pins"] if instance != "PIN"]
        load_cap = 0.0
        driven = []
        for instance, pin in loads:
            master = masters.get(instance.replace("\\", ""), "")
            if (master, pin) in pin_caps:
                load_cap += pin_caps[(master, pin)]
                driven.append(instance.replace("\\", ""))
        if name not in caps:
            faults.append("%s has no parasitics" % name)
            continue
        capacitance = caps[name] + load_cap
        current = capacitance * 1e-12 * voltage * frequency * 1e3

        # Each wire carries the segment's whole current, a conservative bound.
        # A taper at a pin is drawn at the least width and held to the current
        # limit only, and each via is held at its cut count.
        worst = (0.0, "")
        full = sum(length for layer, length, taper in net["wires"] if not taper)
        tapered = sum(length for layer, length, taper in net["wires"] if taper)
        per_layer = {}
        for layer, length, taper in net["wires"]:
            least = layers[layer]["width"]
            width = least if taper else widths.get(layer, least)
            limit = BAR * DERATE * layers[layer]["dc"] * width
            worst = max(worst, (current / limit, "%s %.2f um" % (layer, width)))
            key = (layer, width, taper)
            per_layer[key] = per_layer.get(key, 0.0) + length
        for (layer, width, taper), length in sorted(per_layer.items()):
            least = layers[layer]["width"]
            if not taper and width < WIDTH_FACTOR * least - 1e-9:
                faults.append("%s runs %.2f um of %s at %.3f um, under %.1f x %.3f um"
                              % (name, length, layer, width, WIDTH_FACTOR, least))
        for via in net["vias"]:
            for cut_layer, cuts in via_cuts.get(via, {}).items():
                limit = BAR * DERATE * layers[cut_layer]["dc"] * cuts
                worst = max(worst, (current / limit, "%s %d cut" % (cut_layer, cuts)))
                key = (cut_layer, cuts, None)
                per_layer[key] = per_layer.get(key, 0) + 1
        if worst[0] > 1.0:
            faults.append("%s carries %.1f uA, %.0f%% of the bar on %s" % (name, current * 1e3, 100 * worst[0], worst[1]))
        if not full:
            faults.append("%s has no wire outside its tapers" % name)
        lines.append("%-16s %-22s %9.1f %9.1f %9.1f %8.2f %7.1f%%  %s" % (
            name, ",".join(driven)[:22], full, tapered, capacitance * 1e3, current * 1e3,
            100 * worst[0], worst[1]))
        rows.append((name, ",".join(driven), capacitance, current, per_layer))

    lines.append("")
    lines.append("parasitics %s" % arguments.spef)
    lines.append("current C x %.2f V x %.1f MHz against %.0f%% of %.0f%% of the LEF's DC limit; "
                 "width at least %.0f x least" % (voltage, frequency / 1e6, 100 * BAR, 100 * DERATE, WIDTH_FACTOR))
    for layer, width in sorted((rule or {}).items()):
        lines.append("rule %s: %s %.3f um (least %.3f um)" % (arguments.rule, layer, width, layers[layer]["width"]))
    for fault in faults:
        lines.append("trunk_check: FAIL " + fault)
    lines.append("trunk_check: %s" % ("FAIL" if faults else "pass"))
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.handoff:
        write_handoff(arguments, layers, rows, voltage, frequency, faults)
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Hand-off report
# ----------------------------------------------------------------------------

def write_handoff(arguments, layers, rows, voltage, frequency, faults):
    out = []
    out.append("Clock trunk of %s, width and current by segment" % arguments.clock)
    out.append("")
    out.append("%-10s %s" % ("layout", arguments.def_file))
    out.append("%-10s %s" % ("parasitics", arguments.spef))
    out.append("%-10s C x %.2f V x %.1f MHz, the whole charge of a segment through each of its wires"
               % ("current", voltage, frequency / 1e6))
    out.append("%-10s width at least %.0f x the layer's least width outside the tapers at pins, current under"
               % ("bars", WIDTH_FACTOR))
    out.append("%-10s %.0f%% of the derated limit (%.0f%% of the technology LEF's DC limit)"
               % ("", 100 * BAR, 100 * DERATE))
    out.append("")
    header = "%-14s %-30s %-10s %-6s %10s %10s %11s %8s %10s %8s" % (
        "Segment", "Drives", "Layer", "Kind", "Size", "Least", "Amount", "I uA", "Limit uA", "Of bar")
    out.append(header)
    out.append("-" * len(header))
    for name, driven, capacitance, current, per_layer in rows:
        first = True
        for (layer, size, taper), amount in sorted(per_layer.items(), key=lambda item: (item[0][0], str(item[0][2]))):
            limit = BAR * DERATE * layers[layer]["dc"] * size
            if taper is None:
                cells = ("via", "%d cut" % size, "-", "%d via%s" % (amount, "" if amount == 1 else "s"))
            else:
                cells = ("taper" if taper else "wire", "%.3f um" % size, "%.3f um" % layers[layer]["width"],
                         "%.1f um" % amount)
            out.append("%-14s %-30s %-10s %-6s %10s %10s %11s %8.2f %10.1f %7.1f%%" % (
                name if first else "", driven[:30] if first else "", layer, *cells,
                current * 1e3, limit * 1e3, 100 * current / limit))
            first = False
    out.append("")
    for fault in faults:
        out.append("FAIL " + fault)
    out.append("trunk: %s" % ("FAIL" if faults else "PASS"))
    open(arguments.handoff, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, StopIteration) as error:
        print("trunk_check: FAIL cannot read the inputs: %s" % error)
        sys.exit(1)
