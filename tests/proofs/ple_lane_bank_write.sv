// ============================================================================
// ple_lane_bank_write.sv    Bank 0 read data at each use against its mutant
// ============================================================================

// The mutant holds bank 0's read enable high, so a write also loads the
// output register. The kit's model heeds the read enable only with the
// memory enable, so the mutant's model takes the memory enable in its place.
// Both registers are modelled from one stored word. Lane 0 reads bank 0's
// output in two places: the coefficient word while slot_2 selects bank 0,
// and the ring read data while ring_read_stage[0] selects it. Where the two
// registers agree at every such load, no other register and no port can
// differ.
module ple_lane_bank_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         engine_enable,
  input  logic         slot,
  input  logic [1:0]   slot_bank,
  input  logic [8:0]   slot_address,
  input  logic         slot_first,
  input  logic         slot_last,
  input  logic [3:0]   slot_row,
  input  logic [63:0]  step_data,
  input  logic         clear_active,
  input  logic [8:0]   clear_address,
  input  logic [63:0]  bank_1_data,
  input  logic         ring_request,
  input  logic [3:0]   ring_bank,
  input  logic         ring_write,
  input  logic [8:0]   ring_address,
  input  logic [63:0]  ring_write_data,
  input  logic         result_taken,
  input  logic [63:0]  bank_stored
);

  logic first;
  logic unclocked;

  ple_proof_start u_start (.clk (clk), .rst_n (rst_n), .first (first), .unclocked (unclocked));

  // Function mode holds scan_en low
  always_comb begin
    assume (!scan_en);
  end

  // ==========================================================================
  // Lane 0 and bank 0
  // ==========================================================================

  logic [1:0]   bank_enable;
  logic         bank_write;
  logic [8:0]   bank_address;
  logic [63:0]  bank_write_data;
  logic [127:0] bank_read_data;
  logic [63:0]  bank_0_data;
  logic         ring_done;
  logic [63:0]  ring_read_data;
  logic         result_pending;
  logic [39:0]  result;
  logic [3:0]   result_row;
  logic         overflow;

  assign bank_read_data = {bank_1_data, bank_0_data};

  ple_mac_lane #(.LANES (6), .LANE (0)) u_lane (.*);

  ple_bank_sram u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_0_data)
  );

  (* keep *) wire        bank_men;
  (* keep *) wire        bank_wen;
  (* keep *) wire        bank_ren;
  (* keep *) wire [8:0]  bank_addr;
  (* keep *) wire [63:0] bank_din;
  (* keep *) wire [63:0] bank_bm;
  (* keep *) wire [63:0] bank_dout;
  logic [63:0] mutant_dout;

  ple_proof_macro #(.ADDRESS_BITS (9)) u_model (
    .clk    (clk),
    .men    (bank_men),
    .wen    (bank_wen),
    .ren    (bank_ren),
    .addr   (bank_addr),
    .din    (bank_din),
    .bm     (bank_bm),
    .stored (bank_stored),
    .dout   (bank_dout)
  );

  ple_proof_macro #(.ADDRESS_BITS (9)) u_mutant_model (
    .clk    (clk),
    .men    (bank_men),
    .wen    (bank_wen),
    .ren    (bank_men),
    .addr   (bank_addr),
    .din    (bank_din),
    .bm     (bank_bm),
    .stored (bank_stored),
    .dout   (mutant_dout)
  );

  // ==========================================================================
  // Clear and slots
  // ==========================================================================

  // The clear ends once after reset, and no slot comes during it
  logic clear_ended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ended <= 1'b0;
    end else if (!clear_active) begin
      clear_ended <= 1'b1;
    end
  end

  always_comb begin
    if (clear_ended) begin
      assume (!clear_active);
    end
    if (slot) begin
      assume (!clear_active);
    end
  end

  // ==========================================================================
  // Uses of bank 0
  // ==========================================================================

  // Both registers start from the same power-up value
  always_comb begin
    if (unclocked) begin
      assume (bank_dout == mutant_dout);
    end
    if (!first & u_lane.slot_2 & (u_lane.bank_2 == 2'd0)) begin
      assert (bank_dout == mutant_dout);
    end
    if (!first & u_lane.ring_read_stage[0] & (u_lane.ring_select == 2'd0)) begin
      assert (bank_dout == mutant_dout);
    end
  end

endmodule
