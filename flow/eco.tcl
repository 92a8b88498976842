# ============================================================================
# eco.tcl    Last timing and limit repairs on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Layout state
# ----------------------------------------------------------------------------

# Master, place and orientation of every cell, and the encoded wire of every
# net, so that the change report is read from the database on both sides.
proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        set code {}
        if {$wire ne "NULL"} {
            set count [$wire count]
            for {set i 0} {$i < $count} {incr i} {
                lappend code [$wire getOpcode $i] [$wire getData $i]
            }
        }
        dict set wires [$net getName] $code
    }
    return [list $cells $wires]
}

# Worst setup and hold slack of each scene, then the slew and capacitance
# violation counts
proc timing_figures {} {
    set figures {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend figures ${name}_setup_ns [sta::worst_slack -max -scene $name]
        lappend figures ${name}_hold_ns  [sta::worst_slack -min -scene $name]
    }
    lappend figures slew_violations [sta::max_slew_violation_count]
    lappend figures capacitance_violations [sta::max_capacitance_violation_count]
    return $figures
}

# ============================================================================
# Routed timing
# ============================================================================

define_process_corner -ext_model_index 0 nominal
hook_extract_for_timing $rules
report_stage 5_eco_before
set figures_before [timing_figures]

lassign [layout_state $block] cells_before wires_before

# ============================================================================
# Repair
# ============================================================================

file delete -force $reports/5_eco_drc.rpt

# Setup, hold, slew and capacitance are repaired once more on the extracted
# wires, and cells on paths with setup slack beyond the margin are sized
# down for area. The router's extraction is nominal for every scene, so the
# margins add the gap to sign-off's scaled extraction measured at each
# corner. The router then routes the changed nets alone.
hook_repair_routed $rules $eco_setup_margin $eco_hold_margin $reports/5_eco_drc.rpt

hook_extract_for_timing $rules

# ============================================================================
# Clock nets
# ============================================================================

# Timing repair leaves the trees alone, and the router can draw a branch on
# thin layers with a slew far over the tree builder's estimate. A tree cell
# that drives a pin over the aim takes the strongest cell of its kind, or a
# buffer halfway to the far pins where that is not enough, and its nets are
# routed again.
proc clock_slew_misses {block aim} {
    set misses {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver ""
        set far {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $aim} {
                lappend far $iterm
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {[llength $far] && $driver ne ""} {
            lappend misses [list $net $driver $far $worst]
        }
    }
    return $misses
}

proc clock_pin_slews {misses} {
    set slews {}
    foreach miss $misses {
        foreach iterm [lindex $miss 2] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lappend slews $name [get_property [get_pins $name] slew_max]
        }
    }
    return $slews
}

set clock_record [open $reports/5_eco_clock_nets.rpt w]
puts $clock_record [format "Clock pins over the aim of %.1f ps on the router's extraction" [expr {$clock_slew_aim * 1000}]]
set misses [clock_slew_misses $block $clock_slew_aim]
set clock_edits {}
if {[llength $misses]} {
    global_route -start_incremental
    set touched {}
    foreach miss $misses {
        lassign $miss net driver far worst
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set strongest [regsub {_[0-9]+$} $master _16]
        set actions {}
        if {$strongest ne $master && $strongest in $cts_cells && ![$inst isDoNotTouch]} {
            replace_cell [$inst getName] $strongest
            lappend actions "$master -> $strongest"
            lappend touched $inst
        }
        set still {}
        foreach iterm $far {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $clock_slew_aim} {
                lappend still $pin
            }
        }
        if {[llength $still]} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $far {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
            set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
            set buffer [insert_buffer -buffer_cell $clock_repair_buffer -load_pins $still -location [list $x $y]]
            lappend actions "$clock_repair_buffer at [format {%.1f %.1f} $x $y] for [llength $still] pins"
            lappend touched $buffer
        }
        lappend clock_edits [list [$net getName] [format "%.1f" [expr {$worst * 1000}]] $far [join $actions ", "]]
    }

    # Every other cell is locked while the edited ones are legalized
    set edited [lmap inst $touched {$inst getName}]
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
            dict set statuses [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose

    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
    if {[check_antennas]} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        check_placement -verbose
        detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
    }
    hook_extract_for_timing $rules
}

