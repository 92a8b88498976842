# ============================================================================
# trial_top.tcl    Trial top routed to every pin of the abstract
# ============================================================================

source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(TRIAL_ABSTRACT)
read_verilog $::env(TRIAL_NETLIST)
link_design ple_trial

set trial_dir $::env(TRIAL_DIR)
set block     [ord::get_db_block]
set macro     [$block findInst u_ple]
if {$macro eq "NULL" || $macro eq ""} {
    error "trial: no block instance u_ple"
}

# ============================================================================
# Floorplan
# ============================================================================

# The margin is 63 tracks of 0.48 um and 72 of 0.42 um, so the block's pins
# lie on the top's tracks.
set margin       30.24
set block_width  [ord::dbu_to_microns [[$macro getMaster] getWidth]]
set block_height [ord::dbu_to_microns [[$macro getMaster] getHeight]]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]

# The rows only satisfy the floorplan command, since the top has no cells.
# The core keeps 30 sites and 4 rows off the die edge.
set core_x       14.40
set core_y       15.12
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]] \
    -site CoreSite

# Tracks of the block's own grid, moved with it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set topmetal1_offset [expr {fmod($margin + 1.46, 2.28)}]
make_tracks TopMetal1 -x_offset $topmetal1_offset -x_pitch 2.28 -y_offset $topmetal1_offset -y_pitch 2.28

place_macro -macro_name u_ple -location [list $margin $margin] -orientation R0 -exact

# ============================================================================
# Ports
# ============================================================================

# Each port has the shape and layer of its block pin and lies straight out
# from it on the die edge, where an abutting neighbour's pin would be.
set die    [$block getDieArea]
set bounds [$macro getBBox]
set ports  0
foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [[$iterm getMTerm] getName]
    set net  [$iterm getNet]
    if {$net eq "NULL"} {
        error "trial: block pin $name is on no net"
    }
    set layer  [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box    [$iterm getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$bounds xMin]} {
        set x [expr {$width / 2}]
    } elseif {[$box xMax] == [$bounds xMax]} {
        set x [expr {[$die xMax] - $width / 2}]
    } elseif {[$box yMin] == [$bounds yMin]} {
        set y [expr {$height / 2}]
    } elseif {[$box yMax] == [$bounds yMax]} {
        set y [expr {[$die yMax] - $height / 2}]
    } else {
        error "trial: block pin $name is not on an edge"
    }
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $layer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
    incr ports
}

# ============================================================================
# Route
# ============================================================================

# The supply taps are left unrouted, and the router keeps its spacing to
# them and to the obstructions.
set_routing_layers -signal Metal1-TopMetal1

# Fails where a pin has no access point
pin_access

# Access points by pin
set access_total 0
set access_least {}
foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
        continue
    }
    set points 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pattern [$mpin getPinAccess] {
            incr points [llength $pattern]
        }
    }
    incr access_total $points
    if {$access_least eq "" || $points < [lindex $access_least 0]} {
        set access_least [list $points [[$iterm getMTerm] getName]]
    }
}

global_route
detailed_route -output_drc $trial_dir/trial_route_drc.rpt -verbose 1

# ============================================================================
# Checks
# ============================================================================

set markers [hook_count_route_markers $trial_dir/trial_drc.rpt]

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set joined [design_is_routed -verbose]

write_def $trial_dir/ple_trial.def

set report [open $trial_dir/trial_top.rpt w]
puts $report [format "%-18s %s" abstract $::env(TRIAL_ABSTRACT)]
puts $report [format "%-18s %.2f x %.2f um, block at (%.2f, %.2f)" die $die_width $die_height $margin $margin]
puts $report [format "%-18s %d" ports $ports]
puts $report [format "%-18s %s" routing_layers Metal1-TopMetal1]
puts $report [format "%-18s %d, least %d (%s)" access_points $access_total {*}$access_least]
puts $report [format "%-18s %d" router_markers $markers]
puts $report [format "%-18s %d" nets_without_wire [llength $unrouted]]
puts $report [format "%-18s %s" all_pins_joined [expr {$joined ? "yes" : "no"}]]
close $report

if {$markers > 0 || [llength $unrouted] > 0 || !$joined} {
    error "trial: $markers router markers, [llength $unrouted] nets without wire [lrange $unrouted 0 9]"
}
puts "trial: pass"
