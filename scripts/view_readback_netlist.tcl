# ============================================================================
# view_readback_netlist.tcl    Hand-off netlist, SPEF and SDC in a fresh timer
# ============================================================================

# Only the corner's libraries and the hand-off files are read, in sign-off's
# timer, so that the slacks compare with sign-off's own. The LEF files give
# the netlist reader its technology and nothing else. The markers let the
# check find every message of the SDC and SPEF readers.
set corner  $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib $::env($libraries) {
    read_liberty $lib
}

read_verilog $handoff/ple.v
link_design ple

puts "readback: constraints begin"
read_sdc -mode func  $handoff/ple_func_${corner}.sdc
read_sdc -mode shift $handoff/ple_shift_${corner}.sdc
puts "readback: constraints end"

puts "readback: parasitics begin"
read_spef -name $corner $handoff/ple_${corner}.spef
puts "readback: parasitics end"

define_scene func  -mode func  -liberty $::env($libraries) -spef $corner
define_scene shift -mode shift -liberty $::env($libraries) -spef $corner

# ============================================================================
# Worst slack by mode
# ============================================================================

set result [open $work/${corner}_netlist.txt w]
foreach mode {func shift} {
    foreach {check delay} {setup max hold min} {
        puts $result [format "%-6s %-6s %-5s %12.6f %12.6f" $corner $mode $check \
                          [sta::worst_slack -$delay -scene $mode] \
                          [sta::total_negative_slack -$delay -scene $mode]]
    }
}
close $result

# ============================================================================
# Annotation
# ============================================================================

# A driver without parasitics passes only where its net has no load, as on
# the unused read data of the two-port SRAMs' write port.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -of_objects $net]]
    puts "readback: unannotated $name loads $loads"
}
puts "readback: annotation done"
