# ============================================================================
# checks.tcl    Macro legality and supply connections
# ============================================================================

source $::env(FLOW_DIR)/macro_pins.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0

proc fault {text} {
    global faults
    puts "check: FAIL $text"
    incr faults
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fault "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R90 MXR90}} {
        fault "$name is turned [$inst getOrient], so its pin edge is not upright"
    }
    if {[$box yMax] != [$core yMax]} {
        fault "$name is not flush with the north edge of the core"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                fault "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$open_pins > 10} {
    fault "$open_pins supply pins are on no net"
}

# Via4 cuts that land on each macro supply pin's bars
set cuts [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "Metal4"} {
                continue
            }
            set params [$via getViaParams]
            set count  [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            dict lappend cuts $net [list $x $y $count]
        }
    }
}

set pin_nets {VDD! VDD VDDARRAY! VDD VSS! VSS}
set fewest 1e9
foreach inst $macros {
    dict for {pin net} $pin_nets {
        set total 0
        set rects [bar_rects $inst $pin]
        foreach entry [expr {[dict exists $cuts $net] ? [dict get $cuts $net] : {}}] {
            lassign $entry x y count
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    incr total $count
                    break
                }
            }
        }
        set fewest [expr {min($fewest, $total)}]
        if {$total < $macro_min_cuts} {
            fault "[$inst getName]/$pin has $total Via4 cuts, fewer than $macro_min_cuts"
        }
    }
}
puts "check: fewest Via4 cuts on a macro supply pin: $fewest"

# Supply taps
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != $tap_count} {
        fault "$net has no $tap_count tap pins"
    }
}

if {$faults} {
    error "check: $faults faults"
}
puts "check: macros and supply pins pass"
