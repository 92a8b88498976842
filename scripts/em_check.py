#!/usr/bin/env python3
# ============================================================================
# em_check.py    Supply current density against the derated limits
# ============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

# The technology LEF's DC limits are derated by half for the 20-year life,
# and the current density must stay under 70% of that.
DERATE = 0.5
BAR = 0.7

BUCKET = 20.0
TOLERANCE = 0.002


# ============================================================================
# Readers
# ============================================================================

def read_tech_lef(path):
    """Layers in order with type and DC limit, and the cut count of each
    fixed via."""
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        current = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        layers[match.group(1)] = {
            "type": kind.group(1) if kind else "",
            "width": float(width.group(1)) if width else None,
            "dc": float(current.group(1)) if current else None,
            "order": len(layers),
        }
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S | re.I):
        vias[match.group(1)] = via_from_rects(match.group(2), layers, 1.0)
    return layers, vias


def via_from_rects(body, layers, scale):
    """Layers, cut count and outline of a via given as rectangles."""
    shapes = defaultdict(list)
    layer = None
    for line in body.splitlines():
        found = re.search(r"LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        for rect in re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?\(?\s*([-\d.]+)\s+([-\d.]+)\s*\)?\s*\(?\s*([-\d.]+)\s+([-\d.]+)", line):
            shapes[layer].append([float(value) / scale for value in rect])
    cut = [name for name in shapes if layers.get(name, {}).get("type") == "CUT"]
    metals = sorted((name for name in shapes if name not in cut), key=lambda name: layers[name]["order"])
    if len(cut) != 1 or len(metals) != 2:
        return None
    outline = [min(rect[0] for rects in shapes.values() for rect in rects),
               min(rect[1] for rects in shapes.values() for rect in rects),
               max(rect[2] for rects in shapes.values() for rect in rects),
               max(rect[3] for rects in shapes.values() for rect in rects)]
    return {"bottom": metals[0], "cut": cut[0], "top": metals[1], "cuts": len(shapes[cut[0]]), "outline": outline}


def read_macro_lefs(paths):
    """Size and supply pin shapes of each macro."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    found = re.search(r"LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if rect and layer:
                        rects.append((layer, [float(value) for value in rect.groups()]))
                pins[pin.group(1)] = rects
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, layers, lef_vias, macros, nets):
    """Supply wires, vias and macro pin shapes of the routed layout, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Generated vias
    vias = dict(lef_vias)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", def_section(text, "VIAS"), re.M | re.S):
        name, body = match.group(1), match.group(2)
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
        if rowcol:
            size = [int(value) / units for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", body).groups()]
            spacing = [int(value) / units for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", body).groups()]
            enclosure = [int(value) / units for value in re.search(
                r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body).groups()]
            bottom, cut, top = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body).groups()
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
            vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                          "outline": [-half_x, -half_y, half_x, half_y]}
        else:
            rects = re.sub(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           r"\nLAYER \1\nRECT \2 \3 \4 \5\n", body)
            vias[name] = via_from_rects(rects, layers, units)

    # Supply wires and vias
    wires = []
    placed_vias = []
    unknown_vias = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", def_section(text, "SPECIALNETS"), re.M | re.S):
        net = match.group(1)
        if net not in nets:
            continue
        for part in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", match.group(2))[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            if len(tokens) < 2:
                continue
            layer, width = tokens[0], int(tokens[1]) / units
            points = []
            via = None
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    previous = points[-1] if points else (0.0, 0.0)
                    points.append((previous[0] if x == "*" else int(x) / units,
                                   previous[1] if y == "*" else int(y) / units))
                    index = tokens.index(")", index) + 1
                    continue
                if token == "+":
                    index += 2
                    continue
                if token in vias or token in lef_vias:
                    via = token
                elif points and not token.startswith("+") and re.match(r"[A-Za-z_]", token):
                    unknown_vias.add(token)
                index += 1
            for start, end in zip(points, points[1:]):
                half = width / 2
                wires.append((net, layer, [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                           max(start[0], end[0]) + half, max(start[1], end[1]) + half]))
            if via and points and vias.get(via):
                definition = vias[via]
                x, y = points[-1]
                outline = definition["outline"]
                placed_vias.append((net, definition, [x + outline[0], y + outline[1], x + outline[2], y + outline[3]],
                                    (x, y)))
    if unknown_vias:
        raise SystemExit("em: FAIL vias without a definition in the DEF: %s" % ", ".join(sorted(unknown_vias)[:5]))

    # Macro supply pins, with the pin names that the DEF joins to each net
    joined = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", def_section(text, "SPECIALNETS"), re.M | re.S):
        if match.group(1) in nets:
            head = match.group(2).split("+")[0]
            for pin in re.findall(r"\(\s*\*\s+(\S+)\s*\)", head):
                joined[pin] = match.group(1)
    pins = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", def_section(text, "COMPONENTS"), re.M | re.S):
        master = macros.get(match.group(2))
        if not master:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        origin = (int(place.group(1)) / units, int(place.group(2)) / units)
        for pin, rects in master["pins"].items():
            net = joined.get(pin)
            if net is None:
                continue
            for layer, rect in rects:
                pins.append((net, layer, transform(rect, master["size"], place.group(3), origin)))
    return wires, placed_vias, pins


