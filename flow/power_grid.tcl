# ============================================================================
# power_grid.tcl    Rails, straps, macro connections and supply taps
# ============================================================================

source $::env(FLOW_DIR)/macro_pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# TopMetal1: the same-net pitch divides W/6 (to 0.02 um, so that its quarters
# stay on the grid), and every tap site at kW/6 from the core's west edge then
# falls midway between a VDD strap and the VSS strap one spacing east of it.
set tap_step        [expr {$core_width / ($tap_count + 1)}]
set topmetal1_pitch [expr {floor($tap_step / ceil($tap_step / $topmetal1_pitch_max) / 0.02) * 0.02}]
set topmetal1_space [expr {$topmetal1_pitch / 2.0}]
set vss_first       [expr {$topmetal1_pitch / 4.0}]

# Metal5: each strap is centred on a rail of its own net (VDD rails at odd
# multiples of the row height), so that no rail via stack meets the other net.
set metal5_first [expr {5 * $row_height}]

puts [format "grid: TopMetal1 %.2f um at %.3f um per net, Metal5 %.2f um at %.2f um per net" \
          $topmetal1_width $topmetal1_pitch $metal5_width $metal5_pitch]

# ----------------------------------------------------------------------------
# Macro supply bars
# ----------------------------------------------------------------------------

# X span of each Metal4 bar of a macro pin
proc bar_spans {inst pin} {
    lmap rect [bar_rects $inst $pin] {list [lindex $rect 0] [lindex $rect 2]}
}

# Strap centres of one net in the periodic pattern
proc periodic_straps {first} {
    global topmetal1_pitch core_x0 core_width
    set centres {}
    for {set x $first} {$x < $core_width} {set x [expr {$x + $topmetal1_pitch}]} {
        lappend centres [expr {$core_x0 + $x}]
    }
    return $centres
}
set straps [dict create \
    VSS [periodic_straps $vss_first] \
    VDD [periodic_straps [expr {$vss_first + $topmetal1_space}]]]

# A pin with no periodic strap over its commonest bar span gets one strap of
# its own there, as far as that span allows from the other net's straps.
set pin_nets {VDD! VDD VDDARRAY! VDD VSS! VSS}
set added {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict for {pin net} $pin_nets {
        set spans [bar_spans $inst $pin]
        set common [lindex [lsort -index 1 -integer -decreasing \
            [lmap span [lsort -unique $spans] {list $span [llength [lsearch -all -exact $spans $span]]}]] 0 0]
        lassign $common low high
        set half [expr {$topmetal1_width / 2.0}]
        set covered 0
        foreach centre [dict get $straps $net] {
            if {$centre - $half >= $low && $centre + $half <= $high} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set best ""
        set best_clearance -1
        for {set centre [expr {$low + $half}]} {$centre <= $high - $half} {set centre [expr {$centre + 0.48}]} {
            set clearance 1e9
            foreach strap [concat [dict get $straps $other] [dict get $straps $net]] {
                set clearance [expr {min($clearance, abs($strap - $centre))}]
            }
            if {$clearance > $best_clearance} {
                set best $centre
                set best_clearance $clearance
            }
        }
        if {$best eq "" || $best_clearance < $topmetal1_width + $topmetal1_min_space} {
            error "grid: no room for a $net strap over [plain_name $inst]/$pin"
        }
        set best [expr {round($best / 0.01) * 0.01}]
        dict lappend straps $net $best
        lappend added $net $best
        puts [format "grid: own %s strap at x %.2f for %s/%s" $net $best [plain_name $inst] $pin]
    }
}

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

# Rails fed from TopMetal1 by stacks at every crossing
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $vss_first -spacing [expr {$topmetal1_space - $topmetal1_width}] -starts_with GROUND
foreach {net centre} $added {
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -nets $net \
        -pitch $core_width -offset [expr {$centre - $core_x0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 runs parallel to the rails, so it is a grid of its own: in the rail
# grid pdngen would take the gaps between Metal5 straps for unfed channels.
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_first -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -starts_with POWER
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Where a Metal5 strap crosses a TopMetal1 strap over a rail of its own net,
# the rail's via stack and the Metal5 connection both put TopVia1 cuts there,
# and the cuts of the two arrays touch (a cut short). The rail stack's smaller
# TopVia1 array goes, and the rest of its stack still joins rail and strap.
foreach net {VDD VSS} {
    set arrays [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [set via [$box getBlockVia]] ne "NULL" &&
                [[[$via getViaParams] getCutLayer] getName] eq "TopVia1"} {
                dict lappend arrays [list [$box xMin] [$box xMax]] $box
            }
        }
    }
    set covered {}
    dict for {span boxes} $arrays {
        foreach box $boxes {
            foreach other $boxes {
                if {[$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax] && [$other getDY] > [$box getDY]} {
                    lappend covered $box
                    break
                }
            }
        }
    }
    foreach box $covered {
        odb::dbSBox_destroy $box
    }
    set removed [llength $covered]
    puts "grid: $removed TopVia1 arrays of $net rail stacks removed under Metal5 connections"
}

# The macros are joined in a second pass over the finished straps. A macro
# grid in the first pass would cut Metal5 at every macro, and here pdngen
# leaves out each stack whose Metal5 pad would touch a strap of the other net.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -existing
define_pdn_grid -name sram -macro -cells [list $step_master $bank_master $small_master] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Five TopMetal1 pins a net on the long centreline, on the straps next to
# each tap site, VDD to the west and VSS to the east. Each is as wide as its
# strap and runs along it, so that the chip's TopMetal2 lands on it with a
# column of TopVia2 cuts.
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tap_y [expr {$core_y0 + $core_height / 2.0}]
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set bterm  [odb::dbBTerm_create $supply $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    for {set k 1} {$k <= $tap_count} {incr k} {
        set site [expr {$k * $tap_step}]
        set vdd_index [expr {round(($site - $vss_first - 1.5 * $topmetal1_space) / $topmetal1_pitch)}]
        set centre [expr {$core_x0 + $vss_first + $topmetal1_space + $vdd_index * $topmetal1_pitch}]
        if {$net eq "VSS"} {
            set centre [expr {$centre + $topmetal1_space}]
        }
        set half_width  [expr {$topmetal1_width / 2.0}]
        set half_length [expr {$tap_length / 2.0}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $topmetal1 \
            [expr {round(($centre - $half_width) * $dbu)}] [expr {round(($tap_y - $half_length) * $dbu)}] \
            [expr {round(($centre + $half_width) * $dbu)}] [expr {round(($tap_y + $half_length) * $dbu)}]
        $bpin setPlacementStatus FIRM
        puts [format "tap: %s at x %.2f y %.2f" $net $centre $tap_y]
    }
}
