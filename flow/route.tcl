# ============================================================================
# route.tcl    Global route, repair, antennas and detailed route
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $::env(REPORTS_DIR)

# Estimates on global routes follow the router's extraction rules. The
# layer values alone price the gcell length of short local nets, two to
# five times their drawn capacitance, and read the worst slack about
# 0.2 ns low against the extraction after detailed routing.
hook_estimate_from_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1

# ============================================================================
# Repair on global routes
# ============================================================================

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# Route every net again rather than incrementally. An incremental update
# reroutes each overflowed edge with the nets around it, and on this
# floorplan that left about 5,000 local nets with detours that detailed
# routing never draws, and the worst setup slack read 0.6 ns low.
global_route -congestion_report_file $reports/5_congestion_repaired.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# The estimate is kept for the comparison with the routed extraction
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_2_estimate.spef
report_stage 5_2

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/5_antennas.rpt]

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $reports/5_route_drc.rpt]]
}
set summary [open $reports/5_route.rpt w]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12d" antenna_violations $antennas]
close $summary

# ============================================================================
# Results
# ============================================================================

write_db  $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
