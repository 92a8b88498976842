# ============================================================================
# fill.py    Metal and device fill of the final GDS
# ============================================================================

import sys
import time

import pya


def fail(text):
    print("fill: FAIL " + text)
    sys.exit(1)


start = time.time()
threads = int(threads)

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

# Rule values in um from the SG13G2 layout rules (sections 5.6, 5.9, 5.18 and
# 5.23 with their extra rules): the least and most width of a fill shape, the
# least space between fill shapes, and keep, the space that the fill keeps to
# drawn shapes of its layer and to the die edge. Keep is above the rule's
# 0.42 um where the density allows, to hold down the coupling to wires.
#
# The SRAMs hold Metal1 to Metal4 over two thirds of the die, and Metal5
# carries tight buses over them, so the fill follows the wires: the open area
# is filled with shapes no narrower than the least width, cut into pieces no
# wider than the most. A grid of squares would miss most of the narrow gaps.
#               layer       width   most   space  keep
SHAPE_FILL = [("Metal1",    1.0,    5.0,   0.42,  1.0),
              ("Metal2",    1.0,    5.0,   0.42,  0.6),
              ("Metal3",    1.0,    5.0,   0.42,  0.8),
              ("Metal4",    1.0,    5.0,   0.42,  2.0),
              ("Metal5",    1.0,    5.0,   0.42,  2.0),
              ("TopMetal1", 5.0,   10.0,   3.0,   3.05)]

# Margins on the width and space of the fill shapes
WIDTH_MARGIN = 0.01
SPACE_MARGIN = 0.03

# Space of metal fill to TRANS, by layer
TRANS_KEEP = {"TopMetal1": 4.9}
TRANS_KEEP_METAL = 1.0

# Activ and GatPoly fill goes only where no cell or SRAM is placed, and keeps
# the rule distances to the device shapes around it. GatPoly fill keeps off
# the Activ fill as it keeps off drawn Activ, so that no fill gate is formed.
#               layer       fill         size          pitch
DEVICE_FILL = [("Activ",   (1, 22),    (2.0, 2.0),   (3.0, 3.0)),
               ("GatPoly", (5, 22),    (2.0, 1.0),   (3.0, 2.0))]

#               drawn       Activ fill  GatPoly fill
DEVICE_KEEP = [((1, 0),    0.42,       1.1),
               ((5, 0),    1.1,        1.1),
               ((6, 0),    1.1,        1.1),
               ((14, 0),   0.0,        1.1),
               ((7, 21),   0.0,        1.1),
               ((28, 0),   0.0,        1.1),
               ((31, 0),   1.0,        1.1),
               ((32, 0),   1.0,        1.1),
               ((26, 0),   1.0,        1.1),
               ((46, 21),  1.5,        1.1)]
DEVICE_EDGE = 1.1
DEVICE_APART = 1.1

# Kit markers of areas to leave empty
NO_FILL_DATATYPE = 23
NO_METAL_FILL    = (160, 0)
TRANS            = (26, 0)

GRID = 0.005
TILE = 100.0

# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

drawing = {}
filling = {}
for line in open(layer_map):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#"):
        continue
    name, purposes, number, datatype = fields
    purposes = purposes.split(",")
    if "NET" in purposes:
        drawing[name] = (int(number), int(datatype))
    elif purposes == ["FILL"]:
        filling[name] = (int(number), int(datatype))

for name in [row[0] for row in SHAPE_FILL] + ["TopMetal2"]:
    if name not in drawing or name not in filling:
        fail("the layer map has no drawing or fill layer for %s" % name)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail("%d top cells in %s" % (len(tops), source))
top = tops[0]
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


sizes = [value for _, width, most, space, keep in SHAPE_FILL
         for value in ((width + WIDTH_MARGIN) / 2, most, space + SPACE_MARGIN, keep)]
sizes += [value for _, _, size, pitch in DEVICE_FILL for value in size + pitch]
for value in sizes + [DEVICE_EDGE, DEVICE_APART, TILE]:
    if units(value) % units(GRID):
        fail("%g um is off the %g um grid" % (value, GRID))

