// ============================================================================
// ple_bridge_refusal.sv    Bridge refusal against its inverted-copy mutant
// ============================================================================

// The mutant sets the held refusal while the core half is not armed when the
// toggles agree, where the design sets it when they differ. The shadow
// registers below are written exactly as the mutant writes the held refusal
// and its ring copy. The ring node reads the refusal only while an access is
// outstanding and the synchronized acknowledge meets its request, so where
// the two forms agree there, no other register and no port can differ. The
// node's request toggle and outstanding flag are modelled as the node's RTL
// writes them: a launch needs the bridge ready and the toggles equal.
module ple_bridge_refusal (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        launch_wanted,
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

  // ==========================================================================
  // Bridge
  // ==========================================================================

  logic        ring_req_toggle;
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

  // ==========================================================================
  // Ring node's request
  // ==========================================================================

  logic node_rst_n;
  logic bridge_idle;
  logic launch;
  logic completion;
  logic outstanding;

  ple_reset_sync u_node_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (node_rst_n)
  );

  assign bridge_idle = (ring_req_toggle == ring_ack_toggle);
  assign launch      = launch_wanted & ring_bridge_ready & bridge_idle;
  assign completion  = outstanding & bridge_idle;

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      ring_req_toggle <= 1'b0;
      outstanding     <= 1'b0;
    end else if (launch) begin
      ring_req_toggle <= !ring_req_toggle;
      outstanding     <= 1'b1;
    end else if (completion) begin
      outstanding <= 1'b0;
    end
  end

  // ==========================================================================
  // Mutant refusal
  // ==========================================================================

  logic refused_shadow;
  logic refused_ring_shadow;
  logic mutant_ack_refused;

  always_ff @(posedge clk or negedge u_bridge.core_half_rst_n) begin
    if (!u_bridge.core_half_rst_n) begin
      refused_shadow <= 1'b1;
    end else if (u_bridge.answer_now) begin
      refused_shadow <= acc_refused;
    end else if (!u_bridge.armed && (u_bridge.ack_level == u_bridge.request_level)) begin
      refused_shadow <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge u_bridge.ring_half_rst_n) begin
    if (!u_bridge.ring_half_rst_n) begin
      refused_ring_shadow <= 1'b1;
    end else if (ring_req_toggle != ring_ack_toggle) begin
      refused_ring_shadow <= refused_shadow;
    end
  end

  assign mutant_ack_refused = refused_ring_shadow | (ring_req_toggle != u_bridge.request_previous);

  always_comb begin
    if (!first && completion) begin
      assert (ring_ack_refused == mutant_ack_refused);
    end
  end

endmodule
