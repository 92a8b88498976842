# ============================================================================
# setup_attribution.tcl    Worst setup paths taken apart stage by stage
# ============================================================================

package require json

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {LAYOUT_ODB SPEF_FILE SDC_FILE CORNER_LIBS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "setup_attribution: $name is not set"
        exit 1
    }
}
set input_files [concat $::env(LAYOUT_ODB) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(CORNER_LIBS)]
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    lappend input_files $::env(ENDPOINTS)
}
foreach file $input_files {
    if {![file readable $file]} {
        puts stderr "setup_attribution: cannot read $file"
        exit 1
    }
}
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
if {![string is integer -strict $path_count] || $path_count < 1} {
    puts stderr "setup_attribution: PATH_COUNT must be a positive count, not '$path_count'"
    exit 1
}
set path_group [expr {[info exists ::env(PATH_GROUP)] ? $::env(PATH_GROUP) : "clk"}]

# ----------------------------------------------------------------------------
# Design, as sign-off loads it
# ----------------------------------------------------------------------------

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# The SDC places the port budgets at the mean clock arrival of the tree, so
# the parasitics are read before it and again after it, as sign-off does.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF_FILE)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set period [expr {[get_property [get_clocks $path_group] period] * 1e-9}]

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc db_net {name} {
    $::block findNet [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set found {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend found $term
        }
    }
    return $found
}

proc fanout {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Routed length in um, summed over the segments of every wire path
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set total 0
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set x     [$point getX]
        set y     [$point getY]
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set total [expr {$total + abs([$point getX] - $x) + abs([$point getY] - $y)}]
            set x     [$point getX]
            set y     [$point getY]
        }
    }
    expr {$total / double($::micron)}
}

# Follows buffers and inverters back from a net. Returns the net reached
# (a port's or a multi-input cell's), the count of inversions and the cell.
proc trace_back {net} {
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list $net $inversions NULL]
        }
        set term [driver_of $net]
        if {$term eq "NULL"} {
            return [list $net $inversions NULL]
        }
        set inst    [$term getInst]
        set inputs  [signal_inputs $inst]
        set master  [[$inst getMaster] getName]
        if {[llength $inputs] != 1 || ![regexp {_(buf|inv|dlygate)} $master]} {
            return [list $net $inversions $inst]
        }
        if {[string match *_inv_* $master]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list $net $inversions NULL]
}

# ----------------------------------------------------------------------------
# Operand holds
# ----------------------------------------------------------------------------

# A hold is present where the operand net is driven by a two-input gate of
# the operand register's bit and the inverse of scan_en. Synthesis may fold
# the inversion into the gate (nor2b), and repair may have buffered either
# input, so both are followed back through buffers and inverters.
set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^u_feedforward\.g_lane\\\[(\d+)\\\]\.u_lane\.} [$inst getName] -> lane]} {
        dict set lanes $lane 1
    }
}
set lanes [lsort -integer [dict keys $lanes]]
if {![llength $lanes]} {
    puts stderr "setup_attribution: no feedforward lane found in the layout"
    exit 1
}

# Sense of each input of the gates that can form a hold: 1 where the output
# follows the pin, 0 where it follows the pin's complement
set hold_senses {
    and2  {A 1 B 1}
    nor2  {A 0 B 0}
    nor2b {A 0 B_N 1}
}

set holds {}
foreach lane $lanes {
    foreach kind {coef step} {
        for {set bit 0} {$bit < 16} {incr bit} {
            set prefix  "u_feedforward.g_lane\[$lane\].u_lane"
            set operand "$prefix.${kind}_operand\[$bit\]"
            set state   merged
            set cell    -
            set net     [db_net $operand]
            if {$net ne "NULL" && [set term [driver_of $net]] ne "NULL"} {
                set inst   [$term getInst]
                set master [[$inst getMaster] getName]
                set cell   "[$inst getName] ($master)"
                set inputs [signal_inputs $inst]
                set seen   {}
                set family ""
                regexp {^sg13g2_([a-z0-9]+)_\d+$} $master -> family
                if {[llength $inputs] == 2 && [dict exists $hold_senses $family]} {
                    foreach input $inputs {
                        set sense [dict get $hold_senses $family [[$input getMTerm] getName]]
                        lassign [trace_back [$input getNet]] reached inversions source
                        set positive [expr {($sense + $inversions) % 2 == 1}]
                        if {[$reached getName] eq "scan_en" && !$positive} {
                            dict set seen enable 1
                        } elseif {$positive && $source ne "NULL" &&
                                  [string first "$prefix.$kind\[$bit\]" [string map {\\ {}} [$source getName]]] == 0} {
                            dict set seen register 1
                        }
                    }
                }
                if {[dict exists $seen enable] && [dict exists $seen register]} {
                    set state present
                }
            }
            dict set holds $operand [list $state $cell]
        }
    }
}

