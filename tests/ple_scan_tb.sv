// ============================================================================
// ple_scan_tb.sv    Scan shift bench of the routed netlist
// ============================================================================

module ple_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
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
    .scan_en        (1'b1),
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

    // Report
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
    if (failed != 0) begin
      $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
