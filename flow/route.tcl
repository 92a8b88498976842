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
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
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