# A layout without a single hold predates them, so its operands are absent
# rather than merged.
if {[lsearch -index 0 [dict values $holds] present] < 0} {
    dict for {operand entry} $holds {
        dict set holds $operand [list absent [lindex $entry 1]]
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# The timer's JSON report gives every path in seconds and farads, with the
# capture clock's arrivals counted from its own edge.
set json_file [file rootname $::env(REPORT)].json
proc json_paths {args} {
    report_checks -path_delay max -endpoint_path_count 1 -format json {*}$args > $::json_file
    set stream [open $::json_file]
    set text   [read $stream]
    close $stream
    if {[string trim $text] eq ""} {
        return {}
    }
    dict get [json::json2dict $text] checks
}

set checks [json_paths -path_group $path_group -group_path_count $path_count]
if {![llength $checks]} {
    puts stderr "setup_attribution: no setup path in group $path_group"
    exit 1
}
set worst_count [llength $checks]

# Endpoints asked for by name, to pair the paths of two layouts
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set stream [open $::env(ENDPOINTS)]
    foreach pin [split [string trim [read $stream]] \n] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} {
            lappend checks [dict create missing $pin]
            continue
        }
        lappend checks {*}[json_paths -to $found]
    }
    close $stream
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc ff {farads} { format %.2f [expr {$farads * 1e15}] }

# The register and bit of an operand register pin, or empty
proc operand_of {pin} {
    if {[regexp {^(u_feedforward\.g_lane\[\d+\]\.u_lane)\.(coef|step)\[(\d+)\]} $pin -> prefix kind bit]} {
        return "$prefix.${kind}_operand\[$bit\]"
    }
    return ""
}

set report [open $::env(REPORT) w]
puts $report "layout   $::env(LAYOUT_ODB)"
puts $report "spef     $::env(SPEF_FILE)"
puts $report "sdc      $::env(SDC_FILE)"
puts $report [format "group    %s, %d worst endpoints and %d asked for, period %.3f ns, worst slack %s ns" \
                  $path_group $worst_count [expr {[llength $checks] - $worst_count}] [expr {$period * 1e9}] \
                  [ns [sta::worst_slack_cmd max]]]
puts $report ""

