// ============================================================================
// ple_proof_start.sv    Reset at the start of every proof
// ============================================================================

// The registers clear at the first step of the reset, so the clock may rise
// only from the third step, and every check starts at the second edge. The
// reset is free after that. Until the first edge the state is the initial one.
module ple_proof_start (
  input  logic clk,
  input  logic rst_n,
  output logic first,
  output logic unclocked
);

  logic [1:0] steps = 2'd0;
  logic [1:0] edges = 2'd0;

  assign first     = (edges != 2'd2);
  assign unclocked = (edges == 2'd0);

  always @($global_clock) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always @* begin
    if (steps < 2'd2) begin
      assume (!clk);
    end
    if (first) begin
      assume (!rst_n);
    end
  end

endmodule
