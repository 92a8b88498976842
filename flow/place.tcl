# ============================================================================
# place.tcl    Timing-driven global placement and its reports
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment TopMetal1 $topmetal1_adjustment

set reports $::env(REPORTS_DIR)

# ============================================================================
# Constraints
# ============================================================================

# Every endpoint must be constrained before the placer times anything.
check_setup -verbose -unconstrained_endpoints > $reports/3_check_setup.rpt

# ============================================================================
# Held operands
# ============================================================================

# The lanes' multiplier operands are held in scan shift on kept nets, which
# the scan bench and the enable timing check find by name. Timing repair
# merged 16 of the holds into their loads when the nets were free, so the
# nets are kept through every later stage.
set held_operands [get_nets -quiet {u_feedforward.g_lane*.u_lane.coef_operand* u_feedforward.g_lane*.u_lane.step_operand*}]
if {[llength $held_operands] != 192} {
    error "place: [llength $held_operands] held operand nets, 192 expected"
}
set_dont_touch $held_operands

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Slew, load and fanout repair on the placed wires, then legal rows, so that
# the keep-outs and rows hold for every cell
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_worst_slack -max -digits 3 > $reports/3_timing.rpt
report_tns -digits 3              >> $reports/3_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} \
    -format full_clock_expanded -digits 3 > $reports/3_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/3_endpoints.rpt

# Utilization as the floorplan defines it: cells over core less macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/3_summary.rpt w]
puts $summary [format "%-22s %12.3f" worst_slack_ns [sta::worst_slack -max]]
puts $summary [format "%-22s %12.3f" tns_ns [sta::total_negative_slack -max]]
puts $summary [format "%-22s %12.0f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %12.0f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %12.4f" utilization [expr {$cell_area / ($core_area - $macro_area)}]]
close $summary

# ============================================================================
# Checks and results
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db      $::env(RESULTS_DIR)/3_place.odb
write_def     $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# ============================================================================
# Congestion
# ============================================================================

# A global route of the placed cells, after the results are written, so that
# its guides stay out of the database.
global_route -allow_congestion -congestion_iterations 0 \
    -congestion_report_file $reports/3_congestion.rpt
