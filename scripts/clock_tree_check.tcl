# ============================================================================
# clock_tree_check.tcl    Clock insertion, skew and slew of the routed block
# ============================================================================

# Limits of the specification, in ns
set insertion_limit 3.0
set skew_limit      0.6

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {![file readable $::env(SPEF_FILE)]} {
    puts "clock_tree_check: FAIL no parasitics at $::env(SPEF_FILE)"
    exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# One corner a run, with the libraries and extraction of that corner alone,
# as sign-off times it
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(CORNER_LIBS) {
    read_liberty -corner $corner $lib
}
read_def $::env(DEF_FILE)

# One mode a run. The constraints are read as after the tree, so that their
# port delays name a reference pin and every clock is propagated.
set mode $::env(MODE)
set ::clock_tree_built 1

read_sdc $::env(MODE_SDC_FILE)

# The timer has no query for clock slew limits, so they are read back from
# the constraints that it writes, edge by edge. A clock counts as limited
# only where both edges are.
set written [file rootname $::env(REPORT)]_constraints.sdc
write_sdc -no_timestamp -digits 6 $written
set edge_limits {}
set handle [open $written]
foreach line [split [read $handle] \n] {
    if {![regexp {^set_max_transition\s+(.*)$} $line -> rest] || ![string match "*-clock_path*" $rest]} {
        continue
    }
    if {![regexp {(-?[0-9.]+(?:e-?[0-9]+)?)\s+\[get_clocks\s+\{([^\}]*)\}\]} $rest -> limit names]} {
        puts "clock_tree_check: FAIL unread clock slew limit: $line"
        exit 1
    }
    set edges {rise fall}
    if {[string match "*-rise*" $rest]} {
        set edges rise
    } elseif {[string match "*-fall*" $rest]} {
        set edges fall
    }
    foreach name $names {
        foreach edge $edges {
            set key [list $name $edge]
            if {![dict exists $edge_limits $key] || $limit < [dict get $edge_limits $key]} {
                dict set edge_limits $key $limit
            }
        }
    }
}
close $handle
set slew_limits {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $edge_limits [list $name rise]] && [dict exists $edge_limits [list $name fall]]} {
        dict set slew_limits $name [expr {min([dict get $edge_limits [list $name rise]], \
                                              [dict get $edge_limits [list $name fall]])}]
    }
}

read_spef $::env(SPEF_FILE)
report_parasitic_annotation
report_worst_slack -max

# ============================================================================
# Arrivals
# ============================================================================

# Sinks are the clock pins of registers and SRAMs. Clock gates and the clock
# mux pass a clock on and are no sinks.
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set passes 0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set passes 1
            }
        }
        if {!$passes} {
            lappend found $pin
        }
    }
    return $found
}

# Latest arrival of a clock's rising edge at a pin at one corner, in ns. A
# clock of * stands for any clock.
proc arrival {pin corner clock} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $corner && [string match $clock [lindex $tag 3]]} {
            set time [expr {[$path arrival] * 1e9}]
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
    }
    $paths finish
    return $latest
}

# ============================================================================
# Check
# ============================================================================

set report [open $::env(REPORT) w]
puts $report "parasitics $::env(SPEF_FILE)"
puts $report [format "%-6s %-8s %-9s %6s %9s %9s %7s %9s  %s" mode corner clock sinks earliest latest skew "slew_ps" result]
set faults 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set missing 0
    foreach pin [sinks $clock] {
        set time [arrival $pin $corner $name]
        if {$time eq ""} {
            # Registers that the clock reaches only through a deselected
            # mux input belong to another clock in this mode.
            if {[arrival $pin $corner *] eq ""} {
                incr missing
            }
        } else {
            lappend times [list $time [get_full_name $pin] [get_property $pin slew_max]]
        }
    }
    if {![llength $times]} {
        puts $report [format "%-6s %-8s %-9s %6d %9s %9s %7s %9s  FAIL no arrivals" $mode $corner $name 0 - - - -]
        incr faults
        continue
    }
    set times    [lsort -real -index 0 $times]
    set earliest [lindex $times 0 0]
    set latest   [lindex $times end 0]
    set skew     [expr {$latest - $earliest}]
    set slowest  [lindex [lsort -real -index 2 $times] end]
    set result   pass
    if {$latest > $insertion_limit || $skew > $skew_limit || $missing} {
        set result FAIL
        incr faults
    }
    puts $report [format "%-6s %-8s %-9s %6d %9.3f %9.3f %7.3f %9.1f  %s" \
                      $mode $corner $name [llength $times] $earliest $latest $skew [expr {[lindex $slowest 2] * 1e3}] $result]
    if {$result ne "pass"} {
        puts $report "       earliest [lindex $times 0 1], latest [lindex $times end 1]"
        if {$missing} {
            puts $report "       $missing sinks without an arrival"
        }
    }
}

# ============================================================================
# Slew
# ============================================================================

# Every pin of the tree: buffer, gate and mux pins as well as the sinks'
# clock pins, each held to the tightest limit of the clocks that reach it.
# A pin that a clock without a limit reaches fails, as does a mode whose
# constraints set none. The full list goes beside the report.
proc pin_clocks {pin corner} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set tag [[$paths next] tag]
        if {[lindex $tag 1] eq $corner && [lindex $tag 3] ni $found} {
            lappend found [lindex $tag 3]
        }
    }
    $paths finish
    return $found
}

