# ============================================================================
# enable_hold_timing.tcl    Scan enable to macro enable paths, one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_spef $::env(SPEF_FILE)

# Shift mode holds scan_en at 1, which leaves the hold gates constant. Here
# it is released and given the budget of the other shift inputs, so that its
# edges into the macro enables are timed at the shift clock.
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0     [get_ports scan_en]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc worst {kind pin} {
    set paths [find_timing_paths -path_delay $kind -from [get_ports scan_en] -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    return [get_property [lindex $paths 0] slack]
}

set report [open $::env(REPORT) w]
puts $report [format "corner %s, shift clock %.1f ns, scan_en released" $::env(CORNER) [get_property [get_clocks clk] period]]
puts $report [format "%-46s %-6s %10s %10s" macro pin setup hold]

set faults 0
set pins 0
set worst_setup 1e9
set worst_hold 1e9
set macros {}
foreach cell [get_cells -filter "ref_name=~RM_IHPSG13*"] {
    lappend macros [get_full_name $cell]
}
foreach cell [lsort -dictionary $macros] {
    foreach name {A_MEN A_WEN A_REN B_MEN B_WEN B_REN} {
        set pin [get_pins -quiet "$cell/$name"]
        if {$pin eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            puts $report [format "%-46s %-6s %10s %10s" $cell $name tied tied]
            continue
        }
        incr pins
        set setup [worst max $pin]
        set hold  [worst min $pin]
        if {$setup eq {} || $hold eq {}} {
            puts $report [format "%-46s %-6s %10s %10s" $cell $name "no path" "no path"]
            incr faults
            continue
        }
        set setup_slack $setup
        set hold_slack  $hold
        puts $report [format "%-46s %-6s %10.3f %10.3f" $cell $name $setup_slack $hold_slack]
        set worst_setup [expr {min($worst_setup, $setup_slack)}]
        set worst_hold  [expr {min($worst_hold, $hold_slack)}]
        if {$setup_slack < 0 || $hold_slack < 0} {
            incr faults
        }
    }
}

if {$pins == 0} {
    incr faults
}
if {$faults} {
    puts $report "enable_hold_timing: FAIL, $faults of $pins live enable pins without a path from scan_en or with negative slack"
} else {
    puts $report [format "enable_hold_timing: PASS, %d live enable pins, worst setup %.3f ns, worst hold %.3f ns" \
                      $pins $worst_setup $worst_hold]
}
close $report
