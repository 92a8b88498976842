# ============================================================================
# fill_timing.tcl    Setup and hold with the GDS fill as grounded wires
# ============================================================================

# One corner a session, as for the hand-off views
set corner $::env(FILL_CORNER)
set work   $::env(FILL_TIMING_WORK)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib $::env($libraries) {
    read_liberty $lib
}

read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Extraction
# ============================================================================

# The extractor takes each cut's resistance from its layer, which the
# technology LEF gives but the database does not keep.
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
        error "fill_timing: cut layer $layer has no RESISTANCE in $::env(TECH_LEF)"
    }
    [$tech findLayer $layer] setResistance $cuts($layer)
}

# The kit's rules are nominal. Capacitance is scaled to the corner as for the
# hand-off SPEF, so that the slack without fill is the hand-off's.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 nominal

# Extracts the block into a SPEF scaled to the corner, and returns the sum of
# the nets' capacitance in pF.
proc extract {name} {
    global corner work capacitance_scale
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $work/${corner}_${name}_nominal.spef

    set source [open $work/${corner}_${name}_nominal.spef r]
    set text [read $source]
    close $source
    set unit_at [string first "\n*C_UNIT 1 PF\n" $text]
    if {$unit_at < 0} {
        error "fill_timing: no *C_UNIT 1 PF line in $work/${corner}_${name}_nominal.spef"
    }
    set total 0.0
    foreach {line value} [regexp -all -inline -line {^\*D_NET \S+ (\S+)$} $text] {
        set total [expr {$total + $value}]
    }
    set text [string replace $text $unit_at [expr {$unit_at + 13}] "\n*C_UNIT $capacitance_scale PF\n"]
    set target [open $work/${corner}_${name}.spef w]
    puts -nonewline $target $text
    close $target
    file delete $work/${corner}_${name}_nominal.spef
    return [expr {$total * $capacitance_scale}]
}

set capacitance(bare) [extract bare]

# ============================================================================
# Fill
# ============================================================================

# Every fill rectangle of the GDS becomes a wire of one grounded net. Grounded
# fill bounds floating fill from above, since it takes the whole coupling.
set fill_net [odb::dbNet_create $block ple_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set dbu [$block getDbUnitsPerMicron]

set shapes [open $::env(FILL_SHAPES) r]
while {[gets $shapes line] >= 0} {
    lassign $line layer_name left bottom right top
    if {![info exists wires($layer_name)]} {
        set layers($layer_name) [$tech findLayer $layer_name]
        if {$layers($layer_name) eq "NULL"} {
            error "fill_timing: no layer $layer_name in the technology"
        }
        set wires($layer_name) [odb::dbSWire_create $fill_net ROUTED]
        set counts($layer_name) 0
    }
    set x0 [expr {round($left * $dbu)}]
    set y0 [expr {round($bottom * $dbu)}]
    set x1 [expr {round($right * $dbu)}]
    set y1 [expr {round($top * $dbu)}]
    odb::dbSBox_create $wires($layer_name) $layers($layer_name) $x0 $y0 $x1 $y1 FILLWIRE
    incr counts($layer_name)
}
close $shapes
if {![array size counts]} {
    error "fill_timing: no fill in $::env(FILL_SHAPES)"
}
foreach layer_name [lsort [array names counts]] {
    puts [format "fill_timing: %-10s %7d fill wires" $layer_name $counts($layer_name)]
}

set capacitance(filled) [extract filled]

# The fill must show in the extraction, or the comparison means nothing.
if {$capacitance(filled) <= $capacitance(bare)} {
    error "fill_timing: the extraction saw no fill ($capacitance(bare) pF before, $capacitance(filled) pF after)"
}

# ============================================================================
# Timing
# ============================================================================

set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach name {bare filled} {
    read_spef -name ${corner}_$name $work/${corner}_$name.spef
    foreach mode {func shift} {
        define_scene ${mode}_$name -mode $mode -liberty $::env($libraries) -spef ${corner}_$name
    }
}

set report [open $work/${corner}.txt w]
puts $report [format "%-6s %-6s %-6s %10s %10s %10s" corner mode check "no fill" fill change]
foreach mode {func shift} {
    foreach {check delay} {setup max hold min} {
        set bare   [sta::worst_slack -$delay -scene ${mode}_bare]
        set filled [sta::worst_slack -$delay -scene ${mode}_filled]
        puts $report [format "%-6s %-6s %-6s %10.3f %10.3f %10.3f" $corner $mode $check $bare $filled \
                          [expr {$filled - $bare}]]
    }
}
puts $report [format "%-6s %-13s %10.1f %10.1f %10.1f  pF net capacitance" $corner all \
                  $capacitance(bare) $capacitance(filled) [expr {$capacitance(filled) - $capacitance(bare)}]]
close $report
puts [exec cat $work/${corner}.txt]
