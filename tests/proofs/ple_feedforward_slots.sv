// ============================================================================
// ple_feedforward_slots.sv    No product slot during the memory clear
// ============================================================================

module ple_feedforward_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_active,
  input  logic [8:0]  clear_address,
  input  logic        product_start,
  input  logic        product_buffer,
  input  logic [63:0] step_read_data,
  input  logic        own_step_valid,
  input  logic        result_credit,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [3:0]  coef_bank,
  input  logic [8:0]  coef_address,
  input  logic [63:0] coef_wdata
);

  logic first;

  ple_proof_start u_start (.clk (clk), .rst_n (rst_n), .first (first));

  always_comb begin
    assume (!scan_en);
  end

  logic        product_done;
  logic        acc_overflow;
  logic        engine_read;
  logic [8:0]  engine_address;
  logic        result_valid;
  logic        result_is_step;
  logic [5:0]  result_row;
  logic [63:0] result_data;
  logic        coef_done;
  logic [63:0] coef_rdata;

  ple_feedforward u_feedforward (.*);

  // The clear ends once after reset, and products start only after it
  logic clear_ended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ended <= 1'b0;
    end else if (!clear_active) begin
      clear_ended <= 1'b1;
    end
  end

  always_comb begin
    if (clear_ended) begin
      assume (!clear_active);
    end
    if (product_start) begin
      assume (!clear_active);
    end
    if (!first & u_feedforward.slot) begin
      assert (!clear_active);
    end
  end

endmodule