puts $clock_record [format "%-50s %9s %9s  %s" net before_ps after_ps repair]
foreach edit $clock_edits {
    lassign $edit name before far actions
    set after 0.0
    foreach iterm $far {
        set after [expr {max($after, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    puts $clock_record [format "%-50s %9s %9.1f  %s" $name $before [expr {$after * 1000}] $actions]
}
if {![llength $clock_edits]} {
    puts $clock_record "  none"
}
set left [clock_slew_misses $block $clock_slew_aim]
puts $clock_record ""
puts $clock_record "After the repair"
foreach {name slew} [clock_pin_slews $left] {
    puts $clock_record [format "  %-58s %10.1f ps" $name [expr {$slew * 1000}]]
}
puts $clock_record "eco: [llength $clock_edits] clock nets repaired, [llength $left] over the aim after the repair"
close $clock_record
if {[llength $left]} {
    error "eco: [llength $left] clock nets over the slew aim of $clock_slew_aim ns after repair (reports/5_eco_clock_nets.rpt)"
}

report_stage 5_eco
set figures_after [timing_figures]

# The repaired layout's extraction, nominal, for the comparison with
# sign-off's extractor that follows this stage
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/5_eco.spef

lassign [layout_state $block] cells_after wires_after

# ============================================================================
# Changes
# ============================================================================

set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed [list $name [lindex $before 0]]
        continue
    }
    lassign $before master x y orient
    lassign [dict get $cells_after $name] new_master new_x new_y new_orient
    if {$new_master ne $master} {
        lappend resized [list $name "$master -> $new_master"]
    }
    if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
        lappend moved [list $name [format "%.2f %.2f %s -> %.2f %.2f %s" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
            [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] $new_orient]]
    }
}
dict for {name after} $cells_after {
    if {![dict exists $cells_before $name]} {
        lassign $after master x y orient
        lappend added [list $name [format "%s at %.2f %.2f" $master [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]]]
    }
}

# A net counts as rerouted when its wire differs or it is new and routed.
set rerouted    {}
set nets_gone   {}
dict for {name code} $wires_after {
    if {![dict exists $wires_before $name]} {
        if {[llength $code]} {
            lappend rerouted [list $name "new net"]
        }
    } elseif {$code ne [dict get $wires_before $name]} {
        lappend rerouted [list $name [expr {[llength $code] ? "new wire" : "wire removed"}]]
    }
}
dict for {name code} $wires_before {
    if {![dict exists $wires_after $name]} {
        lappend nets_gone [list $name ""]
    }
}

set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $reports/5_eco_drc.rpt]]
}
set antennas [check_antennas -report_file $reports/5_eco_antennas.rpt]

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

set record [open $reports/5_eco_changes.rpt w]
puts $record [format "%-22s %12s %12s" figure before after]
foreach {name before} $figures_before {
    set after [dict get $figures_after $name]
    if {[string match *_ns $name]} {
        puts $record [format "%-22s %12.3f %12.3f" $name $before $after]
    } else {
        puts $record [format "%-22s %12d %12d" $name $before $after]
    }
}
puts $record [format "%-22s %12s %12d" router_violations "" $violations]
puts $record [format "%-22s %12s %12d" antenna_violations "" $antennas]
puts $record ""

set sections [list cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
                  nets_rerouted $rerouted nets_removed $nets_gone]
set total 0
foreach {title entries} $sections {
    puts $record [format "%-22s %12d" $title [llength $entries]]
    incr total [llength $entries]
}
puts $record ""

foreach {title entries} $sections {
    puts $record $title
    if {[llength $entries] == 0} {
        puts $record "  none"
    }
    foreach entry [lsort -dictionary -index 0 $entries] {
        puts $record [string trimright [format "  %-60s %s" {*}$entry]]
    }
    puts $record ""
}

if {$total == 0} {
    puts $record "eco: no change, the routed layout is written unchanged"
} else {
    puts $record [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
                      [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
}
close $record

# ============================================================================
# Results
# ============================================================================

write_db  $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def
