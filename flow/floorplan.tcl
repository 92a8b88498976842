# ============================================================================
# floorplan.tcl    Outline, macro row, pins, scan swap and power grid
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design ple
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Instance names as written in the netlist, without escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Rotated macros are as wide as they are tall in their own view.
proc rotated_width {inst} {
    global dbu
    expr {double([[$inst getMaster] getHeight]) / $dbu}
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# ============================================================================
# Outline
# ============================================================================

# The standard-cell area is counted as after the scan swap.
set scan_master [dict create]
foreach {plain scan} $scan_pairs {
    dict set scan_master $plain [$db findMaster $scan]
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    if {[dict exists $scan_master [$master getName]]} {
        set master [dict get $scan_master [$master getName]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# The 4:1 outline that 53% utilization gives, for comparison with the
# fixed one
set sized_area   [expr {$cell_area / $target_utilization + $macro_area}]
set sized_height [expr {sqrt($sized_area / $aspect_ratio)}]
puts [format "outline: cells %.0f um2 (%d flops as scan), macros %.0f um2, sized at %.0f%%: %.1f x %.1f um" \
          $cell_area $flop_count $macro_area [expr {100 * $target_utilization}] \
          [expr {$aspect_ratio * $sized_height}] $sized_height]

# The die is the outline fixed at RTL freeze. The core is inset by whole rows
# north and south, because the edge rails are centred on the row boundary and
# the TopMetal1 straps reach past it to enclose their via stacks. It is inset
# by whole sites west and east, because the cells' NWell reaches 0.24 um past
# their sides, and the east margin also takes the half site left over.
set core_x0    [expr {$core_margin_sites * $site_width}]
set core_y0    [expr {$core_margin_rows * $row_height}]
set rows       [expr {int(floor(($die_height - 2 * $core_y0) / $row_height + 1e-6))}]
set height     [expr {$rows * $row_height}]
set width      [expr {floor(($die_width - 2 * $core_x0) / $site_width + 1e-6) * $site_width}]
set core_top   [expr {$core_y0 + $height}]
set core_right [expr {$core_x0 + $width}]
if {abs($core_top + $core_y0 - $die_height) > 1e-6} {
    error [format "floorplan: die height %.2f um is not a whole number of rows" $die_height]
}

puts [format "outline: die %.2f x %.2f um, core (%.2f %.2f) to (%.2f %.2f), %d rows, utilization %.4f" \
          $die_width $die_height $core_x0 $core_y0 $core_right $core_top $rows \
          [expr {$cell_area / ($width * $height - $macro_area)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_right $core_top] -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid (0.48 across, 0.42 along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ============================================================================
# Macro row
# ============================================================================

proc find_macro {master_name pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

set step_low  [find_macro $step_master  $step_low_pattern]
set step_high [find_macro $step_master  $step_high_pattern]
set gains     [find_macro $small_master $gains_pattern]
set state     [find_macro $small_master $state_pattern]

set banks [dict create]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp $bank_pattern [plain_name $inst] -> bank]} {
        dict set banks $bank $inst
    }
}
set bank_count [dict size $banks]
set lanes      [expr {$bank_count / 2}]
if {$bank_count != 12 || [llength $macros] != 16} {
    error "floorplan: expected 12 banks of 16 macros, found $bank_count of [llength $macros]"
}

# ----------------------------------------------------------------------------
# Logic of each column
# ----------------------------------------------------------------------------

set column_names [list receiver]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend column_names lane$lane
}
lappend column_names pd

# Only registers keep their unit's name in the flat netlist, so each gate
# joins the unit of the nearest register, counted in nets. Clock, reset and
# other nets of high fanout do not carry a unit.
set unit [dict create]
set front {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set column rest
    if {[regexp $lane_pattern $name -> lane]} {
        set column lane$lane
    } elseif {[string match $receiver_pattern $name]} {
        set column receiver
    } elseif {[string match $pd_pattern $name]} {
        set column pd
    }
    dict set unit $name $column
    lappend front $inst
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set column [dict get $unit [plain_name $inst]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $column_net_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [plain_name $neighbour]
                if {![dict exists $unit $name] && ![[$neighbour getMaster] isBlock]} {
                    dict set unit $name $column
                    lappend next $neighbour
                }
            }
        }
    }
    set front $next
}

set column_area [dict create]
foreach name $column_names {
    dict set column_area $name 0.0
}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $unit $name] && [dict exists $column_area [dict get $unit $name]]} {
        set column [dict get $unit $name]
        dict set column_area $column [expr {[dict get $column_area $column] + [area_um2 [$inst getMaster]]}]
    }
}

