# ============================================================================
# scenes.tcl    Modes and corners of the stages after placement
# ============================================================================

foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}

# Both modes at the slow and the fast corner, so that repairs see setup and
# hold of scan shift as well as of the function. The caller reads the
# database first, and sets ::clock_tree_built once a tree stands.
read_sdc -mode func  $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

define_scene func_slow  -mode func  -liberty $::env(SLOW_LIBS)
define_scene func_fast  -mode func  -liberty $::env(FAST_LIBS)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)

source $::env(FLOW_DIR)/parasitics.tcl
source $::env(LAYOUT_HOOKS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
