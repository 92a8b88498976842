# ============================================================================
# handoff_abstract.tcl    LEF abstract and LVS netlist of the routed block
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb

set handoff $::env(HANDOFF_DIR)

# The writer keeps the pin shapes, the supply taps as the VDD and VSS pins and
# the antenna data of every signal pin, and merges the block's own metal into
# obstructions by layer. Those cover each pin's own stub too, so the pin
# clearance is cut out of them afterwards, and this file is not the view.
write_abstract_lef $::env(HANDOFF_WORK_DIR)/ple_merged.lef

# Physical cells stay in, with their supply pins, for the top's LVS
write_verilog -include_pwr_gnd $handoff/ple_lvs.v
