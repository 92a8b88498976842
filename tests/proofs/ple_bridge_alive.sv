// ============================================================================
// ple_bridge_alive.sv    Bridge ready against its stuck-alive mutant
// ============================================================================

// The mutant holds the first ring-side flop of alive at 1, so alive_ring
// rises at the first ring edge after the ring half leaves reset. The
// shadow register below does exactly that. alive_ring has one reader,
// ring_bridge_ready, so where the two forms of ready agree at every step,
// no other register and no port can differ.
module ple_bridge_alive (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_req_toggle,
  input  logic        ring_req_write,
  input  logic [2:0]  ring_req_space,
  input  logic [15:0] ring_req_addr,
  input  logic [63:0] ring_req_wdata,
  input  logic        core_ready,
  input  logic        acc_done,
  input  logic        acc_refused,
  input  logic [63:0] acc_rdata
);

  logic first;

  ple_proof_clocks u_clocks (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .first      (first)
  );

  // Function mode
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // The sequencer holds core_ready low from the core reset to the end of the
  // memory clear, long after the core half has settled.
  always_comb begin
    if (!u_bridge.alive) begin
      assume (!core_ready);
    end
  end

  logic        ring_ack_toggle;
  logic        ring_ack_refused;
  logic [63:0] ring_ack_rdata;
  logic        ring_bridge_ready;
  logic        acc_valid;
  logic        acc_write;
  logic [2:0]  acc_space;
  logic [15:0] acc_addr;
  logic [63:0] acc_wdata_held;

  ple_ring_bridge u_bridge (.*);

  // Mutant alive_ring
  logic alive_shadow;

  always_ff @(posedge ring_clk or negedge u_bridge.ring_half_rst_n) begin
    if (!u_bridge.ring_half_rst_n) begin
      alive_shadow <= 1'b0;
    end else begin
      alive_shadow <= 1'b1;
    end
  end

  always_comb begin
    if (!first) begin
      assert (ring_bridge_ready == (alive_shadow & u_bridge.core_ready_ring));
    end
  end

endmodule
