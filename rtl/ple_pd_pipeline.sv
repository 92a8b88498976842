// ============================================================================
// ple_pd_pipeline.sv    Sample window, PD law, forces and commit pass
// ============================================================================

module ple_pd_pipeline
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        sense_valid,
  input  logic [63:0] sense_data,
  output logic        sense_tick,
  output logic        force_valid,
  output logic        force_first,
  output logic [63:0] force_data,

  input  logic        tick,
  input  logic        loop_enable,
  input  logic [7:0]  base_beat,
  input  logic [4:0]  gain_shift,
  input  logic [4:0]  ff_shift,
  input  logic        clear_active,
  input  logic [5:0]  clear_address,
  input  logic        apply,
  input  logic        apply_buffer,
  output logic        commit_done,
  output logic        window_miss,

  output logic        own_step_request,
  output logic [8:0]  own_step_address,

  input  logic        result_valid,
  input  logic        result_is_step,
  input  logic [5:0]  result_row,
  input  logic [63:0] result_data,
  output logic        result_credit,

  input  logic        memory_request,
  input  logic        memory_state,
  input  logic        memory_write,
  input  logic [5:0]  memory_address,
  input  logic [63:0] memory_wdata,
  output logic        memory_done,
  output logic [63:0] memory_rdata
);

  // The count reads WINDOW_SHUT in the first cycle in which the beat count
  // includes every beat sampled in the window
  localparam logic [10:0] SINCE_LIMIT   = 11'h7ff;
  localparam logic [10:0] WINDOW_SHUT   = 11'(WINDOW_CLOSE + 2);
  localparam logic [5:0]  LAST_ACTUATOR = 6'(ACTUATORS - 1);

  // ==========================================================================
  // Pin registers and sample window
  // ==========================================================================

  logic [10:0] since_tick;
  logic        sample_valid;
  logic        sample_in_window;
  logic [63:0] sample_data;
  logic [3:0]  beat_count;
  logic        accept;
  logic        window_shut;

  assign accept      = sample_valid & sample_in_window & (beat_count < 4'(SAMPLE_BEATS));
  assign window_shut = (since_tick >= WINDOW_SHUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sense_tick       <= 1'b0;
      since_tick       <= SINCE_LIMIT;
      sample_valid     <= 1'b0;
      sample_in_window <= 1'b0;
      beat_count       <= '0;
      window_miss      <= 1'b0;
    end else begin
      sense_tick       <= tick;
      sample_valid     <= sense_valid & core_ready;
      sample_in_window <= (since_tick >= 11'(WINDOW_OPEN)) & (since_tick <= 11'(WINDOW_CLOSE));

      if (sense_tick) begin
        since_tick <= 11'd1;
      end else if (since_tick != SINCE_LIMIT) begin
        since_tick <= since_tick + 11'd1;
      end

      if (sense_tick) begin
        beat_count <= '0;
      end else if (accept) begin
        beat_count <= beat_count + 4'd1;
      end

      window_miss <= (sample_valid & ~accept)
                   | ((since_tick == WINDOW_SHUT) & (beat_count != 4'(SAMPLE_BEATS)));
    end
  end

  // Sample data register
  logic sample_data_enable;
  logic sample_data_clk;

  assign sample_data_enable = sense_valid | ~rst_n;

  ple_clock_gate u_sample_data_gate (
    .clk       (clk),
    .enable    (sample_data_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_data_clk)
  );

  always_ff @(posedge sample_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
    end else if (sense_valid) begin
      sample_data <= sense_data;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_FETCH,
    COMMIT_WAIT,
    COMMIT_PAIR
  } commit_state_t;

  logic          gated_clk;
  logic          gate_enable;
  logic          pass_active;
  commit_state_t commit_state;
  logic          result_in_valid;
  logic [1:0]    fifo_count;
  logic          ring_pending;
  logic [1:0]    ring_stage;
  logic          state_read;
  logic          gains_read;

  // The gate is open in reset, so that every register behind it takes its
  // reset value at a clock edge even where the reset was low from the start.
  assign gate_enable = tick
                     | sense_tick
                     | pass_active
                     | accept
                     | force_valid
                     | apply
                     | (commit_state != COMMIT_IDLE)
                     | commit_done
                     | result_valid
                     | result_in_valid
                     | (fifo_count != 2'd0)
                     | result_credit
                     | memory_request
                     | ring_pending
                     | (ring_stage != 2'd0)
                     | memory_done
                     | state_read
                     | gains_read
                     | ~rst_n;

  ple_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Sample buffer
  // ==========================================================================

  logic [63:0] sample_buffer [SAMPLE_BEATS];
  logic        sample_buffer_enable;
  logic        sample_buffer_clk;

  assign sample_buffer_enable = accept | ~rst_n;

  ple_clock_gate u_sample_buffer_gate (
    .clk       (clk),
    .enable    (sample_buffer_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_buffer_clk)
  );

  always_ff @(posedge sample_buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < SAMPLE_BEATS; n++) begin
        sample_buffer[n] <= '0;
      end
    end else if (accept) begin
      sample_buffer[beat_count] <= sample_data;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic        state_enable;
  logic        state_write;
  logic [5:0]  state_address;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;
  logic [63:0] state_read_data;
  logic [63:0] state_word;
  logic        gains_enable;
  logic        gains_write;
  logic [5:0]  gains_address;
  logic [63:0] gains_read_data;
  logic [63:0] gains_word;

  ple_small_sram u_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .write_mask (state_write_mask),
    .read_data  (state_read_data)
  );

  ple_small_sram u_gains (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (gains_enable),
    .write      (gains_write),
    .address    (gains_address),
    .write_data (clear_active ? 64'd0 : memory_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (gains_read_data)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read <= 1'b0;
      gains_read <= 1'b0;
    end else begin
      state_read <= state_enable & ~state_write;
      gains_read <= gains_enable & ~gains_write;
    end
  end

  // Read data registers
  logic read_word_enable;
  logic read_word_clk;

  assign read_word_enable = state_read | gains_read | ~rst_n;

  ple_clock_gate u_read_word_gate (
    .clk       (clk),
    .enable    (read_word_enable),
    .scan_en   (scan_en),
    .gated_clk (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_word <= '0;
      gains_word <= '0;
    end else begin
      if (state_read) begin
        state_word <= state_read_data;
      end
      if (gains_read) begin
        gains_word <= gains_read_data;
      end
    end
  end

  // ==========================================================================
  // Law issue
  // ==========================================================================

  logic [5:0]  issue_actuator;
  logic [63:0] issue_beat;
  logic        issue_has_sample;
  logic        issue;
  logic        law_write;
  logic        valid_1;
  logic [5:0]  actuator_1;
  logic        sampled_1;
  logic [15:0] sample_1;

  assign issue_has_sample = (issue_actuator[5:2] < beat_count);

  always_comb begin
    issue_beat = '0;
    for (int n = 0; n < SAMPLE_BEATS; n++) begin
      if (issue_actuator[5:2] == 4'(n)) begin
        issue_beat = sample_buffer[n];
      end
    end
  end

  assign issue = pass_active
               & (issue_actuator <= LAST_ACTUATOR)
               & (issue_has_sample | window_shut)
               & ~law_write;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue;
    end
  end

  logic stage_1_enable;
  logic stage_1_clk;

  assign stage_1_enable = issue | sense_tick | ~rst_n;

  ple_clock_gate u_stage_1_gate (
    .clk       (clk),
    .enable    (stage_1_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_actuator <= '0;
      actuator_1     <= '0;
      sampled_1      <= 1'b0;
      sample_1       <= '0;
    end else begin
      if (sense_tick) begin
        issue_actuator <= '0;
      end else if (issue) begin
        issue_actuator <= issue_actuator + 6'd1;
      end
      if (issue) begin
        actuator_1 <= issue_actuator;
        sampled_1  <= issue_has_sample;
        sample_1   <= issue_beat[16*issue_actuator[1:0] +: 16];
      end
    end
  end

  // ==========================================================================
  // Error and difference
  // ==========================================================================

  logic               valid_2;
  logic [5:0]         actuator_2;
  logic               sampled_2;
  logic signed [15:0] sample_2;
  logic               valid_3;
  logic [5:0]         actuator_3;
  logic               sampled_3;
  logic signed [16:0] error_3;
  logic signed [17:0] difference_3;
  logic signed [15:0] kp_3;
  logic signed [15:0] kd_3;
  logic signed [15:0] bias_3;
  logic [15:0]        limit_3;
  logic signed [31:0] ff_3;
  logic signed [15:0] cmd_2;
  logic signed [15:0] last_2;
  logic signed [16:0] error_2;

  assign cmd_2   = state_word[15:0];
  assign last_2  = state_word[31:16];
  assign error_2 = 17'(cmd_2) - 17'(sample_2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // Each stage still loads only while the unit gate is open, as in the
  // released design, because its valid alone does not imply gate_enable
  logic stage_2_enable;
  logic stage_2_clk;

  assign stage_2_enable = (valid_1 & gate_enable) | ~rst_n;

  ple_clock_gate u_stage_2_gate (
    .clk       (clk),
    .enable    (stage_2_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_2 <= '0;
      sampled_2  <= 1'b0;
      sample_2   <= '0;
    end else begin
      if (valid_1) begin
        actuator_2 <= actuator_1;
        sampled_2  <= sampled_1;
        sample_2   <= sample_1;
      end
    end
  end

  logic stage_3_enable;
  logic stage_3_clk;

  assign stage_3_enable = (valid_2 & gate_enable) | ~rst_n;

  ple_clock_gate u_stage_3_gate (
    .clk       (clk),
    .enable    (stage_3_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_3   <= '0;
      sampled_3    <= 1'b0;
      error_3      <= '0;
      difference_3 <= '0;
      kp_3         <= '0;
      kd_3         <= '0;
      bias_3       <= '0;
      limit_3      <= '0;
      ff_3         <= '0;
    end else begin
      if (valid_2) begin
        actuator_3   <= actuator_2;
        sampled_3    <= sampled_2;
        error_3      <= error_2;
        difference_3 <= 18'(error_2) - 18'(last_2);
        kp_3         <= gains_word[15:0];
        kd_3         <= gains_word[31:16];
        bias_3       <= gains_word[47:32];
        limit_3      <= gains_word[63:48];
        ff_3         <= state_word[63:32];
      end
    end
  end

  // ==========================================================================
  // Last error write
  // ==========================================================================

  logic signed [15:0] error_saturated;

  assign law_write = valid_3 & sampled_3;

  always_comb begin
    if (error_3 > 17'sd32767) begin
      error_saturated = 16'sh7fff;
    end else if (error_3 < -17'sd32768) begin
      error_saturated = 16'sh8000;
    end else begin
      error_saturated = error_3[15:0];
    end
  end

  // ==========================================================================
  // Gain products
  // ==========================================================================

  // Each gain is split into a signed high byte and an unsigned low byte, and
  // the partial products are summed in the next stage
  logic               valid_4;
  logic [5:0]         actuator_4;
  logic               sampled_4;
  logic signed [24:0] kp_high_4;
  logic signed [25:0] kp_low_4;
  logic signed [25:0] kd_high_4;
  logic signed [26:0] kd_low_4;
  logic signed [15:0] bias_4;
  logic [15:0]        limit_4;
  logic signed [31:0] ff_4;
  logic               valid_5;
  logic [5:0]         actuator_5;
  logic               sampled_5;
  logic signed [32:0] kp_term_5;
  logic signed [33:0] kd_term_5;
  logic signed [15:0] bias_5;
  logic [15:0]        limit_5;
  logic signed [31:0] ff_5;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  logic stage_4_enable;
  logic stage_4_clk;

  assign stage_4_enable = (valid_3 & gate_enable) | ~rst_n;

  ple_clock_gate u_stage_4_gate (
    .clk       (clk),
    .enable    (stage_4_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_4 <= '0;
      sampled_4  <= 1'b0;
      kp_high_4  <= '0;
      kp_low_4   <= '0;
      kd_high_4  <= '0;
      kd_low_4   <= '0;
      bias_4     <= '0;
      limit_4    <= '0;
      ff_4       <= '0;
    end else begin
      if (valid_3) begin
        actuator_4 <= actuator_3;
        sampled_4  <= sampled_3;
        kp_high_4  <= $signed(kp_3[15:8]) * error_3;
        kp_low_4   <= $signed({1'b0, kp_3[7:0]}) * error_3;
        kd_high_4  <= $signed(kd_3[15:8]) * difference_3;
        kd_low_4   <= $signed({1'b0, kd_3[7:0]}) * difference_3;
        bias_4     <= bias_3;
        limit_4    <= limit_3;
        ff_4       <= ff_3;
      end
    end
  end

  logic stage_5_enable;
  logic stage_5_clk;

  assign stage_5_enable = (valid_4 & gate_enable) | ~rst_n;

  ple_clock_gate u_stage_5_gate (
    .clk       (clk),
    .enable    (stage_5_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_5_clk)
  );

  always_ff @(posedge stage_5_clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_5 <= '0;
      sampled_5  <= 1'b0;
      kp_term_5  <= '0;
      kd_term_5  <= '0;
      bias_5     <= '0;
      limit_5    <= '0;
      ff_5       <= '0;
    end else begin
      if (valid_4) begin
        actuator_5 <= actuator_4;
        sampled_5  <= sampled_4;
        kp_term_5  <= $signed({kp_high_4, 8'd0}) + 33'(kp_low_4);
        kd_term_5  <= $signed({kd_high_4, 8'd0}) + 34'(kd_low_4);
        bias_5     <= bias_4;
        limit_5    <= limit_4;
        ff_5       <= ff_4;
      end
    end
  end

  // ==========================================================================
  // Shift, sum and limit
  // ==========================================================================

  logic               valid_6;
  logic [5:0]         actuator_6;
  logic               sampled_6;
  logic signed [34:0] pd_term_6;
  logic signed [31:0] ff_term_6;
  logic signed [15:0] bias_6;
  logic [15:0]        limit_6;
  logic               valid_7;
  logic [5:0]         actuator_7;
  logic               sampled_7;
  logic signed [36:0] drive_7;
  logic [15:0]        limit_7;
  logic               valid_8;
  logic [5:0]         actuator_8;
  logic signed [15:0] force_8;
  logic signed [34:0] pd_sum_5;
  logic signed [36:0] upper_7;
  logic signed [36:0] lower_7;

  assign pd_sum_5 = 35'(kp_term_5) + 35'(kd_term_5);
  assign upper_7  = (limit_7 > 16'd32767) ? 37'sd32767 : 37'($signed({1'b0, limit_7}));
  assign lower_7  = (limit_7 > 16'd32768) ? -37'sd32768 : -37'($signed({1'b0, limit_7}));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
    end
  end

  logic stage_6_enable;
  logic stage_6_clk;

  assign stage_6_enable = (valid_5 & gate_enable) | ~rst_n;

  ple_clock_gate u_stage_6_gate (
    .clk       (clk),
    .enable    (stage_6_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_6_clk)
  );

  always_ff @(posedge stage_6_clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_6 <= '0;
      sampled_6  <= 1'b0;
      pd_term_6  <= '0;
      ff_term_6  <= '0;
      bias_6     <= '0;
      limit_6    <= '0;
    end else begin
      if (valid_5) begin
        actuator_6 <= actuator_5;
        sampled_6  <= sampled_5;
        pd_term_6  <= pd_sum_5 >>> gain_shift;
        ff_term_6  <= ff_5 >>> ff_shift;
        bias_6     <= bias_5;
        limit_6    <= limit_5;
      end
    end
  end

  logic stage_7_enable;
  logic stage_7_clk;

  assign stage_7_enable = (valid_6 & gate_enable) | ~rst_n;

  ple_clock_gate u_stage_7_gate (
    .clk       (clk),
    .enable    (stage_7_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_7_clk)
  );

  always_ff @(posedge stage_7_clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_7 <= '0;
      sampled_7  <= 1'b0;
      drive_7    <= '0;
      limit_7    <= '0;
    end else begin
      if (valid_6) begin
        actuator_7 <= actuator_6;
        sampled_7  <= sampled_6;
        drive_7    <= 37'(pd_term_6) + 37'(ff_term_6) + 37'(bias_6);
        limit_7    <= limit_6;
      end
    end
  end

  logic stage_8_enable;
  logic stage_8_clk;

  assign stage_8_enable = (valid_7 & gate_enable) | ~rst_n;

  ple_clock_gate u_stage_8_gate (
    .clk       (clk),
    .enable    (stage_8_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_8_clk)
  );

  always_ff @(posedge stage_8_clk or negedge rst_n) begin
    if (!rst_n) begin
      actuator_8 <= '0;
      force_8    <= '0;
    end else begin
      if (valid_7) begin
        actuator_8 <= actuator_7;
        if (!sampled_7 | !loop_enable) begin
          force_8 <= '0;
        end else if (drive_7 > upper_7) begin
          force_8 <= upper_7[15:0];
        end else if (drive_7 < lower_7) begin
          force_8 <= lower_7[15:0];
        end else begin
          force_8 <= drive_7[15:0];
        end
      end
    end
  end

  // ==========================================================================
  // Force beats
  // ==========================================================================

  logic [47:0] force_collect;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      force_valid <= 1'b0;
    end else begin
      force_valid <= valid_8 & (actuator_8[1:0] == 2'd3);
      if (sense_tick) begin
        pass_active <= 1'b1;
      end else if (valid_8 & (actuator_8 == LAST_ACTUATOR)) begin
        pass_active <= 1'b0;
      end
    end
  end

  logic force_enable;
  logic force_clk;

  assign force_enable = (valid_8 & gate_enable) | ~rst_n;

  ple_clock_gate u_force_gate (
    .clk       (clk),
    .enable    (force_enable),
    .scan_en   (scan_en),
    .gated_clk (force_clk)
  );

  always_ff @(posedge force_clk or negedge rst_n) begin
    if (!rst_n) begin
      force_collect <= '0;
      force_first   <= 1'b0;
      force_data    <= '0;
    end else begin
      if (valid_8) begin
        case (actuator_8[1:0])
          2'd0:    force_collect[15:0]  <= force_8;
          2'd1:    force_collect[31:16] <= force_8;
          2'd2:    force_collect[47:32] <= force_8;
          default: begin
            force_first <= (actuator_8[5:2] == 4'd0);
            force_data  <= {force_8, force_collect};
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Result bus
  // ==========================================================================

  logic        result_in_step;
  logic [5:0]  result_in_row;
  logic [63:0] result_in_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_in_valid <= 1'b0;
    end else begin
      result_in_valid <= result_valid;
    end
  end

  logic result_input_enable;
  logic result_input_clk;

  assign result_input_enable = result_valid | ~rst_n;

  ple_clock_gate u_result_input_gate (
    .clk       (clk),
    .enable    (result_input_enable),
    .scan_en   (scan_en),
    .gated_clk (result_input_clk)
  );

  always_ff @(posedge result_input_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_in_step <= 1'b0;
      result_in_row  <= '0;
      result_in_data <= '0;
    end else begin
      if (result_valid) begin
        result_in_step <= result_is_step;
        result_in_row  <= result_row;
        result_in_data <= result_data;
      end
    end
  end

  // ==========================================================================
  // Commit pass
  // ==========================================================================

  logic [4:0]         commit_pair;
  logic [2:0]         commit_slot;
  logic               commit_buffer;
  logic [63:0]        own_step;
  logic [63:0]        stage_high;
  logic [63:0]        stage_low;
  logic [63:0]        commit_word;
  logic [8:0]         own_beat;
  logic               commit_read;
  logic               commit_write;
  logic [5:0]         commit_address;
  logic [2:0]         commit_position;
  logic [39:0]        row_result;
  logic signed [40:0] ff_sum;
  logic signed [16:0] cmd_sum;
  logic [31:0]        ff_next;
  logic [15:0]        cmd_next;

  assign own_beat = 9'(base_beat) + 9'(commit_pair[4:1]);

  // The pass runs between the tick and the sample window, when the law never
  // uses the state memory, so its fixed slots are never delayed
  always_comb begin
    commit_read    = 1'b0;
    commit_write   = 1'b0;
    commit_address = '0;
    if (commit_state == COMMIT_PAIR) begin
      case (commit_slot)
        3'd0: begin
          commit_read    = (commit_pair[1:0] == 2'd0);
          commit_address = 6'(STAGE_HIGH) + 6'(commit_pair[4:2]);
        end
        3'd1: begin
          commit_read    = 1'b1;
          commit_address = 6'(STAGE_LOW) + 6'(commit_pair);
        end
        3'd2: begin
          commit_read    = 1'b1;
          commit_address = {commit_pair, 1'b0};
        end
        3'd3: begin
          commit_read    = 1'b1;
          commit_address = {commit_pair, 1'b1};
        end
        3'd5: begin
          commit_write   = 1'b1;
          commit_address = {commit_pair, 1'b0};
        end
        3'd6: begin
          commit_write   = 1'b1;
          commit_address = {commit_pair, 1'b1};
        end
        default: begin
          commit_address = '0;
        end
      endcase
    end
  end

  assign commit_position = {commit_pair[1:0], commit_slot == 3'd5};
  assign row_result      = {stage_high[8*commit_position +: 8], commit_position[0] ? stage_low[63:32] : stage_low[31:0]};
  assign ff_sum          = 41'($signed(state_word[63:32])) + 41'($signed(row_result));
  assign cmd_sum         = 17'($signed(state_word[15:0])) + 17'($signed(own_step[16*commit_position[1:0] +: 16]));

  always_comb begin
    if (ff_sum > 41'sh0_7fff_ffff) begin
      ff_next = 32'h7fff_ffff;
    end else if (ff_sum < -41'sh0_8000_0000) begin
      ff_next = 32'h8000_0000;
    end else begin
      ff_next = ff_sum[31:0];
    end
    if (cmd_sum > 17'sd32767) begin
      cmd_next = 16'h7fff;
    end else if (cmd_sum < -17'sd32768) begin
      cmd_next = 16'h8000;
    end else begin
      cmd_next = cmd_sum[15:0];
    end
  end

  // Commit pulses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_done      <= 1'b0;
      own_step_request <= 1'b0;
    end else begin
      commit_done      <= (commit_state == COMMIT_PAIR)
                        & (commit_slot == 3'd6)
                        & (commit_pair == 5'(ACTUATORS / 2 - 1));
      own_step_request <= (commit_state == COMMIT_FETCH) & (own_beat < 9'(FRAME_BEATS));
    end
  end

  logic commit_enable;
  logic commit_clk;

  assign commit_enable = apply | (commit_state != COMMIT_IDLE) | ~rst_n;

  ple_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_enable),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state     <= COMMIT_IDLE;
      commit_pair      <= '0;
      commit_slot      <= '0;
      commit_buffer    <= 1'b0;
      own_step         <= '0;
      own_step_address <= '0;
      stage_high       <= '0;
      stage_low        <= '0;
      commit_word      <= '0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (apply) begin
            commit_state  <= COMMIT_FETCH;
            commit_pair   <= '0;
            commit_buffer <= apply_buffer;
          end
        end

        COMMIT_FETCH: begin
          commit_slot <= '0;
          if (own_beat < 9'(FRAME_BEATS)) begin
            commit_state     <= COMMIT_WAIT;
            own_step_address <= {commit_buffer, own_beat[7:0]};
          end else begin
            commit_state <= COMMIT_PAIR;
            own_step     <= '0;
          end
        end

        COMMIT_WAIT: begin
          if (result_in_valid & result_in_step) begin
            commit_state <= COMMIT_PAIR;
            own_step     <= result_in_data;
          end
        end

        default: begin
          commit_slot <= commit_slot + 3'd1;
          if ((commit_slot == 3'd2) & (commit_pair[1:0] == 2'd0)) begin
            stage_high <= state_word;
          end
          if (commit_slot == 3'd3) begin
            stage_low <= state_word;
          end
          if ((commit_slot == 3'd4) | (commit_slot == 3'd5)) begin
            commit_word <= {ff_next, state_word[31:16], cmd_next};
          end
          if (commit_slot == 3'd6) begin
            commit_slot <= '0;
            commit_pair <= commit_pair + 5'd1;
            if (commit_pair == 5'(ACTUATORS / 2 - 1)) begin
              commit_state <= COMMIT_IDLE;
            end else if (commit_pair[0]) begin
              commit_state <= COMMIT_FETCH;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Result staging
  // ==========================================================================

  logic [5:0]  fifo_row  [2];
  logic [39:0] fifo_data [2];
  logic        fifo_head;
  logic        fifo_tail;
  logic        stage_phase;
  logic        stage_write;
  logic [5:0]  stage_row;
  logic [39:0] stage_data;
  logic        push;
  logic        pop;

  assign stage_row  = fifo_row[fifo_head];
  assign stage_data = fifo_data[fifo_head];
  assign push       = result_in_valid & ~result_in_step;
  assign pop        = stage_write & stage_phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head     <= 1'b0;
      fifo_count    <= '0;
      stage_phase   <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      result_credit <= pop;
      fifo_count    <= fifo_count + 2'(push) - 2'(pop);
      if (pop) begin
        fifo_head <= ~fifo_head;
      end
      if (stage_write) begin
        stage_phase <= ~stage_phase;
      end
    end
  end

  logic fifo_enable;
  logic fifo_clk;

  assign fifo_enable = push | ~rst_n;

  ple_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (fifo_enable),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_row[0]  <= '0;
      fifo_row[1]  <= '0;
      fifo_data[0] <= '0;
      fifo_data[1] <= '0;
      fifo_tail    <= 1'b0;
    end else begin
      if (push) begin
        fifo_row[fifo_tail]  <= result_in_row;
        fifo_data[fifo_tail] <= result_in_data[39:0];
        fifo_tail            <= ~fifo_tail;
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  logic ring_gains;
  logic ring_state;
  logic ring_from_state;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending    <= 1'b0;
      ring_stage      <= '0;
      ring_from_state <= 1'b0;
      memory_done     <= 1'b0;
    end else begin
      ring_pending <= (ring_pending & ~ring_gains & ~ring_state) | memory_request;
      ring_stage   <= {ring_stage[0], (ring_gains & ~memory_write) | ring_state};
      memory_done  <= (ring_gains & memory_write) | ring_stage[1];
      if (ring_gains | ring_state) begin
        ring_from_state <= ring_state;
      end
    end
  end

  logic ring_read_enable;
  logic ring_read_clk;

  assign ring_read_enable = ring_stage[1] | ~rst_n;

  ple_clock_gate u_ring_read_gate (
    .clk       (clk),
    .enable    (ring_read_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_read_clk)
  );

  always_ff @(posedge ring_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_rdata <= '0;
    end else if (ring_stage[1]) begin
      memory_rdata <= ring_from_state ? state_word : gains_word;
    end
  end

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  logic state_busy;

  assign state_busy  = clear_active | issue | law_write | (commit_state != COMMIT_IDLE);
  assign stage_write = ~state_busy & (fifo_count != 2'd0);
  assign ring_state  = ring_pending & memory_state & ~state_busy & ~stage_write;
  assign ring_gains  = ring_pending & ~memory_state & ~clear_active & ~issue;

  always_comb begin
    state_enable     = 1'b1;
    state_write      = 1'b0;
    state_address    = '0;
    state_write_data = '0;
    state_write_mask = '0;
    if (scan_en) begin
      state_enable = 1'b0;
    end else if (clear_active) begin
      state_write      = 1'b1;
      state_address    = clear_address;
      state_write_mask = {64{1'b1}};
    end else if (issue) begin
      state_address = issue_actuator;
    end else if (law_write) begin
      state_write      = 1'b1;
      state_address    = actuator_3;
      state_write_data = {32'd0, error_saturated, 16'd0};
      state_write_mask = {32'd0, 16'hffff, 16'd0};
    end else if (commit_read | commit_write) begin
      state_write      = commit_write;
      state_address    = commit_address;
      state_write_data = commit_word;
      state_write_mask = {64{1'b1}};
    end else if (stage_write & ~stage_phase) begin
      state_write      = 1'b1;
      state_address    = 6'(STAGE_LOW) + 6'(stage_row[5:1]);
      state_write_data = {stage_data[31:0], stage_data[31:0]};
      state_write_mask = stage_row[0] ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
    end else if (stage_write) begin
      state_write      = 1'b1;
      state_address    = 6'(STAGE_HIGH) + 6'(stage_row[5:3]);
      state_write_data = {8{stage_data[39:32]}};
      state_write_mask = 64'hff << (8 * stage_row[2:0]);
    end else if (ring_state) begin
      state_address = memory_address;
    end else begin
      state_enable = 1'b0;
    end
  end

  always_comb begin
    gains_enable  = 1'b1;
    gains_write   = 1'b0;
    gains_address = '0;
    if (scan_en) begin
      gains_enable = 1'b0;
    end else if (clear_active) begin
      gains_write   = 1'b1;
      gains_address = clear_address;
    end else if (issue) begin
      gains_address = issue_actuator;
    end else if (ring_gains) begin
      gains_write   = memory_write;
      gains_address = memory_address;
    end else begin
      gains_enable = 1'b0;
    end
  end

endmodule
