# ----------------------------------------------------------------------------
# ple.toml    Sign-off configuration of the position-loop engine
# ----------------------------------------------------------------------------

include = "signoff/ple.limits.toml"
design  = "design.json"

[vars]
build = "build/ple"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# Release 1.2 is placed and routed anew from its RTL inside release 1.1's
# die, core rows and pins, which chip integration already holds.
[frozen]
start  = "signoff/ple_outline_1_1.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the outline, every pin and the macro row were fixed at RTL freeze and released with release 1.1, so later releases keep its ports, pin shapes and places, pin order, die and core, and the places of its 16 macros, the only cells of the start file"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's density rules are left to the chip: their global bounds judge
# the assembled die, whose grid and fill cover the block (TopMetal2 among
# them). The block is still filled on Activ, GatPoly and Metal1 to TopMetal1.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# The ten supply taps, five a rail on the long centerline (x = k W / 6), as
# the floorplan prints them for the 3,704.4 x 926.1 um outline.
[power]
from_ns = "storm_start_ns"
to_ns   = "storm_end_ns"
sources.VDD = [["TopMetal1",  609.48, 463.05], ["TopMetal1", 1226.60, 463.05], ["TopMetal1", 1843.72, 463.05],
               ["TopMetal1", 2460.84, 463.05], ["TopMetal1", 3077.96, 463.05]]
sources.VSS = [["TopMetal1",  625.72, 463.05], ["TopMetal1", 1242.84, 463.05], ["TopMetal1", 1859.96, 463.05],
               ["TopMetal1", 2477.08, 463.05], ["TopMetal1", 3094.20, 463.05]]

# Read and write energy of each macro at its scheduled access rate in the
# step storm, added to each instance because the kit's views undercount it
# (specification, section 9.3)
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.991
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 1.222
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist  = 0.356

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Step-storm power of release 1.2: 10% below release 1.1's 50.30 mW in
# sign-off run 27, in the same analysis and window with the same macro_mw
[[goal]]
figure = "power_mw"
max    = 45.27

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------

# A register write sent right after a ring reset reaches the core while a
# state memory read from before the reset is still held behind the commit
[[extra_bench]]
top      = "ple_bridge_reset_tb"
files    = ["tb/ple_tb_pkg.sv", "tests/ple_bridge_reset_tb.sv"]
plusargs = ["+test=bridge_reset"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously in its own domain only and is released there by a two-stage reset synchronizer; the other domain sees it only as a level through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_toggle", "u_ring_bridge.u_ring_half_reset.stage2", "u_ring_bridge.ack_level", "u_ring_bridge.settle[2]", "u_sequencer.core_ready"]
reason = "request and acknowledge toggles, the ring half's reset and the settled and ready levels each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_space", "u_ring_node.req_addr", "u_ring_node.word"]
reason = "the ring node holds the request fields from its toggle to the acknowledge, the core loads them only on a request edge out of its synchronizer, and it runs the access only if they are unchanged one cycle later"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.rdata_hold", "u_ring_bridge.refused_hold"]
reason = "the core half holds read data and refusal from before its acknowledge toggle; the ring node takes the data only on the synchronized acknowledge, and the refusal through a ring register that loads only while the synchronized acknowledge differs from the request"
