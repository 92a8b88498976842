# ============================================================================
# macro_pins.tcl    Supply bar shapes of the turned macros
# ============================================================================

# Rectangles {x1 y1 x2 y2} in microns of the Metal4 bars of one macro supply
# pin. Only the two turns of the macro row (R90, MXR90) occur, and in both
# the macro's own x becomes height.
proc bar_rects {inst pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set rects {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set y1 [expr {double([$box yMin] + [$geometry xMin]) / $dbu}]
            set y2 [expr {double([$box yMin] + [$geometry xMax]) / $dbu}]
            if {[$inst getOrient] eq "R90"} {
                set x1 [expr {double([$box xMax] - [$geometry yMax]) / $dbu}]
                set x2 [expr {double([$box xMax] - [$geometry yMin]) / $dbu}]
            } else {
                set x1 [expr {double([$box xMin] + [$geometry yMin]) / $dbu}]
                set x2 [expr {double([$box xMin] + [$geometry yMax]) / $dbu}]
            }
            lappend rects [list $x1 $y1 $x2 $y2]
        }
    }
    return $rects
}
