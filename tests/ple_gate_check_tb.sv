// ============================================================================
// ple_gate_check_tb.sv    Clock gate checks around the sign-off bench
// ============================================================================

module ple_gate_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ple_gate_hold_pkg::*;

  ple_tb bench ();

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
  end

  // ==========================================================================
  // Enable totals at every tick
  // ==========================================================================

  // Printed at the tick edges, which bound the bench's storm window, so that
  // each gate's duty inside the window can be read from the log.
  longint cycle;

  initial cycle = 0;

  always @(posedge bench.clk) begin
    cycle++;
    if (bench.sense_tick === 1'b1) begin
      $display("DUTY %0d %0d%s", longint'($floor($realtime / 1.0ns)), cycle, duty_totals());
    end
  end

  final begin
    report();
  end

endmodule
