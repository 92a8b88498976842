# ============================================================================
# estimate_compare.tcl    Route stage estimate against the routed extraction
# ============================================================================

foreach name {ROUTED_DB ESTIMATE_SPEF COMPARE_DIR ROUTER_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "estimate_compare: $name is not set"
    }
}
foreach name {ROUTED_DB ESTIMATE_SPEF ROUTER_RULES} {
    if {![file readable $::env($name)]} {
        error "estimate_compare: $name $::env($name) cannot be read"
    }
}

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl

set scene          func_slow
set endpoint_count 20

# Endpoints within this much of the worst slack on the estimate are kept,
# so that the extraction's worst endpoints are found among them.
set window         1.5

set work      $::env(COMPARE_DIR)
set extracted $work/extracted.spef
set table     [open $work/compare.tsv w]
puts $table [join [list spef estimate [file normalize $::env(ESTIMATE_SPEF)]] \t]
puts $table [join [list spef extracted [file normalize $extracted]] \t]

# ============================================================================
# Procedures
# ============================================================================

# Worst path to each endpoint, worst first, up to the given slack. The
# timer's own figures are in ns, the path objects' in seconds.
proc worst_ends {scene slack_max count} {
    return [find_timing_paths -path_delay max -scenes $scene -sort_by_slack \
                -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max]
}

proc end_name {end} {
    return [get_full_name [$end pin]]
}

proc path_pins {end} {
    set pins {}
    foreach point [$end points] {
        lappend pins [get_full_name [$point pin]]
    }
    return $pins
}

# Times the path through exactly these pins again, on the parasitics read last
proc retime_path {scene pins} {
    set through {}
    foreach pin [lrange $pins 1 end-1] {
        lappend through -through [get_pins $pin]
    }
    set ends [find_timing_paths -path_delay max -scenes $scene -from [get_pins [lindex $pins 0]] \
                  {*}$through -to [get_pins [lindex $pins end]]]
    if {[llength $ends] != 1} {
        error "estimate_compare: path to [lindex $pins end] not found again"
    }
    return [lindex $ends 0]
}

# One line a pin: its net and arrival in ns
proc write_path {table view tag end} {
    puts $table [join [list path $view $tag [end_name $end] [expr {[$end slack] * 1e9}] \
                           [expr {[$end data_required_time] * 1e9}] \
                           [expr {[$end data_arrival_time] * 1e9}]] \t]
    foreach point [$end points] {
        set pin [$point pin]
        set net [get_nets -quiet -of_objects $pin]
        set net_name -
        if {[llength $net] == 1} {
            set net_name [get_full_name $net]
        }
        puts $table [join [list point $view $tag [get_full_name $pin] $net_name \
                               [expr {[$point arrival] * 1e9}]] \t]
    }
}

# ============================================================================
# Router's extraction
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(ROUTER_RULES)
write_spef $extracted

# ============================================================================
# Estimate
# ============================================================================

read_spef $::env(ESTIMATE_SPEF)
set worst_estimate [sta::worst_slack -max -scene $scene]
puts $table [join [list worst estimate $worst_estimate] \t]

set estimate_ends [worst_ends $scene [expr {$worst_estimate + $window}] 100000]
if {[llength $estimate_ends] < $endpoint_count} {
    error "estimate_compare: [llength $estimate_ends] endpoints on the estimate"
}
foreach end $estimate_ends {
    puts $table [join [list slack estimate [end_name $end] [expr {[$end slack] * 1e9}]] \t]
}
puts $table [join [list window estimate [expr {$worst_estimate + $window}]] \t]

set estimate_worst [lindex $estimate_ends 0]
set estimate_pins  [path_pins $estimate_worst]
write_path $table estimate worst_estimate $estimate_worst

# ============================================================================
# Extraction timed
# ============================================================================

# The estimate is read first, because a net that a parasitics file lacks
# keeps what it had. The extraction holds every routed net.
read_spef $extracted
set worst_extracted [sta::worst_slack -max -scene $scene]
puts $table [join [list worst extracted $worst_extracted] \t]

set extracted_ends [worst_ends $scene 1e30 $endpoint_count]
foreach end $extracted_ends {
    puts $table [join [list slack extracted [end_name $end] [expr {[$end slack] * 1e9}]] \t]
}

# The estimate's worst endpoints, each on its worst extracted path
foreach end [lrange $estimate_ends 0 [expr {$endpoint_count - 1}]] {
    set pin [end_name $end]
    set again [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin]]
    if {[llength $again] != 1} {
        error "estimate_compare: endpoint $pin not timed on the extraction"
    }
    puts $table [join [list slack extracted $pin [expr {[[lindex $again 0] slack] * 1e9}]] \t]
}

write_path $table extracted worst_estimate [retime_path $scene $estimate_pins]
puts $table "end"
close $table
