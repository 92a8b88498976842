# ============================================================================
# stage_timing.tcl    Timing of a saved stage on the flow's estimates
# ============================================================================

# Times any placed database, such as another run's clock tree stage, with
# this flow's scenes and wire values, so that stages of two flows compare.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

estimate_parasitics -placement
report_stage $::env(STAGE_NAME)
