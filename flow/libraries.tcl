# ============================================================================
# libraries.tcl    Technology, cell and macro views for layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
