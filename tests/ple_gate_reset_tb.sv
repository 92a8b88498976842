// ============================================================================
// ple_gate_reset_tb.sv    Clock gate checks around the reset bench
// ============================================================================

module ple_gate_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ple_gate_hold_pkg::*;

  ple_reset_tb bench ();

  initial test_name = "reset";

  final begin
    report();
  end

endmodule