set slews {}
set data_worst {0.0 -}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        # Data pins are reported, not judged: sign-off's electrical check
        # holds them to the libraries' max_transition
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > [lindex $data_worst 0]} {
            set data_worst [list $slew [get_full_name $pin]]
        }
        continue
    }
    set clocks [pin_clocks $pin $corner]
    set limit ""
    set unlimited {}
    foreach clock $clocks {
        if {[dict exists $slew_limits $clock]} {
            set bound [dict get $slew_limits $clock]
            set limit [expr {$limit eq "" ? $bound : min($limit, $bound)}]
        } else {
            lappend unlimited $clock
        }
    }
    if {![llength $clocks]} {
        set unlimited {"no clock"}
    }
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] $limit $unlimited]
}
set slews [lsort -real -decreasing -index 0 $slews]

# A pin is over where its slew exceeds the tightest limit of its clocks, and
# unjudged where a clock that reaches it has no limit in the constraints
set table [open [file rootname $::env(REPORT)]_slews.tsv w]
puts $table "pin\tslew_ps\tlimit_ps\tclocks_without_limit"
set over {}
set unjudged {}
foreach entry $slews {
    lassign $entry slew pin limit unlimited
    puts $table [format "%s\t%.1f\t%s\t%s" $pin [expr {$slew * 1e3}] [expr {$limit eq "" ? "-" : $limit * 1e3}] \
                     [expr {[llength $unlimited] ? [join $unlimited ,] : "-"}]]
    if {[llength $unlimited]} {
        lappend unjudged $entry
    } elseif {$slew > $limit} {
        lappend over $entry
    }
}
close $table

if {![llength $slews]} {
    puts $report [format "%-6s %-8s %-9s %6d  FAIL no clock tree pins" $mode $corner tree 0]
    incr faults
} else {
    set result pass
    if {[llength $over] || [llength $unjudged]} {
        set result FAIL
        incr faults
    }
    lassign [lindex $slews 0] worst pin
    puts $report [format "%-6s %-8s %-9s %6d %9s %9s %7s %9.1f  %s" $mode $corner tree [llength $slews] - - - \
                      [expr {$worst * 1e3}] $result]
    puts $report "       slowest edge at $pin"
    # Least room to the limit among the judged pins
    set least ""
    foreach entry $slews {
        lassign $entry slew name limit unlimited
        if {![llength $unlimited]} {
            set room [expr {$limit - $slew}]
            if {$least eq "" || $room < [lindex $least 0]} {
                set least [list $room $name $slew $limit]
            }
        }
    }
    if {$least ne ""} {
        lassign $least room name slew limit
        puts $report [format "       least room %.1f ps at %s, %.1f ps against %.1f ps" \
                          [expr {$room * 1e3}] $name [expr {$slew * 1e3}] [expr {$limit * 1e3}]]
    }
    foreach entry [lrange $over 0 9] {
        lassign $entry slew pin limit
        puts $report [format "       %s %.1f ps, over %.1f ps" $pin [expr {$slew * 1e3}] [expr {$limit * 1e3}]]
    }
    if {[llength $over]} {
        puts $report "       [llength $over] of [llength $slews] tree pins over their clock's slew limit"
    }
    foreach entry [lrange $unjudged 0 9] {
        lassign $entry slew pin limit unlimited
        puts $report [format "       %s %.1f ps, reached by %s without a clock slew limit" $pin [expr {$slew * 1e3}] \
                          [join $unlimited ", "]]
    }
    if {[llength $unjudged]} {
        puts $report "       [llength $unjudged] of [llength $slews] tree pins reached by a clock without a clock slew limit"
    }
}
# Every clock's limit must be the specification's, as derived from the
# libraries
if {![info exists ::env(CLOCK_SLEW_LIMIT_PS)] || ![string is double -strict $::env(CLOCK_SLEW_LIMIT_PS)]} {
    puts $report "FAIL no derived clock slew limit given (CLOCK_SLEW_LIMIT_PS)"
    incr faults
}
if {[dict size $slew_limits]} {
    dict for {clock limit} $slew_limits {
        set result ""
        if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && [string is double -strict $::env(CLOCK_SLEW_LIMIT_PS)]
            && abs($limit * 1e3 - $::env(CLOCK_SLEW_LIMIT_PS)) > 1e-3} {
            set result [format ", FAIL: the specification derives %s ps" $::env(CLOCK_SLEW_LIMIT_PS)]
            incr faults
        }
        puts $report [format "clock slew limit of %s %.0f ps (constraints)%s" $clock [expr {$limit * 1e3}] $result]
    }
} else {
    puts $report "the constraints set no clock slew limit (set_max_transition -clock_path)"
}
puts $report [format "data pins: slowest edge %.1f ps at %s (not judged here)" \
                  [expr {[lindex $data_worst 0] * 1e3}] [lindex $data_worst 1]]
puts $report [format "insertion limit %.1f ns, skew limit %.1f ns" $insertion_limit $skew_limit]
close $report

set text [read [set file [open $::env(REPORT)]]]
close $file
puts -nonewline $text
if {$faults} {
    puts "clock_tree_check: FAIL $faults items of mode $mode at the $corner corner over a limit or unmeasured"
    exit 1
}
puts "clock_tree_check: mode $mode, $corner corner pass"
