// ============================================================================
// ple_scan_tb.sv    Scan shift bench of the routed netlist
// ============================================================================

// ============================================================================
// Probes bound into the macros and clock gate cells
// ============================================================================

package ple_scan_probe_pkg;

  // The bench's scan enable, read by every probe at its clock edge
  logic scan_level = 1'bx;

  // One record for each macro port: shift cycles compared and the cycles in
  // which its data, bit-mask and address pins moved
  class port_record;
    string path;
    string port;
    int    compared;
    int    moves [3];
    int    first [3];

    function new(string path, string port);
      this.path = path;
      this.port = port;
      foreach (first[group]) begin
        first[group] = -1;
      end
    endfunction
  endclass

  // One record for each clock gate cell: gated clock pulses in shift
  class gate_record;
    string path;
    int    pulses;

    function new(string path);
      this.path = path;
    endfunction
  endclass

  port_record ports [$];
  gate_record gates [$];

  // Scope of a hierarchical name: all but its last component
  function automatic string parent(string path);
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return "";
  endfunction

endpackage

// A shift cycle runs between two rising edges that both see scan_en high,
// and a pin group moved in it when its values at those two edges differ.
module ple_scan_port_probe #(
  parameter string PORT        = "A",
  parameter int    ADDR_WIDTH  = 9,
  parameter int    DATA_WIDTH  = 64
) (
  input logic                  clk,
  input logic [DATA_WIDTH-1:0] data,
  input logic [DATA_WIDTH-1:0] mask,
  input logic [ADDR_WIDTH-1:0] address
);

  import ple_scan_probe_pkg::*;

  port_record      record;
  logic            last_shift;
  logic [DATA_WIDTH-1:0] last_data;
  logic [DATA_WIDTH-1:0] last_mask;
  logic [ADDR_WIDTH-1:0] last_address;

  initial begin
    record     = new(parent($sformatf("%m")), PORT);
    last_shift = 1'b0;
    ports.push_back(record);
  end

  always @(posedge clk) begin
    if (scan_level === 1'b1 && last_shift) begin
      record.compared++;
      if (data !== last_data) begin
        record.moves[0]++;
        if (record.first[0] < 0) record.first[0] = record.compared;
      end
      if (mask !== last_mask) begin
        record.moves[1]++;
        if (record.first[1] < 0) record.first[1] = record.compared;
      end
      if (address !== last_address) begin
        record.moves[2]++;
        if (record.first[2] < 0) record.first[2] = record.compared;
      end
    end
    last_shift   = (scan_level === 1'b1);
    last_data    = data;
    last_mask    = mask;
    last_address = address;
  end

endmodule

// Counts the gated clock's rising edges while scan_en is high
module ple_scan_gate_probe (
  input logic gated_clk
);

  import ple_scan_probe_pkg::*;

  gate_record record;

  initial begin
    record = new(parent($sformatf("%m")));
    gates.push_back(record);
  end

  always @(posedge gated_clk) begin
    if (scan_level === 1'b1) begin
      record.pulses++;
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist ple_scan_port_probe #(.PORT("A"), .ADDR_WIDTH(9), .DATA_WIDTH(64))
  u_scan_probe_a (.clk(A_CLK), .data(A_DIN), .mask(A_BM), .address(A_ADDR));

bind RM_IHPSG13_1P_64x64_c2_bm_bist ple_scan_port_probe #(.PORT("A"), .ADDR_WIDTH(6), .DATA_WIDTH(64))
  u_scan_probe_a (.clk(A_CLK), .data(A_DIN), .mask(A_BM), .address(A_ADDR));

bind RM_IHPSG13_2P_512x32_c2_bm_bist ple_scan_port_probe #(.PORT("A"), .ADDR_WIDTH(9), .DATA_WIDTH(32))
  u_scan_probe_a (.clk(A_CLK), .data(A_DIN), .mask(A_BM), .address(A_ADDR));

bind RM_IHPSG13_2P_512x32_c2_bm_bist ple_scan_port_probe #(.PORT("B"), .ADDR_WIDTH(9), .DATA_WIDTH(32))
  u_scan_probe_b (.clk(B_CLK), .data(B_DIN), .mask(B_BM), .address(B_ADDR));

bind sg13g2_slgcp_1 ple_scan_gate_probe u_scan_probe (.gated_clk(GCLK));

// ============================================================================
// Scan shift bench
// ============================================================================

module ple_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS   = 8;
  localparam real PERIOD   = 40.0;
  localparam int  MACROS   = 16;
  localparam int  PINS     = 6;
  localparam int  CAPTURES = 16;
  localparam int  LANES    = 6;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cmd_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        sense_tick;
  logic        force_valid;
  logic        force_first;
  logic [63:0] force_data;

  // Both resets are held asserted, because test mode must keep the internal
  // resets inactive whatever the pins do.
  ple dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .cmd_valid      (1'b0),
    .cmd_last       (1'b0),
    .cmd_data       (64'd0),
    .cmd_ready      (cmd_ready),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .sense_valid    (1'b0),
    .sense_data     (64'd0),
    .sense_tick     (sense_tick),
    .force_valid    (force_valid),
    .force_first    (force_first),
    .force_data     (force_data),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int longest;
  int segment;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    segment = longest + 32;
  end

  // ==========================================================================
  // Clock gate count
  // ==========================================================================

  // The count of clock gate instances comes from the netlist, so that a clone
  // or a resized gate that no probe is bound to fails the gate check.
  int expected_gates;

  initial begin
    if (!$value$plusargs("clock_gates=%d", expected_gates)) begin
      $fatal(1, "scan: no clock gate count given");
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Four segments, each the longest chain plus 32 bits: zeros, a walking one,
  // alternating bits and a pseudo-random run. The walking one sits at a
  // different place in every chain and the random run has a seed per chain,
  // so a chain that is fed from another scan input fails too.
  function automatic int one_at(int chain);
    return segment + 5 + 3 * chain;
  endfunction

  function automatic logic pattern_bit(int chain, int cycle);
    int offset;
    logic [15:0] lfsr;
    offset = cycle % segment;
    case (cycle / segment)
      0: return 1'b0;
      1: return cycle == one_at(chain);
      2: return logic'((offset + chain) % 2);
      3: begin
        lfsr = 16'hace1 ^ (16'h1111 * (chain + 1));
        for (int step = 0; step < offset; step++) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
        return lfsr[0];
      end
      default: return 1'b0;
    endcase
  endfunction

  // Capture loads come from a 32-bit xorshift generator per chain, seeded
  // from the round and the chain.
  function automatic logic [31:0] load_seed(int round, int chain);
    return 32'h9e37_79b9 * 32'(round * CHAINS + chain + 1);
  endfunction

  function automatic logic [31:0] load_step(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ==========================================================================
  // Activity dump
  // ==========================================================================

  // With +activity_vcd=FILE the nets of the netlist are dumped for power
  // analysis. A window holds the 32 cycles at the end of a pattern in which
  // every chain carries only that pattern's bits, and is printed with its
  // bounds 10 ns before a falling edge, where nothing switches. The dump
  // covers the alternating and the pseudo-random window.
  string activity_file;

  function automatic real window_start(int pattern);
    return PERIOD * (pattern * segment + longest) - 10.0;
  endfunction

  function automatic real window_end(int pattern);
    return PERIOD * ((pattern + 1) * segment) - 10.0;
  endfunction

  initial begin
    if ($value$plusargs("activity_vcd=%s", activity_file)) begin
      #1;
      $display("ACTIVITY alternating %0.1f %0.1f", window_start(2), window_end(2));
      $display("ACTIVITY random %0.1f %0.1f", window_start(3), window_end(3));
      #(window_start(2) - 6.0);
      $dumpfile(activity_file);
      $dumpvars(1, dut);
      #(window_end(3) - window_start(2) + 10.0);
      $dumpoff;
    end
  end

  // ==========================================================================
  // Macro enables
  // ==========================================================================

  // Bits 0 to 5 of a macro's entry are A_MEN, A_WEN, A_REN, B_MEN, B_WEN and
  // B_REN. The two step memories come last, and the single-port macros read
  // 0 on the B bits.
  string macro_name [MACROS] = '{
    "u_feedforward.g_bank[0].u_bank.u_sram",
    "u_feedforward.g_bank[1].u_bank.u_sram",
    "u_feedforward.g_bank[2].u_bank.u_sram",
    "u_feedforward.g_bank[3].u_bank.u_sram",
    "u_feedforward.g_bank[4].u_bank.u_sram",
    "u_feedforward.g_bank[5].u_bank.u_sram",
    "u_feedforward.g_bank[6].u_bank.u_sram",
    "u_feedforward.g_bank[7].u_bank.u_sram",
    "u_feedforward.g_bank[8].u_bank.u_sram",
    "u_feedforward.g_bank[9].u_bank.u_sram",
    "u_feedforward.g_bank[10].u_bank.u_sram",
    "u_feedforward.g_bank[11].u_bank.u_sram",
    "u_pd.u_gains.u_sram",
    "u_pd.u_state.u_sram",
    "u_receiver.u_step_lo.u_sram",
    "u_receiver.u_step_hi.u_sram"
  };

  string pin_name [PINS] = '{"A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"};

  function automatic int pin_count(int macro);
    return macro >= MACROS - 2 ? 6 : 3;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  logic [PINS-1:0] enables [MACROS];

  assign enables[0]   = {3'b000,
                         dut.\u_feedforward.g_bank[0].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[0].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[0].u_bank.u_sram .A_MEN};

  assign enables[1]   = {3'b000,
                         dut.\u_feedforward.g_bank[1].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[1].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[1].u_bank.u_sram .A_MEN};

  assign enables[2]   = {3'b000,
                         dut.\u_feedforward.g_bank[2].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[2].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[2].u_bank.u_sram .A_MEN};

  assign enables[3]   = {3'b000,
                         dut.\u_feedforward.g_bank[3].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[3].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[3].u_bank.u_sram .A_MEN};

  assign enables[4]   = {3'b000,
                         dut.\u_feedforward.g_bank[4].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[4].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[4].u_bank.u_sram .A_MEN};

  assign enables[5]   = {3'b000,
                         dut.\u_feedforward.g_bank[5].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[5].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[5].u_bank.u_sram .A_MEN};

  assign enables[6]   = {3'b000,
                         dut.\u_feedforward.g_bank[6].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[6].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[6].u_bank.u_sram .A_MEN};

  assign enables[7]   = {3'b000,
                         dut.\u_feedforward.g_bank[7].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[7].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[7].u_bank.u_sram .A_MEN};

  assign enables[8]   = {3'b000,
                         dut.\u_feedforward.g_bank[8].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[8].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[8].u_bank.u_sram .A_MEN};

  assign enables[9]   = {3'b000,
                         dut.\u_feedforward.g_bank[9].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[9].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[9].u_bank.u_sram .A_MEN};

  assign enables[10]  = {3'b000,
                         dut.\u_feedforward.g_bank[10].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[10].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[10].u_bank.u_sram .A_MEN};

  assign enables[11]  = {3'b000,
                         dut.\u_feedforward.g_bank[11].u_bank.u_sram .A_REN,
                         dut.\u_feedforward.g_bank[11].u_bank.u_sram .A_WEN,
                         dut.\u_feedforward.g_bank[11].u_bank.u_sram .A_MEN};

  assign enables[12]  = {3'b000,
                         dut.\u_pd.u_gains.u_sram .A_REN,
                         dut.\u_pd.u_gains.u_sram .A_WEN,
                         dut.\u_pd.u_gains.u_sram .A_MEN};

  assign enables[13]  = {3'b000,
                         dut.\u_pd.u_state.u_sram .A_REN,
                         dut.\u_pd.u_state.u_sram .A_WEN,
                         dut.\u_pd.u_state.u_sram .A_MEN};

  assign enables[14]  = {dut.\u_receiver.u_step_lo.u_sram .B_REN,
                         dut.\u_receiver.u_step_lo.u_sram .B_WEN,
                         dut.\u_receiver.u_step_lo.u_sram .B_MEN,
                         dut.\u_receiver.u_step_lo.u_sram .A_REN,
                         dut.\u_receiver.u_step_lo.u_sram .A_WEN,
                         dut.\u_receiver.u_step_lo.u_sram .A_MEN};

  assign enables[15]  = {dut.\u_receiver.u_step_hi.u_sram .B_REN,
                         dut.\u_receiver.u_step_hi.u_sram .B_WEN,
                         dut.\u_receiver.u_step_hi.u_sram .B_MEN,
                         dut.\u_receiver.u_step_hi.u_sram .A_REN,
                         dut.\u_receiver.u_step_hi.u_sram .A_WEN,
                         dut.\u_receiver.u_step_hi.u_sram .A_MEN};

  // ==========================================================================
  // Enable monitor
  // ==========================================================================

  // The macros take their enables at the rising edge, and the flops of the
  // cell models switch 1 ns after it, so the values seen here are the ones
  // the macros take. In shift a 1 or an X counts as active. In capture only a
  // 1 counts as enabled, and an X is counted apart.
  int shift_cycles;
  int capture_cycles;
  int shift_active    [MACROS][PINS];
  int first_active    [MACROS][PINS];
  int capture_active  [MACROS][PINS];
  int capture_unknown [MACROS][PINS];

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int pin = 0; pin < PINS; pin++) begin
        first_active[macro][pin] = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int pin = 0; pin < pin_count(macro); pin++) begin
          if (enables[macro][pin] !== 1'b0) begin
            shift_active[macro][pin]++;
            if (first_active[macro][pin] < 0) begin
              first_active[macro][pin] = shift_cycles;
            end
          end
        end
      end
      shift_cycles++;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int pin = 0; pin < pin_count(macro); pin++) begin
          if (enables[macro][pin] === 1'b1) begin
            capture_active[macro][pin]++;
          end else if (enables[macro][pin] !== 1'b0) begin
            capture_unknown[macro][pin]++;
          end
        end
      end
      capture_cycles++;
    end
  end

  // ==========================================================================
  // Macro pins and gated clocks
  // ==========================================================================

  // The probes bound into every macro port and clock gate cell read scan_en
  // through their package, and the gates' pulses are counted against the
  // rising edges of clk with scan_en high.
  int shift_edges;

  always @(scan_en) begin
    ple_scan_probe_pkg::scan_level = scan_en;
  end

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      shift_edges++;
    end
  end

  function automatic string inside_dut(string path);
    for (int index = 0; index + 4 < path.len(); index++) begin
      if (path.substr(index, index + 4) == ".dut.") begin
        return path.substr(index + 5, path.len() - 1);
      end
    end
    return path;
  endfunction

  // ==========================================================================
  // Held multiplier operands
  // ==========================================================================

  // Each lane's coefficient and step operands are held at 0 behind their
  // registers while scan_en is high. The operand nets are read by name from
  // the flat netlist, so a netlist without them fails to elaborate. A space
  // must follow each use of HELD_BIT, because it closes an escaped name.
`define HELD_BIT(lane, name, bit) dut.\u_feedforward.g_lane[``lane``].u_lane.``name``[``bit``]
`define HELD_OPERAND(lane, name) { \
  `HELD_BIT(lane, name, 15) , \
  `HELD_BIT(lane, name, 14) , \
  `HELD_BIT(lane, name, 13) , \
  `HELD_BIT(lane, name, 12) , \
  `HELD_BIT(lane, name, 11) , \
  `HELD_BIT(lane, name, 10) , \
  `HELD_BIT(lane, name, 9) , \
  `HELD_BIT(lane, name, 8) , \
  `HELD_BIT(lane, name, 7) , \
  `HELD_BIT(lane, name, 6) , \
  `HELD_BIT(lane, name, 5) , \
  `HELD_BIT(lane, name, 4) , \
  `HELD_BIT(lane, name, 3) , \
  `HELD_BIT(lane, name, 2) , \
  `HELD_BIT(lane, name, 1) , \
  `HELD_BIT(lane, name, 0) }

  logic [15:0] coef_operand [LANES];
  logic [15:0] step_operand [LANES];

  assign coef_operand[0] = `HELD_OPERAND(0, coef_operand) ;
  assign coef_operand[1] = `HELD_OPERAND(1, coef_operand) ;
  assign coef_operand[2] = `HELD_OPERAND(2, coef_operand) ;
  assign coef_operand[3] = `HELD_OPERAND(3, coef_operand) ;
  assign coef_operand[4] = `HELD_OPERAND(4, coef_operand) ;
  assign coef_operand[5] = `HELD_OPERAND(5, coef_operand) ;

  assign step_operand[0] = `HELD_OPERAND(0, step_operand) ;
  assign step_operand[1] = `HELD_OPERAND(1, step_operand) ;
  assign step_operand[2] = `HELD_OPERAND(2, step_operand) ;
  assign step_operand[3] = `HELD_OPERAND(3, step_operand) ;
  assign step_operand[4] = `HELD_OPERAND(4, step_operand) ;
  assign step_operand[5] = `HELD_OPERAND(5, step_operand) ;

`undef HELD_OPERAND
`undef HELD_BIT

  // A shift cycle is compared as for the macro pins. An operand bit that is
  // not 0 at any rising edge with scan_en high, unknown included, or that
  // differs between the two edges of a shift cycle, is a fault. Index 0 is the coefficient and 1
  // the step.
  logic [15:0] operand       [LANES][2];
  logic [15:0] last_operand  [LANES][2];
  logic [15:0] moved_bits    [LANES][2];
  logic [15:0] nonzero_bits  [LANES][2];
  int          operand_moves [LANES][2];
  int          operand_first [LANES][2];
  int          nonzero_edges [LANES][2];
  int          operand_compared;
  logic        last_operand_shift;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane][0] = coef_operand[lane];
      operand[lane][1] = step_operand[lane];
    end
  end

  initial begin
    last_operand_shift = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        moved_bits[lane][kind]    = '0;
        nonzero_bits[lane][kind]  = '0;
        operand_first[lane][kind] = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (scan_en === 1'b1 && last_operand_shift) begin
      operand_compared++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (scan_en === 1'b1) begin
          for (int index = 0; index < 16; index++) begin
            if (operand[lane][kind][index] !== 1'b0) begin
              nonzero_bits[lane][kind][index] = 1'b1;
            end
          end
          if (operand[lane][kind] !== 16'd0) begin
            nonzero_edges[lane][kind]++;
          end
        end
        if (scan_en === 1'b1 && last_operand_shift && operand[lane][kind] !== last_operand[lane][kind]) begin
          operand_moves[lane][kind]++;
          moved_bits[lane][kind] |= operand[lane][kind] ^ last_operand[lane][kind];
          if (operand_first[lane][kind] < 0) begin
            operand_first[lane][kind] = operand_compared;
          end
        end
        last_operand[lane][kind] = operand[lane][kind];
      end
    end
    last_operand_shift = (scan_en === 1'b1);
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // scan_in changes at the falling edge, and scan_out is compared at the
  // falling edge after rising edge n with the bit shifted in at edge
  // n - length + 1.
  int mismatches [CHAINS];
  int first_fail [CHAINS];
  int one_seen   [CHAINS];

  initial begin
    int cycles;
    int source;
    logic expected;
    int failed;
    logic [31:0] load [CHAINS];
    int faults;
    int missing;
    int pin_faults;
    int gate_faults;
    int operand_faults;
    string macros [string];

    scan_en = 1'b1;
    scan_in = '0;
    #1;
    cycles = 4 * segment;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_fail[chain] = -1;
      one_seen[chain]   = -1;
      scan_in[chain]    = pattern_bit(chain, 0);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          expected = pattern_bit(chain, source);
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_fail[chain] < 0) begin
              first_fail[chain] = cycle;
            end
          end
        end
        if (one_seen[chain] < 0 && cycle >= segment && scan_out[chain] === 1'b1) begin
          one_seen[chain] = cycle;
        end
        scan_in[chain] = pattern_bit(chain, cycle + 1);
      end
    end

    // Chain report
    failed = 0;
    $display("chain  length  walking one latency  mismatches  first mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int latency;
      latency = one_seen[chain] < 0 ? -1 : one_seen[chain] - one_at(chain) + 1;
      $display("%5d  %6d  %19d  %10d  %14d", chain, length[chain], latency,
               mismatches[chain], first_fail[chain]);
      if (mismatches[chain] != 0 || latency != length[chain]) begin
        failed++;
      end
    end
    $display("scan: %0d cycles, four patterns of %0d bits a chain, longest chain %0d", cycles, segment, longest);

    // ========================================================================
    // Capture rounds
    // ========================================================================

    // Each round fills the longest chain with a pseudo-random load and drops
    // scan_en for one rising edge. The activity dump has ended by now. About
    // half of all random loads assert every memory enable at once, so 16
    // rounds still cover all macros if a new layout reorders the chains.
    for (int round = 0; round < CAPTURES; round++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        load[chain] = load_seed(round, chain);
      end
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          load[chain]    = load_step(load[chain]);
          scan_in[chain] = load[chain][0];
        end
        @(negedge clk);
      end
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
    end

    // Shift edges after the last capture
    scan_in = '0;
    repeat (4) @(negedge clk);

    // ========================================================================
    // Macro enable report
    // ========================================================================

    $display("");
    $display("macro enables: %0d shift cycles, %0d capture cycles in %0d rounds", shift_cycles, capture_cycles,
             CAPTURES);
    $display("%s  port  shift MEN  shift WEN  shift REN  capture MEN  capture WEN  capture REN  capture X",
             padded("macro", 38));
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int port = 0; port < pin_count(macro); port += 3) begin
        $display("%s  %s     %9d  %9d  %9d  %11d  %11d  %11d  %9d", padded(macro_name[macro], 38),
                 port == 0 ? "A" : "B",
                 shift_active[macro][port], shift_active[macro][port + 1], shift_active[macro][port + 2],
                 capture_active[macro][port], capture_active[macro][port + 1], capture_active[macro][port + 2],
                 capture_unknown[macro][port] + capture_unknown[macro][port + 1] + capture_unknown[macro][port + 2]);
      end
    end

    // Shift faults
    faults = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int pin = 0; pin < pin_count(macro); pin++) begin
        if (shift_active[macro][pin] != 0) begin
          faults++;
          $display("fault: %s %s active in %0d of %0d shift cycles, first in shift cycle %0d", macro_name[macro],
                   pin_name[pin], shift_active[macro][pin], shift_cycles, first_active[macro][pin]);
        end
      end
    end

    // Capture coverage
    // A single-port macro must see A_MEN asserted. A two-port macro writes
    // through port A and reads through port B, each with its own held enable,
    // so it must see both A_MEN and B_MEN asserted.
    missing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int pin = 0; pin < pin_count(macro); pin += 3) begin
        if (capture_active[macro][pin] == 0) begin
          missing++;
          $display("fault: %s %s never asserted in %0d capture cycles", macro_name[macro], pin_name[pin],
                   capture_cycles);
        end
      end
    end

    if (capture_cycles != CAPTURES) begin
      missing++;
      $display("fault: %0d capture cycles seen, %0d expected", capture_cycles, CAPTURES);
    end

    if (faults != 0 || missing != 0) begin
      $display("macro_enables: FAIL, %0d shift fault%s, %0d capture fault%s", faults, faults == 1 ? "" : "s",
               missing, missing == 1 ? "" : "s");
    end else begin
      $display("macro_enables: PASS, %0d macros held in %0d shift cycles and enabled in capture", MACROS,
               shift_cycles);
    end

    // ========================================================================
    // Macro data, bit-mask and address pins
    // ========================================================================

    // Every port of the 16 macros is counted, the two-port step buffers with
    // both of theirs, and a pin group that moves in any shift cycle fails.
    pin_faults = 0;
    $display("");
    $display("macro pins: shift cycles in which the pins moved, of the shift cycles compared");
    $display("%s  port  compared       data       mask    address", padded("macro", 38));
    foreach (ple_scan_probe_pkg::ports[index]) begin
      ple_scan_probe_pkg::port_record port;
      port = ple_scan_probe_pkg::ports[index];
      macros[port.path] = port.path;
      $display("%s  %s     %8d  %9d  %9d  %9d", padded(inside_dut(port.path), 38), port.port, port.compared,
               port.moves[0], port.moves[1], port.moves[2]);
      if (port.compared == 0) begin
        pin_faults++;
        $display("fault: %s port %s compared in no shift cycle", inside_dut(port.path), port.port);
      end
      for (int group = 0; group < 3; group++) begin
        if (port.moves[group] != 0) begin
          pin_faults++;
          $display("fault: %s %s_%s moved in %0d of %0d shift cycles, first in compared cycle %0d",
                   inside_dut(port.path), port.port, group == 0 ? "DIN" : group == 1 ? "BM" : "ADDR",
                   port.moves[group], port.compared, port.first[group]);
        end
      end
    end
    if (macros.size() != MACROS || ple_scan_probe_pkg::ports.size() != MACROS + 2) begin
      pin_faults++;
      $display("fault: %0d macros with %0d ports probed, %0d macros with %0d ports expected", macros.size(),
               ple_scan_probe_pkg::ports.size(), MACROS, MACROS + 2);
    end
    if (pin_faults != 0) begin
      $display("macro_pins: FAIL, %0d faults", pin_faults);
    end else begin
      $display("macro_pins: PASS, data, bit-mask and address pins of %0d macros held in every shift cycle", MACROS);
    end

    // ========================================================================
    // Gated clocks
    // ========================================================================

    gate_faults = 0;
    $display("");
    $display("gated clocks: %0d clock gate cells probed of %0d in the netlist, %0d shift edges of clk",
             ple_scan_probe_pkg::gates.size(), expected_gates, shift_edges);
    foreach (ple_scan_probe_pkg::gates[index]) begin
      ple_scan_probe_pkg::gate_record gate;
      gate = ple_scan_probe_pkg::gates[index];
      if (gate.pulses != shift_edges) begin
        gate_faults++;
        $display("fault: %s pulsed %0d times in %0d shift edges", inside_dut(gate.path), gate.pulses, shift_edges);
      end
    end
    if (ple_scan_probe_pkg::gates.size() == 0 || shift_edges == 0) begin
      gate_faults++;
      $display("fault: no clock gate cell or no shift edge was seen");
    end
    if (ple_scan_probe_pkg::gates.size() != expected_gates) begin
      gate_faults++;
      $display("fault: %0d clock gate cells probed, %0d in the netlist", ple_scan_probe_pkg::gates.size(),
               expected_gates);
    end
    if (gate_faults != 0) begin
      $display("gate_pulses: FAIL, %0d faults, %0d gates probed", gate_faults, ple_scan_probe_pkg::gates.size());
    end else begin
      $display("gate_pulses: PASS, %0d gates pulsed at each of %0d shift edges", ple_scan_probe_pkg::gates.size(),
               shift_edges);
    end

    // ========================================================================
    // Held multiplier operands
    // ========================================================================

    operand_faults = 0;
    $display("");
    $display("held operands: shift cycles in which the operand moved, and rising edges in shift with a bit not 0");
    $display("lane  operand  compared  moved    not 0  moved bits    not 0 bits");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        $display("%4d  %s     %8d  %5d  %7d        %h          %h", lane, kind == 0 ? "coef" : "step", operand_compared,
                 operand_moves[lane][kind], nonzero_edges[lane][kind], moved_bits[lane][kind],
                 nonzero_bits[lane][kind]);
        if (operand_moves[lane][kind] != 0) begin
          operand_faults++;
          $display("fault: lane %0d %s_operand moved in %0d of %0d shift cycles, first in compared cycle %0d", lane,
                   kind == 0 ? "coef" : "step", operand_moves[lane][kind], operand_compared,
                   operand_first[lane][kind]);
        end
        if (nonzero_edges[lane][kind] != 0) begin
          operand_faults++;
          $display("fault: lane %0d %s_operand not 0 at %0d shift edges", lane, kind == 0 ? "coef" : "step",
                   nonzero_edges[lane][kind]);
        end
      end
    end
    if (operand_compared == 0) begin
      operand_faults++;
      $display("fault: no shift cycle was compared");
    end
    if (operand_faults != 0) begin
      $display("held_operands: FAIL, %0d faults", operand_faults);
    end else begin
      $display("held_operands: PASS, %0d bits of %0d lanes held in each of %0d shift cycles", 2 * 16 * LANES, LANES,
               operand_compared);
    end

    // Verdict
    if (failed != 0 || faults != 0 || missing != 0 || pin_faults != 0 || gate_faults != 0 || operand_faults != 0)
    begin
      $error("scan: FAIL, %0d of %0d chains, macro enables %s, macro pins %s, gated clocks %s, held operands %s",
             failed, CHAINS, faults + missing == 0 ? "PASS" : "FAIL", pin_faults == 0 ? "PASS" : "FAIL",
             gate_faults == 0 ? "PASS" : "FAIL", operand_faults == 0 ? "PASS" : "FAIL");
    end else begin
      $display("scan: PASS, %0d chains, %0d macros, %0d gates, %0d held operand bits", CHAINS, MACROS,
               ple_scan_probe_pkg::gates.size(), 2 * 16 * LANES);
    end
    $finish;
  end

endmodule
