# ============================================================================
# exception_cover.tcl    Endpoints that each timing exception covers
# ============================================================================

foreach name {DEF_FILE COVER_SDC COVER_TABLE COVER_LINES TECH_LEF SC_LEF MACRO_LEFS SLOW_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "exception_cover: $name is not set"
    }
}
foreach name {DEF_FILE COVER_SDC} {
    if {![file readable $::env($name)]} {
        error "exception_cover: $name $::env($name) cannot be read"
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Constraints, command by command
# ----------------------------------------------------------------------------

# Each exception command is noted with its line in the constraints before it
# runs, so that its -from, -to and -through objects are the ones that the
# timer resolves in this netlist.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set exceptions {}
set sdc_file [file normalize $::env(COVER_SDC)]

proc sdc_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc_file} {
            return [dict get $frame line]
        }
    }
    error "exception_cover: an exception outside $::sdc_file"
}

proc note_exception {command args} {
    set filter {}
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $args [incr at]]
        } elseif {$word eq "-comment"} {
            incr at
        }
    }
    lappend ::exceptions [list [sdc_line] $command $filter]
    eval [linsert $args 0 ::cover::$command]
}

namespace eval cover {}
foreach command $exception_commands {
    rename ::$command ::cover::$command
    interp alias {} ::$command {} note_exception $command
}

set ::clock_tree_built 1
uplevel #0 [list source $sdc_file]
if {![llength $exceptions]} {
    error "exception_cover: $sdc_file holds no exception"
}

# ----------------------------------------------------------------------------
# Endpoints per exception
# ----------------------------------------------------------------------------

proc clock_name {clock} {
    if {$clock in {NULL {}}} {
        return -
    }
    get_full_name $clock
}

# A hold-only exception leaves no hold path to find, so its endpoints are
# found on the setup side of the same paths.
set lines [open $::env(COVER_LINES) w]
foreach exception $exceptions {
    puts $lines [join [lrange $exception 0 1] \t]
}
close $lines

set table [open $::env(COVER_TABLE) w]
puts $table [join {line command side endpoint cell startpoint launch capture} \t]

foreach exception $exceptions {
    lassign $exception line command filter
    set found 0
    foreach side {max min} {
        set paths [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
                       -endpoint_path_count 1 {*}$filter]
        foreach path $paths {
            set pin [$path pin]
            set endpoint [get_full_name $pin]
            set cell -
            if {![$pin is_top_level_port]} {
                set cell [get_full_name [get_lib_cells -of_objects [$pin instance]]]
            }
            set start [get_full_name [sta::get_property $path startpoint]]
            set launch [clock_name [sta::get_property $path startpoint_clock]]
            set capture [clock_name [$path target_clk]]
            puts $table [join [list $line $command $side $endpoint $cell $start $launch $capture] \t]
            incr found
        }
    }
    puts "exception at line $line ($command): $found paths"
}
close $table
puts "exception_cover: [llength $exceptions] exceptions listed in $::env(COVER_TABLE)"
