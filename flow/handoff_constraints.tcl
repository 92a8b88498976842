# ============================================================================
# handoff_constraints.tcl    Standalone SDC of each mode from the routed block
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl

set handoff $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK_DIR)

# The committed SDC sets its port budgets against the mean clock arrival of
# this layout. The timer writes them out resolved, with the reference pin that
# it chose over both corners, so that the hand-off SDC sources nothing.
write_sdc -mode func  -digits 6 $handoff/ple_func.sdc
write_sdc -mode shift -digits 6 $handoff/ple_shift.sdc

# With both corners loaded the timer names the slow library in every
# set_driving_cell line, and the file then fails to load at the fast corner.
# The library option is taken out, so that the driver comes from the corner
# that the reader has loaded.
foreach mode {func shift} {
    set file $handoff/ple_$mode.sdc
    set source [open $file r]
    set text [read $source]
    close $source
    set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    set target [open $file w]
    puts -nonewline $target $text
    close $target
    puts "handoff: ple_$mode.sdc, library taken out of $count set_driving_cell lines"
}

# ============================================================================
# Constraints for the timing views
# ============================================================================

# The timing model is written without the port drivers, because a model
# writer can count the clock port's driving cell into every arc, and the top
# sets its own drivers.
set source [open $handoff/ple_func.sdc r]
set target [open $work/views_func.sdc w]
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
    error "handoff: no set_driving_cell line in $handoff/ple_func.sdc"
}
puts "handoff: views_func.sdc written without $dropped set_driving_cell lines"