# The lanes are alike, so their tiles are too: each lane column gets the
# mean of the lanes' logic.
set lane_total 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_total [expr {$lane_total + [dict get $column_area lane$lane]}]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set column_area lane$lane [expr {$lane_total / $lanes}]
}

# ----------------------------------------------------------------------------
# Column widths
# ----------------------------------------------------------------------------

# Each column between facing pin edges gets a share of the free width in
# proportion to its logic, and at least column_min_width. The PD column also
# holds the sensor pins above it on two layers, every second track.
set macro_width 0.0
foreach inst $macros {
    set macro_width [expr {$macro_width + [rotated_width $inst]}]
}
set back_gaps   [expr {$lanes + 1}]
set free_width  [expr {$width - $macro_width - $back_gaps * $macro_back_gap}]

set column_minimum [dict create]
foreach name $column_names {
    dict set column_minimum $name $column_min_width
}
set pin_span [expr {[llength [port_names $north_ports]] * 2 * $site_width / [llength $pin_layer_vertical]}]
dict set column_minimum pd [expr {max($column_min_width, $pin_span + 2 * $macro_halo + 4 * $site_width)}]
if {$free_width < [tcl::mathop::+ {*}[dict values $column_minimum]]} {
    error [format "floorplan: %.1f um left for %d columns" $free_width [llength $column_names]]
}
set fixed [dict create]
while 1 {
    set share_area 0.0
    set share_width $free_width
    foreach name $column_names {
        if {[dict exists $fixed $name]} {
            set share_width [expr {$share_width - [dict get $fixed $name]}]
        } else {
            set share_area [expr {$share_area + max([dict get $column_area $name], 1.0)}]
        }
    }
    set changed 0
    foreach name $column_names {
        if {![dict exists $fixed $name]} {
            set share [expr {$share_width * max([dict get $column_area $name], 1.0) / $share_area}]
            if {$share < [dict get $column_minimum $name]} {
                dict set fixed $name [dict get $column_minimum $name]
                set changed 1
            }
        }
    }
    if {!$changed} {
        break
    }
}
set column_width [dict create]
foreach name $column_names {
    if {[dict exists $fixed $name]} {
        dict set column_width $name [dict get $fixed $name]
    } else {
        dict set column_width $name [expr {$share_width * max([dict get $column_area $name], 1.0) / $share_area}]
    }
}

# ----------------------------------------------------------------------------
# Placement west to east
# ----------------------------------------------------------------------------

