# ============================================================================
# handoff_constraints.tcl    Standalone SDC of one mode at one corner
# ============================================================================

# One session a mode and corner, in the open timer with the corner's hand-off
# SPEF, as sign-off reads the committed SDC. Its port budgets count from the
# register nearest the mean clock arrival, which moves with the corner, the
# mode and the parasitics, so each pair gets a file of its own. A pin chosen
# once for both corners, or by the layout tool's timer, left port paths up to
# 86 ps from sign-off's, some of them on the optimistic side.
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}

read_def $::env(HANDOFF_SOURCE)/6_final.def
read_spef $handoff/ple_${corner}.spef

set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

set file $handoff/ple_${mode}_${corner}.sdc
write_sdc -no_timestamp -digits 6 $file
puts "handoff: ple_${mode}_${corner}.sdc written"

# ============================================================================
# Reference timing of the database
# ============================================================================

# Worst slack of the mode with the committed SDC, for the netlist read-back.
# The SPEF is read again, as sign-off does, because an arrival asked for in
# the SDC keeps each net's reduced model from before the loads were set.
read_spef $handoff/ple_${corner}.spef
set reference [open $work/${corner}_${mode}_database.txt w]
foreach {check delay} {setup max hold min} {
    puts $reference [format "%-6s %-6s %-5s %12.6f %12.6f" $corner $mode $check \
                         [sta::worst_slack -$delay] [sta::total_negative_slack -$delay]]
}
close $reference
puts [exec cat $work/${corner}_${mode}_database.txt]

# ============================================================================
# Constraints for the timing model
# ============================================================================

# The timing model is written without the port drivers, because a model
# writer can count the clock port's driving cell into every arc, and the top
# sets its own drivers.
if {$mode eq "func"} {
    set source [open $file r]
    set target [open $work/views_func_${corner}.sdc w]
    set dropped 0
    foreach line [split [read $source] \n] {
        if {[string match "set_driving_cell *" $line]} {
            incr dropped
            continue
        }
        puts $target $line
    }
    close $source
    close $target
    if {$dropped == 0} {
        error "handoff: no set_driving_cell line in $file"
    }
    puts "handoff: views_func_${corner}.sdc written without $dropped set_driving_cell lines"
}
