# ============================================================================
# layout_hooks.tcl    Layout steps that need laypnr's own commands
# ============================================================================

# The flow scripts in flow/ call these procedures where a step has no plain
# OpenROAD command. Another layout tool gets a file of its own with the same
# procedures.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# Left to itself, it builds a tree that has gates on it from buffers alone.
# It aims the leaves at -max_slew on the registers' clock pins, and without
# it takes the aim from set_max_transition -clock_path, up to twice its own
# pace from the libraries (LPN-0154 gives the aim). An empty register_slew
# leaves the aim to the builder.
proc hook_build_clock_trees {cluster_size max_skew cells {register_slew ""}} {
    set aim {}
    if {$register_slew ne ""} {
        set aim [list -max_slew $register_slew]
    }
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr none -buf_list $cells {*}$aim
}

# Keeps nets to one routing layer (set_net_routing), pins aside.
proc hook_keep_to_layer {nets layer} {
    set_net_routing -layers $layer-$layer [get_nets $nets]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Extracts the routed wires and hands them to the timer at once
# (extract_parasitics -for_timing), without a parasitics file.
proc hook_extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repairs setup, hold, slew and capacitance on extracted wires, gives setup
# slack beyond the margin back for area (-recover), and routes the changed
# nets again (repair_routed_timing), keeping the router's markers in the
# report.
proc hook_repair_routed {rules setup_margin hold_margin drc_report} {
    set_extraction_rules_file $rules
    repair_routed_timing -recover -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -output_drc $drc_report]
}

# Has estimates on global routes foretell the router's extraction from its
# rules (set_estimate_model forecast, set_extraction_rules_file). Layer
# values set afterwards without -fitted would end this.
proc hook_estimate_from_rules {rules} {
    set_estimate_model forecast
    set_extraction_rules_file $rules
}

# Runs the router's checker on the finished layout and returns its count of
# markers (detailed_route -check_only).
proc hook_count_route_markers {drc_report} {
    detailed_route -check_only -output_drc $drc_report
    if {![file exists $drc_report]} {
        return 0
    }
    set file [open $drc_report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Reads the activity of a dump of nets between two times in the dump's own
# steps (read_vcd -nets -begin_time -end_time).
proc hook_read_activity_window {dump scope begin end} {
    read_vcd -nets -scope $scope -begin_time $begin -end_time $end $dump
}