# R90 turns the pin edge east and MXR90 west. In both, bit positions along
# the pin edge keep their height, so equal bits of facing macros line up.
# Each macro goes to the site nearest its exact place, so snapping does not
# add up along the row.
set x $core_x0
set column_span [dict create]
proc place_in_row {inst orientation} {
    global x core_top dbu site_width
    set snapped [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_top - double([[$inst getMaster] getWidth]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $orientation
    set x [expr {$x + [rotated_width $inst]}]
}
proc open_column {name} {
    global x column_width column_span
    set start $x
    set x [expr {$x + [dict get $column_width $name]}]
    dict set column_span $name [list $start $x]
}

place_in_row $step_low R90
open_column receiver
place_in_row $step_high MXR90
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x [expr {$x + $macro_back_gap}]
    place_in_row [dict get $banks [expr {2 * $lane}]] R90
    open_column lane$lane
    place_in_row [dict get $banks [expr {2 * $lane + 1}]] MXR90
}
set x [expr {$x + $macro_back_gap}]
place_in_row $gains R90
open_column pd

# The last macro is flush with the east edge, and the PD column takes up the
# rounding of the positions west of it.
set pd_start [lindex [dict get $column_span pd] 0]
set x [expr {$core_right - [rotated_width $state]}]
dict set column_span pd [list $pd_start $x]
place_macro -macro_name [$state getName] -orientation MXR90 \
    -location [list $x [expr {$core_top - double([[$state getMaster] getWidth]) / $dbu}]]
set x $core_right

foreach name $column_names {
    lassign [dict get $column_span $name] start end
    puts [format "column %-9s x %8.2f to %8.2f, width %6.2f um, logic %8.0f um2" \
              $name $start $end [expr {$end - $start}] [dict get $column_area $name]]
}
if {[lindex [dict get $column_span pd] 1] - $pd_start < [dict get $column_minimum pd] - $site_width} {
    error "floorplan: the macro row is wider than the core"
}

# Chip integration holds the macro places of release 1.1, so each macro then
# goes back to its released place and orientation, which the column shares
# above would move by up to 0.48 um as the logic changes. A macro that the
# released outline lacks stops the run.
set outline [open $released_pins]
set released [read $outline]
close $outline
set component_section [string range $released [string first "\nCOMPONENTS " $released] [string first "END COMPONENTS" $released]]
set orientations {N R0 W R90 S R180 E R270 FN MY FW MXR90 FS MX FE MYR90}
set released_macros 0
set largest_move 0.0
foreach {entry name master x y orientation} [regexp -all -inline {\n\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;} $component_section] {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $master} {
        error "macros: the released macro $name ($master) is not in the netlist"
    }
    lassign [$inst getLocation] old_x old_y
    set largest_move [expr {max($largest_move, (abs($old_x - $x) + abs($old_y - $y)) / double($dbu))}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $orientations $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr released_macros
}
if {$released_macros != [llength $macros]} {
    error "macros: $released_macros released places for [llength $macros] macros"
}
puts [format "macros: %d macros at their released places, the largest move %.2f um" $released_macros $largest_move]

# Rows under the macros and their halos go, and a blockage over each halo
# keeps the global placer out of it too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

set bank_height [expr {double([[$gains getMaster] getWidth]) / $dbu}]
set step_height [expr {double([[$step_low getMaster] getWidth]) / $dbu}]
puts [format "channel: %.2f um under the banks, %.2f um under the step buffers" \
          [expr {$height - $bank_height}] [expr {$height - $step_height}]]

# ============================================================================
# Pins
# ============================================================================

lassign [dict get $column_span pd] pd_start pd_end
set west_top [expr {$core_top - $step_height - $macro_halo}]
set east_top [expr {$core_top - $bank_height - $macro_halo}]

set_io_pin_constraint -pin_names [port_names $west_ports]  -region left:$core_y0-$west_top
set_io_pin_constraint -pin_names [port_names $east_ports]  -region right:$core_y0-$east_top
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$pd_start-$pd_end
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:$pd_start-$pd_end
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Chip integration holds the pins of release 1.1, so every signal pin then
# goes back to its released place, and a port that the released outline
# lacks, or a released pin without a port, stops the run.
set outline [open $released_pins]
set released [read $outline]
close $outline
set pin_section [string range $released [string first "\nPINS " $released] [string first "END PINS" $released]]
set moved 0
set named {}
foreach {entry name layer x0 y0 x1 y1 x y} [regexp -all -inline {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pin_section] {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: the released pin $name has no port"
    }
    set center [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
    set size   [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size -placed_status
    dict set named $name 1
    incr moved
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "SIGNAL" && ![dict exists $named [$bterm getName]]} {
        error "pins: port [$bterm getName] has no released pin"
    }
}
puts "pins: $moved signal pins at their released places"

# ============================================================================
# Scan swap
# ============================================================================

source $::env(FLOW_DIR)/scan_swap.tcl

# ============================================================================
# Power grid
# ============================================================================

source $::env(FLOW_DIR)/power_grid.tcl

# ============================================================================
# Checks and results
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/checks.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
