# ============================================================================
# lane_regions.tcl    Lane columns and channel blocks as placement regions
# ============================================================================

# Sourced by the floorplan after the scan swap, with its banks, core and
# channel in scope.

set lane_file $::env(RESULTS_DIR)/2_lanes.tsv

proc lane_prefix {lane} {
    return "u_feedforward.g_lane\[$lane\].u_lane."
}

proc scan_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Channel block members
# ----------------------------------------------------------------------------

# The block holds the registers named in lane_block_registers and every gate
# in the fan-in of their data pins back to the nearest registers or the
# operand holds, whose inputs may be buffered in the column.
proc block_members {lane} {
    global block lane_block_registers
    set prefix [lane_prefix $lane]
    set members [dict create]
    set front {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {![string equal -length [string length $prefix] $prefix $name] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set local [string range $name [string length $prefix] end]
        foreach pattern $lane_block_registers {
            if {[string match $pattern $local]} {
                dict set members $name $inst
                set data [$inst findITerm D]
                if {$data ne "NULL"} {
                    lappend front $data
                }
                break
            }
        }
    }
    while {[llength $front]} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $members [plain_name $inst]]} {
                    continue
                }
                dict set members [plain_name $inst] $inst
                if {[string match *_operand* [$net getName]]} {
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set front $next
    }
    return $members
}

# Clock gates whose registers all belong to the block join it.
proc block_gates {lane members} {
    global block
    set prefix [lane_prefix $lane]
    set gates {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {![string equal -length [string length $prefix] $prefix $name] || [dict exists $members $name]} {
            continue
        }
        set gated [$inst findITerm GCLK]
        if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
            continue
        }
        set inside 1
        foreach sink [[$gated getNet] getITerms] {
            if {[$sink isInputSignal] && ![dict exists $members [plain_name [$sink getInst]]]} {
                set inside 0
                break
            }
        }
        if {$inside} {
            lappend gates $name
        }
    }
    return $gates
}

# ----------------------------------------------------------------------------
# Assignment by instance name
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane_groups.tcl
lane_reset_labels

set assignment [open $lane_file w]
set lane_area [dict create]
set lane_part [dict create]
set lane_cells [dict create]
foreach inst [$block getInsts] {
    set lane [lane_of $inst]
    if {$lane >= 0} {
        dict lappend lane_cells $lane $inst
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set members [block_members $lane]
    foreach name [block_gates $lane $members] {
        dict set members $name [$block findInst $name]
    }
    foreach key {column block} {
        dict set lane_area $lane $key 0.0
    }
    foreach inst [dict get $lane_cells $lane] {
        set name [plain_name $inst]
        set part column
        if {[dict exists $members $name]} {
            set part block
        }
        puts $assignment "$name\t$lane\t$part"
        dict set lane_area $lane $part [expr {[dict get $lane_area $lane $part] + [scan_area $inst]}]
        dict set lane_part $name $part
    }
}

# Logic fed by the lanes alone and loading other units, such as the ring
# readback and the result bus, belongs to no lane. It joins the middle lane
# of those that feed it, in the part that holds most of its drivers, so that
# it stays beside the registers that feed it.
set shared 0
if {$lane_shared_outputs} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [lane_of $inst] >= 0} {
            continue
        }
        set label [lane_back $inst]
        if {$label == 0 || ($label & 64)} {
            continue
        }
        set feeding {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            if {$label & (1 << $lane)} {
                lappend feeding $lane
            }
        }
        set lane [lindex $feeding [expr {[llength $feeding] / 2}]]
        set votes [dict create column 0 block 0]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set name [plain_name [$driver getInst]]
                if {[$driver isOutputSignal] && [dict exists $lane_part $name]} {
                    dict incr votes [dict get $lane_part $name]
                }
            }
        }
        set part column
        if {[dict get $votes block] > [dict get $votes column]} {
            set part block
        }
        puts $assignment "[plain_name $inst]\t$lane\t$part"
        dict set lane_area $lane $part [expr {[dict get $lane_area $lane $part] + [scan_area $inst]}]
        incr shared
    }
}
close $assignment
puts "lanes: $shared cells fed by the lanes alone join a lane's groups"

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

