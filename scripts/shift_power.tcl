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
if {![file readable $::env(SPEF_FILE)]} {
    puts "shift_power: FAIL no parasitics at $::env(SPEF_FILE)"
    exit 1
}
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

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

# Macro pins as the timer sees them
set pin_table [open $out/macro_pins.tsv w]
puts $pin_table "instance\tpin\tdensity\tduty\tsource"
set macro_table [open $out/macro_instances.tsv w]
puts $macro_table "instance\tmaster\tinternal_w\tleakage_w"
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match RM_IHPSG13_* $master]} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    puts $macro_table [join [list $name $master $internal $leakage] "\t"]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "input"} {
            continue
        }
        lassign [get_property $pin activity] density duty source
        puts $pin_table [join [list $name [get_property $pin lib_pin_name] [expr {$density * 1e-9}] $duty $source] "\t"]
    }
}
close $pin_table
close $macro_table

# The timer weighs each clock pin energy of a macro by the product of its
# enables' duties, as if they were independent, which misprices reads and
# writes. Its clock pin part is therefore replaced by the edges counted from
# the dump, each priced for its enables' state. The solver adds an instance
# power that is set this way to the timer's own, so only the change is set.
if {[catch {exec python3 scripts/macro_pin_power.py --folder $out --liberty {*}$::env(TYPICAL_LIBS) \
        --title "SRAM power by pin and condition, [file tail $out] window" --report $out/macro_pins.rpt} message]} {
    puts $message
    puts "shift_power: FAIL the macro pin breakdown did not finish"
    exit 1
}
puts $message
set added {}
set table [open $out/macro_power.tsv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name master timer estimate counted change
    if {![string is double -strict $change]} {
        puts "shift_power: FAIL unread macro power line: $line"
        exit 1
    }
    dict set added $name $change
}
close $table

set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tadded_w\ttotal_w"
set found 0
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set extra 0.0
    if {[dict exists $added $name]} {
        set extra [dict get $added $name]
        set total [expr {$total + $extra}]
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $extra
        incr found
    }
    puts $instances [join [list $name [get_property $inst ref_name] $internal $switching $leakage $extra $total] "\t"]
}
close $instances
if {$found != [dict size $added]} {
    puts "shift_power: FAIL $found of [dict size $added] macros with counted accesses found"
    exit 1
}

# ----------------------------------------------------------------------------
# Drop and currents
# ----------------------------------------------------------------------------

# The comparison on sign-off's extraction needs the power alone, because the
# grid's drop follows the instance powers and not the signal wires.
if {[info exists ::env(SHIFT_POWER_ONLY)]} {
    exit
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(SHIFT_FOLDER)/$net.vsrc \
        -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
