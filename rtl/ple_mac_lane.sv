// ============================================================================
// ple_mac_lane.sv    Multiply-accumulate lane of the feedforward engine
// ============================================================================

module ple_mac_lane
  import ple_pkg::*;
#(
  parameter int LANES = 6,
  parameter int LANE  = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         engine_enable,

  input  logic                         slot,
  input  logic [1:0]                   slot_bank,
  input  logic [8:0]                   slot_address,
  input  logic                         slot_first,
  input  logic                         slot_last,
  input  logic [3:0]                   slot_row,
  input  logic [63:0]                  step_data,

  input  logic                         clear_active,
  input  logic [8:0]                   clear_address,
  output logic [BANKS/LANES-1:0]       bank_enable,
  output logic                         bank_write,
  output logic [8:0]                   bank_address,
  output logic [63:0]                  bank_write_data,
  input  logic [64*(BANKS/LANES)-1:0]  bank_read_data,

  input  logic                         ring_request,
  input  logic [3:0]                   ring_bank,
  input  logic                         ring_write,
  input  logic [8:0]                   ring_address,
  input  logic [63:0]                  ring_write_data,
  output logic                         ring_done,
  output logic [63:0]                  ring_read_data,

  output logic                         result_pending,
  output logic [39:0]                  result,
  output logic [3:0]                   result_row,
  input  logic                         result_taken,
  output logic                         overflow
);

  localparam int         BPL             = BANKS / LANES;
  localparam bit         BANK_REGISTERED = (BPL > 2);
  localparam logic [3:0] FIRST_BANK      = 4'(LANE * BPL);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       gated_clk;
  logic       gate_enable;
  logic [3:0] ring_offset;
  logic       ring_mine;
  logic       ring_pending;
  logic [1:0] ring_read_stage;

  assign ring_offset = ring_bank - FIRST_BANK;
  assign ring_mine   = ring_request & (ring_offset < 4'(BPL));

  // The gate is open in reset, so that every register behind it takes its
  // reset value at a clock edge even where the reset was low from the start.
  assign gate_enable = engine_enable
                     | ring_mine
                     | ring_pending
                     | (ring_read_stage != 2'd0)
                     | ring_done
                     | ~rst_n;

  ple_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Broadcast copy
  // ==========================================================================

  logic       slot_1;
  logic [1:0] bank_1;
  logic [8:0] address_1;
  logic       first_1;
  logic       last_1;
  logic [3:0] row_1;
  logic       slot_2;
  logic [1:0] bank_2;
  logic       first_2;
  logic       last_2;
  logic [3:0] row_2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_1    <= 1'b0;
      bank_1    <= '0;
      address_1 <= '0;
      first_1   <= 1'b0;
      last_1    <= 1'b0;
      row_1     <= '0;
      slot_2    <= 1'b0;
      bank_2    <= '0;
      first_2   <= 1'b0;
      last_2    <= 1'b0;
      row_2     <= '0;
    end else begin
      slot_1    <= slot;
      bank_1    <= slot_bank;
      address_1 <= slot_address;
      first_1   <= slot_first;
      last_1    <= slot_last;
      row_1     <= slot_row;
      slot_2    <= slot_1;
      bank_2    <= bank_1;
      first_2   <= first_1;
      last_2    <= last_1;
      row_2     <= row_1;
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  logic [1:0] ring_local;
  logic       ring_go;

  assign ring_local = ring_offset[1:0];
  assign ring_go    = ring_pending & ~slot_1 & ~clear_active;

  always_comb begin
    for (int b = 0; b < BPL; b++) begin
      bank_enable[b] = clear_active
                     | (slot_1 & (bank_1 == 2'(b)))
                     | (ring_go & (ring_local == 2'(b)));
    end
  end

  assign bank_write      = clear_active | (ring_go & ring_write);
  assign bank_write_data = clear_active ? 64'd0 : ring_write_data;

  // The address is held at 0 in shift, so the banks' address pins stay still
  always_comb begin
    if (scan_en) begin
      bank_address = '0;
    end else if (clear_active) begin
      bank_address = clear_address;
    end else if (slot_1) begin
      bank_address = address_1;
    end else begin
      bank_address = ring_address;
    end
  end

  // ==========================================================================
  // Coefficient and step words
  // ==========================================================================

  logic        load;
  logic        load_first;
  logic        load_last;
  logic [3:0]  load_row;
  logic [63:0] coef_word;
  logic [63:0] step_word;
  logic [63:0] coef_next;
  logic [63:0] ring_next;
  logic [1:0]  ring_select;

  generate
    if (BANK_REGISTERED) begin : g_bank_register
      logic [BPL-1:0] bank_read;
      logic [63:0]    bank_data [BPL];
      logic           slot_3;
      logic [1:0]     bank_3;
      logic           first_3;
      logic           last_3;
      logic [3:0]     row_3;

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_read <= '0;
          slot_3    <= 1'b0;
          bank_3    <= '0;
          first_3   <= 1'b0;
          last_3    <= 1'b0;
          row_3     <= '0;
        end else begin
          bank_read <= bank_enable & {BPL{~bank_write}};
          slot_3    <= slot_2;
          bank_3    <= bank_2;
          first_3   <= first_2;
          last_3    <= last_2;
          row_3     <= row_2;
        end
      end

      for (genvar b = 0; b < BPL; b++) begin : g_data
        logic bank_data_enable;
        logic bank_data_clk;

        assign bank_data_enable = (bank_read[b] & gate_enable) | ~rst_n;

        ple_clock_gate u_bank_data_gate (
          .clk       (clk),
          .enable    (bank_data_enable),
          .scan_en   (scan_en),
          .gated_clk (bank_data_clk)
        );

        always_ff @(posedge bank_data_clk or negedge rst_n) begin
          if (!rst_n) begin
            bank_data[b] <= '0;
          end else if (bank_read[b]) begin
            bank_data[b] <= bank_read_data[64*b +: 64];
          end
        end
      end

      assign load       = slot_3;
      assign load_first = first_3;
      assign load_last  = last_3;
      assign load_row   = row_3;

      always_comb begin
        coef_next = '0;
        ring_next = '0;
        for (int b = 0; b < BPL; b++) begin
          if (bank_3 == 2'(b)) begin
            coef_next = bank_data[b];
          end
          if (ring_select == 2'(b)) begin
            ring_next = bank_data[b];
          end
        end
      end
    end else begin : g_bank_direct
      assign load       = slot_2;
      assign load_first = first_2;
      assign load_last  = last_2;
      assign load_row   = row_2;

      always_comb begin
        coef_next = '0;
        ring_next = '0;
        for (int b = 0; b < BPL; b++) begin
          if (bank_2 == 2'(b)) begin
            coef_next = bank_read_data[64*b +: 64];
          end
          if (ring_select == 2'(b)) begin
            ring_next = bank_read_data[64*b +: 64];
          end
        end
      end
    end
  endgenerate

  logic       word_valid;
  logic [1:0] word_phase;
  logic       word_first;
  logic       word_last;
  logic [3:0] word_row;
  logic       word_enable;
  logic       word_clk;

  // Group enables take gate_enable as a term, so each register loads in
  // exactly the cycles it did behind the lane gate alone
  assign word_enable = (load & gate_enable) | ~rst_n;

  ple_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_word  <= '0;
      step_word  <= '0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
      word_row   <= '0;
    end else if (load) begin
      coef_word  <= coef_next;
      step_word  <= step_data;
      word_first <= load_first;
      word_last  <= load_last;
      word_row   <= load_row;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_phase <= '0;
    end else if (load) begin
      word_valid <= 1'b1;
      word_phase <= '0;
    end else if (word_valid) begin
      word_phase <= word_phase + 2'd1;
      if (word_phase == 2'd3) begin
        word_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Multiply
  // ==========================================================================

  logic signed [15:0] coef;
  logic signed [15:0] step;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [3:0]         operand_row;
  logic signed [23:0] partial_high;
  logic signed [24:0] partial_low;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic [3:0]         partial_row;
  logic signed [31:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_row;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef          <= '0;
      step          <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
      operand_row   <= '0;
    end else begin
      operand_valid <= word_valid;
      operand_first <= word_valid & word_first & (word_phase == 2'd0);
      operand_last  <= word_valid & word_last & (word_phase == 2'd3);
      operand_row   <= word_row;
      if (word_valid) begin
        coef <= coef_word[16*word_phase +: 16];
        step <= step_word[16*word_phase +: 16];
      end
    end
  end

  // Operands held at 0 in shift, so the multiplier does not follow the
  // shifted data. In function and capture they pass unchanged. The kept
  // wires stop synthesis from folding the hold into the product's gates,
  // where the registers would still reach part of the multiplier.
  (* keep *) logic signed [15:0] coef_operand;
  (* keep *) logic signed [15:0] step_operand;

  assign coef_operand = scan_en ? 16'sd0 : coef;
  assign step_operand = scan_en ? 16'sd0 : step;

  // The step is split into a signed high byte and an unsigned low byte, so
  // each stage holds a 16x8 product or the 32-bit sum of the two
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high  <= '0;
      partial_low   <= '0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
      partial_row   <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last  <= operand_last;
      partial_row   <= operand_row;
      if (operand_valid) begin
        partial_high <= coef_operand * $signed(step_operand[15:8]);
        partial_low  <= coef_operand * $signed({1'b0, step_operand[7:0]});
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product       <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_row   <= '0;
    end else begin
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last  <= partial_last;
      product_row   <= partial_row;
      if (partial_valid) begin
        product <= $signed({partial_high, 8'd0}) + 32'(partial_low);
      end
    end
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  logic signed [39:0] acc;
  logic               acc_wrapped;
  logic               acc_sign;
  logic               acc_last;
  logic [3:0]         acc_row;
  logic signed [40:0] sum;

  assign sum = 41'(acc) + 41'(product);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc         <= '0;
      acc_wrapped <= 1'b0;
      acc_sign    <= 1'b0;
      acc_last    <= 1'b0;
      acc_row     <= '0;
    end else begin
      acc_last <= product_valid & product_last;
      acc_row  <= product_row;
      if (product_valid & product_first) begin
        acc         <= 40'(product);
        acc_wrapped <= 1'b0;
        acc_sign    <= 1'b0;
      end else if (product_valid) begin
        acc <= sum[39:0];
        if (~acc_wrapped & (sum[40] != sum[39])) begin
          acc_wrapped <= 1'b1;
          acc_sign    <= sum[40];
        end
      end
    end
  end

  // ==========================================================================
  // Row result
  // ==========================================================================

  logic result_enable;
  logic result_clk;

  assign result_enable = (acc_last & gate_enable) | ~rst_n;

  ple_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result     <= '0;
      result_row <= '0;
    end else if (acc_last) begin
      result_row <= acc_row;
      if (!acc_wrapped) begin
        result <= acc;
      end else if (acc_sign) begin
        result <= {1'b1, 39'd0};
      end else begin
        result <= {1'b0, {39{1'b1}}};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      overflow       <= 1'b0;
    end else begin
      overflow <= acc_last & acc_wrapped;
      if (acc_last) begin
        result_pending <= 1'b1;
      end else if (result_taken) begin
        result_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending    <= 1'b0;
      ring_read_stage <= '0;
      ring_select     <= '0;
      ring_done       <= 1'b0;
    end else begin
      ring_pending    <= (ring_pending & ~ring_go) | ring_mine;
      ring_read_stage <= {ring_read_stage[0], ring_go & ~ring_write};
      ring_done       <= (ring_go & ring_write) | ring_read_stage[BANK_REGISTERED ? 1 : 0];
      if (ring_go) begin
        ring_select <= ring_local;
      end
    end
  end

  // The read stage is a term of gate_enable, so the lane gate is open too
  logic ring_read_enable;
  logic ring_read_clk;

  assign ring_read_enable = ring_read_stage[BANK_REGISTERED ? 1 : 0] | ~rst_n;

  ple_clock_gate u_ring_read_gate (
    .clk       (clk),
    .enable    (ring_read_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_read_clk)
  );

  always_ff @(posedge ring_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_data <= '0;
    end else if (ring_read_stage[BANK_REGISTERED ? 1 : 0]) begin
      ring_read_data <= ring_next;
    end
  end

endmodule
