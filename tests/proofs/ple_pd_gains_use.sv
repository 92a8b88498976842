// ============================================================================
// ple_pd_gains_use.sv    Gains word at each use against its mutant copy
// ============================================================================

// The mutant loads the gains word at every edge of the read-word clock, and
// the shadow register below does exactly that from the same read data. The
// gains word has two readers: the stage-3 registers, which load it while
// valid_2 is high, and the ring read data, which loads it while
// ring_stage[1] is high for a gains access. Where the two agree at every
// such load, no other register and no port can differ.
module ple_pd_gains_use (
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
  input  logic [63:0] memory_wdata,
  input  logic [63:0] gains_stored
);

  logic first;

  ple_proof_start u_start (.clk (clk), .rst_n (rst_n), .first (first));

  // Function mode holds scan_en low
  always_comb begin
    assume (!scan_en);
  end

  // ==========================================================================
  // PD pipeline
  // ==========================================================================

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

  (* keep *) wire        gains_men;
  (* keep *) wire        gains_wen;
  (* keep *) wire        gains_ren;
  (* keep *) wire [5:0]  gains_addr;
  (* keep *) wire [63:0] gains_din;
  (* keep *) wire [63:0] gains_bm;
  (* keep *) wire [63:0] gains_dout;

  ple_proof_macro #(.ADDRESS_BITS (6)) u_gains (
    .clk    (clk),
    .men    (gains_men),
    .wen    (gains_wen),
    .ren    (gains_ren),
    .addr   (gains_addr),
    .din    (gains_din),
    .bm     (gains_bm),
    .stored (gains_stored),
    .dout   (gains_dout)
  );

  // ==========================================================================
  // Sequencer rules
  // ==========================================================================

  // Clear, ticks and accesses against core_ready
  logic ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else if (core_ready) begin
      ready_seen <= 1'b1;
    end
  end

  always_comb begin
    assume (clear_active == !core_ready);
    if (ready_seen) begin
      assume (core_ready);
    end
    if (tick | apply | memory_request) begin
      assume (core_ready);
    end
  end

  // One ring access at a time, its fields held while it is open
  logic       memory_open;
  logic       held_state;
  logic       held_write;
  logic [5:0] held_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_open <= 1'b0;
    end else begin
      memory_open <= (memory_open & ~memory_done) | memory_request;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_request) begin
      held_state   <= memory_state;
      held_write   <= memory_write;
      held_address <= memory_address;
    end
  end

  always_comb begin
    if (memory_request) begin
      assume (!memory_open);
    end
    if (memory_open) begin
      assume (memory_state == held_state);
      assume (memory_write == held_write);
      assume (memory_address == held_address);
    end
  end

  // ==========================================================================
  // Mutant gains word
  // ==========================================================================

  logic [63:0] gains_shadow;

  always_ff @(posedge u_pd.read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      gains_shadow <= '0;
    end else begin
      gains_shadow <= u_pd.gains_read_data;
    end
  end

  always_comb begin
    if (!first & u_pd.valid_2) begin
      assert (u_pd.gains_word == gains_shadow);
    end
    if (!first & u_pd.ring_stage[1] & !u_pd.ring_from_state) begin
      assert (u_pd.gains_word == gains_shadow);
    end
  end

endmodule
