// ============================================================================
// ple_proof_clocks.sv    Two clocks and their resets for a proof
// ============================================================================

// Both clocks are free, but a ring period holds at least RATIO core clock
// edges. Both resets are low from the start until each clock has risen
// twice, and free after that.
module ple_proof_clocks #(
  parameter int RATIO = 4
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic first
);

  reg [1:0] steps       = 2'd0;
  reg [1:0] edges       = 2'd0;
  reg [1:0] ring_edges  = 2'd0;
  reg       clk_last    = 1'b0;
  reg       ring_last   = 1'b0;
  reg [3:0] since_ring  = 4'(RATIO);

  wire clk_rise  = clk & !clk_last;
  wire ring_rise = ring_clk & !ring_last;

  assign first = (edges != 2'd2) || (ring_edges != 2'd2);

  always @($global_clock) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
    clk_last  <= clk;
    ring_last <= ring_clk;
    if (clk_rise && (edges != 2'd2)) begin
      edges <= edges + 2'd1;
    end
    if (ring_rise && (ring_edges != 2'd2)) begin
      ring_edges <= ring_edges + 2'd1;
    end
    if (ring_rise) begin
      since_ring <= 4'(clk_rise);
    end else if (clk_rise && (since_ring != 4'(RATIO))) begin
      since_ring <= since_ring + 4'd1;
    end
  end

  always @* begin
    if (steps < 2'd2) begin
      assume (!clk);
      assume (!ring_clk);
    end
    if (first) begin
      assume (!rst_n);
      assume (!ring_rst_n);
    end
    if (ring_rise) begin
      assume (since_ring == 4'(RATIO));
    end
  end

endmodule
