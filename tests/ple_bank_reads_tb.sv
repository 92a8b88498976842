// ============================================================================
// ple_bank_reads_tb.sv    Coefficient bank reads through each product
// ============================================================================

module ple_bank_reads_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ple_pkg::*;

  localparam int LANES          = ple_tb_pkg::LANES;
  localparam int BPL            = BANKS / LANES;
  localparam int SLOT_CYCLES    = 4;
  localparam int READ_INTERVAL  = BPL * SLOT_CYCLES;
  localparam int PRODUCT_CYCLES = MACS / LANES;
  localparam int SHOWN_FAULTS   = 20;

  ple_tb bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================

  // A read is a cycle in which the macro is enabled with write off and its
  // BIST port idle, as the kit's model takes it at the rising edge of A_CLK.
  logic             clk;
  logic             core_rst_n;
  logic             product_start;
  logic             product_done;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_unknown;

  assign clk           = bench.clk;
  assign core_rst_n    = bench.dut.u_feedforward.rst_n;
  assign product_start = bench.dut.u_feedforward.product_start;
  assign product_done  = bench.dut.u_feedforward.product_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    logic men;
    logic ren;
    logic wen;
    logic bist_en;

    assign men     = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_MEN;
    assign ren     = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_REN;
    assign wen     = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_WEN;
    assign bist_en = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_BIST_EN;

    assign bank_read[b]    = (men === 1'b1) & (ren === 1'b1) & (wen === 1'b0) & (bist_en === 1'b0);
    assign bank_unknown[b] = $isunknown({men, ren, wen, bist_en});
  end

  // ==========================================================================
  // Product tracking
  // ==========================================================================

  longint cycle;
  int     faults;
  int     products;
  longint steady_cycles;
  int     outside_reads;
  logic   in_product;
  longint first_read;
  longint last_read;
  int     reads         [BANKS];
  int     min_gap       [BANKS];
  int     max_gap       [BANKS];
  int     product_reads [BANKS];
  longint bank_first    [BANKS];
  longint bank_last     [BANKS];

  function automatic void fault(string message);
    faults++;
    if (faults <= SHOWN_FAULTS) begin
      $error("bank_reads: cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    cycle         = 0;
    faults        = 0;
    products      = 0;
    steady_cycles = 0;
    outside_reads = 0;
    in_product    = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      reads[b]   = 0;
      min_gap[b] = 0;
      max_gap[b] = 0;
    end
  end

  // The steady state of a product runs from its first lane read to the end of
  // the slot that its last read opens. Fill before the first read and drain
  // after the last slot are left out.
  task automatic close_product();
    longint window_end;
    longint window;
    window_end = last_read + SLOT_CYCLES;
    window     = window_end - first_read;
    if (first_read < 0) begin
      fault($sformatf("product %0d ended without a bank read", products));
      return;
    end
    if (window != PRODUCT_CYCLES) begin
      fault($sformatf("product %0d steady state lasts %0d cycles, expected %0d", products, window,
                      PRODUCT_CYCLES));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (product_reads[b] == 0) begin
        fault($sformatf("product %0d: bank %0d never read", products, b));
      end else begin
        if (bank_first[b] - first_read >= READ_INTERVAL) begin
          fault($sformatf("product %0d: bank %0d first read %0d cycles into the product", products, b,
                          bank_first[b] - first_read));
        end
        if (window_end - bank_last[b] > READ_INTERVAL) begin
          fault($sformatf("product %0d: bank %0d last read %0d cycles before the end", products, b,
                          window_end - bank_last[b]));
        end
      end
      reads[b] += product_reads[b];
    end
    steady_cycles += window;
    products++;
  endtask

  always @(posedge clk) begin
    cycle++;

    // Start and end
    if (core_rst_n !== 1'b1) begin
      if (in_product) begin
        fault($sformatf("product %0d cut by a core reset", products));
        in_product = 1'b0;
      end
    end else if (product_start === 1'b1) begin
      if (in_product) begin
        fault($sformatf("product %0d restarted before it ended", products));
      end
      in_product = 1'b1;
      first_read = -1;
      last_read  = -1;
      for (int b = 0; b < BANKS; b++) begin
        product_reads[b] = 0;
        bank_first[b]    = -1;
        bank_last[b]     = -1;
      end
    end

    // Reads
    for (int b = 0; b < BANKS; b++) begin
      if (in_product && bank_unknown[b]) begin
        fault($sformatf("bank %0d enables unknown in product %0d", b, products));
      end
      if (bank_read[b] && !in_product) begin
        outside_reads++;
      end else if (bank_read[b]) begin
        if (first_read < 0) begin
          first_read = cycle;
        end
        last_read = cycle;
        if (bank_last[b] >= 0) begin
          int gap;
          gap = int'(cycle - bank_last[b]);
          if (gap != READ_INTERVAL) begin
            fault($sformatf("bank %0d read %0d cycles after its last read, expected %0d", b, gap,
                            READ_INTERVAL));
          end
          if (min_gap[b] == 0 || gap < min_gap[b]) begin
            min_gap[b] = gap;
          end
          if (gap > max_gap[b]) begin
            max_gap[b] = gap;
          end
        end else begin
          bank_first[b] = cycle;
        end
        bank_last[b] = cycle;
        product_reads[b]++;
      end
    end

    if (in_product && product_done === 1'b1) begin
      in_product = 1'b0;
      close_product();
    end
  end

  // ==========================================================================
  // Accesses of every macro port
  // ==========================================================================

  // Each port's reads and writes are counted at its own clock's rising edge
  // and printed, as running totals, at every loop tick, so that the access
  // rate of any window between two ticks can be read from the log.
  localparam int PORTS = BANKS + 6;

  logic [PORTS-1:0] port_clock;
  logic [PORTS-1:0] port_men;
  logic [PORTS-1:0] port_ren;
  logic [PORTS-1:0] port_wen;
  string            port_name [PORTS];
  longint           port_reads  [PORTS];
  longint           port_writes [PORTS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_port
    assign port_clock[b] = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_CLK;
    assign port_men[b]   = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_MEN;
    assign port_ren[b]   = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_REN;
    assign port_wen[b]   = bench.dut.u_feedforward.g_bank[b].u_bank.u_sram.A_WEN;
    initial port_name[b] = $sformatf("u_feedforward.g_bank[%0d].u_bank.u_sram/A", b);
  end

  assign port_clock[BANKS]     = bench.dut.u_receiver.u_step_lo.u_sram.A_CLK;
  assign port_men[BANKS]       = bench.dut.u_receiver.u_step_lo.u_sram.A_MEN;
  assign port_ren[BANKS]       = bench.dut.u_receiver.u_step_lo.u_sram.A_REN;
  assign port_wen[BANKS]       = bench.dut.u_receiver.u_step_lo.u_sram.A_WEN;
  assign port_clock[BANKS + 1] = bench.dut.u_receiver.u_step_lo.u_sram.B_CLK;
  assign port_men[BANKS + 1]   = bench.dut.u_receiver.u_step_lo.u_sram.B_MEN;
  assign port_ren[BANKS + 1]   = bench.dut.u_receiver.u_step_lo.u_sram.B_REN;
  assign port_wen[BANKS + 1]   = bench.dut.u_receiver.u_step_lo.u_sram.B_WEN;
  assign port_clock[BANKS + 2] = bench.dut.u_receiver.u_step_hi.u_sram.A_CLK;
  assign port_men[BANKS + 2]   = bench.dut.u_receiver.u_step_hi.u_sram.A_MEN;
  assign port_ren[BANKS + 2]   = bench.dut.u_receiver.u_step_hi.u_sram.A_REN;
  assign port_wen[BANKS + 2]   = bench.dut.u_receiver.u_step_hi.u_sram.A_WEN;
  assign port_clock[BANKS + 3] = bench.dut.u_receiver.u_step_hi.u_sram.B_CLK;
  assign port_men[BANKS + 3]   = bench.dut.u_receiver.u_step_hi.u_sram.B_MEN;
  assign port_ren[BANKS + 3]   = bench.dut.u_receiver.u_step_hi.u_sram.B_REN;
  assign port_wen[BANKS + 3]   = bench.dut.u_receiver.u_step_hi.u_sram.B_WEN;
  assign port_clock[BANKS + 4] = bench.dut.u_pd.u_gains.u_sram.A_CLK;
  assign port_men[BANKS + 4]   = bench.dut.u_pd.u_gains.u_sram.A_MEN;
  assign port_ren[BANKS + 4]   = bench.dut.u_pd.u_gains.u_sram.A_REN;
  assign port_wen[BANKS + 4]   = bench.dut.u_pd.u_gains.u_sram.A_WEN;
  assign port_clock[BANKS + 5] = bench.dut.u_pd.u_state.u_sram.A_CLK;
  assign port_men[BANKS + 5]   = bench.dut.u_pd.u_state.u_sram.A_MEN;
  assign port_ren[BANKS + 5]   = bench.dut.u_pd.u_state.u_sram.A_REN;
  assign port_wen[BANKS + 5]   = bench.dut.u_pd.u_state.u_sram.A_WEN;

  initial begin
    port_name[BANKS]     = "u_receiver.u_step_lo.u_sram/A";
    port_name[BANKS + 1] = "u_receiver.u_step_lo.u_sram/B";
    port_name[BANKS + 2] = "u_receiver.u_step_hi.u_sram/A";
    port_name[BANKS + 3] = "u_receiver.u_step_hi.u_sram/B";
    port_name[BANKS + 4] = "u_pd.u_gains.u_sram/A";
    port_name[BANKS + 5] = "u_pd.u_state.u_sram/A";
    for (int p = 0; p < PORTS; p++) begin
      port_reads[p]  = 0;
      port_writes[p] = 0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_count
    always @(posedge port_clock[p]) begin
      if (port_men[p] === 1'b1 && port_wen[p] === 1'b1) begin
        port_writes[p]++;
      end else if (port_men[p] === 1'b1 && port_ren[p] === 1'b1) begin
        port_reads[p]++;
      end
    end
  end

  always @(posedge clk) begin
    if (bench.sense_tick === 1'b1) begin
      string line;
      line = $sformatf("ACCESS %0d %0d", longint'($floor($realtime / 1.0ns)), cycle);
      for (int p = 0; p < PORTS; p++) begin
        line = {line, $sformatf(" %s:%0d:%0d", port_name[p], port_reads[p], port_writes[p])};
      end
      $display("%s", line);
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    string counts;
    int    total;
    counts = "";
    total  = 0;
    if (in_product) begin
      fault($sformatf("product %0d still running at the end of the run", products));
    end
    if (products == 0) begin
      fault("no product ran");
    end
    $display("bank  reads  min_gap  max_gap");
    for (int b = 0; b < BANKS; b++) begin
      $display("%4d  %5d  %7d  %7d", b, reads[b], min_gap[b], max_gap[b]);
      counts = {counts, $sformatf(" %0d", reads[b])};
      total += reads[b];
    end
    $display("bank reads:%s over %0d steady product cycles in %0d products", counts, steady_cycles,
             products);
    if (total > 0) begin
      $display("ratio: %0d of %0d bank cycles read, 1 in %0.3f, expected 1 in %0d", total,
               steady_cycles * BANKS, real'(steady_cycles * BANKS) / real'(total), READ_INTERVAL);
    end else begin
      $display("ratio: no reads in %0d steady product cycles, expected 1 in %0d", steady_cycles,
               READ_INTERVAL);
    end
    $display("reads outside products: %0d", outside_reads);
    if (faults != 0) begin
      $error("bank_reads: FAIL, %0d faults", faults);
    end else begin
      $display("bank_reads: PASS, %0d products", products);
    end
  end

endmodule
