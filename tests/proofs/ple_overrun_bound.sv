// ============================================================================
// ple_overrun_bound.sv    Product length against the loop schedule
// ============================================================================

module ple_overrun_bound
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic [63:0] cmd_data,
  input  logic        sense_valid,
  input  logic [63:0] sense_data,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [2:0]  acc_space,
  input  logic [15:0] acc_addr,
  input  logic [63:0] acc_wdata
);

  // Lane count of the released block
  localparam int LANES = 6;
  localparam int RPL   = ACTUATORS / LANES;

  logic first;

  ple_proof_start u_start (.clk (clk), .rst_n (rst_n), .first (first));

  // ==========================================================================
  // Core units
  // ==========================================================================

  logic        core_ready;
  logic        clear_active;
  logic [8:0]  clear_address;
  logic        tick;
  logic        loop_enable;
  logic        frame_enable;
  logic [7:0]  base_beat;
  logic [4:0]  gain_shift;
  logic [4:0]  ff_shift;
  logic        frame_waiting;
  logic        frame_waiting_buffer;
  logic        frame_error;
  logic        product_start;
  logic        product_buffer;
  logic        apply;
  logic        apply_buffer;
  logic        buffer_release;
  logic        product_done;
  logic        acc_overflow;
  logic        commit_done;
  logic        window_miss;
  logic        acc_done;
  logic        acc_refused;
  logic [63:0] acc_rdata;
  logic        coef_request;
  logic        coef_write;
  logic [3:0]  coef_bank;
  logic [8:0]  coef_address;
  logic        coef_done;
  logic [63:0] coef_rdata;
  logic        memory_request;
  logic        memory_state;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic        memory_done;
  logic [63:0] memory_rdata;
  logic        step_request;
  logic [8:0]  step_address;
  logic        step_done;
  logic [63:0] step_read_data;
  logic        engine_read;
  logic [8:0]  engine_address;
  logic        own_step_request;
  logic [8:0]  own_step_address;
  logic        own_step_valid;
  logic        cmd_ready;
  logic        result_valid;
  logic        result_is_step;
  logic [5:0]  result_row;
  logic [63:0] result_data;
  logic        result_credit;
  logic        sense_tick;
  logic        force_valid;
  logic        force_first;
  logic [63:0] force_data;

  ple_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .tick                 (tick),
    .loop_enable          (loop_enable),
    .frame_enable         (frame_enable),
    .base_beat            (base_beat),
    .gain_shift           (gain_shift),
    .ff_shift             (ff_shift),
    .frame_waiting        (frame_waiting),
    .frame_waiting_buffer (frame_waiting_buffer),
    .frame_error          (frame_error),
    .product_start        (product_start),
    .product_buffer       (product_buffer),
    .apply                (apply),
    .apply_buffer         (apply_buffer),
    .buffer_release       (buffer_release),
    .product_done         (product_done),
    .acc_overflow         (acc_overflow),
    .commit_done          (commit_done),
    .window_miss          (window_miss),
    .acc_valid            (acc_valid),
    .acc_write            (acc_write),
    .acc_space            (acc_space),
    .acc_addr             (acc_addr),
    .register_wdata       (acc_wdata[12:0]),
    .acc_done             (acc_done),
    .acc_refused          (acc_refused),
    .acc_rdata            (acc_rdata),
    .coef_request         (coef_request),
    .coef_write           (coef_write),
    .coef_bank            (coef_bank),
    .coef_address         (coef_address),
    .coef_done            (coef_done),
    .coef_rdata           (coef_rdata),
    .memory_request       (memory_request),
    .memory_state         (memory_state),
    .memory_write         (memory_write),
    .memory_address       (memory_address),
    .memory_done          (memory_done),
    .memory_rdata         (memory_rdata),
    .step_request         (step_request),
    .step_address         (step_address),
    .step_done            (step_done),
    .step_rdata           (step_read_data)
  );

  ple_command_receiver u_receiver (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_last             (cmd_last),
    .cmd_data             (cmd_data),
    .cmd_ready            (cmd_ready),
    .core_ready           (core_ready),
    .frame_enable         (frame_enable),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .product_start        (product_start),
    .product_buffer       (product_buffer),
    .apply                (apply),
    .apply_buffer         (apply_buffer),
    .buffer_release       (buffer_release),
    .frame_waiting        (frame_waiting),
    .frame_waiting_buffer (frame_waiting_buffer),
    .frame_error          (frame_error),
    .engine_read          (engine_read),
    .engine_address       (engine_address),
    .own_step_request     (own_step_request),
    .own_step_address     (own_step_address),
    .ring_request         (step_request),
    .ring_address         (step_address),
    .ring_done            (step_done),
    .own_step_valid       (own_step_valid),
    .step_read_data       (step_read_data)
  );

  ple_feedforward #(
    .LANES (LANES)
  ) u_feedforward (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear_active   (clear_active),
    .clear_address  (clear_address),
    .product_start  (product_start),
    .product_buffer (product_buffer),
    .product_done   (product_done),
    .acc_overflow   (acc_overflow),
    .engine_read    (engine_read),
    .engine_address (engine_address),
    .step_read_data (step_read_data),
    .own_step_valid (own_step_valid),
    .result_valid   (result_valid),
    .result_is_step (result_is_step),
    .result_row     (result_row),
    .result_data    (result_data),
    .result_credit  (result_credit),
    .coef_request   (coef_request),
    .coef_write     (coef_write),
    .coef_bank      (coef_bank),
    .coef_address   (coef_address),
    .coef_wdata     (acc_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata)
  );

  ple_pd_pipeline u_pd (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .sense_valid      (sense_valid),
    .sense_data       (sense_data),
    .sense_tick       (sense_tick),
    .force_valid      (force_valid),
    .force_first      (force_first),
    .force_data       (force_data),
    .tick             (tick),
    .loop_enable      (loop_enable),
    .base_beat        (base_beat),
    .gain_shift       (gain_shift),
    .ff_shift         (ff_shift),
    .clear_active     (clear_active),
    .clear_address    (clear_address[5:0]),
    .apply            (apply),
    .apply_buffer     (apply_buffer),
    .commit_done      (commit_done),
    .window_miss      (window_miss),
    .own_step_request (own_step_request),
    .own_step_address (own_step_address),
    .result_valid     (result_valid),
    .result_is_step   (result_is_step),
    .result_row       (result_row),
    .result_data      (result_data),
    .result_credit    (result_credit),
    .memory_request   (memory_request),
    .memory_state     (memory_state),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_wdata     (acc_wdata),
    .memory_done      (memory_done),
    .memory_rdata     (memory_rdata)
  );

  // ==========================================================================
  // Mutant copy of ticks_running
  // ==========================================================================

  // Bit 0 of the count chosen after the product start branch is held at 0,
  // as in mutant 112 of release 1.2's draw
  logic [1:0] mutant_ticks;
  logic [1:0] mutant_next;

  always_comb begin
    if (u_sequencer.start_now) begin
      mutant_next = 2'd0;
    end else if (u_sequencer.tick_now & u_sequencer.product_running & (mutant_ticks != 2'd3)) begin
      mutant_next = mutant_ticks + 2'd1;
    end else begin
      mutant_next = mutant_ticks;
    end
  end

  always_ff @(posedge u_sequencer.schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_ticks <= '0;
    end else if (!product_done) begin
      mutant_ticks <= {mutant_next[1], 1'b0};
    end
  end

  // ==========================================================================
  // Schedule figures
  // ==========================================================================

  // Ages count the cycles of a product, from age 1 in the cycle of
  // product_start. The slots run from age 2, four cycles each, and the last
  // slot is at RUN_END - 4.
  localparam int SLOTS       = RPL * ROW_WORDS;
  localparam int RUN_END     = 2 + 4 * SLOTS;
  localparam int SETTLE      = RUN_END + 12;
  localparam int LAST_RESULT = RUN_END + 7;

  // A PD pass takes the state memory for at most one issue and one law write
  // for each actuator. The pass in progress and the pass of one more tick can
  // fall after the slots, and three law writes can be in flight.
  localparam int PASS_BUSY   = 2 * ACTUATORS;
  localparam int BUSY_MAX    = 2 * PASS_BUSY + 3;

  // Free cycles after RUN_END: seven until the last results are pending,
  // then at most 8 for each pending lane result and 13 for those in flight
  localparam int FREE_MAX    = LAST_RESULT - RUN_END + 8 * LANES + 13;
  localparam int BOUND       = RUN_END + BUSY_MAX + FREE_MAX + 1;

  // A PD pass ends at the latest once the window has shut, every actuator
  // has been issued past its law write and the last one has left stage 8
  localparam int WINDOW_SHUT = WINDOW_CLOSE + 2;
  localparam int PASS_END    = WINDOW_SHUT + PASS_BUSY + 3 + 8;

  // A commit pass fetches an own-step beat for every second pair, waits at
  // most WAIT_MAX cycles for it and spends 7 cycles on each pair
  localparam int WAIT_MAX    = 8;
  localparam int FETCH_STEP  = 15 + WAIT_MAX;

  localparam logic [1:0] COMMIT_IDLE  = 2'd0;
  localparam logic [1:0] COMMIT_WAIT  = 2'd2;
  localparam logic [1:0] COMMIT_PAIR  = 2'd3;
  localparam logic [1:0] READ_OWN     = 2'd2;

  // The product must end before the second tick after its start
  if (BOUND >= 2 * TICK_CYCLES) begin : g_bound_check
    $error("product bound %0d reaches the second tick", BOUND);
  end

  // ==========================================================================
  // Product age
  // ==========================================================================

  logic [12:0] age;
  logic [7:0]  tail_busy;
  logic        running;
  logic        tail;

  assign running = u_sequencer.product_running;
  assign tail    = running & (age >= 13'(RUN_END));

  // Busy cycles of the state memory after the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age       <= '0;
      tail_busy <= '0;
    end else if (u_sequencer.start_now) begin
      age       <= 13'd1;
      tail_busy <= '0;
    end else if (running) begin
      age <= age + 13'd1;
      if (tail & u_pd.state_busy) begin
        tail_busy <= tail_busy + 8'd1;
      end
    end
  end

  // Cycles in the commit's wait for its own step
  logic [3:0] wait_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_age <= '0;
    end else if (u_pd.commit_state == COMMIT_WAIT) begin
      wait_age <= wait_age + 4'd1;
    end else begin
      wait_age <= '0;
    end
  end

  // ==========================================================================
  // Terms of the invariants
  // ==========================================================================

  logic        busy;
  logic [1:0]  phase;
  logic [7:0]  word;
  logic        row_turn;
  logic [15:0] slot_index;
  logic [LANES-1:0] lane_idle;
  logic        lanes_idle;
  logic        lanes_empty;
  logic        commit_idle;
  logic [2:0]  in_flight;
  logic        results_home;
  logic        own_quiet;
  logic [2:0]  own_tokens;

  assign busy         = u_feedforward.engine_busy;
  assign phase        = u_feedforward.phase;
  assign word         = u_feedforward.slot_word;
  assign row_turn     = (u_feedforward.slot_row != 4'd0);
  assign slot_index   = 16'(u_feedforward.slot_row) * 16'(ROW_WORDS) + 16'(word);
  assign lanes_idle   = (&lane_idle);
  assign lanes_empty  = (u_feedforward.lane_pending == '0);
  assign commit_idle  = (u_pd.commit_state == COMMIT_IDLE);

  // Lane results on their way to the state memory and credits on their way back
  assign in_flight = 3'(result_valid & ~result_is_step)
                   + 3'(u_pd.result_in_valid & ~u_pd.result_in_step)
                   + 3'(u_pd.fifo_count)
                   + 3'(result_credit)
                   + 3'(u_feedforward.credit_return);

  assign results_home = (in_flight == 3'd0) & ~u_pd.stage_phase;

  // Places of the commit's own-step read
  assign own_tokens = 3'(own_step_request)
                    + 3'(u_receiver.own_pending)
                    + 3'(u_receiver.read_tag == READ_OWN)
                    + 3'(own_step_valid)
                    + 3'(result_valid & result_is_step)
                    + 3'(u_pd.result_in_valid & u_pd.result_in_step);

  assign own_quiet = (own_tokens == 3'd0);

  // Commit progress, as the latest tick count for the state of the pass
  logic [11:0] commit_limit;

  always_comb begin
    commit_limit = 12'd2 + 12'(FETCH_STEP) * 12'(u_pd.commit_pair[4:1]);
    case (u_pd.commit_state)
      COMMIT_WAIT: begin
        commit_limit = commit_limit + 12'd1 + 12'(wait_age);
      end
      COMMIT_PAIR: begin
        commit_limit = commit_limit + 12'd1 + 12'(WAIT_MAX)
                     + 12'd7 * 12'(u_pd.commit_pair[0]) + 12'(u_pd.commit_slot);
      end
      default: begin
      end
    endcase
  end

  // PD pass stages and the stage that holds actuator 35
  logic [7:0] pd_stages;
  logic [3:0] last_stage;
  logic [1:0] sampled_flight;
  logic [7:0] pass_left;

  assign pd_stages = {u_pd.valid_8, u_pd.valid_7, u_pd.valid_6, u_pd.valid_5,
                      u_pd.valid_4, u_pd.valid_3, u_pd.valid_2, u_pd.valid_1};

  assign sampled_flight = 2'(u_pd.valid_1 & u_pd.sampled_1)
                        + 2'(u_pd.valid_2 & u_pd.sampled_2)
                        + 2'(u_pd.valid_3 & u_pd.sampled_3);

  always_comb begin
    last_stage = 4'd0;
    if (u_pd.valid_1 & (u_pd.actuator_1 == 6'd35)) last_stage = 4'd1;
    if (u_pd.valid_2 & (u_pd.actuator_2 == 6'd35)) last_stage = 4'd2;
    if (u_pd.valid_3 & (u_pd.actuator_3 == 6'd35)) last_stage = 4'd3;
    if (u_pd.valid_4 & (u_pd.actuator_4 == 6'd35)) last_stage = 4'd4;
    if (u_pd.valid_5 & (u_pd.actuator_5 == 6'd35)) last_stage = 4'd5;
    if (u_pd.valid_6 & (u_pd.actuator_6 == 6'd35)) last_stage = 4'd6;
    if (u_pd.valid_7 & (u_pd.actuator_7 == 6'd35)) last_stage = 4'd7;
    if (u_pd.valid_8 & (u_pd.actuator_8 == 6'd35)) last_stage = 4'd8;
  end

  // Cycles left in a pass once the window has shut
  always_comb begin
    if (u_pd.issue_actuator <= 6'd35) begin
      pass_left = 8'd2 * 8'(6'd36 - u_pd.issue_actuator) + 8'd8 + 8'(sampled_flight);
    end else begin
      pass_left = 8'd9 - 8'(last_stage);
    end
  end

  // State memory cycles that the PD passes can still take
  logic [7:0] pass_budget;
  logic [1:0] passes_due;
  logic [8:0] busy_budget;

  assign pass_budget = u_pd.pass_active ? 8'd2 * 8'(6'd36 - u_pd.issue_actuator) : 8'd0;
  assign passes_due  = 2'(u_sequencer.ticks_running == 2'd0) + 2'(tick) + 2'(sense_tick);
  assign busy_budget = 9'(pass_budget) + 9'(sampled_flight) + 9'(PASS_BUSY) * 9'(passes_due);

  // Free cycles that the lane results still need at most. Each term falls by
  // at least one in every cycle free of state memory traffic, and none rises
  // in a busy cycle.
  logic [6:0] return_cost;
  logic [6:0] return_left;

  always_comb begin
    return_cost = 7'd7 * 7'(result_valid & ~result_is_step)
                + 7'd6 * 7'(u_pd.result_in_valid & ~u_pd.result_in_step)
                + 7'd4 * 7'(u_pd.fifo_count)
                + 7'((u_pd.fifo_count != 2'd0) & ~u_pd.stage_phase)
                + 7'd2 * 7'(result_credit)
                + 7'(u_feedforward.credit_return);
    for (int l = 0; l < LANES; l++) begin
      return_cost = return_cost + 7'd8 * 7'(u_feedforward.lane_pending[l]);
    end
    return_left = (7'(u_feedforward.drain) > return_cost) ? 7'(u_feedforward.drain) : return_cost;
  end

  // ==========================================================================
  // Lane pipelines
  // ==========================================================================

  // Every lane follows the slots with the same delays: read in phase 1, data
  // in phase 2, four multiplies from phase 3, and a row's last word reaches
  // the accumulator in phase 2 of the next row's second slot
  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    assign lane_idle[l] = ~u_feedforward.g_lane[l].u_lane.slot_1
                        & ~u_feedforward.g_lane[l].u_lane.slot_2
                        & ~u_feedforward.g_lane[l].u_lane.word_valid
                        & ~u_feedforward.g_lane[l].u_lane.operand_valid
                        & ~u_feedforward.g_lane[l].u_lane.operand_last
                        & ~u_feedforward.g_lane[l].u_lane.partial_valid
                        & ~u_feedforward.g_lane[l].u_lane.partial_last
                        & ~u_feedforward.g_lane[l].u_lane.product_valid
                        & ~u_feedforward.g_lane[l].u_lane.product_last
                        & ~u_feedforward.g_lane[l].u_lane.acc_last;

    always_comb begin
      if (!first & running & (age >= 13'd2) & (age < 13'(RUN_END))) begin
        if (age >= 13'd3) begin
          assert (u_feedforward.g_lane[l].u_lane.last_1 == ((phase == 2'd0) ? (word == 8'd0) : (word == 8'd167)));
        end
        if (age >= 13'd4) begin
          assert (u_feedforward.g_lane[l].u_lane.last_2 == ((phase <= 2'd1) ? (word == 8'd0) : (word == 8'd167)));
        end
        assert (u_feedforward.g_lane[l].u_lane.slot_1 == (phase == 2'd1));
        assert (u_feedforward.g_lane[l].u_lane.slot_2 == (phase == 2'd2));
        assert (u_feedforward.g_lane[l].u_lane.word_valid == (age >= 13'd5));
        assert (u_feedforward.g_lane[l].u_lane.operand_valid == (age >= 13'd6));
        assert (u_feedforward.g_lane[l].u_lane.partial_valid == (age >= 13'd7));
        assert (u_feedforward.g_lane[l].u_lane.product_valid == (age >= 13'd8));
        if (age >= 13'd5) begin
          assert (u_feedforward.g_lane[l].u_lane.word_phase == phase + 2'd1);
          assert (u_feedforward.g_lane[l].u_lane.word_last == ((phase == 2'd3) ? (word == 8'd167) : (word == 8'd0)));
        end
        assert (u_feedforward.g_lane[l].u_lane.operand_last == (row_turn & (phase == 2'd3) & (word == 8'd0)));
        assert (u_feedforward.g_lane[l].u_lane.partial_last == (row_turn & (phase == 2'd0) & (word == 8'd1)));
        assert (u_feedforward.g_lane[l].u_lane.product_last == (row_turn & (phase == 2'd1) & (word == 8'd1)));
        assert (u_feedforward.g_lane[l].u_lane.acc_last == (row_turn & (phase == 2'd2) & (word == 8'd1)));
      end

      // Last row through the lane after the slots
      if (!first & tail) begin
        assert (!u_feedforward.g_lane[l].u_lane.slot_1 & !u_feedforward.g_lane[l].u_lane.slot_2);
        assert (u_feedforward.g_lane[l].u_lane.word_valid == (age <= 13'(RUN_END + 2)));
        if (age <= 13'(RUN_END + 2)) begin
          assert (13'(u_feedforward.g_lane[l].u_lane.word_phase) == age - 13'(RUN_END - 1));
          assert (u_feedforward.g_lane[l].u_lane.word_last);
        end
        assert (u_feedforward.g_lane[l].u_lane.operand_valid == (age <= 13'(RUN_END + 3)));
        assert (u_feedforward.g_lane[l].u_lane.operand_last == (age == 13'(RUN_END + 3)));
        assert (u_feedforward.g_lane[l].u_lane.partial_valid == (age <= 13'(RUN_END + 4)));
        assert (u_feedforward.g_lane[l].u_lane.partial_last == (age == 13'(RUN_END + 4)));
        assert (u_feedforward.g_lane[l].u_lane.product_valid == (age <= 13'(RUN_END + 5)));
        assert (u_feedforward.g_lane[l].u_lane.product_last == (age == 13'(RUN_END + 5)));
        assert (u_feedforward.g_lane[l].u_lane.acc_last == (age == 13'(RUN_END + 6)));
      end
    end
  end

  // ==========================================================================
  // PD pass order
  // ==========================================================================

  // Actuators sit in the stages in issue order, below the next to issue
  logic [5:0] stage_actuator [8];

  assign stage_actuator[0] = u_pd.actuator_1;
  assign stage_actuator[1] = u_pd.actuator_2;
  assign stage_actuator[2] = u_pd.actuator_3;
  assign stage_actuator[3] = u_pd.actuator_4;
  assign stage_actuator[4] = u_pd.actuator_5;
  assign stage_actuator[5] = u_pd.actuator_6;
  assign stage_actuator[6] = u_pd.actuator_7;
  assign stage_actuator[7] = u_pd.actuator_8;

  always_comb begin
    if (!first) begin
      for (int j = 0; j < 8; j++) begin
        if (pd_stages[j]) begin
          assert (stage_actuator[j] < u_pd.issue_actuator);
        end
        for (int k = j + 1; k < 8; k++) begin
          if (pd_stages[j] & pd_stages[k]) begin
            assert (stage_actuator[j] > stage_actuator[k]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_comb begin
    if (!first) begin

      // Clear and tick counter
      assert (core_ready == !clear_active);
      assert (u_sequencer.since_tick <= 12'(TICK_CYCLES));
      if (!core_ready) begin
        assert (u_sequencer.since_tick == 12'd0);
        assert (!tick & !sense_tick & !apply);
      end
      if (tick) begin
        assert (u_sequencer.since_tick == 12'd1);
      end
      // A product can start at a count 0 in the cycle after a tick, where an
      // alignment loaded 0, and that start restarts the count
      if (sense_tick) begin
        assert ((u_sequencer.since_tick == 12'd2) | ((u_sequencer.since_tick == 12'd1) & product_start));
        assert (!tick);
      end
      if (apply) begin
        assert (u_sequencer.since_tick == 12'd1);
        assert (!running | (age == 13'd1));
      end

      // Commit pass and its own-step read
      if (u_pd.commit_state != COMMIT_WAIT) begin
        assert (own_quiet);
      end else begin
        assert (own_tokens == 3'd1);
        assert (u_pd.commit_slot == 3'd0);
        if (own_step_request) begin
          assert (wait_age == 4'd0);
        end
        if (u_receiver.own_pending) begin
          assert ((wait_age >= 4'd1) & (wait_age <= 4'd2));
        end
        if (u_receiver.own_pending & (wait_age == 4'd2)) begin
          assert (!engine_read);
        end
        if (u_receiver.read_tag == READ_OWN) begin
          assert ((wait_age >= 4'd2) & (wait_age <= 4'd3));
        end
        if (own_step_valid) begin
          assert ((wait_age >= 4'd3) & (wait_age <= 4'd4));
        end
        if (result_valid & result_is_step) begin
          assert ((wait_age >= 4'd4) & (wait_age <= 4'd5));
        end
        if (u_pd.result_in_valid & u_pd.result_in_step) begin
          assert ((wait_age >= 4'd5) & (wait_age <= 4'd6));
        end
      end
      if (!commit_idle) begin
        assert (u_sequencer.since_tick <= commit_limit);
        assert (u_pd.commit_pair <= 5'd17);
        if (u_pd.commit_state == COMMIT_PAIR) begin
          assert (u_pd.commit_slot <= 3'd6);
        end else begin
          assert (!u_pd.commit_pair[0]);
        end
      end
      assert (wait_age < 4'(WAIT_MAX));

      // PD pass of each tick
      assert (u_pd.issue_actuator <= 6'd36);
      if (u_sequencer.since_tick >= 12'd3) begin
        assert (u_pd.since_tick >= ((u_sequencer.since_tick >= 12'd2049) ? 11'd2047 : 11'(u_sequencer.since_tick - 12'd2)));
      end
      if (tick | sense_tick) begin
        assert (u_pd.since_tick == 11'd2047);
        assert (!u_pd.pass_active);
      end
      if (pd_stages != 8'd0) begin
        assert (u_pd.pass_active);
      end
      if (u_pd.pass_active) begin
        assert (u_pd.since_tick <= 11'(PASS_END));
        if (u_pd.since_tick >= 11'(WINDOW_SHUT)) begin
          assert (12'(u_pd.since_tick) + 12'(pass_left) <= 12'(PASS_END));
        end
        if (u_pd.issue_actuator == 6'd36) begin
          assert (last_stage != 4'd0);
        end
      end

      // Result credits
      assert (4'(u_feedforward.credits) + 4'(in_flight) == 4'd2);
      if (u_pd.stage_phase) begin
        assert (u_pd.fifo_count != 2'd0);
      end

      // Between products
      if (!running) begin
        assert (!u_feedforward.running & !busy & !product_start & !product_done);
        assert (u_feedforward.drain == 4'd0);
        assert (!u_feedforward.slot);
        assert (lanes_idle & lanes_empty & results_home);
      end

      // Schedule of a product
      if (running) begin
        assert (core_ready);
        assert (!u_sequencer.product_finished);
        assert (age >= 13'd1);
        assert (age <= 13'(BOUND));
        if (u_sequencer.ticks_running == 2'd0) begin
          assert (12'(u_sequencer.since_tick) == ((age >= 13'(TICK_CYCLES)) ? 12'(TICK_CYCLES) : 12'(age)));
        end else begin
          assert (u_sequencer.ticks_running == 2'd1);
          assert (age >= 13'(u_sequencer.since_tick) + 13'(TICK_CYCLES));
          assert (commit_idle);
        end
      end

      // Product start
      if (product_start) begin
        assert (running & (age == 13'd1));
      end
      if (running & (age == 13'd1)) begin
        assert (product_start);
        assert (!u_feedforward.running & !busy & !product_done);
        assert (u_feedforward.drain == 4'd0);
        assert (!u_feedforward.slot);
        assert (lanes_idle);
      end

      // Slots
      if (u_feedforward.running) begin
        assert (running & (age >= 13'd2) & (age < 13'(RUN_END)));
      end
      if (running & (age >= 13'd2) & (age < 13'(RUN_END))) begin
        assert (u_feedforward.running & busy & !product_done);
        assert (u_feedforward.drain == 4'd0);
        assert (word <= 8'(ROW_WORDS - 1));
        assert (u_feedforward.slot_row <= 4'(RPL - 1));
        assert (16'(age) == 16'd2 + 16'd4 * slot_index + 16'(phase));
        assert (u_feedforward.slot == (phase == 2'd0));
        assert (u_feedforward.slot_last == (word == 8'(ROW_WORDS - 1)));
      end

      // Drain and result return
      if (running & (age < 13'(RUN_END))) begin
        assert (tail_busy == 8'd0);
      end
      if (tail) begin
        assert (!u_feedforward.running & !u_feedforward.slot);
        assert (busy | product_done);
        assert (13'(u_feedforward.drain) == ((age >= 13'(SETTLE)) ? 13'd0 : 13'(SETTLE) - age));
        assert (commit_idle);
        assert (13'(tail_busy) <= age - 13'(RUN_END));
        assert (13'(tail_busy) + 13'(busy_budget) <= 13'(BUSY_MAX));
      end
      if (tail & busy & (age >= 13'(LAST_RESULT))) begin
        assert (lanes_idle);
        assert (age - 13'(RUN_END) - 13'(tail_busy) + 13'(return_left) <= 13'(FREE_MAX));
      end
      if (product_done) begin
        assert (!busy & lanes_idle & lanes_empty & results_home);
        assert (u_feedforward.drain == 4'd0);
      end

      // Claim: the mutant's count stays 0, and agrees with the original's
      // wherever product_overrun loads it
      assert (mutant_ticks == 2'd0);
      if (u_sequencer.tick_now & running) begin
        assert ((u_sequencer.ticks_running == 2'd1) == (mutant_ticks == 2'd1));
      end
    end
  end

endmodule
