# ============================================================================
# eco1.tcl    Memory enables held off in scan shift, on the routed layout
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_START_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The hold gate passes the enable (B_N) while its scan enable input (A) is
# low: Y = B_N & ~A.
set eco_hold_cell          sg13g2_nor2b_1
set eco_hold_scan_pin      A
set eco_hold_enable_pin    B_N
set eco_hold_output_pin    Y

# Loads of a scan enable net, at most, after a gate joins it (the library's
# fanout limit), and rows searched above and below an enable pin
set eco_tree_fanout        8
set eco_search_rows        4

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]

set hold_master    [$db findMaster $eco_hold_cell]
set hold_width     [$hold_master getWidth]
set record         [open $reports/eco1_changes.rpt w]

proc fault {text} {
    puts "eco1: FAIL $text"
    error "eco1: $text"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Nets of the tree that carry scan_en itself, found through its buffers and
# inverters, with their loads
set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL"} {
    fault "no $scan_enable_port port"
}
set tree_nets {}
set pending [list [$scan_port getNet] 1]
while {[llength $pending]} {
    set pending [lassign $pending net true]
    if {$true} {
        lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm X] getNet] $true
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet] [expr {!$true}]
        }
    }
}
puts "eco1: [llength $tree_nets] nets carry $scan_enable_port"

set tree_loads [dict create]
foreach net $tree_nets {
    dict set tree_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}

# Nearest tree net with room for one more load
proc nearest_tree_net {x y} {
    global tree_nets tree_loads eco_tree_fanout
    set best NULL
    set best_distance 1e18
    foreach net $tree_nets {
        if {[dict get $tree_loads [$net getName]] >= $eco_tree_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$ok && $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        fault "no $::scan_enable_port net with a free load"
    }
    dict incr tree_loads [$best getName]
    return $best
}

# ============================================================================
# Macro enables
# ============================================================================

# Every enable pin on a live net, grouped by net. A net that a tie cell
# drives is already constant.
set enable_pins {A_MEN A_WEN A_REN B_MEN B_WEN B_REN}
set enable_nets [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    foreach pin $enable_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "[pin_name $iterm] is on no net"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            fault "[$net getName] at [pin_name $iterm] has no driver"
        }
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            puts $record [format "%-44s %-16s tied, unchanged" [$inst getName] $pin]
            continue
        }
        dict lappend enable_nets [$net getName] $iterm
    }
}
if {[llength $macros] != 16} {
    fault "[llength $macros] macros, not 16"
}

# ----------------------------------------------------------------------------
# Read enables that follow the memory enable
# ----------------------------------------------------------------------------

# Where a read enable's driver takes the same macro's memory enable on an
# input that alone holds its output low, that input is moved to the held
# memory enable and the read enable needs no gate of its own. The driver's
# other loads must be scan flops' data pins, which take their scan input
# while scan_en is high, so that nothing else sees the change.
set zero_controlling {
    sg13g2_and2_*  {A B}
    sg13g2_and3_*  {A B C}
    sg13g2_and4_*  {A B C D}
    sg13g2_nor2b_* {B_N}
}
set scan_flops [dict values $scan_pairs]

