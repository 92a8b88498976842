# ----------------------------------------------------------------------------
# ple_eco1.toml    Sign-off configuration of release 1.1 (ECO 1)
# ----------------------------------------------------------------------------

# Release 1.0.1 with every macro enable held inactive while scan_en is high,
# made on its routed database. Only the design, files and frozen table differ
# from the release 1.0.1 configuration.
include = "signoff/ple.limits.toml"
name    = "ple-eco1"
design  = "$build/source/design.json"

[vars]
build = "build/eco1"
start = "build/ple"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
except = ["u_feedforward.g_bank*.u_bank.u_sram", "u_pd.u_gains.u_sram", "u_pd.u_state.u_sram",
          "u_receiver.u_step_hi.u_sram", "u_receiver.u_step_lo.u_sram", "u_pd.gains_read*", "u_pd.state_read*"]
reason = "every macro enable now passes a hold gate on scan_en, and the two read flags share the held read enables of their memories, which changes their data input only while the flops take their scan input"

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released by a two-stage reset synchronizer in every domain that they clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_toggle", "u_ring_bridge.ack_level", "u_ring_bridge.settle[2]", "u_sequencer.core_ready"]
reason = "request and acknowledge toggles and the settled and ready levels each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_space", "u_ring_node.req_addr", "u_ring_node.word"]
reason = "the ring node holds the request fields from its toggle to the acknowledge, and the core loads them only on a request edge out of its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.rdata_hold", "u_ring_bridge.refused_hold"]
reason = "the core half holds read data and refusal from before its acknowledge toggle, and the ring node takes them only on the synchronized acknowledge"
