# ============================================================================
# enable_hold_timing.tcl    Scan enable to held macro inputs, one corner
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

# Shift mode holds scan_en at 1, which leaves the macro inputs constant.
# Here it is released and given the budget of the other shift inputs, so that
# its edges into the macro inputs are timed at the shift clock.
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0     [get_ports scan_en]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Worst slack over the pins and the count of pins that a path reaches
proc worst {kind pins} {
    set paths [find_timing_paths -path_delay $kind -from [get_ports scan_en] -to $pins \
                   -endpoint_path_count 1 -group_path_count [llength $pins]]
    set slack 1e9
    set reached {}
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
        dict set reached [get_full_name [get_property $path endpoint]] 1
    }
    return [list $slack [dict size $reached]]
}

set report [open $::env(REPORT) w]
puts $report [format "corner %s, shift clock %.1f ns, scan_en released" $::env(CORNER) [get_property [get_clocks clk] period]]
puts $report [format "%-46s %-7s %5s %5s %10s %10s" macro pins live tied setup hold]

# Every enable, data, bit-mask and address pin of each macro is held in
# shift, so each live pin must have a timed path from scan_en.
set groups {A_MEN A_WEN A_REN A_ADDR A_DIN A_BM B_MEN B_WEN B_REN B_ADDR B_DIN B_BM}
set faults 0
set pins 0
set worst_setup 1e9
set worst_hold 1e9
set macros {}
foreach cell [get_cells -filter "ref_name=~RM_IHPSG13*"] {
    lappend macros [get_full_name $cell]
}
foreach cell [lsort -dictionary $macros] {
    foreach group $groups {
        set live {}
        set tied 0
        foreach pin [get_pins -quiet "$cell/$group $cell/$group\\\[*"] {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {$driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr tied
                continue
            }
            lappend live $pin
        }
        if {[llength $live] == 0 && $tied == 0} {
            continue
        }
        if {[llength $live] == 0} {
            puts $report [format "%-46s %-7s %5d %5d %10s %10s" $cell $group 0 $tied tied tied]
            continue
        }
        incr pins [llength $live]
        lassign [worst max $live] setup_slack setup_reached
        lassign [worst min $live] hold_slack hold_reached
        set unreached [expr {[llength $live] - min($setup_reached, $hold_reached)}]
        if {$unreached} {
            puts $report [format "%-46s %-7s %5d %5d %10s %10s" $cell $group [llength $live] $tied \
                              "$unreached no path" ""]
            incr faults $unreached
            continue
        }
        puts $report [format "%-46s %-7s %5d %5d %10.3f %10.3f" $cell $group [llength $live] $tied $setup_slack $hold_slack]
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
    puts $report "enable_hold_timing: FAIL, $faults faults among $pins live macro input pins: no path from scan_en or negative slack"
} else {
    puts $report [format "enable_hold_timing: PASS, %d live macro input pins, worst setup %.3f ns, worst hold %.3f ns" \
                      $pins $worst_setup $worst_hold]
}
close $report
