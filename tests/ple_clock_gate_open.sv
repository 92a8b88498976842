// ============================================================================
// ple_clock_gate_open.sv    Test model of the clock gate, always open
// ============================================================================

// Replaces the clock gate wrapper in the gate checks, so that every register
// behind a gate takes its ungated next state at every edge. The model counts
// its enable at each rising edge and records itself as a gate instance.
module ple_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import ple_gate_hold_pkg::*;

  assign gated_clk = clk;

  gate_record record;

  initial begin
    record          = gate($sformatf("%m"));
    record.present = 1'b1;
  end

  always @(posedge clk) begin
    record.cycles++;
    if (enable === 1'b1) begin
      record.enable_high++;
    end
  end

endmodule
