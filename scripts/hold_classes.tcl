# ============================================================================
# hold_classes.tcl    Worst hold slack of the routed block by path class
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set registers   [all_registers -edge_triggered]
set data_pins   {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend data_pins $pin
    }
}
set macro_pins  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13*"] \
                   -filter "direction==input"]
set scan_ports  [get_ports {scan_in*}]
set clock_ports [get_ports {clk ring_clk}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk ring_clk scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7]}} {
        lappend data_inputs $port
    }
}

# Synchronizer stages two take a crossing's data one period after stage one.
set sync_ends [get_pins -hierarchical {*stage2*/D}]

proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return [list "-" "no path" "-"]
    }
    set path [lindex $paths 0]
    list [format "%.4f" [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set rows {}
lappend rows [list "port inputs to registers"   {*}[worst_hold -from $data_inputs -to $data_pins]]
lappend rows [list "port inputs to SRAMs"       {*}[worst_hold -from $data_inputs -to $macro_pins]]
lappend rows [list "scan inputs"                {*}[worst_hold -from $scan_ports]]
lappend rows [list "registers to ports"         {*}[worst_hold -from $registers -to [all_outputs]]]
lappend rows [list "synchronizer stages"        {*}[worst_hold -to $sync_ends]]
lappend rows [list "registers to SRAMs"         {*}[worst_hold -from $registers -to $macro_pins]]
lappend rows [list "SRAMs to registers"         {*}[worst_hold -from [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13*"] -to $data_pins]]
lappend rows [list "registers to registers"     {*}[worst_hold -from $registers -to $data_pins]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-26s %9s  %s" mode class slack_ns "worst path"]
set status pass
foreach row $rows {
    lassign $row class slack from to
    puts $report [format "%-6s %-26s %9s  %s -> %s" $mode $class $slack $from $to]
    if {$slack eq "-"} {
        continue
    }
    if {$slack < 0} {
        set status fail
    }
}
puts $report "corner fast, extracted parasitics of the sign-off run"
puts $report "hold_classes: $status"
close $report
