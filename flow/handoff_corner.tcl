# ============================================================================
# handoff_corner.tcl    SPEF and timing model of one corner
# ============================================================================

# One corner a session, because with both corners loaded the fast model takes
# the slow corner's clock-to-output.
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

read_db $::env(HANDOFF_SOURCE)/6_final.odb
read_sdc $work/views_func.sdc

# ============================================================================
# Extraction
# ============================================================================

# The kit's own extraction rules are nominal. Capacitance is scaled to the
# corner by the spread that sign-off timing applies to them (12% up at slow,
# down at fast), so that the SPEF times the block as sign-off did.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]

# The extractor takes each cut's resistance from its layer, which the
# technology LEF gives (RESISTANCE on every cut layer) but the database does
# not keep.
set tech_lef [open $::env(TECH_LEF) r]
set cut_layer ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut_layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cuts($cut_layer) ""
    } elseif {[info exists cuts($cut_layer)] && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set cuts($cut_layer) $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $cut_layer} {
        set cut_layer ""
    }
}
close $tech_lef
foreach layer [array names cuts] {
    if {$cuts($layer) eq ""} {
        error "handoff: cut layer $layer has no RESISTANCE in $::env(TECH_LEF)"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $cuts($layer)
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/${corner}_nominal.spef

set source [open $work/${corner}_nominal.spef r]
set text [read $source]
close $source
set unit_at [string first "\n*C_UNIT 1 PF\n" $text]
if {$unit_at < 0} {
    error "handoff: no *C_UNIT 1 PF line in $work/${corner}_nominal.spef"
}
set text [string replace $text $unit_at [expr {$unit_at + 13}] "\n*C_UNIT $capacitance_scale PF\n"]
set target [open $handoff/ple_${corner}.spef w]
puts -nonewline $target $text
close $target
unset text
file delete $work/${corner}_nominal.spef

read_spef $handoff/ple_${corner}.spef

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name ple_${corner} -cell_name ple $handoff/ple_${corner}.lib

# ============================================================================
# Reference timing of the database
# ============================================================================

# Worst slack of each mode with the hand-off SDC, for the netlist read-back
read_sdc -mode func  $handoff/ple_func.sdc
read_sdc -mode shift $handoff/ple_shift.sdc
read_spef -name $corner $handoff/ple_${corner}.spef
define_scene func  -mode func  -liberty $::env($libraries) -spef $corner
define_scene shift -mode shift -liberty $::env($libraries) -spef $corner

set reference [open $work/${corner}_database.txt w]
foreach mode {func shift} {
    foreach {check delay} {setup max hold min} {
        puts $reference [format "%-6s %-6s %-5s %12.6f %12.6f" $corner $mode $check \
                             [sta::worst_slack -$delay -scene $mode] \
                             [sta::total_negative_slack -$delay -scene $mode]]
    }
}
close $reference
puts [exec cat $work/${corner}_database.txt]
