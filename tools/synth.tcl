# ============================================================================
# synth.tcl    Synthesis script of the position-loop engine
# ============================================================================

set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set stages   $::env(SYNTH_STAGES)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Scan flops come in by the layout's own swap, and the clock gate cells only
# where the RTL instantiates them.
set_dont_use {
    sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, so that the sign-off RTL check
# and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top ple {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Instantiated clock and crossing cells
# ----------------------------------------------------------------------------

# Library cells that the RTL instantiates (clock gates, the clock mux) stay as
# written, because a gate whose enable is constant would otherwise be folded
# away. Synchronizer flops are held by the register policy above.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set placed {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]] || [get_property $cell is_hierarchical]} {
        continue
    }
    if {![get_property $cell is_macro]} {
        lappend placed $cell
    }
}
puts "keep: [llength $placed] instantiated cells"
if {[llength $placed]} {
    set_dont_touch $placed
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $stages

report_results            > $reports/synth_results.rpt
report_cell_usage -flat   > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt

# ----------------------------------------------------------------------------
# Cell count and area
# ----------------------------------------------------------------------------

set cells 0
set buffers 0
set flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[string match sg13g2_dfrbp* [get_property $cell ref_name]]} {
        incr flops
    }
}

set summary [open $reports/synth_area.rpt w]
puts $summary [format "%-24s %12d" "cells"                 $cells]
puts $summary [format "%-24s %12d" "buffers"               $buffers]
puts $summary [format "%-24s %12d" "cells_without_buffers" [expr {$cells - $buffers}]]
puts $summary [format "%-24s %12d" "flops"                 $flops]
puts $summary [format "%-24s %12d" "macros"                $macros]
puts $summary [format "%-24s %12.1f" "cell_area_um2"       $cell_area]
puts $summary [format "%-24s %12.1f" "macro_area_um2"      $macro_area]
close $summary

write_netlist $netlist