die_layer = layout.find_layer(189, 4)
if die_layer is None or top.shapes(die_layer).is_empty():
    fail("no die area (189/4) in the top cell")
die = pya.Region(top.shapes(die_layer)).bbox()
die_area = die.area() * dbu * dbu
print("fill: top cell %s, die %.1f x %.1f um" % (top.name, die.width() * dbu, die.height() * dbu))

fill_layers = [layer for _, layer, _, _ in DEVICE_FILL] + [filling[row[0]] for row in SHAPE_FILL]
for layer in fill_layers:
    index = layout.find_layer(*layer)
    if index is not None and not top.begin_shapes_rec(index).at_end():
        fail("the GDS holds fill on %d/%d already" % layer)

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

# Placed cells are told from via cells by their device layers.
device_layers = [layout.find_layer(number, 0) for number in (1, 5, 31)]
device_layers = [layer for layer in device_layers if layer is not None]
macro_names = set(macros.split())
cell_outlines = pya.Region()
macro_outlines = pya.Region()
found = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in macro_names:
        macro_outlines.insert(instance.bbox())
        found.add(cell.name)
    elif any(not cell.bbox(layer).empty() for layer in device_layers):
        cell_outlines.insert(instance.bbox())
if found != macro_names:
    fail("no placed SRAM of %s" % " ".join(sorted(macro_names - found)))
cell_outlines.merge()
macro_outlines.merge()
sram_layers = {layout.get_info(index).layer for index in layout.layer_indexes()
               for name in macro_names if not layout.cell(name).bbox(index).empty()}
print("fill: %d SRAMs cover %.1f%% of the die, cells %.1f%%" % (
    macro_outlines.count(), 100 * macro_outlines.area() * dbu * dbu / die_area,
    100 * cell_outlines.area() * dbu * dbu / die_area))


def flat(layer, search=None):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    if search is None:
        return pya.Region(top.begin_shapes_rec(index))
    return pya.Region(pya.RecursiveShapeIterator(layout, top, index, search, False))


def inside_edge(keep):
    return pya.Region(die) - pya.Region(die.enlarged(-units(keep), -units(keep)))


# Areas that no metal fill of a layer may enter, besides its own wires
def metal_blocked(name, keep):
    blocked = inside_edge(keep)
    blocked += flat((drawing[name][0], NO_FILL_DATATYPE)) + flat(NO_METAL_FILL)
    blocked += flat(TRANS).sized(units(TRANS_KEEP.get(name, TRANS_KEEP_METAL)))
    return blocked


class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


# One metal, tile by tile. The script gets the free area of the tile and of
# a border as wide as its operations reach, and gives the fill within the
# tile, so that the pieces of neighbouring tiles meet. The drawn area of the
# layer is summed on the way. Regions passed as inputs must outlive the run.
def tiled(name, script, keep, reach, regions, values):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(reach + keep, reach + keep)
    processor.threads = threads
    processor.input("drawn", layout, top.cell_index(), layout.layer(*drawing[name]))
    processor.input("pins", layout, top.cell_index(), layout.layer(drawing[name][0], 2))
    for key, region in regions.items():
        processor.input(key, region)
    processor.var("keep", units(keep))
    processor.var("reach", units(reach))
    for key, value in values.items():
        processor.var(key, value)
    fill = pya.Region()
    drawn_area = Total()
    processor.output("fill", fill)
    processor.output("area", drawn_area)
    processor.queue("var tile = _tile & _frame; _output(area, (drawn & tile).area); "
                    "var free = (_tile.sized(reach) & _frame) - (drawn + pins).sized(keep) - blocked; " + script)
    processor.execute("fill " + name)
    return fill, drawn_area.value * dbu * dbu


def pattern(name, layer, size):
    cell = layout.create_cell("ple_fill_" + name)
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(0.0, 0.0, size[0], size[1]))
    return cell


# Squares on one grid from the die's corner
def place(cell, free, size, pitch, keep):
    top.fill_region(free, cell.cell_index(), pya.Box(0, 0, units(size[0]), units(size[1])),
                    pya.Vector(units(pitch[0]), 0), pya.Vector(0, units(pitch[1])),
                    die.p1 + pya.Vector(units(keep), units(keep)))
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count, count * size[0] * size[1]


