// ============================================================================
// ple_command_receiver.sv    Command stream into the step buffers
// ============================================================================

module ple_command_receiver
  import ple_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,

  input  logic        core_ready,
  input  logic        frame_enable,
  input  logic        clear_active,
  input  logic [8:0]  clear_address,

  input  logic        product_start,
  input  logic        product_buffer,
  input  logic        apply,
  input  logic        apply_buffer,
  input  logic        buffer_release,
  output logic        frame_waiting,
  output logic        frame_waiting_buffer,
  output logic        frame_error,

  input  logic        engine_read,
  input  logic [8:0]  engine_address,
  input  logic        own_step_request,
  input  logic [8:0]  own_step_address,
  input  logic        ring_request,
  input  logic [8:0]  ring_address,
  output logic        ring_done,
  output logic        own_step_valid,
  output logic [63:0] step_read_data
);

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_PRODUCT,
    BUFFER_APPLIED
  } buffer_state_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_ENGINE,
    READ_OWN,
    READ_RING
  } read_tag_t;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [63:0] beat_data_held;
  logic        beat_enable;
  logic        beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= cmd_valid & cmd_ready;
      beat_last  <= cmd_last;
    end
  end

  assign beat_enable = (cmd_valid & cmd_ready) | ~rst_n;

  ple_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (cmd_valid & cmd_ready) begin
      beat_data <= cmd_data;
    end
  end

  // The beat data drives the step buffers' data pins, so it is held at 0 in
  // scan shift to keep those pins still.
  assign beat_data_held = scan_en ? 64'd0 : beat_data;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic          gated_clk;
  logic          gate_enable;
  buffer_state_t state [2];
  logic          filling;
  logic          fill_buffer;
  logic [7:0]    beat_count;
  logic          last_filled;
  logic          full_first;
  logic          own_pending;
  logic [8:0]    own_address;
  logic          ring_pending;
  read_tag_t     read_tag;

  // The gate is open in reset, so that every register behind it takes its
  // reset value at a clock edge even where the reset was low from the start.
  assign gate_enable = beat_valid
                     | product_start
                     | apply
                     | buffer_release
                     | engine_read
                     | own_step_request
                     | own_pending
                     | ring_request
                     | ring_pending
                     | (read_tag != READ_NONE)
                     | own_step_valid
                     | ring_done
                     | frame_error
                     | ~rst_n;

  ple_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Group gates for registers that load on few of the unit gate's cycles.
  // Each enable is part of gate_enable, so no register changes where it did not.
  logic fill_enable;
  logic fill_clk;
  logic own_address_enable;
  logic own_address_clk;
  logic read_data_enable;
  logic read_data_clk;

  assign fill_enable = beat_valid
                     | product_start
                     | apply
                     | buffer_release
                     | ~rst_n;

  ple_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_enable),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  assign own_address_enable = own_step_request | ~rst_n;

  ple_clock_gate u_own_address_gate (
    .clk       (clk),
    .enable    (own_address_enable),
    .scan_en   (scan_en),
    .gated_clk (own_address_clk)
  );

  assign read_data_enable = (read_tag != READ_NONE) | ~rst_n;

  ple_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  // ==========================================================================
  // Frame filling
  // ==========================================================================

  logic       free [2];
  logic       full [2];
  logic       other_buffer;
  logic       chosen_buffer;
  logic       current_buffer;
  logic [7:0] current_count;
  logic       beat_write;
  logic       frame_good;
  logic       frame_bad;

  assign free[0] = (state[0] == BUFFER_FREE);
  assign free[1] = (state[1] == BUFFER_FREE);

  // Buffers alternate, and the first frame after reset goes to A
  assign other_buffer   = ~last_filled;
  assign chosen_buffer  = free[other_buffer] ? other_buffer : last_filled;
  assign current_buffer = filling ? fill_buffer : chosen_buffer;
  assign current_count  = filling ? beat_count : 8'd0;
  assign beat_write     = beat_valid & (current_count < 8'(FRAME_BEATS));
  assign frame_good     = beat_valid & beat_last & (current_count == 8'(FRAME_BEATS - 1));
  assign frame_bad      = beat_valid & beat_last & (current_count != 8'(FRAME_BEATS - 1));

  buffer_state_t state_next [2];
  logic          filling_next;
  logic [7:0]    count_next;

  always_comb begin
    state_next[0] = state[0];
    state_next[1] = state[1];
    filling_next  = filling;
    count_next    = beat_count;

    if (beat_valid) begin
      filling_next = ~beat_last;
      count_next   = (current_count == 8'(FRAME_BEATS)) ? current_count : current_count + 8'd1;
      if (frame_good) begin
        state_next[current_buffer] = BUFFER_FULL;
      end else if (frame_bad) begin
        state_next[current_buffer] = BUFFER_FREE;
      end else begin
        state_next[current_buffer] = BUFFER_FILLING;
      end
    end

    if (product_start) begin
      state_next[product_buffer] = BUFFER_PRODUCT;
    end

    if (apply) begin
      state_next[apply_buffer] = BUFFER_APPLIED;
    end

    if (buffer_release) begin
      for (int b = 0; b < 2; b++) begin
        if (state[b] == BUFFER_APPLIED) begin
          state_next[b] = BUFFER_FREE;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= frame_bad;
    end
  end

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]    <= BUFFER_FREE;
      state[1]    <= BUFFER_FREE;
      filling     <= 1'b0;
      fill_buffer <= 1'b0;
      beat_count  <= '0;
      last_filled <= 1'b1;
      full_first  <= 1'b0;
    end else begin
      state[0]    <= state_next[0];
      state[1]    <= state_next[1];
      filling     <= filling_next;
      beat_count  <= count_next;
      if (beat_valid & ~filling) begin
        fill_buffer <= chosen_buffer;
        last_filled <= chosen_buffer;
      end
      // The other buffer, when full, holds the older frame
      if (frame_good) begin
        full_first <= (current_buffer ? full[0] : full[1]) ? ~current_buffer : current_buffer;
      end
    end
  end

  // ==========================================================================
  // Frame waiting
  // ==========================================================================

  assign full[0] = (state[0] == BUFFER_FULL);
  assign full[1] = (state[1] == BUFFER_FULL);

  assign frame_waiting        = full[0] | full[1];
  assign frame_waiting_buffer = (full[0] & full[1]) ? full_first : full[1];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The ready register cannot see the beat on the pins, so it assumes that
  // a beat is taken at every edge where it is high. Near a full buffer this
  // gives a bubble every other cycle, never an overrun.
  logic       assumed_filling;
  logic [7:0] assumed_count;
  logic [1:0] assumed_free;
  logic [1:0] free_next;
  logic       ready_next;

  assign free_next = 2'(state_next[0] == BUFFER_FREE) + 2'(state_next[1] == BUFFER_FREE);

  always_comb begin
    assumed_filling = filling_next;
    assumed_count   = count_next;
    assumed_free    = free_next;
    if (cmd_ready) begin
      if (filling_next) begin
        assumed_count = (count_next == 8'(FRAME_BEATS)) ? count_next : count_next + 8'd1;
      end else if (free_next != 2'd0) begin
        assumed_filling = 1'b1;
        assumed_count   = 8'd1;
        assumed_free    = free_next - 2'd1;
      end
    end
  end

  assign ready_next = core_ready
                    & frame_enable
                    & ((assumed_filling & (assumed_count < 8'(FRAME_BEATS))) | (assumed_free != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Port B arbitration
  // ==========================================================================

  logic       grant_own;
  logic       grant_ring;
  logic       read_enable;
  logic [8:0] read_address;

  assign grant_own   = ~engine_read & own_pending;
  assign grant_ring  = ~engine_read & ~own_pending & ring_pending;
  assign read_enable = engine_read | grant_own | grant_ring;

  // Port select, held at 0 in scan shift
  always_comb begin
    if (scan_en) begin
      read_address = '0;
    end else if (engine_read) begin
      read_address = engine_address;
    end else if (own_pending) begin
      read_address = own_address;
    end else begin
      read_address = ring_address;
    end
  end

  always_ff @(posedge own_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_address <= '0;
    end else if (own_step_request) begin
      own_address <= own_step_address;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_pending  <= 1'b0;
      ring_pending <= 1'b0;
      read_tag     <= READ_NONE;
    end else begin
      own_pending  <= (own_pending & ~grant_own) | own_step_request;
      ring_pending <= (ring_pending & ~grant_ring) | ring_request;
      if (engine_read) begin
        read_tag <= READ_ENGINE;
      end else if (grant_own) begin
        read_tag <= READ_OWN;
      end else if (grant_ring) begin
        read_tag <= READ_RING;
      end else begin
        read_tag <= READ_NONE;
      end
    end
  end

  // ==========================================================================
  // Step buffers
  // ==========================================================================

  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [31:0] read_low;
  logic [31:0] read_high;

  assign write_enable = clear_active | beat_write;
  assign write_data   = clear_active ? 64'd0 : beat_data_held;

  // Port select, held at 0 in scan shift
  always_comb begin
    if (scan_en) begin
      write_address = '0;
    end else if (clear_active) begin
      write_address = clear_address;
    end else begin
      write_address = {current_buffer, current_count};
    end
  end

  ple_step_sram u_step_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_low)
  );

  ple_step_sram u_step_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_high)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_read_data <= '0;
    end else if (read_tag != READ_NONE) begin
      step_read_data <= {read_high, read_low};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_step_valid <= 1'b0;
      ring_done      <= 1'b0;
    end else begin
      own_step_valid <= (read_tag == READ_OWN);
      ring_done      <= (read_tag == READ_RING);
    end
  end

endmodule
