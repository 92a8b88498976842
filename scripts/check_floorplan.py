#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed layout against the floorplan and scan targets
# ============================================================================
"""Read the placed DEF, the floorplan DEF and the layout settings, and fail
when the layout leaves the specification's floorplan or scan rules."""

import argparse
import fnmatch
import re
import sys

# Floorplan targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
ASPECT_RATIO = 4.0
MACRO_COUNT = 16
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = "TopMetal1"
UPRIGHT_PIN_EDGE = {"W": "east", "FW": "west", "E": "west", "FE": "east"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """Tcl 'set name value' lines, values as Tcl words or braced lists."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = " ".join(text[start + 1:end].split())
        else:
            value = text[start:text.index("\n", start)].split("#")[0].strip()
        settings[match.group(1)] = value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, row_height):
    text = open(path).read()
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + round(count_y * row_height * design["units"])))

    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        design["components"][name] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "status": place.group(1) if place else "UNPLACED",
        }

    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        layers = re.findall(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        places = re.findall(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        shapes = []
        for (layer, x1, y1, x2, y2), (x, y) in zip(layers, places):
            shapes.append((layer, int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)))
        design["pins"][match.group(1).replace("\\", "")] = {"net": match.group(2), "shapes": shapes,
                                                             "special": "SPECIAL" in body}

    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        design["nets"][match.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin) for instance, pin in connections]
        design["special"].extend(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))

    special = section(text, "SPECIALNETS")
    design["special"].extend(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.faults = []

    def require(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def box_of(component, sizes, units):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_of(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def cell_area(design, sizes, include):
    total = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in sizes and include(master):
            total += sizes[master][0] * sizes[master][1]
    return total


def check_outline(check, floorplan, sizes, settings, macro_masters):
    units = floorplan["units"]
    die = floorplan["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    check.require(abs(width / height - ASPECT_RATIO) < 0.001,
                  "outline %.2f x %.2f um is not %g:1" % (width, height, ASPECT_RATIO))

    core = core_of(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    macro_area = cell_area(floorplan, sizes, lambda master: master in macro_masters)
    cells = cell_area(floorplan, sizes, lambda master: master not in macro_masters)
    utilization = cells / (core_area - macro_area)
    check.require(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "utilization %.4f of the scan netlist is outside %.2f +- %.2f"
                  % (utilization, UTILIZATION, UTILIZATION_TOLERANCE))
    check.require(abs(float(settings["target_utilization"]) - UTILIZATION) < 1e-6,
                  "settings aim at utilization %s, not %.2f" % (settings["target_utilization"], UTILIZATION))
    check.require(abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) < 1e-6,
                  "settings aim at aspect ratio %s" % settings["aspect_ratio"])
    return utilization


def find_macro(macros, pattern):
    if pattern in macros:
        return pattern
    found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
    return found[0] if len(found) == 1 else None


def check_macros(check, placed, sizes, settings, macro_masters):
    units = placed["units"]
    core = core_of(placed)
    halo = round(float(settings["macro_halo"]) * units)
    macros = {name: component for name, component in placed["components"].items()
              if component["master"] in macro_masters}
    check.require(len(macros) == MACRO_COUNT, "%d macros, not %d" % (len(macros), MACRO_COUNT))

    boxes = {}
    for name, component in sorted(macros.items()):
        if not check.require(component["place"] is not None, "%s is not placed" % name):
            continue
        check.require(component["status"] in ("FIXED", "COVER"), "%s is %s, not fixed" % (name, component["status"]))
        box = box_of(component, sizes, units)
        boxes[name] = box
        orientation = component["place"][2]
        check.require(orientation in UPRIGHT_PIN_EDGE,
                      "%s is turned %s, so its pin edge is not upright" % (name, orientation))
        check.require(box[3] == core[3], "%s is not flush with the north edge of the core" % name)
        check.require(box[0] >= core[0] and box[2] <= core[2] and box[1] >= core[1],
                      "%s lies outside the core" % name)

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check.require(not overlaps(boxes[first], boxes[second]), "%s overlaps %s" % (first, second))

    # Facing pin edges: the step buffers across the receiver column, each
    # lane's banks across its column, gains and state across the PD column.
    pairs = [(settings["step_low_pattern"], settings["step_high_pattern"]),
             (settings["gains_pattern"], settings["state_pattern"])]
    bank_pattern = re.compile(settings["bank_pattern"])
    banks = {}
    for name in macros:
        match = bank_pattern.search(name)
        if match:
            banks[int(match.group(1))] = name
    for lane in range(len(banks) // 2):
        pairs.append((banks.get(2 * lane, "?"), banks.get(2 * lane + 1, "?")))
    columns = {}
    for west_pattern, east_pattern in pairs:
        west = find_macro(macros, west_pattern)
        east = find_macro(macros, east_pattern)
        if not check.require(west in boxes and east in boxes, "no macro pair %s, %s" % (west_pattern, east_pattern)):
            continue
        check.require(UPRIGHT_PIN_EDGE.get(macros[west]["place"][2]) == "east"
                      and UPRIGHT_PIN_EDGE.get(macros[east]["place"][2]) == "west"
                      and boxes[west][2] < boxes[east][0],
                      "%s and %s do not face each other across a column" % (west, east))
        columns[west_pattern] = (boxes[west][2], boxes[east][0])

    # Keep-outs: no row and no cell centre within a macro's halo
    for name, box in sorted(boxes.items()):
        entering = [row for row in placed["rows"] if overlaps(row, grow(box, halo))]
        check.require(not entering, "%d rows enter the keep-out of %s, the first at y %.2f um"
                      % (len(entering), name, entering[0][1] / units if entering else 0))
    inside = []
    for name, component in placed["components"].items():
        if component["master"] in macro_masters or component["place"] is None:
            continue
        x, y, _ = component["place"]
        width, height = sizes.get(component["master"], (0.0, 0.0))
        centre = (x + width * units / 2, y + height * units / 2)
        for box in boxes.values():
            if box[0] - halo < centre[0] < box[2] + halo and box[1] - halo < centre[1] < box[3] + halo:
                inside.append((name, centre[0] / units, centre[1] / units))
                break
    check.require(not inside, "%d cells lie in a macro keep-out, such as %s" % (len(inside), inside[:3]))
    return boxes, columns.get(settings["gains_pattern"])


def check_pins(check, placed, settings, pd_column):
    units = placed["units"]
    die = placed["die"]
    sides = {side: settings[side + "_ports"].split() for side in ("west", "east", "north", "south")}
    signal_pins = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not check.require(len(wanted) == 1, "port %s belongs to %d sides" % (name, len(wanted))):
            continue
        if not check.require(pin["shapes"], "port %s is not placed" % name):
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        side = {"west": x1 <= die[0], "east": x2 >= die[2], "north": y2 >= die[3], "south": y1 <= die[1]}
        check.require(side[wanted[0]], "port %s is not on the %s edge" % (name, wanted[0]))
        check.require(layer in LAYERS[:LAYERS.index(TOP_LAYER) + 1], "port %s is on %s" % (name, layer))
        if wanted[0] in ("north", "south") and pd_column:
            check.require(pd_column[0] <= x1 and x2 <= pd_column[1],
                          "port %s is not %s the PD column" % (name, "above" if wanted[0] == "north" else "below"))

    # Supply taps: five a rail on the long centreline, on TopMetal1
    taps = int(settings["tap_count"])
    for net in ("VDD", "VSS"):
        shapes = [shape for pin in placed["pins"].values() if pin["special"] and pin["net"] == net
                  for shape in pin["shapes"]]
        check.require(len(shapes) == taps, "%s has %d tap pins, not %d" % (net, len(shapes), taps))
        for layer, x1, y1, x2, y2 in shapes:
            check.require(layer == TOP_LAYER, "%s tap on %s" % (net, layer))
            check.require(abs((y1 + y2) / 2 - (die[1] + die[3]) / 2) <= units,
                          "%s tap at y %.2f um is off the centreline" % (net, (y1 + y2) / 2 / units))


def check_layers(check, placed, settings):
    allowed = LAYERS[:LAYERS.index(TOP_LAYER) + 1]
    above = sorted(set(layer for layer in placed["special"] if layer in LAYERS and layer not in allowed))
    check.require(not above, "wires on %s, above %s" % (" ".join(above), TOP_LAYER))
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.require(high in allowed, "%s reach %s" % (key, high))
    check.require(settings["top_layer"] == TOP_LAYER, "top layer is %s" % settings["top_layer"])
    for key in ("pin_layer_vertical", "pin_layer_horizontal"):
        check.require(all(layer in allowed for layer in settings[key].split()), "%s %s" % (key, settings[key]))


def check_scan(check, placed, settings):
    pairs = settings["scan_pairs"].split()
    plain = set(pairs[0::2])
    scan = set(pairs[1::2])
    flops = [name for name, component in placed["components"].items()
             if re.match(r"sg13g2_s?df", component["master"])]
    unswapped = [name for name in flops if placed["components"][name]["master"] not in scan]
    check.require(not unswapped, "%d flops are no scan flops, such as %s"
                  % (len(unswapped), unswapped[0] if unswapped else ""))
    check.require(not any(component["master"] in plain for component in placed["components"].values()),
                  "a plain flop master is left")

    # Every scan enable is driven from the scan_en port, through buffers
    # and an even number of inverters
    pin_net = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    port = settings["scan_enable_port"]
    start = next((net for net, connections in placed["nets"].items() if ("PIN", port) in connections), None)
    if not check.require(start is not None, "no net on port %s" % port):
        return len(flops)
    reached = {}
    pending = [(start, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in reached:
            continue
        reached[net] = inversions
        for instance, pin in placed["nets"][net]:
            master = placed["components"].get(instance, {}).get("master", "")
            if pin == "A" and master.startswith("sg13g2_buf_"):
                output = pin_net.get((instance, "X"))
            elif pin == "A" and master.startswith("sg13g2_inv_"):
                output = pin_net.get((instance, "Y"))
            else:
                continue
            if output:
                pending.append((output, inversions + (master.startswith("sg13g2_inv_"))))
    loose = [name for name in flops
             if reached.get(pin_net.get((name, "SCE")), 1) % 2 != 0]
    check.require(not loose, "%d scan flops have SCE off %s, such as %s"
                  % (len(loose), port, loose[0] if loose else ""))
    return len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the scan netlist at the floorplan")
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef)
    row_height = float(settings["row_height"])
    placed = read_def(arguments.placed, row_height)
    floorplan = read_def(arguments.floorplan_def, row_height)
    macro_masters = {settings["step_master"], settings["bank_master"], settings["small_master"]}
    missing = sorted(set(component["master"] for component in placed["components"].values()) - set(sizes))
    check = Checker()
    check.require(not missing, "no LEF size for %s" % " ".join(missing[:5]))
    if missing:
        print("\n".join("check_floorplan: FAIL " + fault for fault in check.faults))
        return 1

    utilization = check_outline(check, floorplan, sizes, settings, macro_masters)
    boxes, pd_column = check_macros(check, placed, sizes, settings, macro_masters)
    check_pins(check, placed, settings, pd_column)
    check_layers(check, placed, settings)
    flops = check_scan(check, placed, settings)

    print("check_floorplan: utilization %.4f, %d macros, %d scan flops, %d ports"
          % (utilization, len(boxes), flops, sum(1 for pin in placed["pins"].values() if not pin["special"])))
    for fault in check.faults:
        print("check_floorplan: FAIL " + fault)
    if check.faults:
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
