// ============================================================================
// ple_reset_tb.sv    Four-state reset bench of the RTL
// ============================================================================

module ple_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  COPIES       = 3;
  localparam real CLK_PERIOD   = 8.695;
  localparam real RING_PERIOD  = 40.0;
  localparam int  RESET_CYCLES = 3;
  localparam int  READY_CYCLES = 520;
  localparam int  PHASE_CYCLES = 700;

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  logic        clk;
  logic        ring_clk;
  logic [63:0] cmd_data;
  logic [63:0] sense_data;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic        ring_busy;
  logic [7:0]  scan_in;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // The ring clock starts out of phase with the core clock, as it is
  // asynchronous.
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Data inputs change every cycle while every valid stays low.
  always @(negedge clk) begin
    cmd_data   <= {$urandom, $urandom};
    sense_data <= {$urandom, $urandom};
    scan_in    <= 8'($urandom);
  end

  // Each reset cuts a packet of zero bytes, whose unknown opcode no node acts
  // on, so that the ring output has a frame to drop.
  always @(negedge ring_clk) begin
    ring_in_frame <= ring_busy;
    ring_in_data  <= ring_busy ? 8'h00 : 8'($urandom);
  end

  // ==========================================================================
  // Three copies of the block
  // ==========================================================================

  // Every copy starts with every register unknown. Copy 0 takes both resets
  // first, copy 1 the core reset alone and copy 2 the ring reset alone, and
  // each copy then takes the other two kinds in turn.
  logic [COPIES-1:0]  rst_n;
  logic [COPIES-1:0]  ring_rst_n;
  logic [COPIES-1:0]  cmd_ready;
  logic [COPIES-1:0]  sense_tick;
  logic [COPIES-1:0]  force_valid;
  logic [COPIES-1:0]  force_first;
  logic [63:0]        force_data     [COPIES];
  logic [7:0]         ring_out_data  [COPIES];
  logic [COPIES-1:0]  ring_out_frame;
  logic [7:0]         scan_out       [COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    ple dut (
      .clk            (clk),
      .rst_n          (rst_n[copy]),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n[copy]),
      .cmd_valid      (1'b0),
      .cmd_last       (1'b0),
      .cmd_data       (cmd_data),
      .cmd_ready      (cmd_ready[copy]),
      .ring_in_data   (ring_in_data),
      .ring_in_frame  (ring_in_frame),
      .ring_out_data  (ring_out_data[copy]),
      .ring_out_frame (ring_out_frame[copy]),
      .sense_valid    (1'b0),
      .sense_data     (sense_data),
      .sense_tick     (sense_tick[copy]),
      .force_valid    (force_valid[copy]),
      .force_first    (force_first[copy]),
      .force_data     (force_data[copy]),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (scan_in),
      .scan_out       (scan_out[copy])
    );
  end

  // ==========================================================================
  // Reset schedule
  // ==========================================================================

  typedef enum int {CORE, RING, BOTH} reset_kind_t;

  reset_kind_t schedule [COPIES][3] = '{'{BOTH, CORE, RING},
                                        '{CORE, RING, BOTH},
                                        '{RING, CORE, BOTH}};

  // Each domain is watched from its first reset on. The core outputs must
  // stay at their reset values until the core is ready.
  logic [COPIES-1:0] watch_core;
  logic [COPIES-1:0] watch_ring;
  realtime           ready_time [COPIES];

  task automatic pulse(int copy, reset_kind_t kind);
    fork
      if (kind != RING) begin
        watch_core[copy] = 1'b1;
        rst_n[copy]      = 1'b0;
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n[copy]      = 1'b1;
        ready_time[copy] = $realtime + READY_CYCLES * CLK_PERIOD;
      end
      if (kind != CORE) begin
        watch_ring[copy] = 1'b1;
        ring_rst_n[copy] = 1'b0;
        #(RESET_CYCLES * RING_PERIOD);
        ring_rst_n[copy] = 1'b1;
      end
    join
  endtask

  initial begin
    rst_n      = '1;
    ring_rst_n = '1;
    ring_busy  = 1'b0;
    watch_core = '0;
    watch_ring = '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      ready_time[copy] = 0.0;
    end

    // Unreset start
    repeat (20) @(posedge clk);

    // Resets are asserted between clock edges, as they are asynchronous.
    for (int phase = 0; phase < 3; phase++) begin
      ring_busy = 1'b1;
      repeat (4) @(posedge ring_clk);
      #2.3;
      for (int copy = 0; copy < COPIES; copy++) begin
        automatic int which = copy;
        fork
          pulse(which, schedule[which][phase]);
        join_none
      end
      #((RESET_CYCLES + 2) * RING_PERIOD);
      ring_busy = 1'b0;
      repeat (PHASE_CYCLES) @(posedge clk);
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int      checks   [COPIES];
  int      faults   [COPIES];
  realtime first_at [COPIES];
  string   first_is [COPIES];

  function automatic void fault(int copy, string what);
    faults[copy]++;
    if (faults[copy] == 1) begin
      first_at[copy] = $realtime;
      first_is[copy] = what;
    end
  endfunction

  initial begin
    for (int copy = 0; copy < COPIES; copy++) begin
      checks[copy] = 0;
      faults[copy] = 0;
      first_at[copy] = 0.0;
      first_is[copy] = "";
    end
  end

  function automatic void known(int copy, logic [63:0] value, string name);
    if ($isunknown(value)) begin
      fault(copy, {name, " unknown"});
    end
  endfunction

  function automatic void low(int copy, logic [63:0] value, string name, string when);
    if (value !== 64'd0) begin
      fault(copy, {name, " not zero ", when});
    end
  endfunction

  // Core outputs, sampled at the falling edge
  always @(negedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (watch_core[copy]) begin
        checks[copy]++;
        known(copy, cmd_ready[copy], "cmd_ready");
        known(copy, sense_tick[copy], "sense_tick");
        known(copy, force_valid[copy], "force_valid");
        known(copy, force_first[copy], "force_first");
        known(copy, scan_out[copy], "scan_out");
        if (!force_valid[copy]) begin
          known(copy, force_data[copy], "force_data");
        end
        if (!rst_n[copy] || $realtime < ready_time[copy]) begin
          low(copy, cmd_ready[copy], "cmd_ready", "before ready");
          low(copy, sense_tick[copy], "sense_tick", "before ready");
          low(copy, force_valid[copy], "force_valid", "before ready");
          low(copy, force_first[copy], "force_first", "before ready");
          low(copy, force_data[copy], "force_data", "before ready");
        end
      end
    end
  end

  // Ring outputs, sampled at the falling edge
  always @(negedge ring_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (watch_ring[copy]) begin
        checks[copy]++;
        known(copy, ring_out_frame[copy], "ring_out_frame");
        known(copy, ring_out_data[copy], "ring_out_data");
        if (!ring_rst_n[copy]) begin
          low(copy, ring_out_frame[copy], "ring_out_frame", "in ring reset");
        end
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int failed;
    string order;
    failed = 0;
    $display("copy  checks  faults  resets in turn     first fault");
    for (int copy = 0; copy < COPIES; copy++) begin
      order = $sformatf("%s, %s, %s", schedule[copy][0].name(), schedule[copy][1].name(),
                        schedule[copy][2].name());
      while (order.len() < 17) begin
        order = {order, " "};
      end
      if (faults[copy] == 0) begin
        $display("%4d  %6d  %6d  %s  -", copy, checks[copy], faults[copy], order);
      end else begin
        $display("%4d  %6d  %6d  %s  %s at %0.3f ns", copy, checks[copy], faults[copy], order,
                 first_is[copy], first_at[copy]);
      end
      if (faults[copy] != 0 || checks[copy] == 0 || !watch_core[copy] || !watch_ring[copy]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("reset: FAIL, %0d of %0d copies", failed, COPIES);
    end else begin
      $display("reset: PASS, %0d copies", COPIES);
    end
  endtask

endmodule
