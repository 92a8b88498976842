# ============================================================================
# clock_tree.tcl    Clock trunk, balanced trees and timing repair
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/reports.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ============================================================================
# Trunk
# ============================================================================

# The trunk runs in the channel under the macro row, midway between two
# Metal5 straps near the middle of the channel.
set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set channel_top [um [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set channel_top [expr {min($channel_top, [um [[$inst getBBox] yMin]] - $macro_halo)}]
    }
}
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $trunk_layer && [$box getDX] > [$core dx] / 2} {
                lappend straps [list [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
}
set straps [lsort -unique -real -index 0 $straps]
set trunk_y ""
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
    set middle [expr {([lindex $lower 1] + [lindex $upper 0]) / 2.0}]
    if {$middle < $channel_top && ($trunk_y eq "" || abs($middle - $channel_top / 2.0) < abs($trunk_y - $channel_top / 2.0))} {
        set trunk_y $middle
    }
}
if {$trunk_y eq ""} {
    error "trunk: no gap between $trunk_layer straps in the channel"
}
set branch_x [expr {$core_width / 2.0}]
puts [format "trunk: y %.2f um in a channel %.2f um high, first branch at x %.2f um" \
          $trunk_y $channel_top $branch_x]

# Each buffer is put in after the driver of the loads' net, so the chain
# grows from the pin eastward and the last one drives every sink.
set trunk_buffers {}
set loads clk
for {set i 0} {$i <= $trunk_segments} {incr i} {
    set x [expr {max($i * $branch_x / $trunk_segments, 2 * $row_height)}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net $loads -location [list $x $trunk_y]]
    set loads [[[$buffer findITerm X] getNet] getName]
    lappend trunk_buffers $buffer
}

# Names by place in the chain
set trunk_nets {}
set i 0
foreach buffer $trunk_buffers {
    $buffer rename clock_trunk_buffer_$i
    [[$buffer findITerm X] getNet] rename clock_trunk_$i
    lappend trunk_nets clock_trunk_$i
    incr i
}
set branch_net [lindex $trunk_nets end]

# ----------------------------------------------------------------------------
# First branch
# ----------------------------------------------------------------------------

# Two taps at the branch split the sinks at the die's centre line.
set west_pins {}
set east_pins {}
foreach iterm [[$block findNet $branch_net] getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [[[$iterm getInst] getBBox] xMin]
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[um $x] < $branch_x} {
        lappend west_pins $pin
    } else {
        lappend east_pins $pin
    }
}
foreach {side pins offset} [list west $west_pins -4 east $east_pins 4] {
    set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $pins \
                 -location [list [expr {$branch_x + $offset}] $trunk_y]]
    $tap rename clock_tap_buffer_$side
    [[$tap findITerm X] getNet] rename clock_tap_$side
    lappend trunk_buffers $tap
}
puts "trunk: [llength $west_pins] sinks west, [llength $east_pins] east of the branch"

# The trunk's cells and nets stay where and as they are through the tree
# builder and every repair.
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
}
set_dont_touch [get_nets $trunk_nets]

# ----------------------------------------------------------------------------
# Trunk wiring
# ----------------------------------------------------------------------------

# The wire from the west entry pin to the first trunk buffer takes the same
# rule, because the trunk is twice the least width from the pin on.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [linsert $trunk_nets 0 clk] {
    assign_ndr -ndr clock_trunk -net $net
}
hook_keep_to_layer $trunk_nets $trunk_layer

# ============================================================================
# Trees
# ============================================================================

# The trunk is kept as it stands, and the builder balances the branches
# behind the clock gates and the ring clock mux against the rest.
hook_build_clock_trees $cts_cluster_size $cts_max_skew $cts_cells $cts_register_slew

# A gate or mux that drives ten registers or fewer can be left without a
# tree, which sign-off counts as an unbuilt clock, so it gets a buffer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_network_cells} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set sinks 0
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        } else {
            set buffered 1
        }
    }
    if {$sinks && !$buffered} {
        insert_buffer -buffer_cell $small_clock_buffer -net [$net getName] \
            -buffer_name [$net getName]_clock_buffer -net_name [$net getName]_clock_buffer
        puts "trees: buffer for [$net getName], $sinks registers"
    }
}

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean arrival of the tree, which the
# constraints read once the tree stands.
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_cts -out_file $reports/4_cts.rpt
report_stage 4

# ----------------------------------------------------------------------------
# Gates and clones with their trees
# ----------------------------------------------------------------------------

# Below each gate cell: its registers, the tree cells, and those tree cells
# that drive one other tree cell alone, which pad a short branch to balance
# it. The enable fanout counts every load of the gate's enable net.
proc tree_below {net} {
    set cells 0
    set serial 0
    set sinks 0
    set depth 0
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set output [$inst getFirstOutput]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $output eq "NULL"} {
                    incr sinks
                    continue
                }
                incr cells
                set loads {}
                foreach load [[$output getNet] getITerms] {
                    if {![$load isOutputSignal]} {
                        lappend loads [[$load getInst] getMaster]
                    }
                }
                if {[llength $loads] == 1 && ![[lindex $loads 0] isSequential] && ![[lindex $loads 0] isBlock]} {
                    incr serial
                }
                lappend next [$output getNet]
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    list $sinks $cells $serial $depth
}

set gate_report [open $reports/4_gate_clones.rpt w]
puts $gate_report [format "%-58s %6s %6s %7s %6s %7s" gate sinks cells serial depth enable]
set totals {0 0 0}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $gate_clone_cell} {
        continue
    }
    lassign [tree_below [[$inst findITerm GCLK] getNet]] sinks cells serial depth
    set enable_loads 0
    foreach iterm [[[$inst findITerm GATE] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            incr enable_loads
        }
    }
    puts $gate_report [format "%-58s %6d %6d %7d %6d %7d" [$inst getName] $sinks $cells $serial $depth $enable_loads]
    set totals [list [expr {[lindex $totals 0] + 1}] [expr {[lindex $totals 1] + $cells}] [expr {[lindex $totals 2] + $serial}]]
}
puts $gate_report [format "gate cells %d, tree cells below them %d, of which serial %d" {*}$totals]
close $gate_report

# ============================================================================
# Results
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl

write_db  $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
