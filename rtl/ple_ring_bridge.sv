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

  // Each half is cleared by its own domain's reset alone. The other domain's
  // reset reaches it only through the synchronizers below.
  logic core_half_rst_n;
  logic ring_half_rst_n;

  ple_reset_sync u_core_half_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_half_rst_n)
  );

  ple_reset_sync u_ring_half_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_half_rst_n)
  );

  // ==========================================================================
  // Core half
  // ==========================================================================

  logic        request_level;
  logic        ring_up;
  logic        request_seen;
  logic [2:0]  settle;
  logic        alive;
  logic        armed;
  logic        request_new;
  logic        start;
  logic        checking;
  logic        same_request;
  logic        confirm;
  logic        busy;
  logic        answer;
  logic        answer_now;
  logic        ack_level;
  logic        refused_hold;
  logic [63:0] rdata_hold;
  logic [63:0] acc_wdata;

  ple_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_half_rst_n),
    .d     ({ring_req_toggle, ring_half_rst_n}),
    .q     ({request_level, ring_up})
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
  assign armed = alive & ring_up;

  // New request
  assign request_new = armed & (request_level != request_seen);
  assign start       = request_new & !checking & !acc_valid & !busy;
  assign answer_now  = acc_done & answer;

  // A ring reset clears the request fields at an arbitrary point of the clk
  // cycle. The access therefore runs only if the fields still equal what the
  // start loaded one cycle later and the ring is still up. The ring-local
  // space 0 never crosses, so fields that the reset had already cleared when
  // the start loaded them are dropped as well.
  assign same_request = (acc_write == ring_req_write)
                      & (acc_space == ring_req_space)
                      & (acc_addr == ring_req_addr)
                      & (acc_wdata == ring_req_wdata);
  assign confirm      = checking & ring_up & same_request & (acc_space != 3'd0);

  // While the half is not armed, both toggles copy the ring's request
  // toggle. A reset on either side therefore never shows up as a request
  // edge, and an access pending in the node completes as refused.
  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      request_seen <= 1'b0;
      ack_level    <= 1'b0;
    end else if (!armed) begin
      request_seen <= request_level;
      ack_level    <= request_level;
    end else begin
      if (start) begin
        request_seen <= request_level;
      end
      if (answer_now) begin
        ack_level <= !ack_level;
      end
    end
  end

  // Access register
  logic request_enable;
  logic request_clk;

  assign request_enable = start || !core_half_rst_n;

  ple_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_enable),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      checking  <= 1'b0;
      acc_valid <= 1'b0;
      busy      <= 1'b0;
    end else begin
      checking  <= start;
      acc_valid <= confirm;
      busy      <= (busy | acc_valid) & !acc_done;
    end
  end

  always_ff @(posedge request_clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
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
  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      answer <= 1'b0;
    end else if (!armed) begin
      answer <= 1'b0;
    end else if (start) begin
      answer <= 1'b1;
    end else if (acc_done || (checking && !confirm)) begin
      answer <= 1'b0;
    end
  end

  // The refusal changes only together with the acknowledge toggle, or at a
  // core reset, which the ring half takes one ring edge early (below).
  always_ff @(posedge clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      refused_hold <= 1'b1;
    end else if (answer_now) begin
      refused_hold <= acc_refused;
    end else if (!armed && (ack_level != request_level)) begin
      refused_hold <= 1'b1;
    end
  end

  // Read data has no reset, so that a core reset never changes it while the
  // ring node may take it. It is loaded before every answer that uses it.
  logic response_clk;

  ple_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (answer_now),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (answer_now) begin
      rdata_hold <= acc_rdata;
    end
  end

  // ==========================================================================
  // Ring half
  // ==========================================================================

  logic alive_ring;
  logic core_ready_ring;
  logic refused_ring;
  logic request_previous;

  ple_sync #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_half_rst_n),
    .d     ({ack_level, alive, core_ready}),
    .q     ({ring_ack_toggle, alive_ring, core_ready_ring})
  );

  // The refusal is copied at every ring edge while the synchronized
  // acknowledge still differs from the request, and held from the edge at
  // which they meet, which is one edge before the node takes it. A core
  // reset that sets the refusal near an edge has then had a whole ring cycle
  // to settle, and one that comes after the acknowledge changes nothing.
  always_ff @(posedge ring_clk or negedge ring_half_rst_n) begin
    if (!ring_half_rst_n) begin
      refused_ring     <= 1'b1;
      request_previous <= 1'b0;
    end else begin
      request_previous <= ring_req_toggle;
      if (ring_req_toggle != ring_ack_toggle) begin
        refused_ring <= refused_hold;
      end
    end
  end

  // The synchronizers clear with the ring half, so ready also covers its reset
  assign ring_bridge_ready = alive_ring & core_ready_ring;
  // An acknowledge that meets a request at the edge that sends it comes from
  // a core reset, never from an answer, so that access ends refused.
  assign ring_ack_refused  = refused_ring | (ring_req_toggle != request_previous);
  assign ring_ack_rdata    = rdata_hold;

endmodule
