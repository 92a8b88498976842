# ============================================================================
# clock_tree_check.tcl    Clock insertion and skew of the routed block
# ============================================================================

# Limits of the specification, in ns
set insertion_limit 3.0
set skew_limit      0.6

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set corners [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)]
define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(DEF_FILE)

# One mode a run. The constraints are read as after the tree, so that their
# port delays name a reference pin and every clock is propagated.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_spef $::env(SPEF_FILE)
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
puts $report [format "%-6s %-8s %-9s %6s %9s %9s %7s  %s" mode corner clock sinks earliest latest skew result]
set faults 0
foreach corner [dict keys $corners] {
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
                lappend times [list $time [get_full_name $pin]]
            }
        }
        if {![llength $times]} {
            puts $report [format "%-6s %-8s %-9s %6d %9s %9s %7s  FAIL no arrivals" $mode $corner $name 0 - - -]
            incr faults
            continue
        }
        set times    [lsort -real -index 0 $times]
        set earliest [lindex $times 0 0]
        set latest   [lindex $times end 0]
        set skew     [expr {$latest - $earliest}]
        set result   pass
        if {$latest > $insertion_limit || $skew > $skew_limit || $missing} {
            set result FAIL
            incr faults
        }
        puts $report [format "%-6s %-8s %-9s %6d %9.3f %9.3f %7.3f  %s" \
                          $mode $corner $name [llength $times] $earliest $latest $skew $result]
        if {$result ne "pass"} {
            puts $report "       earliest [lindex $times 0 1], latest [lindex $times end 1]"
            if {$missing} {
                puts $report "       $missing sinks without an arrival"
            }
        }
    }
}
puts $report [format "insertion limit %.1f ns, skew limit %.1f ns" $insertion_limit $skew_limit]
close $report

set text [read [set file [open $::env(REPORT)]]]
close $file
puts -nonewline $text
if {$faults} {
    puts "clock_tree_check: FAIL $faults clocks of mode $mode over a limit or unmeasured"
    exit 1
}
puts "clock_tree_check: mode $mode pass"
