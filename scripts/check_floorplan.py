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


# Point (x, y) turned by a DEF orientation about the origin
ORIENTATION = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def turn(rect, orientation):
    x1, y1 = ORIENTATION[orientation](rect[0], rect[1])
    x2, y2 = ORIENTATION[orientation](rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def bound(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def pin_port_shapes(port):
    shapes = []
    for match in re.finditer(r"\b(LAYER|POLYGON)\s+(\S+)((?:\s+\+\s*[A-Z]+\s+\d+)*)((?:\s*%s)+)" % POINT, port):
        points = [(int(x), int(y)) for x, y in re.findall(POINT, match.group(4))]
        shapes.append((match.group(2), bound(points)))
    return shapes


# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

def generated_via(words, scale):
    """Shapes of a via made from a via rule's parameters, in DEF units."""
    counts = {"CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}
    values = {}
    for index, word in enumerate(words):
        if word.upper() in counts:
            values[word.upper()] = words[index + 1:index + 1 + counts[word.upper()]]
    bottom, cut, top = values["LAYERS"]
    number = lambda key, default: [round(float(value) * scale) for value in values.get(key, default)]
    cut_x, cut_y = number("CUTSIZE", None)
    space_x, space_y = number("CUTSPACING", None)
    bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", None)
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = number("ORIGIN", ["0", "0"])
    offset = number("OFFSET", ["0", "0", "0", "0"])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    array = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
    return [(cut, array),
            (bottom, (array[0] - bottom_x + offset[0], array[1] - bottom_y + offset[1],
                      array[2] + bottom_x + offset[0], array[3] + bottom_y + offset[1])),
            (top, (array[0] - top_x + offset[2], array[1] - top_y + offset[3],
                   array[2] + top_x + offset[2], array[3] + top_y + offset[3]))]


def read_lef_vias(paths, units):
    """Fixed and generated vias of the LEF files, shapes in DEF units."""
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^[ \t]*VIA[ \t]+(\S+)[^\n]*\n(.*?)^[ \t]*END[ \t]+\1\b", text, re.M | re.S | re.I):
            body = match.group(2)
            words = body.replace(";", " ").split()
            if "VIARULE" in (word.upper() for word in words):
                vias[match.group(1)] = generated_via(words, units)
                continue
            shapes = []
            layer = None
            for statement in body.split(";"):
                statement = statement.split()
                if statement[:1] and statement[0].upper() == "LAYER":
                    layer = statement[1]
                elif statement[:1] and statement[0].upper() in ("RECT", "POLYGON"):
                    numbers = [round(float(value) * units) for value in statement[1:]
                               if re.match(r"^-?[\d.]+$", value)]
                    shapes.append((layer, bound(list(zip(numbers[0::2], numbers[1::2])))))
            vias[match.group(1)] = shapes
    return vias


def read_def_vias(text):
    vias = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text, re.M | re.S):
        body = match.group(2)
        if "VIARULE" in body:
            vias[match.group(1)] = generated_via(body.replace("+", " ").split(), 1)
            continue
        shapes = []
        for shape in re.finditer(r"\+\s*(?:RECT|POLYGON)\s+(\S+)(?:\s+\+\s*MASK\s+\d+)?((?:\s*%s)+)" % POINT, body):
            points = [(int(x), int(y)) for x, y in re.findall(POINT, shape.group(2))]
            shapes.append((shape.group(1), bound(points)))
        vias[match.group(1)] = shapes
    return vias


# ----------------------------------------------------------------------------
# Supply wiring
# ----------------------------------------------------------------------------

SHAPE_KIND = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring", "DRCFILL": "patch"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP",
                  "FIXEDBUMP", "FREQUENCY", "PROPERTY"}


def special_shapes(net, body, vias, design):
    """Rectangles of a special net's wires and vias, flush-ended unless a
    point carries its own extension, as ("rail" | "strap" | "via" | ...,
    net, layer, rect)."""
    tokens = re.findall(r"[()]|[^\s()]+", body)
    shapes = design["supply_shapes"]
    index = 0
    layer = None
    width = 0
    kind = "wire"
    points = []
    wiring = False

    def unread(reason):
        design["unread"].append("special net %s: %s near token %d" % (net, reason, index))

    while index < len(tokens):
        token = tokens[index]
        if token == "+" or token == "NEW":
            key = tokens[index + 1] if token == "+" else "NEW"
            index += 2 if token == "+" else 1
            if key in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                index += 1 if key == "SHIELD" else 0
                wiring, layer, width, kind, points = True, None, 0, "wire", []
            elif key in ("SHAPE", "MASK", "STYLE") and wiring:
                kind = SHAPE_KIND.get(tokens[index], "wire") if key == "SHAPE" else kind
                index += 1
            elif key in ("RECT", "POLYGON") and wiring:
                found = []
                layer = tokens[index]
                index += 1
                while index < len(tokens) and tokens[index] == "(":
                    found.append((int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 4
                shapes.append((kind, net, layer, bound(found)))
            elif key in NET_ATTRIBUTES:
                wiring = False
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                unread("keyword %s" % key)
                return
        elif not wiring and token == "(":
            index = tokens.index(")", index) + 1
        elif not wiring:
            unread("token %s outside the wiring" % token)
            return
        elif layer is None:
            layer = token
            width = int(tokens[index + 1])
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if points:
                x0, y0, extension0 = points[-1]
                half = width / 2
                if y0 == y:
                    rect = (min(x0, x) - (extension0 if x0 <= x else extension), y - half,
                            max(x0, x) + (extension if x0 <= x else extension0), y + half)
                else:
                    rect = (x - half, min(y0, y) - (extension0 if y0 <= y else extension),
                            x + half, max(y0, y) + (extension if y0 <= y else extension0))
                if x0 != x and y0 != y:
                    unread("diagonal wire")
                shapes.append((kind, net, layer, rect))
            points.append((x, y, extension))
            index = end + 1
        elif token in vias:
            if not points:
                unread("via %s without a point" % token)
                return
            x, y, _ = points[-1]
            index += 1
            orientation = "N"
            if index < len(tokens) and tokens[index] in ORIENTATION:
                orientation = tokens[index]
                index += 1
            repeat = (1, 1, 0, 0)
            if index < len(tokens) and tokens[index] == "DO":
                repeat = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                index += 7
            for via_layer, rect in vias[token]:
                x1, y1, x2, y2 = turn(rect, orientation)
                shapes.append(("via", net, via_layer,
                               (x + x1, y + y1,
                                x + x2 + (repeat[0] - 1) * repeat[2], y + y2 + (repeat[1] - 1) * repeat[3])))
        else:
            unread("unknown via or token %s" % token)
            return


def read_def(path, row_height, lef_paths=None):
    text = open(path).read()
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": [],
              "supply_shapes": [], "unread": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = float(units.group(1))
    vias = read_lef_vias(lef_paths, design["units"]) if lef_paths else None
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
        shapes = []
        for port in re.split(r"\+\s*PORT\b", body):
            place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer, rect in pin_port_shapes(port):
                x1, y1, x2, y2 = turn(rect, place.group(3))
                shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
            if re.search(r"\+\s*VIA\b", port):
                design["unread"].append("pin %s has a via shape" % match.group(1))
        design["pins"][match.group(1).replace("\\", "")] = {"net": match.group(2), "shapes": shapes,
                                                             "special": "SPECIAL" in body}

    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        design["nets"][match.group(1).replace("\\", "")] = [
            (instance.replace("\\", ""), pin) for instance, pin in connections]
        design["special"].extend(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))

    special = section(text, "SPECIALNETS")
    design["special"].extend(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special))
    if vias is not None:
        vias = dict(vias)
        vias.update(read_def_vias(section(text, "VIAS")))
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", special, re.M | re.S):
            special_shapes(match.group(1), match.group(2), vias, design)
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


def check_die(check, placed, sizes, settings, macro_masters):
    units = placed["units"]
    die = placed["die"]
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    check.require(die == (0, 0, round(width * units), round(height * units)),
                  "die (%.2f %.2f) (%.2f %.2f) is not the fixed %g x %g um outline"
                  % (tuple(value / units for value in die) + (width, height)))

    # Core inset by whole rows north and south and whole sites west and
    # east, the east margin also taking any part site left over
    core = core_of(placed)
    row = round(float(settings["row_height"]) * units)
    site = round(float(settings["site_width"]) * units)
    margin_y = int(settings["core_margin_rows"]) * row
    margin_x = int(settings["core_margin_sites"]) * site
    check.require(core[1] - die[1] == margin_y and die[3] - core[3] == margin_y,
                  "core rows span y %.2f to %.2f um, not %s rows inside the die"
                  % (core[1] / units, core[3] / units, settings["core_margin_rows"]))
    check.require(core[0] - die[0] == margin_x and margin_x <= die[2] - core[2] < margin_x + site,
                  "core rows span x %.2f to %.2f um, not %s sites inside the die"
                  % (core[0] / units, core[2] / units, settings["core_margin_sites"]))

    # Every supply shape, pin and instance inside the die
    outside = {}
    judged = 0

    def judge(kind, layer, rect, name):
        over = max(die[0] - rect[0], die[1] - rect[1], rect[2] - die[2], rect[3] - die[3])
        if over > 0:
            entry = outside.setdefault((kind, layer), [0, 0, ""])
            entry[0] += 1
            if over > entry[1]:
                entry[1] = over
                entry[2] = "%s at (%.3f %.3f) (%.3f %.3f)" % ((name,) + tuple(value / units for value in rect))

    for kind, net, layer, rect in placed["supply_shapes"]:
        judge(kind, layer, rect, "%s %s" % (net, kind))
        judged += 1
    for name, pin in placed["pins"].items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            judge("pin", layer, (x1, y1, x2, y2), "port " + name)
            judged += 1
    for name, component in placed["components"].items():
        if component["place"] is not None:
            kind = "macro" if component["master"] in macro_masters else "cell"
            judge(kind, "boundary", box_of(component, sizes, units), name)
            judged += 1

    check.require(placed["supply_shapes"], "no supply wiring in the DEF")
    check.require(not placed["unread"], "%d DEF statements not read, such as %s"
                  % (len(placed["unread"]), placed["unread"][:1]))
    for (kind, layer), (count, over, worst) in sorted(outside.items()):
        check.require(False, "%d %s shapes on %s reach up to %.3f um past the die, the worst %s"
                      % (count, kind, layer, over / units, worst))
    return judged


def check_gds(check, path, placed):
    """Every layer of the streamed layout, the cells' and macros' own
    drawings included, within the die."""
    import klayout.db

    units = placed["units"]
    die = tuple(value / units for value in placed["die"])
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layers = 0
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        layers += 1
        over = max(die[0] - box.left, die[1] - box.bottom, box.right - die[2], box.top - die[3])
        info = layout.get_info(index)
        check.require(over < 0.5 / units, "GDS layer %d/%d of %s reaches %.3f um past the die, its extent %s"
                      % (info.layer, info.datatype, top.name, over, box))
    check.require(layers, "no shapes in %s" % path)
    return layers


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
    parser.add_argument("--gds", help="streamed layout of the same DEF, checked against the die")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef)
    row_height = float(settings["row_height"])
    placed = read_def(arguments.placed, row_height, arguments.lef)
    floorplan = read_def(arguments.floorplan_def, row_height)
    macro_masters = {settings["step_master"], settings["bank_master"], settings["small_master"]}
    missing = sorted(set(component["master"] for component in placed["components"].values()) - set(sizes))
    check = Checker()
    check.require(not missing, "no LEF size for %s" % " ".join(missing[:5]))
    if missing:
        print("\n".join("check_floorplan: FAIL " + fault for fault in check.faults))
        return 1

    utilization = check_outline(check, floorplan, sizes, settings, macro_masters)
    judged = check_die(check, placed, sizes, settings, macro_masters)
    boxes, pd_column = check_macros(check, placed, sizes, settings, macro_masters)
    check_pins(check, placed, settings, pd_column)
    check_layers(check, placed, settings)
    flops = check_scan(check, placed, settings)
    if arguments.gds:
        layers = check_gds(check, arguments.gds, placed)
        print("check_floorplan: %d GDS layers against the die" % layers)

    print("check_floorplan: utilization %.4f, %d macros, %d scan flops, %d ports, %d shapes against the die"
          % (utilization, len(boxes), flops, sum(1 for pin in placed["pins"].values() if not pin["special"]), judged))
    for fault in check.faults:
        print("check_floorplan: FAIL " + fault)
    if check.faults:
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
