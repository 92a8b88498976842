# ============================================================================
# ple_proof_join.tcl    Joins flattened SRAM pins to a harness model
# ============================================================================

# Usage: tcl ple_proof_join.tcl TOP INSTANCE MODEL_PREFIX ...
# Each pair joins the macro at INSTANCE (such as u_pd.u_gains.u_sram)
# to the harness wires MODEL_PREFIX_men, _wen, _ren, _addr, _din, _bm and _dout.

set top [lindex $argv 0]
yosys cd $top

foreach {instance prefix} [lrange $argv 1 end] {
  foreach {pin wire} {A_MEN men A_WEN wen A_REN ren A_ADDR addr A_DIN din A_BM bm} {
    yosys connect -nounset -set ${prefix}_$wire $instance.$pin
  }
  yosys connect -set $instance.A_DOUT ${prefix}_dout
}

yosys cd ..
