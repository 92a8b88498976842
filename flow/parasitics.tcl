# ============================================================================
# parasitics.tcl    Wire and via values for estimated parasitics
# ============================================================================

# Values in kohm and pF per um, the units of the first Liberty library read.
# They are fitted to sign-off's extraction of the routed block, except the
# Metal3 capacitance and the wire capacitances, where the platform's values
# agree within 10%. Capacitance carries sign-off's slow corner scaling
# (1.12), because the stages before the scenes time at the slow corner
# alone, and the fast scenes get their own values below.

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_layer_rc -layer Metal1    -resistance 6.915E-04 -capacitance 1.138E-04
set_layer_rc -layer Metal2    -resistance 4.426E-04 -capacitance 1.679E-04
set_layer_rc -layer Metal3    -resistance 4.424E-04 -capacitance 2.048E-04
set_layer_rc -layer Metal4    -resistance 4.408E-04 -capacitance 2.228E-04
set_layer_rc -layer Metal5    -resistance 4.409E-04 -capacitance 1.743E-04
set_layer_rc -layer TopMetal1 -resistance 9.5E-06   -capacitance 1.533E-04

# ----------------------------------------------------------------------------
# Cut layers
# ----------------------------------------------------------------------------

# The technology LEF's resistance per cut. Set without a scene, these also
# become the database's cut values, which the router's extraction reads.
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# ----------------------------------------------------------------------------
# Wires before routing
# ----------------------------------------------------------------------------

# The resistance is the routed nets' total, vias included, over their routed
# length. An estimate before routing has no vias, and on this block the vias
# hold over four fifths of the resistance.
set_wire_rc -signal -resistance 2.417E-03 -capacitance 1.938E-04
set_wire_rc -clock  -resistance 2.936E-03 -capacitance 1.622E-04

# ----------------------------------------------------------------------------
# Fast scenes
# ----------------------------------------------------------------------------

# Capacitance scaled by 0.88 instead of 1.12. Only the stages that define
# the four scenes have more than one.
if {[llength [get_scenes *]] > 1} {
    foreach scene {func_fast shift_fast} {
        set_layer_rc -layer Metal1    -resistance 6.915E-04 -capacitance 8.941E-05 -corner $scene
        set_layer_rc -layer Metal2    -resistance 4.426E-04 -capacitance 1.319E-04 -corner $scene
        set_layer_rc -layer Metal3    -resistance 4.424E-04 -capacitance 1.609E-04 -corner $scene
        set_layer_rc -layer Metal4    -resistance 4.408E-04 -capacitance 1.750E-04 -corner $scene
        set_layer_rc -layer Metal5    -resistance 4.409E-04 -capacitance 1.369E-04 -corner $scene
        set_layer_rc -layer TopMetal1 -resistance 9.5E-06   -capacitance 1.205E-04 -corner $scene

        set_wire_rc -signal -resistance 2.417E-03 -capacitance 1.523E-04 -corner $scene
        set_wire_rc -clock  -resistance 2.936E-03 -capacitance 1.274E-04 -corner $scene
    }
}