set summaries {}
set index 0
foreach check $checks {
    incr index
    if {[dict exists $check missing]} {
        puts $report "Path $index   no pin [dict get $check missing] in this layout"
        puts $report ""
        lappend summaries [list $index - - [dict get $check missing] - - - - -]
        continue
    }
    set clock_path  [expr {[dict exists $check source_clock_path] ? [dict get $check source_clock_path] : {}}]
    set target_path [expr {[dict exists $check target_clock_path] ? [dict get $check target_clock_path] : {}}]
    set points      [dict get $check source_path]
    set launch      [expr {[llength $clock_path] ? [dict get [lindex $clock_path end] arrival] : 0.0}]
    set capture     [expr {[llength $target_path] ? [dict get [lindex $target_path end] arrival] : 0.0}]
    set arrival     [dict get $check data_arrival_time]
    set start       [dict get $check startpoint]
    set end         [dict get $check endpoint]

    # Stages: one driver pin each, with the cell's delay from its input pin
    # and the wire's delay to the next pin on the path
    set stages {}
    set before $launch
    for {set at 0} {$at < [llength $points]} {incr at} {
        set point [lindex $points $at]
        if {![dict exists $point capacitance]} {
            set before [dict get $point arrival]
            continue
        }
        set next [expr {$at + 1 < [llength $points] ? [dict get [lindex $points $at+1] arrival] : [dict get $point arrival]}]
        set net  [db_net [dict get $point net]]
        lappend stages [dict create \
            pin    [dict get $point pin] \
            cell   [dict get $point cell] \
            net    [dict get $point net] \
            fanout [expr {$net eq "NULL" ? 0 : [fanout $net]}] \
            length [expr {$net eq "NULL" ? 0.0 : [wire_length $net]}] \
            load   [dict get $point capacitance] \
            slew   [dict get $point slew] \
            delay  [expr {[dict get $point arrival] - $before}] \
            wire   [expr {$next - [dict get $point arrival]}]]
    }

    # Operand stage: the driver of a kept operand net, or else, where the
    # path starts at an operand register whose hold was merged, the load of
    # the register bit that took the hold's place.
    set operand_at -1
    set operand    [operand_of $start]
    set hold       -
    for {set at 0} {$at < [llength $stages]} {incr at} {
        if {[regexp {\.u_lane\.(coef|step)_operand\[\d+\]$} [dict get [lindex $stages $at] net]]} {
            set operand    [dict get [lindex $stages $at] net]
            set operand_at $at
            break
        }
    }
    if {$operand ne ""} {
        set hold [lindex [dict get $holds $operand] 0]
        if {$operand_at < 0 && $hold ne "present" && [llength $stages] > 1} {
            set operand_at 1
        }
    }

    set worst_at 0
    for {set at 0} {$at < [llength $stages]} {incr at} {
        set stage [lindex $stages $at]
        set total [expr {[dict get $stage delay] + [dict get $stage wire]}]
        if {$total > [dict get [lindex $stages $worst_at] delay] + [dict get [lindex $stages $worst_at] wire]} {
            set worst_at $at
        }
    }

    puts $report [string repeat = 110]
    set kind [expr {$index <= $worst_count ? "worst" : "asked"}]
    puts $report [format "Path %d (%s)   slack %s ns   %s -> %s" $index $kind [ns [dict get $check slack]] $start $end]
    puts $report [string repeat = 110]
    puts $report [format "%-3s %-62s %-18s %6s %8s %7s %7s %7s %8s" \
                      "" pin cell fanout load_fF slew_ns cell_ns wire_ns length_um]
    for {set at 0} {$at < [llength $stages]} {incr at} {
        set stage [lindex $stages $at]
        set mark  [expr {$at == $operand_at ? "op" : ($at == $worst_at ? "max" : "")}]
        puts $report [format "%-3s %-62s %-18s %6d %8s %7s %7s %7s %8.1f" $mark \
                          [dict get $stage pin] [dict get $stage cell] [dict get $stage fanout] \
                          [ff [dict get $stage load]] [ns [dict get $stage slew]] [ns [dict get $stage delay]] \
                          [ns [dict get $stage wire]] [dict get $stage length]]
    }

    # Summary of the path
    set operand_delay 0.0
    set multiplier    0.0
    if {$operand_at >= 0} {
        set stage         [lindex $stages $operand_at]
        set operand_delay [expr {[dict get $stage delay] + [dict get $stage wire]}]
        set first         [expr {$operand_at + 1}]
        foreach stage [lrange $stages $first end] {
            set multiplier [expr {$multiplier + [dict get $stage delay] + [dict get $stage wire]}]
        }
        set stage [lindex $stages $operand_at]
        puts $report [format "operand  %s  hold %s  driver %s  fanout %d  wire %.1f um  slew %s ns  delay %s ns" \
                          $operand $hold [dict get $stage cell] [dict get $stage fanout] [dict get $stage length] \
                          [ns [dict get $stage slew]] [ns $operand_delay]]
    } else {
        puts $report "operand  none on this path"
    }
    set worst [lindex $stages $worst_at]
    puts $report [format "summary  arrival %s  launch %s  capture %s  skew %s  crpr %s  operand %s  multiplier %s  stages %d  worst %s %s (%s)" \
                      [ns $arrival] [ns $launch] [ns $capture] [ns [expr {$capture - $launch}]] [ns [dict get $check crpr]] \
                      [expr {$operand_at >= 0 ? [ns $operand_delay] : "-"}] \
                      [expr {$operand_at >= 0 ? [ns $multiplier] : "-"}] [llength $stages] \
                      [ns [expr {[dict get $worst delay] + [dict get $worst wire]}]] [dict get $worst pin] [dict get $worst cell]]
    puts $report ""

    lappend summaries [list $index [ns [dict get $check slack]] $start $end [ns $arrival] [ns [expr {$capture - $launch}]] \
                           [expr {$operand_at >= 0 ? [ns $operand_delay] : "-"}] \
                           [expr {$operand_at >= 0 ? [ns $multiplier] : "-"}] $hold]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

puts $report [string repeat = 110]
puts $report "Paths"
puts $report [string repeat = 110]
puts $report [format "%4s %8s %8s %8s %8s %8s %-8s %s" path slack arrival skew operand multiplier hold "start -> end"]
foreach summary $summaries {
    lassign $summary index slack start end arrival skew operand multiplier hold
    puts $report [format "%4d %8s %8s %8s %8s %8s %-8s %s -> %s" $index $slack $arrival $skew $operand $multiplier $hold $start $end]
}
puts $report ""

# Every operand net, kept or merged, with its own worst slack
puts $report [string repeat = 110]
puts $report "Operand nets"
puts $report [string repeat = 110]
puts $report [format "%-48s %-8s %-34s %6s %9s %8s %8s" operand hold driver fanout length_um slew_ns slack_ns]
set missing {}
dict for {operand entry} $holds {
    lassign $entry state cell
    set net [db_net $operand]
    if {$state ne "present"} {
        lappend missing $operand
        regexp {^(.*)\.(coef|step)_operand\[(\d+)\]$} $operand -> prefix kind bit
        set net [db_net "$prefix.$kind\[$bit\]"]
    }
    if {$net eq "NULL" || [set term [driver_of $net]] eq "NULL"} {
        puts $report [format "%-48s %-8s %s" $operand $state "no driven net"]
        continue
    }
    set inst  [$term getInst]
    set pin   [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    puts $report [format "%-48s %-8s %-34s %6d %9.1f %8.4f %8s" $operand $state \
                      "[$inst getName] [[$inst getMaster] getName]" [fanout $net] [wire_length $net] \
                      [get_property $pin slew_max] [expr {[string is double -strict $slack] ? [format %.4f $slack] : $slack}]]
}
puts $report ""
puts $report [format "holds    %d present, %d merged or absent of %d operands" \
                  [expr {[dict size $holds] - [llength $missing]}] [llength $missing] [dict size $holds]]
foreach operand $missing {
    puts $report [format "%-8s %s" [lindex [dict get $holds $operand] 0] $operand]
}
close $report
