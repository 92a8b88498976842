# ============================================================================
# shift_activity.tcl    Pin activity of each scan shift window
# ============================================================================

source $::env(LAYOUT_HOOKS)

set work $::env(SHIFT_FOLDER)

# ----------------------------------------------------------------------------
# Views and layout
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
set layout_digest [lindex [exec sha256sum $::env(DEF_FILE)] 0]

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)

# ----------------------------------------------------------------------------
# Dump time unit
# ----------------------------------------------------------------------------

# Window bounds are given in ns and the dump is read in its own steps.
set vcd [open $::env(SHIFT_VCD)]
set header ""
while {[gets $vcd line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header $line " "
}
close $vcd
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    puts "shift_activity: FAIL no time scale in $::env(SHIFT_VCD)"
    exit 1
}
set steps_per_ns [expr {1.0 / ($count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit])}]

# ----------------------------------------------------------------------------
# Each window
# ----------------------------------------------------------------------------

# The dump holds the netlist's nets, so -nets gives each net's activity to
# every pin on it.
set windows [open $::env(SHIFT_WINDOWS)]
foreach line [split [string trim [read $windows]] "\n"] {
    lassign $line tag pattern from_ns to_ns
    if {$tag ne "ACTIVITY" || ![string is double -strict $from_ns] || ![string is double -strict $to_ns]} {
        puts "shift_activity: FAIL unread window line: $line"
        exit 1
    }
    set out $work/$pattern
    file mkdir $out

    hook_read_activity_window $::env(SHIFT_VCD) ple_scan_tb/dut \
        [expr {round($from_ns * $steps_per_ns)}] [expr {round($to_ns * $steps_per_ns)}]

    # Activity table, in transitions per ns
    set table [open $out/activity.tsv w]
    puts $table "pin\tdensity\tduty"
    set pins 0
    set annotated 0
    foreach inst [get_cells *] {
        if {[$inst liberty_cell] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            lassign [get_property $pin activity] density duty source
            if {$source in {vcd clock}} {
                incr annotated
                puts $table [join [list [string map {\\ {}} [get_full_name $pin]] [expr {$density * 1e-9}] $duty] "\t"]
            }
        }
    }
    foreach port [all_inputs] {
        lassign [get_property $port activity] density duty source
        if {$source in {vcd clock}} {
            puts $table [join [list [string map {\\ {}} [get_full_name $port]] [expr {$density * 1e-9}] $duty] "\t"]
        }
    }
    close $table

    set summary [open $out/workload.txt w]
    puts $summary [format "%-14s %s" run "ple_scan_tb, $pattern pattern"]
    puts $summary [format "%-14s %s" mode shift]
    puts $summary [format "%-14s %s" corner typ_1p20V_25C]
    puts $summary [format "%-14s %.1f" from_ns $from_ns]
    puts $summary [format "%-14s %.1f" to_ns $to_ns]
    puts $summary [format "%-14s %d" pins $pins]
    puts $summary [format "%-14s %d" annotated $annotated]
    puts $summary [format "%-14s %s" layout $::env(DEF_FILE)]
    puts $summary [format "%-14s %s" layout_sha256 $layout_digest]
    close $summary
}
close $windows
