// ============================================================================
// ple_sequencer.sv    Loop tick, memory clear, product control, registers
// ============================================================================

module ple_sequencer
  import ple_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        core_ready,
  output logic        clear_active,
  output logic [8:0]  clear_address,
  output logic        tick,

  output logic        loop_enable,
  output logic        frame_enable,
  output logic [7:0]  base_beat,
  output logic [4:0]  gain_shift,
  output logic [4:0]  ff_shift,

  input  logic        frame_waiting,
  input  logic        frame_waiting_buffer,
  input  logic        frame_error,
  output logic        product_start,
  output logic        product_buffer,
  output logic        apply,
  output logic        apply_buffer,
  output logic        buffer_release,

  input  logic        product_done,
  input  logic        acc_overflow,
  input  logic        commit_done,
  input  logic        window_miss,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [2:0]  acc_space,
  input  logic [15:0] acc_addr,
  input  logic [12:0] register_wdata,
  output logic        acc_done,
  output logic        acc_refused,
  output logic [63:0] acc_rdata,

  output logic        coef_request,
  output logic        coef_write,
  output logic [3:0]  coef_bank,
  output logic [8:0]  coef_address,
  input  logic        coef_done,
  input  logic [63:0] coef_rdata,

  output logic        memory_request,
  output logic        memory_state,
  output logic        memory_write,
  output logic [5:0]  memory_address,
  input  logic        memory_done,
  input  logic [63:0] memory_rdata,

  output logic        step_request,
  output logic [8:0]  step_address,
  input  logic        step_done,
  input  logic [63:0] step_rdata
);

  localparam int RPL            = ACTUATORS / LANES;
  localparam int BPL            = BANKS / LANES;
  localparam int BANK_ROW_WORDS = ROW_WORDS / BPL;
  localparam int PT             = (MACS / LANES + FILL_DRAIN + TICK_CYCLES - 1) / TICK_CYCLES;

  logic schedule_clk;
  logic access_clk;

  // ==========================================================================
  // Memory clear
  // ==========================================================================

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
      core_ready    <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'(CLEAR_CYCLES - 1)) begin
        clear_active <= 1'b0;
        core_ready   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Tick counter
  // ==========================================================================

  logic [11:0] tick_count;
  logic [11:0] since_tick;
  logic        count_zero;
  logic        tick_now;
  logic        start_now;
  logic        align_load;
  logic [12:0] align_sum;
  logic [11:0] align_value;

  // Every count 0 after the clear's first cycle, with or without a tick
  assign count_zero = core_ready
                    & (tick_count == 12'd0)
                    & (since_tick != 12'd0);
  assign tick_now   = count_zero & (since_tick == 12'(TICK_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      since_tick <= '0;
      tick       <= 1'b0;
    end else begin
      tick <= tick_now;

      if (!core_ready) begin
        tick_count <= '0;
      end else if (align_load) begin
        tick_count <= align_value;
      end else if (tick_count == 12'(TICK_CYCLES - 1)) begin
        tick_count <= '0;
      end else begin
        tick_count <= tick_count + 12'd1;
      end

      // A product that starts at a count 0 without a tick restarts the count
      // too, so that it ends before the PT-th tick after its start even when
      // another alignment follows.
      if (tick_now | start_now) begin
        since_tick <= 12'd1;
      end else if (core_ready & (since_tick != 12'(TICK_CYCLES))) begin
        since_tick <= since_tick + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Product start and apply
  // ==========================================================================

  logic       index_restart;
  logic       align_late;
  logic [1:0] restart_phase;
  logic [1:0] tick_phase;
  logic [1:0] phase_now;
  logic       waiting;
  logic       waiting_buffer;
  logic       product_running;
  logic       product_finished;
  logic       running_buffer;
  logic       finished_buffer;
  logic [1:0] ticks_running;
  logic       product_overrun;
  logic       apply_now;

  // The index counts count 0s, so nodes that differ only in whether a count 0
  // ticks keep the same eligible counts. A node that loaded its count after
  // the common count 0 starts at index 1.
  assign restart_phase = (align_late & (PT > 1)) ? 2'd1 : 2'd0;
  assign phase_now     = index_restart ? restart_phase
                       : (tick_phase == 2'(PT - 1)) ? 2'd0
                       : tick_phase + 2'd1;

  // A count 0 without a tick has no commit, so results still to apply hold
  // off the next product there.
  assign start_now = count_zero
                   & ~product_running
                   & (tick_now | ~product_finished)
                   & waiting
                   & (phase_now == 2'd0);
  assign apply_now = tick_now & product_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      waiting_buffer <= 1'b0;
    end else begin
      waiting        <= frame_waiting & ~product_start;
      waiting_buffer <= frame_waiting_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_overrun <= 1'b0;
      product_start   <= 1'b0;
      apply           <= 1'b0;
      buffer_release  <= 1'b0;
    end else begin
      product_start   <= start_now;
      apply           <= apply_now;
      buffer_release  <= commit_done;
      product_overrun <= tick_now & product_running & (ticks_running == 2'(PT - 1));
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_restart    <= 1'b1;
      align_late       <= 1'b0;
      tick_phase       <= '0;
      product_running  <= 1'b0;
      product_finished <= 1'b0;
      running_buffer   <= 1'b0;
      finished_buffer  <= 1'b0;
      ticks_running    <= '0;
      product_buffer   <= 1'b0;
      apply_buffer     <= 1'b0;
    end else begin
      if (align_load) begin
        index_restart <= 1'b1;
        align_late    <= (align_sum > 13'(TICK_CYCLES));
      end else if (count_zero) begin
        index_restart <= 1'b0;
      end

      if (count_zero) begin
        tick_phase <= phase_now;
      end

      if (product_done) begin
        product_running  <= 1'b0;
        product_finished <= 1'b1;
        finished_buffer  <= running_buffer;
      end else if (start_now) begin
        product_running <= 1'b1;
        running_buffer  <= waiting_buffer;
        product_buffer  <= waiting_buffer;
        ticks_running   <= '0;
      end else if (tick_now & product_running & (ticks_running != 2'd3)) begin
        ticks_running <= ticks_running + 2'd1;
      end

      if (apply_now) begin
        product_finished <= 1'b0;
        apply_buffer     <= finished_buffer;
      end
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [11:0] hop_offset;
  logic [11:0] hop_reduced;
  logic [11:0] align_written;
  logic [11:0] align_reduced;
  logic [3:0]  status;
  logic [3:0]  status_events;
  logic [15:0] frame_count;
  logic [63:0] register_read_data;

  typedef enum logic [2:0] {
    TARGET_REFUSE,
    TARGET_REGISTER,
    TARGET_COEF,
    TARGET_MEMORY,
    TARGET_STEP
  } target_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT
  } access_state_t;

  target_t    target;
  target_t    decoded_target;
  logic [2:0] register_number;
  logic [5:0] row;
  logic [7:0] word;
  logic [3:0] row_lane;
  logic [3:0] row_in_lane;
  logic [7:0] word_in_bank;
  logic [1:0] word_bank;

  assign register_number = acc_addr[2:0];
  assign row             = acc_addr[13:8];
  assign word            = acc_addr[7:0];

  always_comb begin
    decoded_target = TARGET_REFUSE;
    if (core_ready) begin
      case (acc_space)
        SPACE_CORE: begin
          if ((acc_addr[15:3] == '0) & (register_number <= REG_FRAME_COUNT)
              & ~(acc_write & (register_number == REG_FRAME_COUNT))) begin
            decoded_target = TARGET_REGISTER;
          end
        end
        SPACE_COEF: begin
          if ((acc_addr[15:14] == 2'd0) & (row < 6'(ACTUATORS)) & (word < 8'(ROW_WORDS))) begin
            decoded_target = TARGET_COEF;
          end
        end
        SPACE_GAINS: begin
          if (acc_addr[15:6] == '0) begin
            decoded_target = TARGET_MEMORY;
          end
        end
        SPACE_STATE: begin
          if ((acc_addr[15:6] == '0) & ~acc_write) begin
            decoded_target = TARGET_MEMORY;
          end
        end
        SPACE_STEP: begin
          if ((acc_addr[15:9] == '0) & ~acc_write) begin
            decoded_target = TARGET_STEP;
          end
        end
        default: begin
          decoded_target = TARGET_REFUSE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Access control
  // ==========================================================================

  access_state_t access_state;
  logic          register_write;

  assign register_write = (access_state == ACCESS_ISSUE) & (target == TARGET_REGISTER) & acc_write;

  // Access pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done       <= 1'b0;
      coef_request   <= 1'b0;
      memory_request <= 1'b0;
      step_request   <= 1'b0;
    end else begin
      acc_done       <= 1'b0;
      coef_request   <= 1'b0;
      memory_request <= 1'b0;
      step_request   <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
        end

        ACCESS_ISSUE: begin
          case (target)
            TARGET_REFUSE: begin
              acc_done <= 1'b1;
            end
            TARGET_REGISTER: begin
              acc_done <= 1'b1;
            end
            TARGET_COEF: begin
              coef_request <= 1'b1;
            end
            TARGET_MEMORY: begin
              memory_request <= 1'b1;
            end
            default: begin
              step_request <= 1'b1;
            end
          endcase
        end

        default: begin
          if (coef_done | memory_done | step_done) begin
            acc_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Access state, address and answer
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state   <= ACCESS_IDLE;
      target         <= TARGET_REFUSE;
      row_lane       <= '0;
      row_in_lane    <= '0;
      word_in_bank   <= '0;
      word_bank      <= '0;
      acc_refused    <= 1'b0;
      acc_rdata      <= '0;
      coef_write     <= 1'b0;
      coef_bank      <= '0;
      coef_address   <= '0;
      memory_state   <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= '0;
      step_address   <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (acc_valid) begin
            access_state <= ACCESS_ISSUE;
            target       <= decoded_target;
            row_lane     <= 4'(row / 6'(RPL));
            row_in_lane  <= 4'(row % 6'(RPL));
            word_in_bank <= word / 8'(BPL);
            word_bank    <= 2'(word % 8'(BPL));
          end
        end

        ACCESS_ISSUE: begin
          access_state <= ACCESS_WAIT;
          case (target)
            TARGET_REFUSE: begin
              access_state <= ACCESS_IDLE;
              acc_refused  <= 1'b1;
              acc_rdata    <= '0;
            end
            TARGET_REGISTER: begin
              access_state <= ACCESS_IDLE;
              acc_refused  <= 1'b0;
              acc_rdata    <= register_read_data;
            end
            TARGET_COEF: begin
              coef_write   <= acc_write;
              coef_bank    <= 4'(row_lane * 4'(BPL)) + 4'(word_bank);
              coef_address <= 9'(row_in_lane * 9'(BANK_ROW_WORDS)) + 9'(word_in_bank);
            end
            TARGET_MEMORY: begin
              memory_state   <= (acc_space == SPACE_STATE);
              memory_write   <= acc_write;
              memory_address <= acc_addr[5:0];
            end
            default: begin
              step_address <= acc_addr[8:0];
            end
          endcase
        end

        default: begin
          if (coef_done | memory_done | step_done) begin
            access_state <= ACCESS_IDLE;
            acc_refused  <= 1'b0;
            if (coef_done) begin
              acc_rdata <= coef_rdata;
            end else if (memory_done) begin
              acc_rdata <= memory_rdata;
            end else begin
              acc_rdata <= step_rdata;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Core registers
  // ==========================================================================

  assign status_events = {acc_overflow, product_overrun, window_miss, frame_error};
  assign align_sum     = 13'(align_reduced) + 13'(hop_reduced);
  assign align_value   = (align_sum >= 13'(TICK_CYCLES)) ? 12'(align_sum - 13'(TICK_CYCLES)) : align_sum[11:0];

  // Alignment pulses and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_load    <= 1'b0;
      status        <= '0;
    end else begin
      align_load    <= register_write & (register_number == REG_ALIGN);
      if (register_write & (register_number == REG_STATUS)) begin
        status <= (status & ~register_wdata[3:0]) | status_events;
      end else begin
        status <= status | status_events;
      end
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (commit_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable   <= 1'b0;
      frame_enable  <= 1'b0;
      base_beat     <= '0;
      gain_shift    <= '0;
      ff_shift      <= '0;
      hop_offset    <= '0;
      hop_reduced   <= '0;
      align_written <= '0;
      align_reduced <= '0;
    end else if (register_write) begin
      case (register_number)
        REG_CONTROL: begin
          loop_enable  <= register_wdata[0];
          frame_enable <= register_wdata[1];
        end
        REG_BASE: begin
          base_beat <= register_wdata[9:2];
        end
        REG_SHIFTS: begin
          gain_shift <= register_wdata[4:0];
          ff_shift   <= register_wdata[12:8];
        end
        REG_HOP: begin
          hop_offset  <= register_wdata[11:0];
          hop_reduced <= (register_wdata[11:0] >= 12'(TICK_CYCLES)) ? register_wdata[11:0] - 12'(TICK_CYCLES) : register_wdata[11:0];
        end
        REG_ALIGN: begin
          align_written <= register_wdata[11:0];
          align_reduced <= (register_wdata[11:0] >= 12'(TICK_CYCLES)) ? register_wdata[11:0] - 12'(TICK_CYCLES) : register_wdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    register_read_data = '0;
    case (register_number)
      REG_CONTROL:     register_read_data[1:0]   = {frame_enable, loop_enable};
      REG_BASE:        register_read_data[9:0]   = {base_beat, 2'b00};
      REG_SHIFTS:      register_read_data[12:0]  = {ff_shift, 3'b000, gain_shift};
      REG_HOP:         register_read_data[11:0]  = hop_offset;
      REG_ALIGN:       register_read_data[11:0]  = align_written;
      REG_STATUS:      register_read_data[3:0]   = status;
      REG_FRAME_COUNT: register_read_data[15:0]  = frame_count;
      default:         register_read_data        = '0;
    endcase
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic schedule_enable;
  logic access_enable;

  // Clear, product schedule and frame count
  assign schedule_enable = clear_active
                         | count_zero
                         | align_load
                         | product_done
                         | commit_done
                         | ~rst_n;

  ple_clock_gate u_schedule_gate (
    .clk       (clk),
    .enable    (schedule_enable),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  // Ring access and core register writes
  assign access_enable = acc_valid
                       | (access_state != ACCESS_IDLE)
                       | ~rst_n;

  ple_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

endmodule
