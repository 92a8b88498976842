// ============================================================================
// ple_receiver_answers.sv    Command receiver answers each ring access once
// ============================================================================

module ple_receiver_answers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic [63:0] cmd_data,
  input  logic        core_ready,
  input  logic        frame_enable,
  input  logic        clear_active,
  input  logic [8:0]  clear_address,
  input  logic        product_start,
  input  logic        product_buffer,
  input  logic        apply,
  input  logic        apply_buffer,
  input  logic        buffer_release,
  input  logic        engine_read,
  input  logic [8:0]  engine_address,
  input  logic        own_step_request,
  input  logic [8:0]  own_step_address,
  input  logic        ring_request,
  input  logic [8:0]  ring_address
);

  logic first;

  ple_proof_start u_start (.clk (clk), .rst_n (rst_n), .first (first));

  always_comb begin
    assume (!scan_en);
  end

  logic        cmd_ready;
  logic        frame_waiting;
  logic        frame_waiting_buffer;
  logic        frame_error;
  logic        ring_done;
  logic        own_step_valid;
  logic [63:0] step_read_data;

  ple_command_receiver u_receiver (.*);

  // Open access, raised only while none is open
  logic step_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_open <= 1'b0;
    end else begin
      step_open <= (step_open & ~ring_done) | ring_request;
    end
  end

  always_comb begin
    if (ring_request) begin
      assume (!step_open);
    end
    if (!first & ring_done) begin
      assert (step_open);
    end
  end

endmodule
