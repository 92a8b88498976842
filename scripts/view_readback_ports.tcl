# ============================================================================
# view_readback_ports.tcl    Port timing of the routed block or its model
# ============================================================================

# Both sides read the same probe constraints, in which every port counts from
# the plain clock edge with no external delay. The routed block is read from
# its database with the corner's SPEF, the model as the one cell of a wrapper.
set corner  $::env(VIEW_CORNER)
set side    $::env(VIEW_SIDE)
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK_DIR)

if {$side eq "block"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
    foreach lib $::env($libraries) {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_SOURCE)/6_final.odb
} else {
    read_liberty $handoff/ple_${corner}.lib
    read_verilog $work/model_wrapper.v
    link_design ple_wrapper
}

puts "readback: constraints begin"
read_sdc $work/ports_probe.sdc
puts "readback: constraints end"

if {$side eq "block"} {
    read_spef $handoff/ple_${corner}.spef
}

# ============================================================================
# Worst slack at each port
# ============================================================================

set table [open $work/${corner}_ports_${side}.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [sta::port_direction $port]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        set worst "-"
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $table [format "%-20s %-6s %-3s %s" [get_full_name $port] $direction $delay $worst]
    }
}
close $table
puts "readback: port table written"
