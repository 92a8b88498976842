#!/usr/bin/env python3
# ============================================================================
# eco_picture.py    Picture of an ECO's new gates beside the macro pins
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


ENABLE_PINS = ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN")


def lef_macros(paths):
    sizes = {}
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
            for pin in ENABLE_PINS:
                shape = re.search(r"PIN\s+%s\b.*?RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)" % pin,
                                  body, re.S)
                if shape:
                    x0, y0, x1, y1 = (float(value) for value in shape.groups())
                    pins.setdefault(name, {})[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, pins


# DEF orientations as KLayout rotations and mirrors
ORIENTS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FW": db.DTrans.M45, "FS": db.DTrans.M0, "FE": db.DTrans.M135}


def placed(orient, x, y, width, height):
    turn = db.DTrans(ORIENTS[orient], 0, 0)
    box = turn * db.DBox(0, 0, width, height)
    return db.DTrans(x - box.left, y - box.bottom) * turn


def def_components(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("eco_picture: no COMPONENTS in %s" % path)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         re.S)
    for statement in section.group(1).split(";"):
        match = pattern.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gates", default="eco1_hold_")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, macro_pins = lef_macros(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("view")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["macro", "cell", "fill", "gate", "label", "pin"], 1)}
    x0, y0, x1, y1 = args.area
    gates = 0
    labels = []
    for name, master, x, y, orient in def_components(args.def_file):
        if master not in sizes:
            sys.exit("eco_picture: no size for %s" % master)
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
            width, height = height, width
        if x > x1 or y > y1 or x + width < x0 or y + height < y0:
            continue
        if name.startswith(args.gates):
            kind = "gate"
            gates += 1
            spot = (x + width / 2, y + height + 0.4)
            if any(abs(spot[0] - other[0]) < 12 and abs(spot[1] - other[1]) < 1 for other in labels):
                spot = (x + width / 2, y - 1.4)
            labels.append(spot)
            top.shapes(layers["label"]).insert(db.DText(name[len(args.gates):], db.DTrans(*spot)))
        elif master.startswith("RM_"):
            kind = "macro"
            place = placed(orient, x, y, *sizes[master])
            for pin, (px, py) in macro_pins.get(master, {}).items():
                point = place * db.DPoint(px, py)
                if x0 <= point.x <= x1 and y0 <= point.y <= y1:
                    top.shapes(layers["pin"]).insert(db.DBox(point.x - 0.6, point.y - 0.6, point.x + 0.6, point.y + 0.6))
        elif "_fill_" in master:
            kind = "fill"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    if gates == 0:
        sys.exit("eco_picture: no gate named %s* in the area" % args.gates)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "0.9")
    index = view.show_layout(layout, True)
    view.active_cellview().cell = top
    view.max_hier()
    colors = {"macro": 0xa0a0a0, "cell": 0x4f81bd, "fill": 0xe8e8e8, "gate": 0xd62728, "label": 0x000000,
              "pin": 0x2ca02c}
    for kind, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (list(layers).index(kind) + 1, index + 1)
        props.fill_color = colors[kind]
        props.frame_color = colors[kind] if kind != "cell" else 0x1f3f6f
        props.dither_pattern = 0 if kind in ("gate", "macro", "fill", "pin") else 5
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print("eco_picture: %d gates in (%.1f, %.1f) to (%.1f, %.1f), %s" % (gates, x0, y0, x1, y1, args.out))


if __name__ == "__main__":
    main()
