# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement, port buffers
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(RESULTS_DIR)/3_clones.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_first_stage {inst} {
    global sync_first_stages
    foreach pattern $sync_first_stages {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# The scan outputs are timed against the core clock in function mode, so a
# chain ends on a flop of that clock and never on a synchronizer's first
# stage.
proc ends_chain {inst} {
    global scan_out_clock
    if {[is_first_stage $inst]} {
        return 0
    }
    set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} [plain_name $inst]]/CLK"]
    if {[llength $clock_pin] != 1} {
        error "scan: no clock pin found on [plain_name $inst]"
    }
    set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
    expr {$clocks eq [list $scan_out_clock]}
}

# ============================================================================
# Order by location
# ============================================================================

# Every scan flop of both domains, in vertical strips taken west to east,
# up one strip and down the next
set scan_masters {}
foreach {plain scan} $scan_pairs {
    lappend scan_masters $scan
}
set keyed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [centre $inst] x y
    set strip [expr {int($x / $scan_strip_width)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

set flop_count [llength $order]
if {$flop_count < $scan_chain_count} {
    error "scan: $flop_count scan flops for $scan_chain_count chains"
}

# ----------------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------------

# Chain lengths differ by one flop at most. Where a chain's last flop
# cannot end it, the nearest flop before it that can moves to the end.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $scan_chain_count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set keep [expr {[llength $members] - 1}]
    while {$keep >= 0 && ![ends_chain [lindex $members $keep]]} {
        incr keep -1
    }
    if {$keep < 0} {
        error "scan: chain $chain holds no flop that can end it"
    }
    set members [concat [lreplace $members $keep $keep] [list [lindex $members $keep]]]
    lappend chains $members
    set start $end
}

# ============================================================================
# Stitch
# ============================================================================

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

# Drivers left on the scan outputs by synthesis (tie cells) go first.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [port_net "$scan_out_port\[$chain\]"]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

# The scan input of each flop leaves its own output for the output of the
# flop before it in the chain, and the last flop drives the scan output.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm connect $previous
    odb::dbNet_destroy $old_net
}

# Flops whose output only held their own scan input are left with a net of
# one pin, which goes.
foreach net [$block getNets] {
    if {[string match *_scan_hold [$net getName]] && [$net getITermCount] <= 1} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
}

# ============================================================================
# Chain report and check
# ============================================================================

# Each chain is traced back from its output port through the scan inputs,
# and through any buffer on the way.
set report [open $reports/3_scan_chains.rpt w]
set lengths {}
set faults 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [port_net "$scan_out_port\[$chain\]"]
    set length 0
    set last ""
    set seen [dict create]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} {
            break
        }
        dict set seen [$inst getName] 1
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {$master ni $scan_masters} {
            break
        }
        if {$last eq ""} {
            set last $inst
        }
        incr length
        set net [[$inst findITerm SCD] getNet]
    }
    set head [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : [$net getName]}]
    lappend lengths $length
    puts $report [format "chain %d  %-12s to %-12s  %5d flops  last %s" $chain $head \
                      "$scan_out_port\[$chain\]" $length [plain_name $last]]
    if {$head ne "$scan_in_port\[$chain\]"} {
        puts $report "  FAIL chain $chain starts at $head"
        incr faults
    }
    if {[is_first_stage $last]} {
        puts $report "  FAIL chain $chain ends on a synchronizer first stage"
        incr faults
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread   [expr {double($longest - $shortest) / $shortest}]
puts $report [format "flops %d in chains %d of %d, spread %.2f%%" \
                  [tcl::mathop::+ {*}$lengths] $flop_count $scan_chain_count [expr {100 * $spread}]]
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    puts $report "  FAIL the chains hold [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"
    incr faults
}
if {$spread > $scan_balance} {
    puts $report "  FAIL chain lengths spread over [expr {100 * $scan_balance}]%"
    incr faults
}
close $report
puts [exec cat $reports/3_scan_chains.rpt]
if {$faults} {
    error "scan: $faults faults in the chains"
}

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port gets a buffer of its own. Ports under case analysis
# and the clocks are skipped by buffer_ports, so they get one by hand.
buffer_ports -buffer_cell $port_buffer
foreach port $hand_buffered_ports {
    set buffer [insert_buffer -buffer_cell $port_buffer -net $port \
                    -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [expr {[$pin_box xMax] + round(2 * $row_height * $dbu)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}
global_connect

# ============================================================================
# Repair and legalization
# ============================================================================

# Case analysis holds the scan enable constant in both modes, which leaves
# its tree with neither slew nor a repair. The case is lifted here, so that
# the tree is buffered to the slew limits that sign-off holds it to.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl

write_db  $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
