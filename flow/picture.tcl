# ============================================================================
# picture.tcl    Picture of the placed block
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(DEF_FILE)

# Cells are below a pixel at this scale, so the placement shows as a density
# map, without the supply grid, names and tracks.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE_FILE)