set rewires {}
foreach inst $macros {
    set read   [$inst findITerm A_REN]
    set memory [$inst findITerm A_MEN]
    if {$read eq "NULL" || ![dict exists $enable_nets [[$read getNet] getName]]} {
        continue
    }
    set read_net [$read getNet]
    set memory_net [$memory getNet]
    if {$read_net eq $memory_net || [llength [dict get $enable_nets [$read_net getName]]] != 1} {
        continue
    }
    set driver [[driver_of $read_net] getInst]
    set inputs {}
    foreach {pattern pins} $zero_controlling {
        if {[string match $pattern [[$driver getMaster] getName]]} {
            set inputs $pins
        }
    }
    set moved NULL
    foreach pin $inputs {
        if {[[$driver findITerm $pin] getNet] eq $memory_net} {
            set moved [$driver findITerm $pin]
            break
        }
    }
    if {$moved eq "NULL"} {
        continue
    }
    set others_ok 1
    foreach iterm [$read_net getITerms] {
        if {$iterm eq $read || [$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {$master ni $scan_flops || [[$iterm getMTerm] getName] ne "D"} {
            set others_ok 0
        }
    }
    if {$others_ok} {
        lappend rewires $moved [$memory_net getName]
        dict unset enable_nets [$read_net getName]
    }
}

# ============================================================================
# Free sites
# ============================================================================

# Fill cells and empty sites of every row, by row
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Site-aligned place nearest (x, y) whose span holds only fill cells or
# nothing, within the search window
proc free_place {x y width} {
    global rows row_cells site_width dbu fill_cells eco_search_rows row_height
    set site [expr {round($site_width * $dbu)}]
    set best {}
    set best_distance 1e18
    foreach row_y [dict keys $rows] {
        if {abs($row_y - $y) > $eco_search_rows * $row_height * $dbu} {
            continue
        }
        set blocked {}
        if {[dict exists $row_cells $row_y]} {
            foreach cell [dict get $row_cells $row_y] {
                lassign $cell x0 x1 inst
                if {[[$inst getMaster] getName] ni $fill_cells} {
                    lappend blocked [list $x0 $x1]
                }
            }
        }
        set blocked [lsort -integer -index 0 $blocked]
        foreach segment [dict get $rows $row_y] {
            lassign $segment row row_x0 row_x1
            set start $row_x0
            foreach span [concat $blocked [list [list $row_x1 $row_x1]]] {
                lassign $span x0 x1
                if {$x1 <= $row_x0} {
                    continue
                }
                set last [expr {min($x0, $row_x1) - $width}]
                set want [expr {min(max($x - $width / 2, $start), $last)}]
                set want [expr {$row_x0 + (($want - $row_x0 + $site - 1) / $site) * $site}]
                if {$want >= $start && $want <= $last} {
                    set distance [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$distance < $best_distance} {
                        set best [list $row $want $row_y]
                        set best_distance $distance
                    }
                }
                set start [expr {max($start, $x1)}]
                if {$start >= $row_x1} {
                    break
                }
            }
        }
    }
    if {$best eq {}} {
        fault "no free place near [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    return $best
}

# Removes the fill cells under a span, and returns their names
proc clear_fill {row_y x0 x1} {
    global row_cells fill_cells
    set removed {}
    set kept {}
    foreach cell [dict get $row_cells $row_y] {
        lassign $cell cx0 cx1 inst
        if {$cx0 < $x1 && $x0 < $cx1} {
            if {[[$inst getMaster] getName] ni $fill_cells} {
                fault "[$inst getName] lies under a new gate"
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $cell
        }
    }
    dict set row_cells $row_y $kept
    return $removed
}

# ============================================================================
# Hold gates
# ============================================================================

# Gate and net names follow the first pin that the net feeds
proc short_name {iterm} {
    set macro [[$iterm getInst] getName]
    set pin   [string tolower [[$iterm getMTerm] getName]]
    if {[regexp {g_bank\\?\[([0-9]+)\\?\]} $macro -> index]} {
        return "bank${index}_$pin"
    }
    if {[regexp {u_(step|gains|state)} $macro -> unit]} {
        return "${unit}_$pin"
    }
    fault "no short name for $macro"
}

global_route -start_incremental

set touched {}
set added {}
set removed_fill {}
set held_nets [dict create]

puts $record [format "%-24s %-10s %-22s %-22s %-24s %s" gate cell enable scan_enable "place (um)" pins]
foreach net_name [lsort -dictionary [dict keys $enable_nets]] {
    set pins [dict get $enable_nets $net_name]
    set net [$block findNet $net_name]
    set first [lindex [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $pins] 0]
    set name [short_name $first]

    # Beside the first pin, outside the macro's halo
    set macro [$first getInst]
    set box [$macro getBBox]
    lassign [$first getAvgXY] ok pin_x pin_y
    set halo [expr {round($macro_halo * $dbu)}]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + $halo + $hold_width / 2}]
    } else {
        set x [expr {[$box xMin] - $halo - $hold_width / 2}]
    }
    lassign [free_place $x $pin_y $hold_width] row place_x place_y
    set removed_fill [concat $removed_fill [clear_fill $place_y $place_x [expr {$place_x + $hold_width}]]]

    set gate [odb::dbInst_create $block $hold_master eco1_hold_$name]
    $gate setOrient [$row getOrient]
    $gate setLocation $place_x $place_y
    $gate setPlacementStatus PLACED
    dict lappend row_cells $place_y [list $place_x [expr {$place_x + $hold_width}] $gate]

    set held [odb::dbNet_create $block eco1_held_$name]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $held
    }
    set scan_net [nearest_tree_net [expr {$place_x + $hold_width / 2}] $place_y]
    [$gate findITerm $eco_hold_scan_pin] connect $scan_net
    [$gate findITerm $eco_hold_enable_pin] connect $net
    [$gate findITerm $eco_hold_output_pin] connect $held
    dict set held_nets $net_name $held

    lappend touched $net $held $scan_net
    lappend added [$gate getName]
    puts $record [format "%-24s %-10s %-22s %-22s %-24s %s" [$gate getName] [$hold_master getName] $net_name \
                      [$scan_net getName] [format "%.2f %.2f" [expr {double($place_x) / $dbu}] \
                      [expr {double($place_y) / $dbu}]] [lmap iterm $pins {pin_name $iterm}]]
}

