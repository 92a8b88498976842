# ============================================================================
# view_readback_abstract.tcl    Hand-off LEF abstract read beside the final DEF
# ============================================================================

# The abstract is read as a library cell into a fresh database, and the final
# DEF into the same database as the block. Both are written out as plain
# records for the check, in database units.
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_lef $handoff/ple.lef
read_def $::env(HANDOFF_SOURCE)/6_final.def

set db     [ord::get_db]
set block  [[$db getChip] getBlock]
set master [$db findMaster ple]
if {$master eq "NULL" || $master eq ""} {
    error "readback: the abstract holds no cell named ple"
}

proc box_text {box} {
    format "%s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Area by layer, summed over the entries of one pin
proc area_sum {entries} {
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
    }
    return $total
}

# Area that an abstract pin reaches. Per-layer values count the gates that
# the pin's net reaches up to each layer, so the whole is the largest of
# them, not their sum.
proc area_reached {entries} {
    set largest 0.0
    foreach entry $entries {
        set largest [expr {max($largest, [lindex $entry 0])}]
    }
    return $largest
}

set dump [open $work/abstract_readback.txt w]

foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $dump "tech_layer [$layer getName] [$layer getWidth] [$layer getSpacing]"
    }
}

# ============================================================================
# Abstract
# ============================================================================

puts $dump "lef_size [$master getWidth] [$master getHeight] [$master getType]"
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    puts $dump "lef_pin $name [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $dump "lef_shape $name [box_text $box]"
        }
    }
    set gate 0.0
    if {[$mterm hasDefaultAntennaModel]} {
        set gate [area_reached [[$mterm getDefaultAntennaModel] getGateArea]]
    }
    puts $dump [format "lef_antenna %s %.6f %.6f" $name $gate [area_reached [$mterm getDiffArea]]]
}
foreach box [$master getObstructions] {
    puts $dump "lef_obstruction [box_text $box]"
}

# ============================================================================
# Block from the DEF
# ============================================================================

set die [$block getDieArea]
puts $dump "def_die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $dump "def_pin $name [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $dump "def_shape $name [box_text $box]"
        }
    }

    # Gate and diffusion area that the pin's net reaches, from the cells' LEF
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set gate 0.0
    set diffusion 0.0
    set unknown 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diffusion [expr {$diffusion + [area_sum [$mterm getDiffArea]]}]
        if {![$mterm hasDefaultAntennaModel] && [llength [$mterm getDiffArea]] == 0} {
            incr unknown
        }
    }
    puts $dump [format "def_antenna %s %.6f %.6f %d" $name $gate $diffusion $unknown]
}
# Cells by master, for the LVS netlist
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
    puts $dump "def_master $name $count"
}
close $dump
puts "readback: abstract records written"
