// ============================================================================
// ple_pd_answers.sv    PD pipeline answers each ring access once
// ============================================================================

module ple_pd_answers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        sense_valid,
  input  logic [63:0] sense_data,
  input  logic        tick,
  input  logic        loop_enable,
  input  logic [7:0]  base_beat,
  input  logic [4:0]  gain_shift,
  input  logic [4:0]  ff_shift,
  input  logic        clear_active,
  input  logic [5:0]  clear_address,
  input  logic        apply,
  input  logic        apply_buffer,
  input  logic        result_valid,
  input  logic        result_is_step,
  input  logic [5:0]  result_row,
  input  logic [63:0] result_data,
  input  logic        memory_request,
  input  logic        memory_state,
  input  logic        memory_write,
  input  logic [5:0]  memory_address,
  input  logic [63:0] memory_wdata
);

  logic first;

  ple_proof_start u_start (.clk (clk), .rst_n (rst_n), .first (first));

  always_comb begin
    assume (!scan_en);
  end

  logic        sense_tick;
  logic        force_valid;
  logic        force_first;
  logic [63:0] force_data;
  logic        commit_done;
  logic        window_miss;
  logic        own_step_request;
  logic [8:0]  own_step_address;
  logic        result_credit;
  logic        memory_done;
  logic [63:0] memory_rdata;

  ple_pd_pipeline u_pd (.*);

  // Open access, raised only while none is open
  logic memory_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_open <= 1'b0;
    end else begin
      memory_open <= (memory_open & ~memory_done) | memory_request;
    end
  end

  always_comb begin
    if (memory_request) begin
      assume (!memory_open);
    end
    if (!first & memory_done) begin
      assert (memory_open);
    end
  end

endmodule
