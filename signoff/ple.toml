# ----------------------------------------------------------------------------
# ple.toml    Sign-off configuration of the position-loop engine
# ----------------------------------------------------------------------------

include = "signoff/ple.limits.toml"
design  = "design.json"

[files]
synth = "build/ple/1_synth.v"
def   = "build/ple/6_final.def"
gds   = "build/ple/6_final.gds"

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

[power]
from_ns = "storm_start_ns"
to_ns   = "storm_end_ns"
