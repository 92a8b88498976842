# ============================================================================
# lane_groups.tcl    Lane membership of cells by the registers they reach
# ============================================================================

# A cell belongs to lane L when every register and macro that its outputs
# reach through gates is lane L's, so a lane's input logic (the bank
# selects, the word muxes that take the step broadcast, the bank controls)
# joins it, and logic that feeds other lanes or units does not. Clock pins
# count, as do reset and scan pins, so the clock, reset and scan enable
# trees below a lane's own branch belong to the lane. A cell that reaches
# nothing goes by its inputs. Scan, reset, test and clock ports
# reach every unit and are left out.

set lane_neutral_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}

proc lane_instance_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Label bits: 1 << L for lane L, 1 << 6 for any other unit.
proc lane_register_label {inst} {
    global lane_bank_lanes
    set name [lane_instance_name $inst]
    if {[regexp {^u_feedforward\.g_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} {
        return [expr {1 << $lane}]
    }
    if {[dict exists $lane_bank_lanes $name]} {
        return [expr {1 << [dict get $lane_bank_lanes $name]}]
    }
    return 64
}

proc lane_is_anchor {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] ||
          [regexp {^u_feedforward\.g_lane\[[0-9]+\]\.u_lane\.} [lane_instance_name $inst]]}
}

proc lane_signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Labels of everything driving the inputs of a gate
proc lane_back {inst} {
    global lane_back_memo lane_neutral_ports
    set key [$inst getId]
    if {[info exists lane_back_memo($key)]} {
        return $lane_back_memo($key)
    }
    set lane_back_memo($key) 0
    set label 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![lane_signal_net [$iterm getNet]]} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ni $lane_neutral_ports} {
                set label [expr {$label | 64}]
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            if {[lane_is_anchor $source]} {
                set label [expr {$label | [lane_register_label $source]}]
            } else {
                set label [expr {$label | [lane_back $source]}]
            }
        }
    }
    set lane_back_memo($key) $label
    return $label
}

# Labels of everything loading the outputs of a gate
proc lane_forward {inst} {
    global lane_forward_memo lane_neutral_ports
    set key [$inst getId]
    if {[info exists lane_forward_memo($key)]} {
        return $lane_forward_memo($key)
    }
    set lane_forward_memo($key) 0
    set label 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![lane_signal_net [$iterm getNet]]} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ni $lane_neutral_ports} {
                set label [expr {$label | 64}]
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set sink [$load getInst]
            if {[lane_is_anchor $sink]} {
                set label [expr {$label | [lane_register_label $sink]}]
            } else {
                set label [expr {$label | [lane_forward $sink]}]
            }
        }
    }
    set lane_forward_memo($key) $label
    return $label
}

# Lane of a cell, or -1
proc lane_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return -1
    }
    if {[regexp {^u_feedforward\.g_lane\[([0-9]+)\]\.u_lane\.} [lane_instance_name $inst] -> lane]} {
        return $lane
    }
    if {[$master isSequential]} {
        return -1
    }
    set label [lane_forward $inst]
    if {$label == 0} {
        set label [lane_back $inst]
    }
    for {set lane 0} {$lane < 6} {incr lane} {
        if {$label == (1 << $lane)} {
            return $lane
        }
    }
    return -1
}

proc lane_reset_labels {} {
    global lane_back_memo lane_forward_memo lane_bank_lanes
    array unset lane_back_memo
    array unset lane_forward_memo
    set lane_bank_lanes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] &&
            [regexp {^u_feedforward\.g_bank\[([0-9]+)\]\.} [lane_instance_name $inst] -> bank]} {
            dict set lane_bank_lanes [lane_instance_name $inst] [expr {$bank / 2}]
        }
    }
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Cells that a step made (buffers, clones, tree cells, diodes) join their
# lane's column or block before legalization, so that the legalizer keeps
# them inside the lane's regions. A cell goes to the block when more of its
# loads lie there than in the column.
proc join_lane_groups {} {
    global lane_regions
    if {!$lane_regions} {
        return 0
    }
    set block [ord::get_db_block]
    if {[$block findGroup lane0_column] eq "NULL"} {
        error "lanes: the database has no lane groups"
    }
    lane_reset_labels
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
            continue
        }
        set lane [lane_of $inst]
        if {$lane < 0} {
            continue
        }
        set votes [dict create column 0 block 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || ![lane_signal_net $net]} {
                continue
            }
            foreach other [$net getITerms] {
                if {![$other isInputSignal]} {
                    continue
                }
                set group [[$other getInst] getGroup]
                if {$group ne "NULL" && [regexp "^lane${lane}_(column|block)\$" [$group getName] -> part]} {
                    dict incr votes $part
                }
            }
        }
        set part column
        if {[dict get $votes block] > [dict get $votes column]} {
            set part block
        }
        [$block findGroup lane${lane}_$part] addInst $inst
        incr joined
    }
    puts "lanes: $joined new cells joined their lane's groups"
    return $joined
}
