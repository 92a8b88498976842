// ============================================================================
// ple_gate_hold.sv    Hold check of the registers behind a clock gate
// ============================================================================

package ple_gate_hold_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Gate records
  // ==========================================================================

  // One record for each clock gate instance, filled in by the open gate model
  // (instance, enable duty) and by the gate's hold check (registers, checked
  // edges, faults), in whichever order they start.
  class gate_record;
    string  path;
    string  scope;
    string  registers;
    int     width;
    bit     present;
    int     checks;
    longint closed_edges;
    longint faults;
    longint unknown_edges;
    longint enable_high;
    longint cycles;

    function new(string path);
      this.path = path;
    endfunction
  endclass

  gate_record gates [string];
  string      test_name   = "";
  int         shown_limit = 10;

  // Copies of the block whose state is known, by path, and since when
  bit         reset_done [string];
  realtime    reset_time [string];

  function automatic gate_record gate(string path);
    if (!gates.exists(path)) begin
      gates[path] = new(path);
    end
    return gates[path];
  endfunction

  // A gate's enable may depend on the other clock domain, whose unknown state
  // can reach this one until both are reset, so an unknown enable is judged
  // only once the gate's copy of the block has a known state.
  function automatic bit block_reset(string path);
    foreach (reset_done[copy]) begin
      if (reset_done[copy] && path.len() > copy.len() && path.substr(0, copy.len()) == {copy, "."}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Scope of a hierarchical name: all but its last component
  function automatic string parent(string path);
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return "";
  endfunction

  // ==========================================================================
  // Report
  // ==========================================================================

  // One line a gate for the report script, with the list of every gate
  // instance against every hold check
  function automatic void report();
    int unnamed;
    int unchecked;
    unnamed   = 0;
    unchecked = 0;
    foreach (gates[path]) begin
      gate_record record;
      record = gates[path];
      $display("GATE %s present=%0d checks=%0d width=%0d closed=%0d faults=%0d unknown=%0d high=%0d cycles=%0d registers=%s",
               path, record.present, record.checks, record.width, record.closed_edges, record.faults,
               record.unknown_edges, record.enable_high, record.cycles, record.registers);
      if (record.present && record.checks == 0) begin
        unnamed++;
        $error("gate_check: %s is a clock gate that no hold check names", path);
      end
      if (!record.present) begin
        unchecked++;
        $error("gate_check: the hold check of %s finds no clock gate there", path);
      end
      if (record.checks > 1) begin
        $error("gate_check: %s has %0d hold checks", path, record.checks);
      end
    end
    foreach (reset_done[copy]) begin
      $display("COPY %s known=%0d since=%0.3f", copy, reset_done[copy], reset_time[copy]);
    end
    $display("GATES %0d records, %0d without a check, %0d checks without a gate, test %s", gates.size(), unnamed,
             unchecked, test_name);
  endfunction

  // Running enable totals of every gate, for the duty of a window between two
  // of these lines
  function automatic string duty_totals();
    string line;
    line = "";
    foreach (gates[path]) begin
      line = {line, $sformatf(" %s:%0d:%0d", path, gates[path].enable_high, gates[path].cycles)};
    end
    return line;
  endfunction

endpackage

// ============================================================================
// Hold check
// ============================================================================

// Bound into the module that holds the gate. REGISTERS lists the group as
// NAME:WIDTH words in the order of the concatenation on value, most
// significant first.
module ple_gate_hold #(
  parameter string GATE      = "",
  parameter string REGISTERS = "",
  parameter int    WIDTH     = 1
) (
  input logic             clk,
  input logic             enable,
  input logic             scan_en,
  input logic             reset_n,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  import ple_gate_hold_pkg::*;

  gate_record record;
  string      names  [$];
  int         widths [$];
  int         lows   [$];

  // ==========================================================================
  // Register list
  // ==========================================================================

  initial begin
    string scope;
    string word;
    int    total;
    scope          = parent($sformatf("%m"));
    record         = gate({scope, ".", GATE});
    record.scope   = scope;
    record.checks++;
    record.width   = WIDTH;
    record.registers = REGISTERS;

    word = "";
    for (int index = 0; index <= REGISTERS.len(); index++) begin
      if (index == REGISTERS.len() || REGISTERS[index] == " ") begin
        if (word.len() != 0) begin
          int colon;
          colon = -1;
          for (int at = 0; at < word.len(); at++) begin
            if (word[at] == ":") begin
              colon = at;
            end
          end
          if (colon <= 0) begin
            record.faults++;
            $error("gate_check: %s: register entry '%s' has no width", record.path, word);
          end else begin
            names.push_back(word.substr(0, colon - 1));
            widths.push_back(word.substr(colon + 1, word.len() - 1).atoi());
          end
        end
        word = "";
      end else begin
        word = {word, REGISTERS.substr(index, index)};
      end
    end

    // Least significant bit of each register in value
    total = 0;
    for (int entry = names.size() - 1; entry >= 0; entry--) begin
      lows.push_front(total);
      total += widths[entry];
    end
    if (total != WIDTH) begin
      record.faults++;
      $error("gate_check: %s: the register list holds %0d bits and the concatenation %0d", record.path, total,
             WIDTH);
    end
  end

  // ==========================================================================
  // Closed edges
  // ==========================================================================

  // The gate latches its enable while the clock is low, so the values read at
  // the rising edge are the ones it would take. The group is compared at the
  // falling edge that follows, and an edge at which the domain's reset was
  // asserted at either point is not judged. Nothing is judged before the
  // domain's first reset, because the reset bench starts with every register
  // unknown and its reset synchronizer already released.
  logic [WIDTH-1:0] held;
  logic             judged;
  logic             was_reset;
  realtime          edge_time;

  initial begin
    judged    = 1'b0;
    was_reset = 1'b0;
  end

  always @(negedge reset_n) begin
    was_reset = 1'b1;
  end

  always @(posedge clk) begin
    judged = 1'b0;
    if (reset_n === 1'b0) begin
      was_reset = 1'b1;
    end
    if (was_reset && scan_en === 1'b0 && reset_n === 1'b1) begin
      if (enable === 1'b0) begin
        judged    = 1'b1;
        held      = value;
        edge_time = $realtime;
      end else if (enable !== 1'b1 && block_reset(record.path)) begin
        record.unknown_edges++;
        record.faults++;
        if (record.faults <= shown_limit) begin
          $error("gate_check: %s enable unknown at the clock edge at %0.3f ns in %s", record.path, $realtime,
                 test_name);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (judged && reset_n === 1'b1) begin
      record.closed_edges++;
      if (value !== held) begin
        record.faults++;
        for (int entry = 0; entry < names.size(); entry++) begin
          logic [WIDTH-1:0] mask;
          mask = ((WIDTH'(1) << widths[entry]) - WIDTH'(1)) << lows[entry];
          if (((value ^ held) & mask) !== '0 && record.faults <= shown_limit) begin
            $error("gate_check: %s closed, %s changed from 'h%0h to 'h%0h at the clock edge at %0.3f ns in %s",
                   record.path, names[entry], (held & mask) >> lows[entry], (value & mask) >> lows[entry], edge_time,
                   test_name);
          end
        end
      end
    end
    judged = 1'b0;
  end

endmodule

// ============================================================================
// Block resets
// ============================================================================

// Bound into the top of the block. Its state is known once each domain has
// been reset while the other domain had been reset before, or at the same
// time, so that no unknown value from the other domain is left behind.
module ple_gate_resets (
  input logic rst_n,
  input logic ring_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  import ple_gate_hold_pkg::*;

  string copy;
  bit    core_seen;
  bit    ring_seen;
  bit    core_known;
  bit    ring_known;

  initial begin
    copy             = parent($sformatf("%m"));
    core_seen        = 1'b0;
    ring_seen        = 1'b0;
    core_known       = 1'b0;
    ring_known       = 1'b0;
    reset_done[copy] = 1'b0;
    reset_time[copy] = 0.0;
  end

  always @(rst_n or ring_rst_n) begin
    core_seen  |= (rst_n === 1'b0);
    ring_seen  |= (ring_rst_n === 1'b0);
    core_known |= (rst_n === 1'b0) && ring_seen;
    ring_known |= (ring_rst_n === 1'b0) && core_seen;
    if (core_known && ring_known && !reset_done[copy]) begin
      reset_done[copy] = 1'b1;
      reset_time[copy] = $realtime;
    end
  end

endmodule
