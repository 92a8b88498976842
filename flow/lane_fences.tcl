# ============================================================================
# lane_fences.tcl    Lane regions, groups and broadcast entries
# ============================================================================

# Groups are read back from the saved assignment by instance name, because
# the scan swap rebuilt every flop.

set region_boxes [dict create]
set boxes [open $::env(RESULTS_DIR)/2_lane_boxes.tsv]
foreach line [split [string trim [read $boxes]] "\n"] {
    lassign [split $line \t] name x0 y0 x1 y1
    dict set region_boxes $name [list $x0 $y0 $x1 $y1]
}
close $boxes
if {[dict size $region_boxes] != 12} {
    error "lanes: [dict size $region_boxes] lane boxes, 12 expected"
}

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------

# The placer keeps every cell that is not a member out of a region. A column
# is a placement cluster without a region unless lane_column_regions is set.
dict for {name box} $region_boxes {
    if {[string match *_column $name] && !$lane_column_regions} {
        odb::dbGroup_create $block $name
        continue
    }
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu_of $x0] [dbu_of $y0] [dbu_of $x1] [dbu_of $y1]
    odb::dbGroup_create $region $name
}
set assignment [open $::env(RESULTS_DIR)/2_lanes.tsv]
set grouped 0
set removed 0
foreach line [split [string trim [read $assignment]] "\n"] {
    lassign [split $line "\t"] name lane part
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    [$block findGroup lane${lane}_$part] addInst $inst
    incr grouped
}
close $assignment
puts "lanes: $grouped cells in [dict size $region_boxes] groups"
if {$removed} {
    error "lanes: $removed cells of the assignment are not in the netlist"
}

# ----------------------------------------------------------------------------
# Broadcast entries
# ----------------------------------------------------------------------------

# A net from outside the lanes that loads several lanes, such as the step
# broadcast or the ring's write data, gets a buffer in each lane's block for
# that lane's loads. The loads then see a pin in their own tile, where the
# broadcast's far end would otherwise pull the eastern lanes' registers
# west by up to 2 mm.
proc lane_of_group {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [regexp {^lane([0-9]+)_} [$group getName] -> lane]} {
        return $lane
    }
    return -1
}

set broadcasts {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $lane_entry_fanout} {
        continue
    }
    set loads [dict create]
    set driven_by_lane 0
    foreach iterm [$net getITerms] {
        set lane [lane_of_group [$iterm getInst]]
        if {[$iterm isOutputSignal]} {
            set driven_by_lane [expr {$lane >= 0}]
            continue
        }
        if {$lane >= 0 && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict lappend loads $lane "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {!$driven_by_lane && [dict size $loads] > 1} {
        lappend broadcasts [list [$net getName] $loads]
    }
}

set entries 0
foreach entry $broadcasts {
    lassign $entry net_name loads
    dict for {lane pins} $loads {
        lassign [dict get $region_boxes lane${lane}_block] x0 y0 x1 y1
        set buffer [insert_buffer -net $net_name -load_pins [get_pins $pins] -buffer_cell $port_buffer \
                        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
        set inst [$block findInst [get_full_name $buffer]]
        $inst rename lane${lane}_entry_$entries
        [$block findGroup lane${lane}_block] addInst $inst
        incr entries
    }
}
puts "lanes: [llength $broadcasts] broadcast nets, $entries lane entry buffers"
