// ============================================================================
// ple_bridge_reset_tb.sv    Ring write behind a core access that survived a ring reset
// ============================================================================

module ple_bridge_reset_tb;
  import ple_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RING_PERIOD  = 40.0ns;
  localparam realtime RING_PHASE   = 13.331ns;
  localparam int      RING_RESET   = 3;
  localparam int      APPLY_TICK   = PT + 1;
  localparam int      LIMIT_CYCLES = 12000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        cmd_valid;
  logic        cmd_last;
  logic [63:0] cmd_data;
  logic        cmd_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        sense_valid;
  logic [63:0] sense_data;
  logic        sense_tick;
  logic        force_valid;
  logic        force_first;
  logic [63:0] force_data;
  logic [7:0]  scan_out;

  ple dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_last       (cmd_last),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .sense_valid    (sense_valid),
    .sense_data     (sense_data),
    .sense_tick     (sense_tick),
    .force_valid    (force_valid),
    .force_first    (force_first),
    .force_data     (force_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns;
  realtime core_period;
  longint  cycle;
  int      ticks;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns * 1.0ns;
    clk   = 1'b0;
    cycle = 0;
    #1.0ns;
    forever begin
      clk = 1'b1;
      #(core_period / 2);
      clk = 1'b0;
      #(core_period / 2);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  initial ticks = 0;

  always @(posedge clk) begin
    cycle++;
    if (sense_tick)
      ticks++;
    if (cycle > LIMIT_CYCLES) begin
      $error("watchdog: the run passed %0d core cycles", LIMIT_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;

  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s at %0t", message, $realtime);
  endfunction

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  logic [8:0] transmit[$];
  logic [8:0] received[$];

  initial begin
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
  end

  always @(negedge ring_clk) begin
    logic [8:0] next;
    next = (transmit.size() > 0) ? transmit.pop_front() : 9'h000;
    {ring_in_frame, ring_in_data} <= next;
  end

  always @(posedge ring_clk)
    if (ring_out_frame)
      received.push_back({ring_out_frame, ring_out_data});

  function automatic void push_header(byte unsigned opcode, int space, int address);
    transmit.push_back({1'b1, opcode});
    transmit.push_back({1'b1, 8'h00});
    transmit.push_back({1'b1, 8'(space)});
    transmit.push_back({1'b1, 8'(address >> 8)});
    transmit.push_back({1'b1, 8'(address)});
  endfunction

  // Sends one packet and a frame gap, and returns the packet as forwarded
  task automatic transfer(output logic [8:0] reply[$]);
    int length;
    length = transmit.size();
    received.delete();
    transmit.push_back(9'h000);
    while (transmit.size() > 0 || received.size() < length)
      @(posedge ring_clk);
    repeat (2)
      @(posedge ring_clk);
    reply = received;
  endtask

  task automatic ring_write(int space, int address, logic [63:0] value, output int status);
    logic [8:0] reply[$];
    push_header(OP_WRITE, space, address);
    transmit.push_back({1'b1, 8'h00});
    transmit.push_back({1'b1, 8'h01});
    for (int b = 7; b >= 0; b--)
      transmit.push_back({1'b1, value[8*b +: 8]});
    transmit.push_back({1'b1, 8'h00});
    transfer(reply);
    status = (reply.size() == 16) ? int'(reply[15][7:0]) : STATUS_CUT;
  endtask

  task automatic ring_read(int space, int address, output logic [63:0] data, output int status);
    logic [8:0] reply[$];
    push_header(OP_READ, space, address);
    repeat (16)
      transmit.push_back({1'b1, 8'h00});
    transmit.push_back({1'b1, 8'h00});
    transfer(reply);
    status = (reply.size() == READ_LENGTH) ? int'(reply[READ_LENGTH - 1][7:0]) : STATUS_CUT;
    for (int b = 0; b < 8; b++)
      data[8*(7-b) +: 8] = (reply.size() == READ_LENGTH) ? reply[READ_DATA + b][7:0] : 8'h00;
  endtask

  task automatic expect_register(int address, logic [63:0] expected, string what);
    logic [63:0] data;
    int          status;
    ring_read(SPACE_CORE, address, data, status);
    if (status != STATUS_DONE)
      fail($sformatf("read of %s returned status %0d", what, status));
    else if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================
  // A state memory read is launched at the apply tick, so that the core holds
  // it behind the commit pass. A ring reset then clears the node and both
  // bridge halves while the core keeps the access, and a register write sent
  // right after the reset reaches the core while that access is still busy.
  // The write must take the data of its own packet once the core is free.

  localparam logic [63:0] HOP_VALUE = 64'h0000_0000_0000_05A5;

  initial begin
    logic [63:0] data;
    int          status;

    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    cmd_valid   = 1'b0;
    cmd_last    = 1'b0;
    cmd_data    = '0;
    sense_valid = 1'b0;
    sense_data  = '0;
    #(10 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(3 * core_period);
    rst_n = 1'b1;

    // Bring-up
    do begin
      repeat (4)
        @(posedge ring_clk);
      ring_read(SPACE_LOCAL, REG_RING_STATUS, data, status);
    end while (!(status == STATUS_DONE && data[0]) && cycle < CLEAR_MAX + 400);
    if (!(status == STATUS_DONE && data[0]))
      fail("the core never became ready");
    ring_write(SPACE_CORE, REG_CONTROL, 64'h2, status);
    if (status != STATUS_DONE)
      fail($sformatf("control write returned status %0d", status));

    // One frame of small steps
    for (int b = 0; b < FRAME_BEATS; b++) begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_last  = (b == FRAME_BEATS - 1);
      cmd_data  = pack4(b % 7 - 3, b % 5 - 2, 1, -1);
      @(posedge clk);
      while (!cmd_ready)
        @(posedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_last  = 1'b0;

    // Read launched at the apply tick, cut by a ring reset
    wait (ticks == APPLY_TICK);
    @(negedge ring_clk);
    push_header(OP_READ, SPACE_STATE, 0);
    wait (transmit.size() == 0);
    repeat (2)
      @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b0;
    repeat (RING_RESET)
      @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);

    // Register write while the core still holds the read
    ring_write(SPACE_CORE, REG_HOP_OFFSET, HOP_VALUE, status);
    if (status != STATUS_DONE)
      fail($sformatf("hop_offset write after the ring reset returned status %0d", status));
    repeat (300)
      @(posedge clk);

    expect_register(REG_HOP_OFFSET, HOP_VALUE, "hop_offset");
    expect_register(REG_FRAME_COUNT, 64'd1, "frame_count");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
