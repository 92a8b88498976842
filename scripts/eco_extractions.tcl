# ============================================================================
# eco_extractions.tcl    ECO result timed on two extractions
# ============================================================================

# One session a step. ECO_STEP extract writes sign-off's extraction of the
# repaired layout, and time reports one mode and corner on one SPEF.
set step $::env(ECO_STEP)
set work $::env(ECO_WORK)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

if {$step ni {extract time}} {
    error "eco_extractions: ECO_STEP is '$step', not extract or time"
}

# ============================================================================
# Extraction
# ============================================================================

# Scales a nominal SPEF's capacitance unit to a corner.
proc write_scaled {source target scale} {
    set file [open $source r]
    set text [read $file]
    close $file
    if {![regexp -indices -line {^\*C_UNIT\s+1\s+(PF|FF)\s*$} $text span]} {
        error "eco_extractions: no *C_UNIT 1 PF or FF line in $source"
    }
    set unit [lindex [regexp -inline -line {^\*C_UNIT\s+1\s+(PF|FF)\s*$} $text] 1]
    set text [string replace $text {*}$span "*C_UNIT $scale $unit"]
    set file [open $target w]
    puts -nonewline $file $text
    close $file
}

if {$step eq "extract"} {
    read_def $::env(DEF_FILE)

    # Cuts keep the technology LEF's resistance, as in sign-off.
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
            error "eco_extractions: cut layer [$layer getName] has no resistance"
        }
    }

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $work/signoff_nominal.spef

    foreach {corner scale} {slow 1.12 fast 0.88} {
        write_scaled $work/signoff_nominal.spef $work/signoff_$corner.spef $scale
        write_scaled $::env(ROUTER_SPEF) $work/router_$corner.spef $scale
    }
    file delete $work/signoff_nominal.spef
    puts "eco_extractions: both extractions written at slow (x1.12) and fast (x0.88)"
    exit
}

# ============================================================================
# Timing
# ============================================================================

set mode       $::env(ECO_MODE)
set corner     $::env(ECO_CORNER)
set extraction $::env(ECO_EXTRACTION)

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_spef $work/${extraction}_$corner.spef

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    error "eco_extractions: no setup path in $mode at $corner"
}
set end [get_full_name [get_property [lindex $paths 0] endpoint]]

set file [open $work/${mode}_${corner}_$extraction.txt w]
puts $file [format "%-6s %-5s %-8s %9.3f %9.3f %s" $mode $corner $extraction $setup $hold $end]
close $file
