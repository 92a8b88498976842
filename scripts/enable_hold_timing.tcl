# ============================================================================
# enable_hold_timing.tcl    Scan enable to held inputs, one corner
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

# ----------------------------------------------------------------------------
# Held multiplier operands
# ----------------------------------------------------------------------------

# Each lane's coefficient and step operands are held at 0 in shift by one
# gate a bit, which drives the kept operand net. Every held bit must have a
# timed path from scan_en through its gate to the lane's partial product
# registers. A missing operand net counts as a bit not reached.
set lanes 6
set operand_bits 0
set operand_reached 0
set operand_faults 0
set partials {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[regexp {^u_feedforward\.g_lane\[([0-9]+)\]\.u_lane\.partial_(high|low)\[} [get_full_name $cell] -> lane]} {
        dict lappend partials $lane $cell
    }
}

puts $report ""
puts $report "held operands, scan_en through each hold to the lane's partial product registers"
puts $report [format "%-4s %9s %8s %7s %10s %10s" lane registers held reached setup hold]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set ends {}
    if {[dict exists $partials $lane]} {
        set ends [get_pins -of_objects [dict get $partials $lane] -filter "name==D"]
    }
    set holds {}
    set reached 0
    set unreached {}
    set setup_slack 1e9
    foreach operand {coef_operand step_operand} {
        for {set bit 0} {$bit < 16} {incr bit} {
            incr operand_bits
            set net [get_nets -quiet "u_feedforward.g_lane\\\[$lane\\\].u_lane.$operand\\\[$bit\\\]"]
            if {$net eq ""} {
                lappend unreached "$operand\[$bit\] (no net)"
                continue
            }
            # A -through on the net itself crashes the timer, so the path
            # is taken through the hold gate's output pin.
            set gate [get_pins -of_objects $net -filter "direction==output"]
            if {$gate eq "" || [llength $ends] == 0} {
                lappend unreached "$operand\[$bit\] (no driver or no register)"
                continue
            }
            set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -through $gate -to $ends \
                           -group_path_count 1]
            if {[llength $paths] == 0} {
                lappend unreached "$operand\[$bit\] (no path)"
                continue
            }
            incr reached
            lappend holds $gate
            set setup_slack [expr {min($setup_slack, [get_property [lindex $paths 0] slack])}]
        }
    }
    incr operand_reached $reached
    if {$reached == 0} {
        puts $report [format "%-4d %9d %8d %7d %10s %10s" $lane [llength $ends] 32 0 "no path" ""]
        puts $report "     not reached: [join $unreached {, }]"
        incr operand_faults 32
        continue
    }
    set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -through $holds -to $ends \
                   -group_path_count 1]
    set hold_slack [get_property [lindex $paths 0] slack]
    puts $report [format "%-4d %9d %8d %7d %10.3f %10.3f" $lane [llength $ends] 32 $reached $setup_slack $hold_slack]
    if {[llength $unreached]} {
        puts $report "     not reached: [join $unreached {, }]"
    }
    incr operand_faults [expr {32 - $reached}]
    if {$setup_slack < 0 || $hold_slack < 0} {
        incr operand_faults
    }
    set worst_setup [expr {min($worst_setup, $setup_slack)}]
    set worst_hold  [expr {min($worst_hold, $hold_slack)}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

incr faults $operand_faults
puts $report ""
if {$faults} {
    puts $report [format "enable_hold_timing: FAIL, %d faults among %d live macro input pins and %d held operand bits (%d reached): no path from scan_en or negative slack" \
                      $faults $pins $operand_bits $operand_reached]
} else {
    puts $report [format "enable_hold_timing: PASS, %d live macro input pins and %d of %d held operand bits, worst setup %.3f ns, worst hold %.3f ns" \
                      $pins $operand_reached $operand_bits $worst_setup $worst_hold]
}
close $report
