// ============================================================================
// ple_feedforward.sv    Feedforward engine with its coefficient banks
// ============================================================================

module ple_feedforward
  import ple_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear_active,
  input  logic [8:0]  clear_address,

  input  logic        product_start,
  input  logic        product_buffer,
  output logic        product_done,
  output logic        acc_overflow,

  output logic        engine_read,
  output logic [8:0]  engine_address,
  input  logic [63:0] step_read_data,
  input  logic        own_step_valid,

  output logic        result_valid,
  output logic        result_is_step,
  output logic [5:0]  result_row,
  output logic [63:0] result_data,
  input  logic        result_credit,

  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [3:0]  coef_bank,
  input  logic [8:0]  coef_address,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata
);

  localparam int RPL     = ACTUATORS / LANES;
  localparam int BPL     = BANKS / LANES;
  localparam int DRAIN   = 12;
  localparam int CREDITS = 2;

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  logic       running;
  logic [1:0] phase;
  logic       buffer;
  logic       slot;
  logic [7:0] slot_word;
  logic [3:0] slot_row;
  logic [1:0] slot_bank;
  logic [8:0] slot_address;
  logic       slot_first;
  logic       slot_last;
  logic       final_word;

  assign final_word = (slot_row == 4'(RPL - 1)) & (slot_word == 8'(ROW_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase   <= '0;
      slot    <= 1'b0;
    end else if (product_start) begin
      running <= 1'b1;
      phase   <= '0;
      slot    <= 1'b1;
    end else if (running) begin
      phase <= phase + 2'd1;
      slot  <= 1'b0;
      if (phase == 2'd3) begin
        if (final_word) begin
          running <= 1'b0;
        end else begin
          slot <= 1'b1;
        end
      end
    end
  end

  logic slot_sequence_enable;
  logic slot_sequence_clk;

  assign slot_sequence_enable = product_start | (running & (phase == 2'd3)) | ~rst_n;

  ple_clock_gate u_slot_sequence_gate (
    .clk       (clk),
    .enable    (slot_sequence_enable),
    .scan_en   (scan_en),
    .gated_clk (slot_sequence_clk)
  );

  always_ff @(posedge slot_sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer       <= 1'b0;
      slot_word    <= '0;
      slot_row     <= '0;
      slot_bank    <= '0;
      slot_address <= '0;
      slot_first   <= 1'b0;
      slot_last    <= 1'b0;
    end else if (product_start) begin
      buffer       <= product_buffer;
      slot_word    <= '0;
      slot_row     <= '0;
      slot_bank    <= '0;
      slot_address <= '0;
      slot_first   <= 1'b1;
      slot_last    <= 1'b0;
    end else if (running & (phase == 2'd3) & ~final_word) begin
      slot_first <= (slot_word == 8'(ROW_WORDS - 1));
      slot_last  <= (slot_word == 8'(ROW_WORDS - 2));
      if (slot_word == 8'(ROW_WORDS - 1)) begin
        slot_word <= '0;
        slot_row  <= slot_row + 4'd1;
      end else begin
        slot_word <= slot_word + 8'd1;
      end
      if (slot_bank == 2'(BPL - 1)) begin
        slot_bank    <= '0;
        slot_address <= slot_address + 9'd1;
      end else begin
        slot_bank <= slot_bank + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Step read
  // ==========================================================================

  // With registered banks the coefficient arrives a cycle later, so the step
  // read is issued a cycle later to match
  generate
    if (BPL > 2) begin : g_step_delay
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          engine_read    <= 1'b0;
          engine_address <= '0;
        end else begin
          engine_read    <= slot;
          engine_address <= {buffer, slot_word};
        end
      end
    end else begin : g_step_direct
      assign engine_read    = slot;
      assign engine_address = {buffer, slot_word};
    end
  endgenerate

  // ==========================================================================
  // Lanes and banks
  // ==========================================================================

  logic              engine_busy;
  logic [BPL-1:0]    bank_enable     [LANES];
  logic              bank_write      [LANES];
  logic [8:0]        bank_address    [LANES];
  logic [63:0]       bank_write_data [LANES];
  logic [64*BPL-1:0] bank_read_data  [LANES];
  logic [LANES-1:0]  lane_ring_done;
  logic [63:0]       lane_ring_data  [LANES];
  logic [LANES-1:0]  lane_pending;
  logic [39:0]       lane_result     [LANES];
  logic [3:0]        lane_row        [LANES];
  logic [LANES-1:0]  lane_taken;
  logic [LANES-1:0]  lane_overflow;

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      ple_mac_lane #(
        .LANES (LANES),
        .LANE  (l)
      ) u_lane (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .engine_enable   (engine_busy),
        .slot            (slot),
        .slot_bank       (slot_bank),
        .slot_address    (slot_address),
        .slot_first      (slot_first),
        .slot_last       (slot_last),
        .slot_row        (slot_row),
        .step_data       (step_read_data),
        .clear_active    (clear_active),
        .clear_address   (clear_address),
        .bank_enable     (bank_enable[l]),
        .bank_write      (bank_write[l]),
        .bank_address    (bank_address[l]),
        .bank_write_data (bank_write_data[l]),
        .bank_read_data  (bank_read_data[l]),
        .ring_request    (coef_request),
        .ring_bank       (coef_bank),
        .ring_write      (coef_write),
        .ring_address    (coef_address),
        .ring_write_data (coef_wdata),
        .ring_done       (lane_ring_done[l]),
        .ring_read_data  (lane_ring_data[l]),
        .result_pending  (lane_pending[l]),
        .result          (lane_result[l]),
        .result_row      (lane_row[l]),
        .result_taken    (lane_taken[l]),
        .overflow        (lane_overflow[l])
      );
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      ple_bank_sram u_bank (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[b / BPL][b % BPL]),
        .write      (bank_write[b / BPL]),
        .address    (bank_address[b / BPL]),
        .write_data (bank_write_data[b / BPL]),
        .read_data  (bank_read_data[b / BPL][64*(b % BPL) +: 64])
      );
    end
  endgenerate

  // ==========================================================================
  // Result bus
  // ==========================================================================

  logic [1:0]  credits;
  logic        credit_return;
  logic        send;
  logic [3:0]  send_lane;
  logic [39:0] send_result;
  logic [3:0]  send_row;

  always_comb begin
    send_lane   = '0;
    send_result = '0;
    send_row    = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_pending[l]) begin
        send_lane   = 4'(l);
        send_result = lane_result[l];
        send_row    = lane_row[l];
      end
    end
  end

  assign send = (lane_pending != '0) & (credits != 2'd0) & ~own_step_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_taken[l] = send & (send_lane == 4'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      credit_return <= 1'b0;
      credits       <= 2'(CREDITS);
    end else begin
      credit_return <= result_credit;
      credits       <= credits - 2'(send) + 2'(credit_return);
      result_valid  <= own_step_valid | send;
    end
  end

  logic result_bus_enable;
  logic result_bus_clk;

  assign result_bus_enable = own_step_valid | send | ~rst_n;

  ple_clock_gate u_result_bus_gate (
    .clk       (clk),
    .enable    (result_bus_enable),
    .scan_en   (scan_en),
    .gated_clk (result_bus_clk)
  );

  always_ff @(posedge result_bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_is_step <= 1'b0;
      result_row     <= '0;
      result_data    <= '0;
    end else if (own_step_valid) begin
      result_is_step <= 1'b1;
      result_data    <= step_read_data;
    end else if (send) begin
      result_is_step <= 1'b0;
      result_row     <= 6'(send_lane) * 6'(RPL) + 6'(send_row);
      result_data    <= {24'd0, send_result};
    end
  end

  // ==========================================================================
  // Product end
  // ==========================================================================

  logic [3:0] drain;
  logic       settled;

  assign settled = ~running
                 & (drain == 4'd0)
                 & (lane_pending == '0)
                 & (credits == 2'(CREDITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy  <= 1'b0;
      drain        <= '0;
      product_done <= 1'b0;
      acc_overflow <= 1'b0;
    end else begin
      product_done <= 1'b0;
      acc_overflow <= |lane_overflow;
      if (running & (phase == 2'd3) & final_word) begin
        drain <= 4'(DRAIN);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      if (product_start) begin
        engine_busy <= 1'b1;
      end else if (engine_busy & settled) begin
        engine_busy  <= 1'b0;
        product_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ring return
  // ==========================================================================

  logic [63:0] ring_data;

  always_comb begin
    ring_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_ring_done[l]) begin
        ring_data = ring_data | lane_ring_data[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_done <= 1'b0;
    end else begin
      coef_done <= |lane_ring_done;
    end
  end

  logic ring_return_enable;
  logic ring_return_clk;

  assign ring_return_enable = (|lane_ring_done) | ~rst_n;

  ple_clock_gate u_ring_return_gate (
    .clk       (clk),
    .enable    (ring_return_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_return_clk)
  );

  always_ff @(posedge ring_return_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else if (|lane_ring_done) begin
      coef_rdata <= ring_data;
    end
  end

endmodule
