# ============================================================================
# handoff_corner.tcl    SPEF and timing model of one corner
# ============================================================================

# Two sessions a corner, chosen by VIEW_STEP. The SPEF is extracted in the
# open timer (extract), because sign-off times with that extractor, and the
# router's own extractor reads 5% more capacitance on the median net, which
# left the views 0.19 ns pessimistic on setup and 7 ps optimistic on hold.
# The timing model follows in the layout tool (model), one corner a session,
# because with both corners loaded the fast model takes the slow corner's
# clock-to-output.
set corner  $::env(VIEW_CORNER)
set step    $::env(VIEW_STEP)
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

if {$step ni {extract model}} {
    error "handoff: VIEW_STEP is '$step', not extract or model"
}

# ============================================================================
# Extraction
# ============================================================================

if {$step eq "extract"} {
    read_def $::env(HANDOFF_SOURCE)/6_final.def

    # Every cut takes its resistance from the technology LEF, as in sign-off.
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
            error "handoff: cut layer [$layer getName] has no resistance in $::env(TECH_LEF)"
        }
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $work/${corner}_nominal.spef

    # The kit's rules are nominal. Capacitance is scaled to the corner by the
    # spread that sign-off applies to them (12% up at slow, down at fast).
    set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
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
    puts "handoff: ple_${corner}.spef extracted, capacitance x $capacitance_scale"
    exit
}

# ============================================================================
# Timing model
# ============================================================================

set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib $::env($libraries) {
    read_liberty $lib
}

read_db $::env(HANDOFF_SOURCE)/6_final.odb
read_sdc $work/views_func_${corner}.sdc
read_spef $handoff/ple_${corner}.spef

write_timing_model -library_name ple_${corner} -cell_name ple $handoff/ple_${corner}.lib
