// ============================================================================
// ple_bridge_crossing_tb.sv    Ring bridge crossings under single-domain resets
// ============================================================================

module ple_bridge_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ple_tb_pkg::*;

  localparam realtime CLK_PERIOD   = 8.695ns;
  localparam realtime RING_PERIOD  = 40.0ns;
  localparam int      CORE_RESETS  = 300;
  localparam int      RING_RESETS  = 300;
  localparam int      BOTH_RESETS  = 100;
  localparam int      RESET_CYCLES = 3;
  localparam int      ANSWER_MAX   = 10;
  localparam int      SHORT_SPAN   = 2;
  localparam int      LONG_SPAN    = 8;
  localparam int      GAINS_WORDS  = 64;
  localparam realtime WATCHDOG     = 20ms;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #4.348ns;
      clk = 1'b1;
      #4.347ns;
      clk = 1'b0;
    end
  end

  // The ring clock starts at a random phase of the core clock, and the ratio
  // of the periods sweeps that phase through the run.
  initial begin
    ring_clk = 1'b0;
    #($urandom_range(0, 39999) * 1ps);
    forever begin
      #(RING_PERIOD / 2);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Reset trees and domains
  // ==========================================================================

  // Each reset input drives one tree: the bridge's port and the reset
  // synchronizer of that domain's own logic, as in the top level.
  logic core_tree_n;
  logic ring_tree_n;
  logic core_rst_n;
  logic ring_domain_clk;
  logic ring_domain_rst_n;

  ple_clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (clk),
    .test_mode (1'b0),
    .clk_out   (ring_domain_clk)
  );

  ple_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_tree_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  ple_reset_sync u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_in_n  (ring_tree_n),
    .test_mode (1'b0),
    .rst_out_n (ring_domain_rst_n)
  );

  // ==========================================================================
  // Ring node and bridge
  // ==========================================================================

  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        ring_req_toggle;
  logic        ring_req_write;
  logic [2:0]  ring_req_space;
  logic [15:0] ring_req_addr;
  logic [63:0] ring_req_wdata;
  logic        ring_ack_toggle;
  logic        ring_ack_refused;
  logic [63:0] ring_ack_rdata;
  logic        ring_bridge_ready;
  logic        core_ready;
  logic        acc_valid;
  logic        acc_write;
  logic [2:0]  acc_space;
  logic [15:0] acc_addr;
  logic [63:0] acc_wdata;
  logic        acc_done;
  logic        acc_refused;
  logic [63:0] acc_rdata;

  ple_ring_node u_ring_node (
    .clk            (ring_domain_clk),
    .rst_n          (ring_domain_rst_n),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req_toggle     (ring_req_toggle),
    .req_write      (ring_req_write),
    .req_space      (ring_req_space),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack_toggle     (ring_ack_toggle),
    .ack_refused    (ring_ack_refused),
    .ack_rdata      (ring_ack_rdata),
    .bridge_ready   (ring_bridge_ready)
  );

  ple_ring_bridge u_ring_bridge (
    .clk               (clk),
    .ring_clk          (ring_domain_clk),
    .rst_n             (core_tree_n),
    .ring_rst_n        (ring_tree_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .ring_req_toggle   (ring_req_toggle),
    .ring_req_write    (ring_req_write),
    .ring_req_space    (ring_req_space),
    .ring_req_addr     (ring_req_addr),
    .ring_req_wdata    (ring_req_wdata),
    .ring_ack_toggle   (ring_ack_toggle),
    .ring_ack_refused  (ring_ack_refused),
    .ring_ack_rdata    (ring_ack_rdata),
    .ring_bridge_ready (ring_bridge_ready),
    .core_ready        (core_ready),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_space         (acc_space),
    .acc_addr          (acc_addr),
    .acc_wdata_held    (acc_wdata),
    .acc_done          (acc_done),
    .acc_refused       (acc_refused),
    .acc_rdata         (acc_rdata)
  );

  // ==========================================================================
  // Access records
  // ==========================================================================

  // Every word of the run has its own key (space and address), so an access
  // in the core can be traced to the one ring request that it serves.
  typedef enum int {CORE, RING, BOTH} reset_kind_t;

  localparam int KINDS = 3;

  realtime     launch_time    [int];
  bit          launch_write   [int];
  logic [2:0]  launch_space   [int];
  logic [63:0] launch_wdata   [int];
  int          runs           [int];
  bit          answered       [int];
  bit          answered_done  [int];
  realtime     answer_time    [int];
  realtime     core_falls     [$];

  int outcome_errors;
  int completions;
  int words_pending;
  int unrequested;
  int repeated;
  int overlapped;
  int done_unanswered;
  int done_wrong_data;
  int pending_not_refused;
  int bad_status;
  int cut_replies;

  function automatic int key_of(logic [2:0] space, logic [15:0] address);
    return (int'(space) << 16) | int'(address);
  endfunction

  function automatic logic [63:0] read_pattern(int key);
    logic [31:0] mixed;
    mixed = 32'(key) * 32'h9E37_79B9;
    return {16'hC0DE, 16'(key), mixed};
  endfunction

  function automatic void forget(int key);
    launch_time.delete(key);
    launch_write.delete(key);
    launch_space.delete(key);
    launch_wdata.delete(key);
    runs.delete(key);
    answered.delete(key);
    answered_done.delete(key);
    answer_time.delete(key);
  endfunction

  function automatic void outcome_error(string message);
    outcome_errors++;
    if (outcome_errors <= 10) begin
      $display("outcome: %s at %0.3f ns", message, $realtime);
    end
  endfunction

  // Ring requests, as the node launches them
  int launches;
  int last_key;

  initial launches = 0;

  always @(posedge ring_domain_clk) begin
    int key;
    if (ring_domain_rst_n && u_ring_node.launch) begin
      key = key_of(u_ring_node.space, u_ring_node.access_addr);
      launch_time[key]  = $realtime;
      launch_write[key] = u_ring_node.is_write;
      launch_space[key] = u_ring_node.space;
      launch_wdata[key] = {u_ring_node.collect, ring_in_data};
      last_key          = key;
      launches++;
    end
  end

  // The node takes the answer of its one outstanding access at this edge. The
  // status byte of a write leaves before its last word is answered, so each
  // access is judged here, where the node ends it. An access that the core had
  // not answered when the core reset fell must end refused, and one that ends
  // done must carry the core's own done answer and read data.
  always @(posedge ring_domain_clk) begin
    bit pending;
    if (ring_domain_rst_n && u_ring_node.completion) begin
      completions++;
      pending = 1'b0;
      foreach (core_falls[f]) begin
        if (core_falls[f] > launch_time[last_key]
            && (!answered.exists(last_key) || answer_time[last_key] > core_falls[f])) begin
          pending = 1'b1;
        end
      end
      if (pending) begin
        words_pending++;
        if (!ring_ack_refused) begin
          pending_not_refused++;
          outcome_error($sformatf("access %h pending at a core reset ended done", last_key));
        end
      end
      if (!ring_ack_refused) begin
        if (!answered.exists(last_key) || !answered_done[last_key]) begin
          done_unanswered++;
          outcome_error($sformatf("access %h ended done without a done answer of the core", last_key));
        end else if (!launch_write[last_key] && ring_ack_rdata !== read_pattern(last_key)) begin
          done_wrong_data++;
          outcome_error($sformatf("read %h ended done with data %h", last_key, ring_ack_rdata));
        end
      end
    end
  end

  // ==========================================================================
  // Core model
  // ==========================================================================

  // The core clears for CLEAR_CYCLES after its reset and refuses what comes
  // before it is ready. It answers each access after 1 to ANSWER_MAX cycles
  // and refuses one in eight at random. Read data is unique to the key.
  int          clear_left;
  logic        serving;
  int          answer_wait;
  int          serving_key;
  logic        serving_write;

  always @(posedge clk or negedge core_rst_n) begin
    int key;
    if (!core_rst_n) begin
      core_ready  <= 1'b0;
      clear_left  <= CLEAR_CYCLES + 2;
      serving     <= 1'b0;
      answer_wait <= 0;
      acc_done    <= 1'b0;
      acc_refused <= 1'b0;
      acc_rdata   <= {$urandom, $urandom};
    end else begin
      if (clear_left != 0) begin
        clear_left <= clear_left - 1;
      end else begin
        core_ready <= 1'b1;
      end

      // Answer taken by the bridge at this edge
      if (acc_done && serving) begin
        answered[serving_key]      = 1'b1;
        answered_done[serving_key] = !acc_refused;
        answer_time[serving_key]   = $realtime;
      end

      acc_done    <= 1'b0;
      acc_refused <= 1'b0;
      acc_rdata   <= {$urandom, $urandom};

      if (acc_done) begin
        serving <= 1'b0;
      end

      if (acc_valid) begin
        key = key_of(acc_space, acc_addr);
        if (serving && !acc_done) begin
          overlapped++;
          outcome_error($sformatf("access %h started while %h is served", key, serving_key));
        end
        if (!launch_time.exists(key) || launch_write[key] != acc_write || launch_space[key] != acc_space
            || (acc_write && launch_wdata[key] != acc_wdata)) begin
          unrequested++;
          outcome_error($sformatf("access %h (write %b) runs without a matching ring request", key, acc_write));
        end else if (runs.exists(key)) begin
          repeated++;
          outcome_error($sformatf("access %h runs a second time", key));
        end
        runs[key]     = runs.exists(key) ? runs[key] + 1 : 1;
        serving       <= 1'b1;
        serving_key   <= key;
        serving_write <= acc_write;
        answer_wait   <= $urandom_range(1, ANSWER_MAX);
      end else if (serving && !acc_done) begin
        if (answer_wait > 1) begin
          answer_wait <= answer_wait - 1;
        end else begin
          acc_done    <= 1'b1;
          acc_refused <= !core_ready || ($urandom_range(0, 7) == 0);
          if (!serving_write && core_ready) begin
            acc_rdata <= read_pattern(serving_key);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Crossing monitors
  // ==========================================================================

  // A net that ring registers sample may change only at a ring_clk edge or in
  // the ring reset. Read data and the refusal travel with the acknowledge
  // toggle, so they may also change at the clk edge that flips the core
  // half's toggle, which the ring takes only through its synchronizer. A net
  // that core registers sample may change only at a clk edge or in the core
  // reset. Each change is judged 1 ps later, after every update of its time
  // step.
  localparam int NETS = 10;

  typedef enum int {
    ACK_TOGGLE, ACK_REFUSED, ACK_RDATA, BRIDGE_READY,
    ACC_VALID, ACC_WRITE, ACC_SPACE, ACC_ADDR, ACC_WDATA, START
  } net_t;

  string net_names [NETS] = '{"ring_ack_toggle", "ring_ack_refused", "ring_ack_rdata",
                              "ring_bridge_ready", "acc_valid", "acc_write", "acc_space",
                              "acc_addr", "acc_wdata_held", "start"};

  bit          watching;
  reset_kind_t last_kind;
  int          violations [NETS][KINDS];
  int          violation_total;
  realtime     clk_edge;
  realtime     ring_edge;
  realtime     toggle_flip;

  initial begin
    watching        = 1'b0;
    last_kind       = CORE;
    violation_total = 0;
    clk_edge        = -1.0;
    ring_edge       = -1.0;
    toggle_flip     = -1.0;
    for (int net = 0; net < NETS; net++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        violations[net][kind] = 0;
      end
    end
  end

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge ring_domain_clk) ring_edge = $realtime;
  always @(u_ring_bridge.ack_level) toggle_flip = $realtime;

  task automatic judge(net_t net, bit ring_side, bit bundled);
    realtime when;
    bit      allowed;
    when = $realtime;
    #1ps;
    if (!watching) begin
      return;
    end
    if (ring_side) begin
      allowed = (ring_edge == when) || !ring_domain_rst_n || (bundled && clk_edge == when && toggle_flip == when);
    end else begin
      allowed = (clk_edge == when) || !core_rst_n;
    end
    if (!allowed) begin
      violations[net][last_kind]++;
      violation_total++;
      if (violation_total <= 10) begin
        $display("crossing: %s changed at %0.3f ns after a %s reset, off its clock's edge",
                 net_names[net], when, last_kind.name());
      end
    end
  endtask

  always @(ring_ack_toggle)            judge(ACK_TOGGLE, 1'b1, 1'b0);
  always @(ring_ack_refused)           judge(ACK_REFUSED, 1'b1, 1'b1);
  always @(ring_ack_rdata)             judge(ACK_RDATA, 1'b1, 1'b1);
  always @(ring_bridge_ready)          judge(BRIDGE_READY, 1'b1, 1'b0);
  always @(acc_valid)                  judge(ACC_VALID, 1'b0, 1'b0);
  always @(acc_write)                  judge(ACC_WRITE, 1'b0, 1'b0);
  always @(acc_space)                  judge(ACC_SPACE, 1'b0, 1'b0);
  always @(acc_addr)                   judge(ACC_ADDR, 1'b0, 1'b0);
  always @(acc_wdata)                  judge(ACC_WDATA, 1'b0, 1'b0);
  always @(u_ring_bridge.start)        judge(START, 1'b0, 1'b0);

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  logic [8:0] transmit[$];
  logic [7:0] received[$];
  int         ring_resets_seen;
  realtime    ring_reset_end;

  initial begin
    ring_in_data     = 8'h00;
    ring_in_frame    = 1'b0;
    ring_resets_seen = 0;
    ring_reset_end   = 0.0;
  end

  always @(negedge ring_clk) begin
    logic [8:0] next;
    next = (transmit.size() > 0) ? transmit.pop_front() : 9'h000;
    {ring_in_frame, ring_in_data} <= next;
  end

  always @(posedge ring_domain_clk) begin
    if (ring_out_frame) begin
      received.push_back(ring_out_data);
    end
  end

  always @(negedge ring_tree_n) ring_resets_seen++;
  always @(posedge ring_domain_rst_n) ring_reset_end = $realtime;

  // A read and a write of up to three words alternate at random, on keys that
  // are never reused while an earlier access on them could still run.
  int coef_index;
  int gains_index;
  int packets;
  int packets_done;
  int packets_refused;

  function automatic void push_byte(logic [7:0] value);
    transmit.push_back({1'b1, value});
  endfunction

  task automatic send_packet();
    bit          is_read;
    int          words;
    logic [2:0]  space;
    int          first;
    int          keys[$];
    logic [63:0] data;
    int          length;
    int          resets_before;
    realtime     start_time;
    bit          disturbed;
    logic [7:0]  status;
    logic [63:0] returned;

    is_read = ($urandom_range(0, 1) == 0);
    words   = is_read ? 1 : $urandom_range(1, 3);
    if ($urandom_range(0, 3) == 0) begin
      space = 3'(SPACE_GAINS);
      if (gains_index + words > GAINS_WORDS) begin
        gains_index = 0;
      end
      first = gains_index;
      gains_index += words;
    end else begin
      space = 3'(SPACE_COEF);
      if (coef_index + words > COEF_WORDS) begin
        coef_index = 0;
      end
      first = coef_index;
      coef_index += words;
    end
    for (int w = 0; w < words; w++) begin
      int address;
      address = (space == 3'(SPACE_COEF)) ? coef_address((first + w) / FRAME_BEATS, (first + w) % FRAME_BEATS)
              : first + w;
      keys.push_back(key_of(space, 16'(address)));
      forget(keys[w]);
    end

    // Packet
    received.delete();
    resets_before = ring_resets_seen;
    start_time    = $realtime;
    push_byte(is_read ? OP_READ : OP_WRITE);
    push_byte(8'h00);
    push_byte(8'(space));
    push_byte(8'(keys[0] >> 8));
    push_byte(8'(keys[0]));
    if (is_read) begin
      repeat (16) begin
        push_byte(8'($urandom));
      end
      length = READ_LENGTH;
    end else begin
      push_byte(8'(words >> 8));
      push_byte(8'(words));
      for (int w = 0; w < words; w++) begin
        data = {32'(packets), 16'(w), 16'h5A5A};
        for (int b = 7; b >= 0; b--) begin
          push_byte(data[8*b +: 8]);
        end
      end
      length = 8 + 8 * words;
    end
    push_byte(8'h00);
    repeat ($urandom_range(1, 3)) begin
      transmit.push_back(9'h000);
    end
    while (transmit.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (3) begin
      @(posedge ring_clk);
    end
    packets++;

    // A ring reset near the packet cuts it, and the node then acts only from
    // the next packet.
    disturbed = (ring_resets_seen != resets_before) || !ring_domain_rst_n
             || (start_time < ring_reset_end + 2 * RING_PERIOD);
    if (received.size() != length) begin
      if (!disturbed) begin
        outcome_error($sformatf("reply of %0d bytes to a packet of %0d without a ring reset",
                                received.size(), length));
      end
      cut_replies++;
      return;
    end
    if (disturbed) begin
      cut_replies++;
      return;
    end

    status = received[length - 1];
    if (status != 8'(STATUS_DONE) && status != 8'(STATUS_REFUSED)) begin
      bad_status++;
      outcome_error($sformatf("status %h", status));
      return;
    end

    // The host sees its own read data in a done reply
    if (status == 8'(STATUS_DONE)) begin
      packets_done++;
      if (is_read) begin
        for (int b = 0; b < 8; b++) begin
          returned[8*(7-b) +: 8] = received[READ_DATA + b];
        end
        if (returned !== read_pattern(keys[0])) begin
          done_wrong_data++;
          outcome_error($sformatf("read of %h returned %h", keys[0], returned));
        end
      end
    end else begin
      packets_refused++;
    end
  endtask

  initial begin
    completions         = 0;
    words_pending       = 0;
    coef_index          = 0;
    gains_index         = 0;
    packets             = 0;
    packets_done        = 0;
    packets_refused     = 0;
    outcome_errors      = 0;
    unrequested         = 0;
    repeated            = 0;
    overlapped          = 0;
    done_unanswered     = 0;
    done_wrong_data     = 0;
    pending_not_refused = 0;
    bad_status          = 0;
    cut_replies         = 0;
    @(posedge ring_domain_rst_n);
    forever begin
      send_packet();
    end
  end

  // ==========================================================================
  // Reset schedule
  // ==========================================================================

  reset_kind_t kinds[$];
  int          applied   [KINDS];
  int          in_flight [KINDS];
  int          shortest  [KINDS];

  always @(negedge core_tree_n) core_falls.push_back($realtime);

  function automatic realtime random_time(realtime span);
    return $urandom_range(0, int'(span / 1ps) - 1) * 1ps;
  endfunction

  // Half of the pulses have the specification's minimum length. In a pulse of
  // both resets each tree is late by up to half a ring cycle.
  task automatic pulse(reset_kind_t kind);
    realtime core_delay;
    realtime ring_delay;
    realtime core_length;
    realtime ring_length;
    bit      minimum;
    minimum     = ($urandom_range(0, 1) == 0);
    core_delay  = (kind == BOTH) ? random_time(RING_PERIOD / 2) : 0.0;
    ring_delay  = (kind == BOTH) ? random_time(RING_PERIOD / 2) : 0.0;
    core_length = RESET_CYCLES * CLK_PERIOD + (minimum ? 0.0 : random_time(8 * CLK_PERIOD));
    ring_length = RESET_CYCLES * RING_PERIOD + (minimum ? 0.0 : random_time(3 * RING_PERIOD));
    last_kind = kind;
    applied[kind]++;
    if (minimum) begin
      shortest[kind]++;
    end
    if (u_ring_node.outstanding || u_ring_bridge.busy || acc_valid) begin
      in_flight[kind]++;
    end
    fork
      if (kind != RING) begin
        #(core_delay);
        core_tree_n = 1'b0;
        #(core_length);
        core_tree_n = 1'b1;
      end
      if (kind != CORE) begin
        #(ring_delay);
        ring_tree_n = 1'b0;
        #(ring_length);
        ring_tree_n = 1'b1;
      end
    join
  endtask

  initial begin
    int previous;
    int target;
    int waited;
    int span;

    for (int kind = 0; kind < KINDS; kind++) begin
      applied[kind]   = 0;
      in_flight[kind] = 0;
      shortest[kind]  = 0;
    end
    repeat (CORE_RESETS) kinds.push_back(CORE);
    repeat (RING_RESETS) kinds.push_back(RING);
    repeat (BOTH_RESETS) kinds.push_back(BOTH);
    kinds.shuffle();

    // Power-up
    core_tree_n = 1'b0;
    ring_tree_n = 1'b0;
    #(4 * RING_PERIOD + random_time(RING_PERIOD));
    ring_tree_n = 1'b1;
    #(random_time(RING_PERIOD));
    core_tree_n = 1'b1;
    wait (core_ready && ring_bridge_ready);
    watching = 1'b1;

    foreach (kinds[k]) begin
      // Traffic, then a reset at a random point of a transfer
      wait (core_ready && ring_domain_rst_n);
      target = packets + $urandom_range(1, 2);
      wait (packets >= target);
      if ($urandom_range(0, 3) != 0) begin
        previous = launches;
        waited = 0;
        while (launches == previous && waited < 40) begin
          @(launches or posedge ring_domain_clk);
          waited++;
        end
      end
      // Half of the offsets fall in the request's crossing and the answer
      span = ($urandom_range(0, 1) == 0) ? SHORT_SPAN : LONG_SPAN;
      #(random_time(span * RING_PERIOD));
      pulse(kinds[k]);
    end

    wait (core_ready && ring_domain_rst_n);
    target = packets + 3;
    wait (packets >= target);
    watching = 1'b0;
    report();
    $finish;
  end

  // The schedule ends near 3 ms, so a run past WATCHDOG has hung
  initial begin
    #(WATCHDOG);
    $display("bridge_crossing: FAIL, the run passed %0.0f ns", WATCHDOG);
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    $display("net                 core  ring  both");
    for (int net = 0; net < NETS; net++) begin
      string name;
      name = net_names[net];
      while (name.len() < 18) begin
        name = {name, " "};
      end
      $display("%s  %4d  %4d  %4d", name, violations[net][CORE], violations[net][RING],
               violations[net][BOTH]);
    end
    $display("resets applied      %4d  %4d  %4d", applied[CORE], applied[RING], applied[BOTH]);
    $display("at minimum length   %4d  %4d  %4d", shortest[CORE], shortest[RING], shortest[BOTH]);
    $display("access in flight    %4d  %4d  %4d", in_flight[CORE], in_flight[RING], in_flight[BOTH]);
    $display("packets %0d: done %0d, refused %0d, cut %0d",
             packets, packets_done, packets_refused, cut_replies);
    $display("accesses launched %0d, ended %0d, pending at a core reset %0d", launches, completions,
             words_pending);
    $display("outcomes: unrequested %0d, repeated %0d, overlapped %0d, done unanswered %0d, wrong data %0d, pending not refused %0d, bad status %0d",
             unrequested, repeated, overlapped, done_unanswered, done_wrong_data, pending_not_refused,
             bad_status);
    if (violation_total != 0 || outcome_errors != 0 || applied[CORE] != CORE_RESETS
        || applied[RING] != RING_RESETS || applied[BOTH] != BOTH_RESETS || packets_done == 0) begin
      $display("bridge_crossing: FAIL, %0d crossing violations, %0d outcome errors", violation_total,
               outcome_errors);
    end else begin
      $display("bridge_crossing: PASS, %0d resets, %0d packets", CORE_RESETS + RING_RESETS + BOTH_RESETS,
               packets);
    end
  endtask

endmodule