summary = []

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

mark = time.time()
open_area = pya.Region(die) - cell_outlines - macro_outlines - inside_edge(DEVICE_EDGE)
search = open_area.sized(units(2.0))
keeps = [pya.Region(), pya.Region()]
for layer, *distances in DEVICE_KEEP:
    nearby = flat(layer, search)
    for keep, distance in zip(keeps, distances):
        if distance > 0:
            keep.insert(nearby.sized(units(distance)))

placed = pya.Region()
for (name, layer, size, pitch), keep in zip(DEVICE_FILL, keeps):
    free = open_area - keep - placed.sized(units(DEVICE_APART))
    cell = pattern(name, layer, size)
    count, added = place(cell, free, size, pitch, DEVICE_EDGE)
    placed = flat(layer)
    summary.append((name, count, added, None, time.time() - mark))
    mark = time.time()

# ----------------------------------------------------------------------------
# Metals
# ----------------------------------------------------------------------------

# The open area is opened by half the least width, cut by lines of the fill
# space at the most width and opened again. Pieces that a tile edge or the
# grid snap leaves too thin or too close are dropped. Metal5 and TopMetal1
# are filled over the SRAMs too, which hold nothing above Metal4.
for name, width, most, space, keep in SHAPE_FILL:
    mark = time.time()
    cuts = pya.Region()
    cut = units(space + SPACE_MARGIN)
    pitch = units(most) + cut
    for x in range(die.left, die.right, pitch):
        cuts.insert(pya.Box(x + units(most), die.bottom, x + pitch, die.top))
    for y in range(die.bottom, die.top, pitch):
        cuts.insert(pya.Box(die.left, y + units(most), die.right, y + pitch))
    blocked = metal_blocked(name, keep)
    if drawing[name][0] in sram_layers:
        blocked += macro_outlines.sized(units(keep))
    script = ("var pieces = free.sized(-half).sized(half) - cuts; "
              "_output(fill, pieces.sized(-half).sized(half) & tile)")
    half = (width + WIDTH_MARGIN) / 2
    fill, drawn_area = tiled(name, script, keep, 4 * half + 1.0, {"blocked": blocked, "cuts": cuts},
                             {"half": units(half)})
    fill.merge()
    fill = fill.snapped(units(GRID), units(GRID))
    fill.merge()
    # Each fault is widened by one unit before it is matched to shapes,
    # because a fault between two corners is an edge pair of two points,
    # whose polygon has no area and would match nothing.
    dropped = 0
    for attempt in range(5):
        faults = pya.Region()
        faults.insert(fill.space_check(units(space)).polygons(1))
        faults.insert(fill.width_check(units(width)).polygons(1))
        if faults.is_empty():
            break
        bad = fill.interacting(faults)
        dropped += bad.count()
        fill -= bad
    else:
        fail("%s fill keeps breaking its width or space rule" % name)

    top.shapes(layout.layer(*filling[name])).insert(fill)
    print("fill: %s, %d shapes dropped for width or space" % (name, dropped))
    summary.append((name, fill.count(), fill.area() * dbu * dbu, drawn_area, time.time() - mark))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

print("fill: layer        shapes   added um2    drawn   filled  seconds")
for name, count, added, drawn_area, seconds in summary:
    if drawn_area is None:
        print("fill: %-10s %8d %11.0f %8s %8s %8.0f" % (name, count, added, "", "", seconds))
    else:
        print("fill: %-10s %8d %11.0f %7.2f%% %7.2f%% %8.0f" % (name, count, added, 100 * drawn_area / die_area,
                                                            100 * (drawn_area + added) / die_area, seconds))
empty = [name for name, count, _, _, _ in summary if count == 0]
if empty:
    fail("no fill on %s" % " ".join(empty))

# TopMetal2 belongs to the chip's grid.
if not flat(drawing["TopMetal2"]).is_empty() or not flat(filling["TopMetal2"]).is_empty():
    fail("shapes on TopMetal2")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

layout.write(out)
print("fill: wrote %s in %.0f s" % (out, time.time() - start))
