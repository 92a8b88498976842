// ============================================================================
// ple_sequencer_rules.sv    Memory clear and ring access order of the sequencer
// ============================================================================

module ple_sequencer_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_waiting,
  input  logic        frame_waiting_buffer,
  input  logic        frame_error,
  input  logic        product_done,
  input  logic        acc_overflow,
  input  logic        commit_done,
  input  logic        window_miss,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [2:0]  acc_space,
  input  logic [15:0] acc_addr,
  input  logic [12:0] register_wdata,
  input  logic        coef_done,
  input  logic [63:0] coef_rdata,
  input  logic        memory_done,
  input  logic [63:0] memory_rdata,
  input  logic        step_done,
  input  logic [63:0] step_rdata
);

  logic first;

  ple_proof_start u_start (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first)
  );

  always @* begin
    assume (!scan_en);
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  wire        core_ready;
  wire        clear_active;
  wire [8:0]  clear_address;
  wire        tick;
  wire        loop_enable;
  wire        frame_enable;
  wire [7:0]  base_beat;
  wire [4:0]  gain_shift;
  wire [4:0]  ff_shift;
  wire        product_start;
  wire        product_buffer;
  wire        apply;
  wire        apply_buffer;
  wire        buffer_release;
  wire        acc_done;
  wire        acc_refused;
  wire [63:0] acc_rdata;
  wire        coef_request;
  wire        coef_write;
  wire [3:0]  coef_bank;
  wire [8:0]  coef_address;
  wire        memory_request;
  wire        memory_state;
  wire        memory_write;
  wire [5:0]  memory_address;
  wire        step_request;
  wire [8:0]  step_address;

  ple_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .core_ready (core_ready), .clear_active (clear_active), .clear_address (clear_address),
    .tick (tick), .loop_enable (loop_enable), .frame_enable (frame_enable),
    .base_beat (base_beat), .gain_shift (gain_shift), .ff_shift (ff_shift),
    .frame_waiting (frame_waiting), .frame_waiting_buffer (frame_waiting_buffer),
    .frame_error (frame_error), .product_start (product_start), .product_buffer (product_buffer),
    .apply (apply), .apply_buffer (apply_buffer), .buffer_release (buffer_release),
    .product_done (product_done), .acc_overflow (acc_overflow), .commit_done (commit_done),
    .window_miss (window_miss), .acc_valid (acc_valid), .acc_write (acc_write),
    .acc_space (acc_space), .acc_addr (acc_addr), .register_wdata (register_wdata),
    .acc_done (acc_done), .acc_refused (acc_refused), .acc_rdata (acc_rdata),
    .coef_request (coef_request), .coef_write (coef_write), .coef_bank (coef_bank),
    .coef_address (coef_address), .coef_done (coef_done), .coef_rdata (coef_rdata),
    .memory_request (memory_request), .memory_state (memory_state), .memory_write (memory_write),
    .memory_address (memory_address), .memory_done (memory_done), .memory_rdata (memory_rdata),
    .step_request (step_request), .step_address (step_address), .step_done (step_done),
    .step_rdata (step_rdata)
  );

  // ==========================================================================
  // Open accesses
  // ==========================================================================

  // Each unit answers only an access of its own that is open
  reg coef_open;
  reg memory_open;
  reg step_open;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_open   <= 1'b0;
      memory_open <= 1'b0;
      step_open   <= 1'b0;
    end else begin
      coef_open   <= (coef_open & ~coef_done) | coef_request;
      memory_open <= (memory_open & ~memory_done) | memory_request;
      step_open   <= (step_open & ~step_done) | step_request;
    end
  end

  always @* begin
    if (coef_done) begin
      assume (coef_open);
    end
    if (memory_done) begin
      assume (memory_open);
    end
    if (step_done) begin
      assume (step_open);
    end
  end

  // Fields of the open memory access
  reg       held_state;
  reg       held_write;
  reg [5:0] held_address;

  always @(posedge clk) begin
    if (memory_request) begin
      held_state   <= memory_state;
      held_write   <= memory_write;
      held_address <= memory_address;
    end
  end

  reg ready_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else if (core_ready) begin
      ready_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Rules
  // ==========================================================================

  always @* begin
    if (!first) begin
      assert (clear_active == !core_ready);
      if (ready_seen) begin
        assert (core_ready);
      end
      if (tick | apply | product_start | memory_request | coef_request | step_request) begin
        assert (core_ready);
      end

      if (coef_request | memory_request | step_request) begin
        assert (!coef_open & !memory_open & !step_open);
      end
      assert (coef_request + memory_request + step_request <= 2'd1);
      if (memory_open) begin
        assert (memory_state == held_state);
        assert (memory_write == held_write);
        assert (memory_address == held_address);
      end
    end
  end

endmodule
