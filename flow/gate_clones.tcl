# ============================================================================
# gate_clones.tcl    Clock gates split by region of their registers
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Each sink as {iterm x y} in um, at its pin or else its cell's centre
proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $iterm [um $x] [um $y]]
    }
    return $points
}

proc extent {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
         [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
    list $x $y
}

proc distance {point x y} {
    expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}
}

# Parts are grown from the sink farthest from every part's centre until each
# sink lies within the reach of its part's centroid, taken as wire length.
# A part of fewer than the least number of sinks then joins its nearest
# neighbour, because its clone would cost more than the wire it saves.
proc split_sinks {points} {
    global gate_clone_reach gate_clone_least_sinks
    set centres [list [centroid $points]]
    while 1 {
        set parts [lmap centre $centres {list}]
        foreach point $points {
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set d [distance $point {*}$centre]
                if {$d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
                incr index
            }
            lset parts $best [concat [lindex $parts $best] [list $point]]
        }
        set parts [lsearch -all -inline -not -exact $parts {}]
        set centres [lmap part $parts {centroid $part}]
        set farthest ""
        set farthest_distance 0
        foreach part $parts centre $centres {
            foreach point $part {
                set d [distance $point {*}$centre]
                if {$d > $farthest_distance} {
                    set farthest $point
                    set farthest_distance $d
                }
            }
        }
        if {$farthest_distance <= $gate_clone_reach || [llength $parts] * $gate_clone_least_sinks >= [llength $points]} {
            break
        }
        lappend centres [lrange $farthest 1 2]
    }
    while {[llength $parts] > 1} {
        set sizes [lmap part $parts {llength $part}]
        set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
        if {[lindex $sizes $smallest] >= $gate_clone_least_sinks} {
            break
        }
        lassign [lindex $centres $smallest] x y
        set nearest ""
        set nearest_distance Inf
        set index 0
        foreach centre $centres {
            set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$index != $smallest && $d < $nearest_distance} {
                set nearest $index
                set nearest_distance $d
            }
            incr index
        }
        lset parts $nearest [concat [lindex $parts $nearest] [lindex $parts $smallest]]
        lset centres $nearest [centroid [lindex $parts $nearest]]
        set parts   [lreplace $parts $smallest $smallest]
        set centres [lreplace $centres $smallest $smallest]
    }
    return $parts
}

# The test enable comes from the scan enable tree's branch that serves the
# part's own register nearest its centroid. The gate's own test enable net
# would otherwise reach every clone across the unit, and in one trial such a
# net reached 2.70 ns of slew at the slow corner once routed, against 2.51 ns
# at the test pin, where the placement estimate had read 1.17 ns.
proc carries_scan_enable {net} {
    global scan_enable_port
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_enable_port} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        if {[string match sg13g2_inv_* [$master getName]]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* [$master getName]]} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc join_local_scan_enable {inst part} {
    lassign [centroid $part] x y
    foreach point [lsort -real -index 3 [lmap point $part {concat $point [distance $point $x $y]}]] {
        set test_enable [[lindex $point 0] getInst]
        set pin [$test_enable findITerm SCE]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$test_enable getMaster] isSequential]
            && [carries_scan_enable [$pin getNet]]} {
            set gate_pin [$inst findITerm SCE]
            $gate_pin disconnect
            $gate_pin connect [$pin getNet]
            return
        }
    }
    error "clones: no register of [$inst getName]'s part has a connected scan enable"
}

proc place_at {inst point} {
    global dbu
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Clones
# ============================================================================

# Gate cells are found by master, so the list follows the netlist. A gate
# keeps its own name for its first part, and each further part gets a clone
# named after the gate's instance, with the gate's enable, test enable and
# clock.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_clone_cell} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "clones: no $gate_clone_cell in the netlist"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set records {}
set clone_count 0
foreach gate $gates {
    set name   [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set points [sink_points $output]
    if {![llength $points]} {
        error "clones: $name drives no sink"
    }
    set parts [split_sinks $points]
    set module [regsub {\.u_cell$} $name {}]

    set index 0
    foreach part $parts {
        if {$index == 0} {
            set inst $gate
            set net  $output
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] "$module.u_clone_$index"]
            set net  [odb::dbNet_create $block "$module.clone_${index}_clk"]
            foreach pin {GATE SCE CLK} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$inst findITerm GCLK] connect $net
            foreach point $part {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        place_at $inst [centroid $part]
        join_local_scan_enable $inst $part
        lassign [extent $part] x0 y0 x1 y1
        lappend records [list $name [$inst getName] [llength $part] \
                             [expr {$x1 - $x0}] [expr {$y1 - $y0}] [lmap point $part {lindex $point 0}]]
        incr index
    }
}
global_connect
puts "clones: [llength $gates] gates, $clone_count clones, reach $gate_clone_reach um, at least $gate_clone_least_sinks sinks"

# ============================================================================
# Enable nets and legal rows
# ============================================================================

# An enable that now drives several clones may exceed the fanout limit, and
# its wire has grown, so the nets are repaired before the rows are legalized.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Report
# ============================================================================

# Each part with its size and the fanout of its enable net, then the
# registers of every part
proc enable_fanout {inst} {
    set net [[$inst findITerm GATE] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

set report [open $reports/3_gate_clones.rpt w]
puts $report [format "gates %d  clones %d  parts %d  reach %.1f um  least sinks %d" \
                  [llength $gates] $clone_count [llength $records] $gate_clone_reach $gate_clone_least_sinks]
puts $report ""
puts $report [format "%-52s %-52s %6s %8s %8s %7s" gate part sinks width height fanout]
foreach record $records {
    lassign $record gate part sinks width height
    set inst [$block findInst $part]
    puts $report [format "%-52s %-52s %6d %8.1f %8.1f %7d" $gate $part $sinks $width $height [enable_fanout $inst]]
}
puts $report ""
foreach record $records {
    lassign $record gate part sinks width height iterms
    puts $report "part $part"
    foreach iterm $iterms {
        puts $report "  [[$iterm getInst] getName]"
    }
}
close $report

# ============================================================================
# Results
# ============================================================================

report_worst_slack -max -digits 3 > $reports/3_clones_timing.rpt
report_tns -digits 3              >> $reports/3_clones_timing.rpt

source $::env(FLOW_DIR)/checks.tcl

write_db      $::env(RESULTS_DIR)/3_clones.odb
write_def     $::env(RESULTS_DIR)/3_clones.def
write_verilog $::env(RESULTS_DIR)/3_clones.v
