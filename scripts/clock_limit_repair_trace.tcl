# ============================================================================
# clock_limit_repair_trace.tcl    Placer and repair under one constraint set
# ============================================================================

foreach name {TRACE_DB TRACE_SDC TRACE_STEP TRACE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_limit_repair_trace: $name is not set"
    }
}

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(TRACE_DB)
read_sdc $::env(TRACE_SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment TopMetal1 $topmetal1_adjustment

# The same kept operand nets as the placement stage
set_dont_touch [get_nets {u_feedforward.g_lane*.u_lane.coef_operand* u_feedforward.g_lane*.u_lane.step_operand*}]

set out $::env(TRACE_OUT)

proc write_cells {file} {
    set table [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $table [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] \t]
    }
    close $table
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# repair: a placement without timing, which reads no constraint, up to the
# overflow of the placer's first repair, then the repair as the flow's
# stages call it, with and without margins. Cells, timing and violators are
# written for comparison.
# placer: the timing-driven placement up to the same overflow with no repair
# kept, and the cells' places written.
switch $::env(TRACE_STEP) {
    repair {
        global_placement -density $place_density -random_seed $place_seed -overflow 0.3
        estimate_parasitics -placement
        report_check_types -max_slew -max_capacitance -violators > $out.before.rpt
        repair_design
        report_worst_slack -max -digits 4 > $out.timing.rpt
        report_tns -digits 4 >> $out.timing.rpt
        report_checks -path_delay max -group_path_count 300 -format end -digits 4 >> $out.timing.rpt
        report_check_types -max_slew -max_capacitance -violators > $out.after.rpt
        write_cells $out.plain.tsv
        repair_design -slew_margin 20 -cap_margin 20
        write_cells $out.margins.tsv
    }
    placer {
        global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
            -random_seed $place_seed -overflow 0.25
        write_cells $out.places.tsv
    }
    default {
        error "clock_limit_repair_trace: TRACE_STEP is repair or placer"
    }
}
