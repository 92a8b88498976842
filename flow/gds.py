# ============================================================================
# gds.py    Final DEF streamed to GDS with cell and SRAM layouts
# ============================================================================

import sys

import pya


def fail(text):
    print("gds: FAIL " + text)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

# Drawing and pin layers of each routing layer, from the lines that give
# wires (NET) and pins alone (PIN, LEFPIN)
drawing = {}
pin = {}
for line in open(layer_map):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#"):
        continue
    name, purposes, number, datatype = fields
    purposes = purposes.split(",")
    if "NET" in purposes:
        drawing[name] = (int(number), int(datatype))
    elif "PIN" in purposes:
        pin[name] = (int(number), int(datatype))

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# The LEF files are named with full paths, so that nothing is looked up
# relative to the DEF's folder (vias would be lost with a warning only).
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 2
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: top cell %s, %d cells" % (top.name, layout.cells()))

# Every placed cell must come with its own layout. Cells inside the SRAM
# layouts may be empty as the kit ships them.
empty = sorted(set(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).is_empty()))
if empty:
    fail("%d cells have no layout, such as %s" % (len(empty), " ".join(empty[:5])))

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# The map puts the block's pins on the pin datatype alone, which the DRC deck
# does not read as metal, so they are copied to the drawing layer.
for name, (number, datatype) in sorted(pin.items()):
    pins = layout.find_layer(number, datatype)
    if pins is None or name not in drawing:
        continue
    top.shapes(layout.layer(*drawing[name])).insert(top.shapes(pins))

# TopMetal2 belongs to the chip's grid.
topmetal2 = layout.find_layer(*drawing["TopMetal2"])
if topmetal2 is not None and not top.begin_shapes_rec(topmetal2).at_end():
    fail("shapes on TopMetal2")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

layout.write(out)
print("gds: wrote %s" % out)
