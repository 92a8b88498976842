# ============================================================================
# shift_power.tcl    Power, drop and supply currents of one shift window
# ============================================================================

set out $::env(SHIFT_WINDOW_FOLDER)

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

set table [open $out/activity.tsv]
gets $table
set activity {}
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name density duty
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
        puts "shift_power: FAIL unread line: $line"
        exit 1
    }
    dict set activity $name [list $density $duty]
}
close $table

set matched 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr matched
    }
}
foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr matched
    }
}
if {$matched != [dict size $activity]} {
    puts "shift_power: FAIL $matched of [dict size $activity] activities found a pin"
    exit 1
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power > $out/power.rpt
report_power -digits 6 -format json > $out/power.json

set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    puts $instances [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                                {*}[sta::instance_power $inst [sta::cmd_scene]]] "\t"]
}
close $instances

# ----------------------------------------------------------------------------
# Drop and currents
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(SHIFT_FOLDER)/$net.vsrc \
        -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
