# ============================================================================
# eco1_rtl.patch    Macro enables held inactive while scan_en is high
# ============================================================================

Each SRAM wrapper takes scan_en and clears its memory, write and read
enables while it is high. Applied to a copy of the RTL by make (ECO 1).

--- a/rtl/ple_bank_sram.sv
+++ b/rtl/ple_bank_sram.sv
@@ -4,6 +4,7 @@
 
 module ple_bank_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [8:0]  address,
@@ -11,11 +12,18 @@
   output logic [63:0] read_data
 );
 
+  // The memory idles while scan shifts random data through its enables
+  logic enable_held;
+  logic write_held;
+
+  assign enable_held = enable & ~scan_en;
+  assign write_held  = write & ~scan_en;
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (enable),
-    .A_WEN       (write),
-    .A_REN       (enable & ~write),
+    .A_MEN       (enable_held),
+    .A_WEN       (write_held),
+    .A_REN       (enable_held & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
--- a/rtl/ple_command_receiver.sv
+++ b/rtl/ple_command_receiver.sv
@@ -331,6 +331,7 @@
 
   ple_step_sram u_step_lo (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_data[31:0]),
@@ -341,6 +342,7 @@
 
   ple_step_sram u_step_hi (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_data[63:32]),
--- a/rtl/ple_feedforward.sv
+++ b/rtl/ple_feedforward.sv
@@ -195,6 +195,7 @@
     for (genvar b = 0; b < BANKS; b++) begin : g_bank
       ple_bank_sram u_bank (
         .clk        (clk),
+        .scan_en    (scan_en),
         .enable     (bank_enable[b / BPL][b % BPL]),
         .write      (bank_write[b / BPL]),
         .address    (bank_address[b / BPL]),
--- a/rtl/ple_pd_pipeline.sv
+++ b/rtl/ple_pd_pipeline.sv
@@ -188,6 +188,7 @@
 
   ple_small_sram u_state (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (state_enable),
     .write      (state_write),
     .address    (state_address),
@@ -198,6 +199,7 @@
 
   ple_small_sram u_gains (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (gains_enable),
     .write      (gains_write),
     .address    (gains_address),
--- a/rtl/ple_small_sram.sv
+++ b/rtl/ple_small_sram.sv
@@ -4,6 +4,7 @@
 
 module ple_small_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [5:0]  address,
@@ -12,11 +13,18 @@
   output logic [63:0] read_data
 );
 
+  // The memory idles while scan shifts random data through its enables
+  logic enable_held;
+  logic write_held;
+
+  assign enable_held = enable & ~scan_en;
+  assign write_held  = write & ~scan_en;
+
   RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (enable),
-    .A_WEN       (write),
-    .A_REN       (enable & ~write),
+    .A_MEN       (enable_held),
+    .A_WEN       (write_held),
+    .A_REN       (enable_held & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
--- a/rtl/ple_step_sram.sv
+++ b/rtl/ple_step_sram.sv
@@ -4,6 +4,7 @@
 
 module ple_step_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [8:0]  write_address,
   input  logic [31:0] write_data,
@@ -15,10 +16,17 @@
   // Port A only writes, so its read data is left unused
   logic [31:0] unused_a_read;
 
+  // The memory idles while scan shifts random data through its enables
+  logic write_held;
+  logic read_held;
+
+  assign write_held = write_enable & ~scan_en;
+  assign read_held  = read_enable & ~scan_en;
+
   RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (write_enable),
-    .A_WEN       (write_enable),
+    .A_MEN       (write_held),
+    .A_WEN       (write_held),
     .A_REN       (1'b0),
     .A_ADDR      (write_address),
     .A_DIN       (write_data),
@@ -34,9 +42,9 @@
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (clk),
-    .B_MEN       (read_enable),
+    .B_MEN       (read_held),
     .B_WEN       (1'b0),
-    .B_REN       (read_enable),
+    .B_REN       (read_held),
     .B_ADDR      (read_address),
     .B_DIN       (32'd0),
     .B_DLY       (1'b1),
