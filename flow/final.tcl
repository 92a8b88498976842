# ============================================================================
# final.tcl    Fill, extraction, final reports and hand-off files
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $::env(REPORTS_DIR)

# ============================================================================
# Fill
# ============================================================================

# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Checks of the routed layout
# ============================================================================

set violations [hook_count_route_markers $reports/6_route_drc.rpt]
set antennas   [check_antennas -report_file $reports/6_antennas.rpt]
source $::env(FLOW_DIR)/checks.tcl

# ============================================================================
# Extraction and timing
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef  $::env(RESULTS_DIR)/6_final.spef
report_stage 6

set summary [open $reports/6_summary.rpt w]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12d" antenna_violations $antennas]
close $summary
report_design_area >> $reports/6_summary.rpt
report_wire_length -summary >> $reports/6_summary.rpt
report_cell_usage >> $reports/6_summary.rpt

# ============================================================================
# Results
# ============================================================================

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/6_final.v
