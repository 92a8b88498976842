// ============================================================================
// ple_feedforward_answers.sv    Feedforward engine answers each ring access once
// ============================================================================

module ple_feedforward_answers (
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

  // Open access, raised only while none is open
  logic coef_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_open <= 1'b0;
    end else begin
      coef_open <= (coef_open & ~coef_done) | coef_request;
    end
  end

  always_comb begin
    if (coef_request) begin
      assume (!coef_open);
    end
    if (!first & coef_done) begin
      assert (coef_open);
    end
  end

endmodule
