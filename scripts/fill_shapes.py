#!/usr/bin/env python3
# ============================================================================
# fill_shapes.py    Metal fill of the final GDS as rectangles
# ============================================================================

import argparse
import sys

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(text):
    print("fill_shapes: FAIL " + text)
    sys.exit(1)


def fill_layers(map_file):
    found = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[1] == "FILL":
            found[fields[0]] = (int(fields[2]), int(fields[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = fill_layers(args.layer_map)
    missing = [name for name in METALS if name not in layers]
    if missing:
        fail("no fill layer of %s in %s" % (" ".join(missing), args.layer_map))

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail("%d top cells in %s" % (len(layout.top_cells()), args.gds))
    top = layout.top_cell()
    dbu = layout.dbu

    # Rectangles in um, one a line: layer, left, bottom, right, top
    with open(args.out, "w") as out:
        for name in METALS:
            index = layout.find_layer(*layers[name])
            if index is None:
                fail("%s has no fill in %s" % (name, args.gds))
            shapes = db.Region(top.begin_shapes_rec(index))
            shapes.merge()
            boxes = shapes.decompose_trapezoids_to_region()
            if any(not polygon.is_box() for polygon in boxes.each()):
                fail("%s fill is not rectilinear" % name)
            area = 0.0
            for polygon in boxes.each():
                box = polygon.bbox()
                out.write("%s %.3f %.3f %.3f %.3f\n" % (name, box.left * dbu, box.bottom * dbu,
                                                         box.right * dbu, box.top * dbu))
                area += box.area() * dbu * dbu
            if boxes.is_empty():
                fail("%s has no fill in %s" % (name, args.gds))
            print("fill_shapes: %-10s %7d rectangles %10.0f um2" % (name, boxes.count(), area))


if __name__ == "__main__":
    main()