puts $record ""
puts $record "Read enables moved to the held memory enable"
foreach {iterm net_name} $rewires {
    set held [dict get $held_nets $net_name]
    $iterm disconnect
    $iterm connect $held
    lappend touched [$block findNet $net_name]
    puts $record [format "  %-36s %s -> %s" [pin_name $iterm] $net_name [$held getName]]
}

puts $record ""
puts $record "Fill cells removed under the new gates: [llength $removed_fill]"
puts $record "  [join $removed_fill { }]"
puts $record ""
puts $record "Gates added: [llength $added]"
puts "eco1: [llength $added] gates, [llength [dict keys $held_nets]] held nets, [expr {[llength $rewires] / 2}] read enables moved"

# ============================================================================
# Placement of the new gates
# ============================================================================

# Every cell but the new gates is locked, so that legalizing can only
# confirm their places, and is set back afterwards.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] ni $added} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
set places {}
foreach name $added {
    lappend places [[$block findInst $name] getLocation]
}
detailed_placement
foreach name $added place $places {
    if {[[$block findInst $name] getLocation] ne $place} {
        fault "$name moved in legalization"
    }
}
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
filler_placement $fill_cells
check_placement -verbose

# ============================================================================
# Routing of the touched nets
# ============================================================================

set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $record "Nets rerouted: [llength $touched]"
puts $record "  [join [lmap net $touched {$net getName}] { }]"
close $record

global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/eco1_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
}
global_connect

# ============================================================================
# Checks, extraction and results
# ============================================================================

set violations [hook_count_route_markers $reports/6_route_drc.rpt]
set antennas   [check_antennas -report_file $reports/6_antennas.rpt]
source $::env(FLOW_DIR)/checks.tcl

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef  $::env(RESULTS_DIR)/6_final.spef
report_stage 6

set summary [open $reports/6_summary.rpt w]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12d" antenna_violations $antennas]
puts $summary [format "%-22s %12d" gates_added [llength $added]]
puts $summary [format "%-22s %12d" nets_rerouted [llength $touched]]
close $summary
report_design_area >> $reports/6_summary.rpt
report_wire_length -summary >> $reports/6_summary.rpt
report_cell_usage >> $reports/6_summary.rpt

write_db      $::env(RESULTS_DIR)/6_final.odb
write_def     $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/6_final.v
