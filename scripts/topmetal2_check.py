#!/usr/bin/env python3
# ============================================================================
# topmetal2_check.py    TopMetal2 wide-line spacing measured on the GDS
# ============================================================================
"""Hold the final GDS to the block's layers: no TopMetal2 shape of any
datatype, drawn or fill, since that layer belongs to the chip grid. Also
measure the kit's rule TM2.bR: TopMetal2 lines wider than 5 um keep 5 um from
other TopMetal2 where they run side by side for over 50 um."""

import argparse
import sys

import klayout.db as db

# The kit's rule TM2.bR, in um
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def layer_of(map_file, name):
    """GDS layer and datatype of a routing layer's drawing, from the layer map."""
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    raise SystemExit("topmetal2_check: FAIL no drawing layer of %s in %s" % (name, map_file))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    number, datatype = layer_of(arguments.layer_map, "TopMetal2")
    # Every datatype of the layer counts, fill and pins too
    metal = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    scale = layout.dbu

    # Wide parts: what survives an opening by half the width limit
    half = int(round(WIDE / 2 / scale)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # Spacing under the rule: pairs closer than the limit over a long parallel
    # run, where one side of the pair belongs to a wide line
    pairs = metal.space_check(int(round(SPACE / scale)), False, db.Metrics.Projection, None,
                              int(round(RUN / scale)), None)
    touching = wide.sized(1)
    faults = []
    for pair in pairs.each():
        sides = [db.Region(db.Box(edge.p1, edge.p2).enlarged(1, 1)) for edge in (pair.first, pair.second)]
        if any(not (side & touching).is_empty() for side in sides):
            faults.append(pair)

    lines = [
        "gds %s, top cell %s" % (arguments.gds, top.name),
        "TopMetal2 (%d, every datatype): %d shapes, %.1f um2; %d wider than %.1f um"
        % (number, metal.count(), metal.area() * scale * scale,
           wide.count(), WIDE),
        "TM2.bR: %d places under %.1f um between lines running side by side over %.0f um, "
        "one of them wider than %.1f um" % (len(faults), SPACE, RUN, WIDE),
    ]
    for pair in faults[:20]:
        box = pair.bbox()
        lines.append("  at (%.2f %.2f) - (%.2f %.2f) um, %.2f um apart"
                     % (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale,
                        pair.distance() * scale))
    if metal.count():
        lines.append("topmetal2_check: FAIL %d shapes on TopMetal2, which belongs to the chip grid"
                     % metal.count())
    if faults:
        lines.append("topmetal2_check: FAIL %d places break TM2.bR" % len(faults))
    lines.append("topmetal2_check: %s" % ("FAIL" if faults or metal.count() else "pass, nothing on TopMetal2"))
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults or metal.count() else 0


if __name__ == "__main__":
    sys.exit(main())
