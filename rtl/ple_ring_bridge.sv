// ============================================================================
// ple_ring_bridge.sv    Ring to core access handshake
// ============================================================================

module ple_ring_bridge (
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
  output logic        ring_ack_toggle,
  output logic        ring_ack_refused,
  output logic [63:0] ring_ack_rdata,
  output logic        ring_bridge_ready,

  input  logic        core_ready,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [2:0]  acc_space,
  output logic [15:0] acc_addr,
  output logic [63:0] acc_wdata_held,
  input  logic        acc_done,
  input  logic        acc_refused,
  input  logic [63:0] acc_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic either_rst_n;
  logic core_half_rst_n;
  logic ring_half_rst_n;
  logic access_rst_n;

  assign either_rst_n = rst_n & ring_rst_n;

  ple_reset_sync u_core_half_reset (
    .clk       (clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_half_rst_n)
  );

  ple_reset_sync u_ring_half_reset (
    .clk       (ring_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_half_rst_n)
  );

  // The access register follows the core reset alone, because the core
  // finishes an access that it has started even when the ring is reset.
  ple_reset_sync u_access_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (access_rst_n)
  );

  // ==========================================================================
  // Core half
  // ==========================================================================

  logic        request_level;
  logic        request_seen;
  logic [2:0]  settle;
  logic        alive;
  logic        request_new;
  logic        start;
  logic        busy;
  logic        answer;
  logic        ack_level;
  logic        refused_hold;
  logic [63:0] rdata_hold;
  logic [63:0] acc_wdata;

  ple_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_half_rst_n),
    .d     (ring_req_toggle),
    .q     (request_level)
  );

  // Settling after reset
  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign alive = settle[2];

  // New request
  assign request_new = alive & (request_level != request_seen);
  assign start       = request_new & !acc_valid & !busy;

  // Until the half has settled, both toggles copy the ring's request toggle.
  // A reset on either side therefore never shows up as a request edge, and an
  // access pending in the node completes as refused.
  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      request_seen <= 1'b0;
      ack_level    <= 1'b0;
    end else if (!alive) begin
      request_seen <= request_level;
      ack_level    <= request_level;
    end else begin
      if (start) begin
        request_seen <= request_level;
      end
      if (acc_done && answer) begin
        ack_level <= !ack_level;
      end
    end
  end

  // Access register
  logic request_enable;
  logic request_clk;

  assign request_enable = start || !access_rst_n;

  ple_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_enable),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      acc_valid <= 1'b0;
      busy      <= 1'b0;
    end else begin
      acc_valid <= start;
      busy      <= (busy | acc_valid) & !acc_done;
    end
  end

  always_ff @(posedge request_clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      acc_write <= 1'b0;
      acc_space <= 3'd0;
      acc_addr  <= 16'd0;
      acc_wdata <= 64'd0;
    end else if (start) begin
      acc_write <= ring_req_write;
      acc_space <= ring_req_space;
      acc_addr  <= ring_req_addr;
      acc_wdata <= ring_req_wdata;
    end
  end

  // The write data reaches the data pins of the banks and the gains memory,
  // so it is held at 0 in scan shift to keep those pins still.
  assign acc_wdata_held = scan_en ? 64'd0 : acc_wdata;

  // Answer and held acknowledge
  logic response_enable;
  logic response_clk;

  assign response_enable = (acc_done && answer) || !core_half_rst_n;

  ple_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      answer <= 1'b0;
    end else if (start) begin
      answer <= 1'b1;
    end else if (acc_done) begin
      answer <= 1'b0;
    end
  end

  always_ff @(posedge response_clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      refused_hold <= 1'b1;
      rdata_hold   <= 64'd0;
    end else if (acc_done && answer) begin
      refused_hold <= acc_refused;
      rdata_hold   <= acc_rdata;
    end
  end

  // ==========================================================================
  // Ring half
  // ==========================================================================

  logic alive_ring;
  logic core_ready_ring;

  ple_sync #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_half_rst_n),
    .d     ({ack_level, alive, core_ready}),
    .q     ({ring_ack_toggle, alive_ring, core_ready_ring})
  );

  // The synchronizers clear with the ring half, so ready also covers its reset
  assign ring_bridge_ready = alive_ring & core_ready_ring;
  assign ring_ack_refused  = refused_hold;
  assign ring_ack_rdata    = rdata_hold;

endmodule