def transform(rect, size, orient, origin):
    """A macro's rectangle placed with a DEF orientation."""
    width, height = size
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orient]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    return [min(c[0] for c in corners) + origin[0], min(c[1] for c in corners) + origin[1],
            max(c[0] for c in corners) + origin[0], max(c[1] for c in corners) + origin[1]]


# ============================================================================
# Spatial lookup
# ============================================================================

class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, item):
        for i in range(int(math.floor(box[0] / BUCKET)), int(math.floor(box[2] / BUCKET)) + 1):
            for j in range(int(math.floor(box[1] / BUCKET)), int(math.floor(box[3] / BUCKET)) + 1):
                self.cells[(key, i, j)].append((box, item))

    def at(self, key, point):
        return self.cells.get((key, int(math.floor(point[0] / BUCKET)), int(math.floor(point[1] / BUCKET))), [])


def inside(point, box, margin=TOLERANCE):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


# ============================================================================
# Current density
# ============================================================================

def cut_between(layers, lower, upper):
    order = sorted(layers, key=lambda name: layers[name]["order"])
    span = order[min(layers[lower]["order"], layers[upper]["order"]) + 1:max(layers[lower]["order"], layers[upper]["order"])]
    cuts = [name for name in span if layers[name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def analyse(net, path, layers, shapes, via_grid, worst, counts, fallback, pin_rows):
    """Worst density per layer over one net's segments."""
    via_current = defaultdict(float)
    via_seen = {}
    with open(path) as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            lower, upper = row["Node0 Layer"], row["Node1 Layer"]
            start = (float(row["Node0 X location"]), float(row["Node0 Y location"]))
            end = (float(row["Node1 X location"]), float(row["Node1 Y location"]))
            current = abs(float(row["Current"])) * 1e3
            where = "(%.2f, %.2f) to (%.2f, %.2f)" % (*start, *end)

            # Wires
            if lower == upper:
                horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
                widths = [box[3] - box[1] if horizontal else box[2] - box[0]
                          for box, _ in shapes.at((net, lower), start) if inside(start, box) and inside(end, box)]
                if start[0] != end[0] and start[1] != end[1] and not widths:
                    pin_rows[lower] = max(pin_rows.get(lower, 0.0), current)
                    continue
                counts[lower] += 1
                if widths:
                    width, basis = max(widths), "%.2f um" % max(widths)
                else:
                    width, basis = layers[lower]["width"], "least width"
                    fallback[lower] += 1
                record(worst, lower, current / width, net, where, basis, "mA/um")
                continue

            # Vias: a via of several cuts can be split into several connections,
            # which are added up and shared over its cuts.
            cut = cut_between(layers, lower, upper)
            if cut is None:
                raise SystemExit("em: FAIL %s connection from %s to %s crosses no single cut layer" % (net, lower, upper))
            counts[cut] += 1
            match = None
            for point in (start, end):
                for box, item in via_grid.at((net, cut), point):
                    if inside(point, box):
                        distance = math.dist(point, item[2])
                        if match is None or distance < match[0]:
                            match = (distance, item)
            if match:
                identity = match[1][0]
                via_current[identity] += current
                via_seen[identity] = (cut, match[1][1]["cuts"], "(%.2f, %.2f)" % match[1][2])
            else:
                record(worst, cut, current, net, where, "one cut", "mA/cut")
                fallback[cut] += 1

    for identity, total in via_current.items():
        cut, cuts, where = via_seen[identity]
        record(worst, cut, total / cuts, net, where, "%d cuts" % cuts, "mA/cut")


def record(worst, layer, density, net, where, basis, unit):
    if layer not in worst or density > worst[layer]["density"]:
        worst[layer] = {"density": density, "net": net, "where": where, "basis": basis, "unit": unit}


# ============================================================================
# Workloads
# ============================================================================

def signoff_workload(path):
    """Workload, window, power and analysed layout of a sign-off run."""
    report = json.load(open(path))
    checks = report.get("checks", {})
    power = checks.get("power", {})
    total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
    workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    window = next((re.search(r"from (\S+) to (\S+) ns", note) for note in power.get("notes", [])
                   if "counted from" in note), None)
    statuses = (power.get("status"), checks.get("ir", {}).get("status"))
    figures = report.get("figures", {})
    digests = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    return (workload.groups() if workload else None,
            tuple(float(value) for value in window.groups()) if window else None,
            figures.get("power_mw"), figures.get("macro_power_mw"), digests, statuses)


def own_workload(folder):
    """Workload, window, power and analysed layout of an own analysis."""
    fields = {}
    for line in open("%s/workload.txt" % folder):
        if line.strip():
            key, value = line.split(None, 1)
            fields[key] = value.strip()
    groups = json.load(open("%s/power.json" % folder))
    total = macros = added = 0.0
    with open("%s/instances.tsv" % folder) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            total += float(row["total_w"])
            added += float(row["added_w"])
            if row["cell"].startswith("RM_IHPSG13_"):
                macros += float(row["total_w"])
    # The counted SRAM accesses come on top of the power report's total
    if abs(total - added - float(groups["Total"]["total"])) > 1e-3 * total:
        raise ValueError("%s/instances.tsv does not add up to the power report" % folder)
    return ((fields["run"], fields["mode"], fields["corner"]),
            (float(fields["from_ns"]), float(fields["to_ns"])),
            1e3 * total, 1e3 * macros, [fields["layout_sha256"]])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of current files")
    given = parser.add_mutually_exclusive_group(required=True)
    given.add_argument("--signoff-report", help="report.json of the sign-off run whose files --ir holds")
    given.add_argument("--own", action="store_true", help="workload and power files lie in the --ir folder")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--bar", type=float, default=BAR, help="a tighter share of the derated limit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--excerpt", help="the report's main lines, indented for a run record")
    options = parser.parse_args()

    faults = []
    if options.bar > BAR:
        raise ValueError("a bar of %.0f%% is looser than the specification's %.0f%%" % (100 * options.bar, 100 * BAR))
    bar = options.bar

    digest = hashlib.sha256(open(options.def_file, "rb").read()).hexdigest()
    if options.own:
        workload, window, power_mw, macro_mw, analysed = own_workload(options.ir)
        window_names = None
    else:
        workload, window, power_mw, macro_mw, analysed, statuses = signoff_workload(options.signoff_report)
        if statuses != ("pass", "pass"):
            faults.append("the sign-off run's power and ir checks did not both pass")
        config = tomllib.load(open(options.config, "rb")).get("power", {})
        window_names = (config.get("from_ns", "-"), config.get("to_ns", "-"))
    if not workload or not window or power_mw is None:
        faults.append("the analysis names no workload, window or power")

    # The layout must be the one that was analysed.
    if digest not in analysed:
        faults.append("%s is not the layout that was analysed" % options.def_file)

    layers, lef_vias = read_tech_lef(options.tech_lef)
    macros = read_macro_lefs(options.macro_lefs)
    wires, placed_vias, pins = read_def(options.def_file, layers, lef_vias, macros, set(options.nets))

    # A via's own metal joins its two layers' shapes.
    shapes = Grid()
    for net, layer, box in wires + pins:
        shapes.add((net, layer), box, None)
    for net, definition, box, _ in placed_vias:
        shapes.add((net, definition["bottom"]), box, None)
        shapes.add((net, definition["top"]), box, None)
    via_grid = Grid()
    for number, (net, definition, box, centre) in enumerate(placed_vias):
        via_grid.add((net, definition["cut"]), box, (number, definition, centre))

    worst = {}
    counts = defaultdict(int)
    fallback = defaultdict(int)
    pin_rows = {}
    for net in options.nets:
        analyse(net, "%s/%s.current.csv" % (options.ir, net), layers, shapes, via_grid, worst, counts, fallback,
                pin_rows)

    # Table
    lines = []
    judged = [name for name in sorted(layers, key=lambda name: layers[name]["order"])
              if layers[name]["dc"] is not None and layers[name]["type"] in ("ROUTING", "CUT")]
    top = max(layers[name]["order"] for name in counts)
    judged = [name for name in judged if layers[name]["order"] <= top]
    header = "%-10s %-5s %7s  %-13s %-13s %-14s %10s  %-4s  %-11s  %s" % (
        "Layer", "Kind", "Items", "LEF limit", "Derated", "Worst", "Of derated", "Net", "Width", "Where (um)")
    lines.append(header)
    lines.append("-" * len(header))
    highest = 0.0
    for name in judged:
        unit = "mA/um" if layers[name]["type"] == "ROUTING" else "mA/cut"
        kind = "wire" if layers[name]["type"] == "ROUTING" else "via"
        limit = layers[name]["dc"]
        derated = DERATE * limit
        if name not in worst:
            lines.append("%-10s %-5s %7d  %-13s %-13s %-14s %10s" % (
                name, kind, counts.get(name, 0), "%.3g %s" % (limit, unit), "%.3g %s" % (derated, unit), "-", "-"))
            continue
        entry = worst[name]
        share = entry["density"] / derated
        highest = max(highest, share)
        lines.append("%-10s %-5s %7d  %-13s %-13s %-14s %9.1f%%  %-4s  %-11s  %s" % (
            name, kind, counts[name], "%.3g %s" % (limit, unit), "%.3g %s" % (derated, unit),
            "%.4f %s" % (entry["density"], unit), 100 * share, entry["net"], entry["basis"], entry["where"]))
        if share > bar:
            faults.append("%s at %.1f%% of the derated limit, over %.0f%%" % (name, 100 * share, 100 * bar))

    out = []
    out.append("Supply current density, %s mode" % (workload[1] if workload else "unknown"))
    out.append("")
    if workload:
        out.append("%-10s %s, mode %s, corner %s" % ("workload", *workload))
    if window and window_names:
        out.append("%-10s %s to %s (%.0f to %.0f ns)" % ("window", *window_names, *window))
    elif window:
        out.append("%-10s %.1f to %.1f ns (%.1f ns)" % ("window", *window, window[1] - window[0]))
    if power_mw is not None:
        out.append("%-10s %.2f mW" % ("power", power_mw))
    if macro_mw is not None:
        out.append("%-10s %.2f mW in the 16 SRAM macros, the kit's Liberty with the read and write energy"
                   % ("of which", macro_mw))
        out.append("%-10s of each access added (estimate)" % "")
    out.append("%-10s %s" % ("layout", options.def_file))
    out.append("%-10s %.0f%% of the derated limit, which is %.0f%% of the technology LEF's DC limit"
               % ("bar", 100 * bar, 100 * DERATE))
    out.append("")
    out.extend(lines)
    out.append("")
    for name, current in sorted(pin_rows.items()):
        out.append("not judged: %s connections into cell supply pins, worst %.4f mA" % (name, current))
    for name, count in sorted(fallback.items()):
        out.append("note: %d %s items have no shape in the layout and are judged at the %s"
                   % (count, name, "least width" if layers[name]["type"] == "ROUTING" else "current of one cut"))
    for fault in faults:
        out.append("FAIL %s" % fault)
    verdict = "em: %s, worst %.1f%% of the derated limit (bar %.0f%%)" % (
        "FAIL" if faults else "PASS", 100 * highest, 100 * bar)
    out.append(verdict)

    with open(options.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    if options.excerpt:
        with open(options.excerpt, "w") as stream:
            stream.write("\n".join(["    " + line if line else ""
                                    for line in out[2:out.index("", 2)] + [""] + lines + ["", verdict]]) + "\n")
    print("\n".join(out))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print("em: FAIL cannot read the inputs: %s" % error)
        sys.exit(1)
