# ============================================================================
# eco1_tests.patch    Scan bench checks of the held macro enables
# ============================================================================

The scan bench drives scan_en, counts every macro enable that is not 0 in
a shift cycle, and adds capture rounds in which every memory enable must
be asserted at least once. Applied to a copy of the bench by make (ECO 1).

--- a/tests/ple_scan_tb.sv
+++ b/tests/ple_scan_tb.sv
@@ -7,14 +7,18 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int  CHAINS = 8;
-  localparam real PERIOD = 40.0;
+  localparam int  CHAINS   = 8;
+  localparam real PERIOD   = 40.0;
+  localparam int  MACROS   = 16;
+  localparam int  PINS     = 6;
+  localparam int  CAPTURES = 16;
 
   // ==========================================================================
   // Device under test
   // ==========================================================================
 
   logic        clk;
+  logic        scan_en;
   logic [7:0]  scan_in;
   logic [7:0]  scan_out;
   logic        cmd_ready;
@@ -47,7 +51,7 @@
     .force_first    (force_first),
     .force_data     (force_data),
     .test_mode      (1'b1),
-    .scan_en        (1'b1),
+    .scan_en        (scan_en),
     .scan_in        (scan_in),
     .scan_out       (scan_out)
   );
@@ -109,6 +113,19 @@
     endcase
   endfunction
 
+  // Capture loads come from a 32-bit xorshift generator per chain, seeded
+  // from the round and the chain.
+  function automatic logic [31:0] load_seed(int round, int chain);
+    return 32'h9e37_79b9 * 32'(round * CHAINS + chain + 1);
+  endfunction
+
+  function automatic logic [31:0] load_step(logic [31:0] state);
+    state = state ^ (state << 13);
+    state = state ^ (state >> 17);
+    state = state ^ (state << 5);
+    return state;
+  endfunction
+
   // ==========================================================================
   // Activity dump
   // ==========================================================================
@@ -142,6 +159,181 @@
   end
 
   // ==========================================================================
+  // Macro enables
+  // ==========================================================================
+
+  // Bits 0 to 5 of a macro's entry are A_MEN, A_WEN, A_REN, B_MEN, B_WEN and
+  // B_REN. The two step memories come last, and the single-port macros read
+  // 0 on the B bits.
+  string macro_name [MACROS] = '{
+    "u_feedforward.g_bank[0].u_bank.u_sram",
+    "u_feedforward.g_bank[1].u_bank.u_sram",
+    "u_feedforward.g_bank[2].u_bank.u_sram",
+    "u_feedforward.g_bank[3].u_bank.u_sram",
+    "u_feedforward.g_bank[4].u_bank.u_sram",
+    "u_feedforward.g_bank[5].u_bank.u_sram",
+    "u_feedforward.g_bank[6].u_bank.u_sram",
+    "u_feedforward.g_bank[7].u_bank.u_sram",
+    "u_feedforward.g_bank[8].u_bank.u_sram",
+    "u_feedforward.g_bank[9].u_bank.u_sram",
+    "u_feedforward.g_bank[10].u_bank.u_sram",
+    "u_feedforward.g_bank[11].u_bank.u_sram",
+    "u_pd.u_gains.u_sram",
+    "u_pd.u_state.u_sram",
+    "u_receiver.u_step_lo.u_sram",
+    "u_receiver.u_step_hi.u_sram"
+  };
+
+  string pin_name [PINS] = '{"A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"};
+
+  function automatic int pin_count(int macro);
+    return macro >= MACROS - 2 ? 6 : 3;
+  endfunction
+
+  function automatic string padded(string text, int width);
+    while (text.len() < width) begin
+      text = {text, " "};
+    end
+    return text;
+  endfunction
+
+  logic [PINS-1:0] enables [MACROS];
+
+  assign enables[0]   = {3'b000,
+                         dut.\u_feedforward.g_bank[0].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[0].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[0].u_bank.u_sram .A_MEN};
+
+  assign enables[1]   = {3'b000,
+                         dut.\u_feedforward.g_bank[1].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[1].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[1].u_bank.u_sram .A_MEN};
+
+  assign enables[2]   = {3'b000,
+                         dut.\u_feedforward.g_bank[2].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[2].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[2].u_bank.u_sram .A_MEN};
+
+  assign enables[3]   = {3'b000,
+                         dut.\u_feedforward.g_bank[3].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[3].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[3].u_bank.u_sram .A_MEN};
+
+  assign enables[4]   = {3'b000,
+                         dut.\u_feedforward.g_bank[4].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[4].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[4].u_bank.u_sram .A_MEN};
+
+  assign enables[5]   = {3'b000,
+                         dut.\u_feedforward.g_bank[5].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[5].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[5].u_bank.u_sram .A_MEN};
+
+  assign enables[6]   = {3'b000,
+                         dut.\u_feedforward.g_bank[6].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[6].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[6].u_bank.u_sram .A_MEN};
+
+  assign enables[7]   = {3'b000,
+                         dut.\u_feedforward.g_bank[7].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[7].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[7].u_bank.u_sram .A_MEN};
+
+  assign enables[8]   = {3'b000,
+                         dut.\u_feedforward.g_bank[8].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[8].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[8].u_bank.u_sram .A_MEN};
+
+  assign enables[9]   = {3'b000,
+                         dut.\u_feedforward.g_bank[9].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[9].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[9].u_bank.u_sram .A_MEN};
+
+  assign enables[10]  = {3'b000,
+                         dut.\u_feedforward.g_bank[10].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[10].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[10].u_bank.u_sram .A_MEN};
+
+  assign enables[11]  = {3'b000,
+                         dut.\u_feedforward.g_bank[11].u_bank.u_sram .A_REN,
+                         dut.\u_feedforward.g_bank[11].u_bank.u_sram .A_WEN,
+                         dut.\u_feedforward.g_bank[11].u_bank.u_sram .A_MEN};
+
+  assign enables[12]  = {3'b000,
+                         dut.\u_pd.u_gains.u_sram .A_REN,
+                         dut.\u_pd.u_gains.u_sram .A_WEN,
+                         dut.\u_pd.u_gains.u_sram .A_MEN};
+
+  assign enables[13]  = {3'b000,
+                         dut.\u_pd.u_state.u_sram .A_REN,
+                         dut.\u_pd.u_state.u_sram .A_WEN,
+                         dut.\u_pd.u_state.u_sram .A_MEN};
+
+  assign enables[14]  = {dut.\u_receiver.u_step_lo.u_sram .B_REN,
+                         dut.\u_receiver.u_step_lo.u_sram .B_WEN,
+                         dut.\u_receiver.u_step_lo.u_sram .B_MEN,
+                         dut.\u_receiver.u_step_lo.u_sram .A_REN,
+                         dut.\u_receiver.u_step_lo.u_sram .A_WEN,
+                         dut.\u_receiver.u_step_lo.u_sram .A_MEN};
+
+  assign enables[15]  = {dut.\u_receiver.u_step_hi.u_sram .B_REN,
+                         dut.\u_receiver.u_step_hi.u_sram .B_WEN,
+                         dut.\u_receiver.u_step_hi.u_sram .B_MEN,
+                         dut.\u_receiver.u_step_hi.u_sram .A_REN,
+                         dut.\u_receiver.u_step_hi.u_sram .A_WEN,
+                         dut.\u_receiver.u_step_hi.u_sram .A_MEN};
+
+  // ==========================================================================
+  // Enable monitor
+  // ==========================================================================
+
+  // The macros take their enables at the rising edge, and the flops of the
+  // cell models switch 1 ns after it, so the values seen here are the ones
+  // the macros take. In shift a 1 or an X counts as active. In capture only a
+  // 1 counts as enabled, and an X is counted apart.
+  int shift_cycles;
+  int capture_cycles;
+  int shift_active    [MACROS][PINS];
+  int first_active    [MACROS][PINS];
+  int capture_active  [MACROS][PINS];
+  int capture_unknown [MACROS][PINS];
+
+  initial begin
+    for (int macro = 0; macro < MACROS; macro++) begin
+      for (int pin = 0; pin < PINS; pin++) begin
+        first_active[macro][pin] = -1;
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    if (scan_en !== 1'b0) begin
+      for (int macro = 0; macro < MACROS; macro++) begin
+        for (int pin = 0; pin < pin_count(macro); pin++) begin
+          if (enables[macro][pin] !== 1'b0) begin
+            shift_active[macro][pin]++;
+            if (first_active[macro][pin] < 0) begin
+              first_active[macro][pin] = shift_cycles;
+            end
+          end
+        end
+      end
+      shift_cycles++;
+    end else begin
+      for (int macro = 0; macro < MACROS; macro++) begin
+        for (int pin = 0; pin < pin_count(macro); pin++) begin
+          if (enables[macro][pin] === 1'b1) begin
+            capture_active[macro][pin]++;
+          end else if (enables[macro][pin] !== 1'b0) begin
+            capture_unknown[macro][pin]++;
+          end
+        end
+      end
+      capture_cycles++;
+    end
+  end
+
+  // ==========================================================================
   // Shift and compare
   // ==========================================================================
 
@@ -157,7 +349,11 @@
     int source;
     logic expected;
     int failed;
+    logic [31:0] load [CHAINS];
+    int faults;
+    int missing;
 
+    scan_en = 1'b1;
     scan_in = '0;
     #1;
     cycles = 4 * segment;
@@ -188,7 +384,7 @@
       end
     end
 
-    // Report
+    // Chain report
     failed = 0;
     $display("chain  length  walking one latency  mismatches  first mismatch");
     for (int chain = 0; chain < CHAINS; chain++) begin
@@ -201,10 +397,100 @@
       end
     end
     $display("scan: %0d cycles, four patterns of %0d bits a chain, longest chain %0d", cycles, segment, longest);
-    if (failed != 0) begin
-      $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
+
+    // ========================================================================
+    // Capture rounds
+    // ========================================================================
+
+    // Each round fills the longest chain with a pseudo-random load and drops
+    // scan_en for one rising edge. The activity dump has ended by now. About
+    // half of all random loads assert every memory enable at once, so 16
+    // rounds still cover all macros if a new layout reorders the chains.
+    for (int round = 0; round < CAPTURES; round++) begin
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        load[chain] = load_seed(round, chain);
+      end
+      for (int cycle = 0; cycle < longest; cycle++) begin
+        for (int chain = 0; chain < CHAINS; chain++) begin
+          load[chain]    = load_step(load[chain]);
+          scan_in[chain] = load[chain][0];
+        end
+        @(negedge clk);
+      end
+      scan_en = 1'b0;
+      @(negedge clk);
+      scan_en = 1'b1;
+    end
+
+    // Shift edges after the last capture
+    scan_in = '0;
+    repeat (4) @(negedge clk);
+
+    // ========================================================================
+    // Macro enable report
+    // ========================================================================
+
+    $display("");
+    $display("macro enables: %0d shift cycles, %0d capture cycles in %0d rounds", shift_cycles, capture_cycles,
+             CAPTURES);
+    $display("%s  port  shift MEN  shift WEN  shift REN  capture MEN  capture WEN  capture REN  capture X",
+             padded("macro", 38));
+    for (int macro = 0; macro < MACROS; macro++) begin
+      for (int port = 0; port < pin_count(macro); port += 3) begin
+        $display("%s  %s     %9d  %9d  %9d  %11d  %11d  %11d  %9d", padded(macro_name[macro], 38),
+                 port == 0 ? "A" : "B",
+                 shift_active[macro][port], shift_active[macro][port + 1], shift_active[macro][port + 2],
+                 capture_active[macro][port], capture_active[macro][port + 1], capture_active[macro][port + 2],
+                 capture_unknown[macro][port] + capture_unknown[macro][port + 1] + capture_unknown[macro][port + 2]);
+      end
+    end
+
+    // Shift faults
+    faults = 0;
+    for (int macro = 0; macro < MACROS; macro++) begin
+      for (int pin = 0; pin < pin_count(macro); pin++) begin
+        if (shift_active[macro][pin] != 0) begin
+          faults++;
+          $display("fault: %s %s active in %0d of %0d shift cycles, first in shift cycle %0d", macro_name[macro],
+                   pin_name[pin], shift_active[macro][pin], shift_cycles, first_active[macro][pin]);
+        end
+      end
+    end
+
+    // Capture coverage
+    // A single-port macro must see A_MEN asserted. A two-port macro writes
+    // through port A and reads through port B, each with its own held enable,
+    // so it must see both A_MEN and B_MEN asserted.
+    missing = 0;
+    for (int macro = 0; macro < MACROS; macro++) begin
+      for (int pin = 0; pin < pin_count(macro); pin += 3) begin
+        if (capture_active[macro][pin] == 0) begin
+          missing++;
+          $display("fault: %s %s never asserted in %0d capture cycles", macro_name[macro], pin_name[pin],
+                   capture_cycles);
+        end
+      end
+    end
+
+    if (capture_cycles != CAPTURES) begin
+      missing++;
+      $display("fault: %0d capture cycles seen, %0d expected", capture_cycles, CAPTURES);
+    end
+
+    if (faults != 0 || missing != 0) begin
+      $display("macro_enables: FAIL, %0d shift fault%s, %0d capture fault%s", faults, faults == 1 ? "" : "s",
+               missing, missing == 1 ? "" : "s");
+    end else begin
+      $display("macro_enables: PASS, %0d macros held in %0d shift cycles and enabled in capture", MACROS,
+               shift_cycles);
+    end
+
+    // Verdict
+    if (failed != 0 || faults != 0 || missing != 0) begin
+      $error("scan: FAIL, %0d of %0d chains, macro enables %s", failed, CHAINS,
+             faults + missing == 0 ? "PASS" : "FAIL");
     end else begin
-      $display("scan: PASS, %0d chains", CHAINS);
+      $display("scan: PASS, %0d chains, %0d macros", CHAINS, MACROS);
     end
     $finish;
   end