# The column region lies between the two banks' halos. The block spans the
# channel under it, as wide as its members need at the placement density,
# centred on the column and clear of the clock trunk's buffers at a quarter
# and half of the core.
set channel_low  $core_y0
set channel_high [expr {$core_top - $bank_height - $macro_halo}]
set channel_rows [expr {int(floor(($channel_high - $channel_low) / $row_height + 1e-6))}]
set channel_high [expr {$channel_low + $channel_rows * $row_height}]
set block_height [expr {$channel_high - $channel_low}]
set core_width   [expr {$core_right - $core_x0}]
set trunk_places [list [expr {$core_width / 4.0}] [expr {$core_width / 2.0}]]

proc dbu_of {value} {
    expr {round($value * $::dbu)}
}

set region_boxes [dict create]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set west_bank [[dict get $banks [expr {2 * $lane}]] getBBox]
    set east_bank [[dict get $banks [expr {2 * $lane + 1}]] getBBox]
    set column_x0 [expr {double([$west_bank xMax]) / $dbu + $macro_halo}]
    set column_x1 [expr {double([$east_bank xMin]) / $dbu - $macro_halo}]
    set column_x0 [expr {ceil($column_x0 / $site_width - 1e-6) * $site_width}]
    set column_x1 [expr {floor($column_x1 / $site_width + 1e-6) * $site_width}]
    set tile_x0   [expr {double([$west_bank xMin]) / $dbu}]
    set tile_x1   [expr {double([$east_bank xMax]) / $dbu}]

    set block_area  [expr {[dict get $lane_area $lane block] / $place_density}]
    set block_width [expr {ceil($block_area / $block_height / $site_width) * $site_width}]
    set middle      [expr {round(($column_x0 + $column_x1) / 2.0 / $site_width) * $site_width}]
    set block_x0    [expr {$middle - round($block_width / 2.0 / $site_width) * $site_width}]
    set block_x1    [expr {$block_x0 + $block_width}]
    if {$block_x0 < $tile_x0 || $block_x1 > $tile_x1} {
        error [format "lanes: lane %d block %.1f um wide leaves its tile" $lane $block_width]
    }
    foreach x $trunk_places {
        if {$x > $block_x0 - $lane_trunk_clearance && $x < $block_x1 + $lane_trunk_clearance} {
            error [format "lanes: lane %d block (%.1f to %.1f um) covers the trunk at x %.1f um" \
                       $lane $block_x0 $block_x1 $x]
        }
    }

    # The column region is as tall as its members need at the placement
    # density and stands at the top of the column. The rows below it stay
    # free for logic shared between the lanes, such as the ring readback.
    set column_width [expr {$column_x1 - $column_x0}]
    set column_rows  [expr {int(ceil([dict get $lane_area $lane column] / $lane_column_density / $column_width / $row_height))}]
    set column_low   [expr {max($channel_high, $core_top - $column_rows * $row_height)}]
    set column_high  $core_top
    if {$lane_column_anchor eq "bottom"} {
        set column_high [expr {$core_top - ($column_low - $channel_high)}]
        set column_low  $channel_high
    }
    set column_area  [expr {$column_width * ($column_high - $column_low)}]
    dict set region_boxes lane${lane}_column [list $column_x0 $column_low $column_x1 $column_high]
    dict set region_boxes lane${lane}_block  [list $block_x0 $channel_low $block_x1 $channel_high]
    puts [format "lanes: lane %d column %.2f to %.2f um from y %.2f um, %.0f um2 of logic in %.0f um2 (%.2f)" \
              $lane $column_x0 $column_x1 $column_low [dict get $lane_area $lane column] $column_area \
              [expr {[dict get $lane_area $lane column] / $column_area}]]
    puts [format "lanes: lane %d block %.2f to %.2f um by %.2f um, %.0f um2 of logic in %.0f um2 (%.2f)" \
              $lane $block_x0 $block_x1 $block_height [dict get $lane_area $lane block] \
              [expr {$block_width * $block_height}] \
              [expr {[dict get $lane_area $lane block] / ($block_width * $block_height)}]]
}

# ----------------------------------------------------------------------------
# Boxes by name
# ----------------------------------------------------------------------------

# The regions and groups are made from these two files.
set boxes [open $::env(RESULTS_DIR)/2_lane_boxes.tsv w]
dict for {name box} $region_boxes {
    puts $boxes [join [list $name {*}$box] \t]
}
close $boxes
