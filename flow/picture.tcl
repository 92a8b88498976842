# ============================================================================
# picture.tcl    Picture of the placed or routed block
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(DEF_FILE)

# Cells are below a pixel at this scale, so a placed block shows as a density
# map. A routed block shows its signal wiring instead. The supply grid would
# hide both.
set heat_map [expr {![info exists ::env(ROUTED)]}]
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list {Heat Maps/Placement Density} $heat_map] \
    $::env(IMAGE_FILE)
