# ============================================================================
# parasitics_lengths.tcl    Routed length and vias of every net
# ============================================================================

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[info exists ::env(ODB_FILE)]} {
    read_db $::env(ODB_FILE)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cut layer of each via
# ----------------------------------------------------------------------------

proc via_cuts {via} {
    set cut_layer [[$via getBottomLayer] getUpperLayer]
    set cuts 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq [$cut_layer getName]} {
            incr cuts
        }
    }
    return [list [$cut_layer getName] $cuts]
}

# ----------------------------------------------------------------------------
# Walk the wires
# ----------------------------------------------------------------------------

# One line a routed net: its name, kind, rule and pin count, then length in
# um by routing layer and vias and cuts by cut layer.
set out [open $::env(LENGTHS_FILE) w]
puts $out "# net kind rule pins layer=um... cut=vias/cuts..."
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set lengths [dict create]
    set vias [dict create]
    set previous {}
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths [[$decoder getLayer] getName] $step
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign [via_cuts $via] cut_layer cuts
            dict incr vias $cut_layer
            dict incr vias "$cut_layer.cuts" $cuts
        }
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set fields [list [$net getName] $kind $rule [llength [$net getITerms]]]
    dict for {layer step} $lengths {
        lappend fields "$layer=[format %.3f [expr {double($step) / $dbu}]]"
    }
    dict for {cut_layer count} $vias {
        if {![string match *.cuts $cut_layer]} {
            lappend fields "$cut_layer=$count/[dict get $vias $cut_layer.cuts]"
        }
    }
    puts $out [join $fields " "]
    incr routed
}
close $out
puts "parasitics_lengths: $routed routed nets"
