RTL: each SRAM wrapper clocks its macro through a clock gate enabled by the
macro's chip enable of that cycle, with scan_en on the gate's test enable.
The macro ignores an edge without chip enable, so the ports see no change.

--- a/rtl/chan_store.sv
+++ b/rtl/chan_store.sv
@@ -5,6 +5,7 @@
 module chan_store (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         rd_en,
   input  logic [2:0]   rd_bank,
@@ -54,21 +55,23 @@
     end
 
     sram_256x64 u_ram_lo (
-      .clk   (clk),
-      .ce    (bank_ce),
-      .we    (bank_write),
-      .addr  (bank_addr),
-      .wdata (bank_wdata[63:0]),
-      .rdata (bank_rdata[b][63:0])
+      .clk     (clk),
+      .ce      (bank_ce),
+      .test_en (scan_en),
+      .we      (bank_write),
+      .addr    (bank_addr),
+      .wdata   (bank_wdata[63:0]),
+      .rdata   (bank_rdata[b][63:0])
     );
 
     sram_256x64 u_ram_hi (
-      .clk   (clk),
-      .ce    (bank_ce),
-      .we    (bank_write),
-      .addr  (bank_addr),
-      .wdata (bank_wdata[127:64]),
-      .rdata (bank_rdata[b][127:64])
+      .clk     (clk),
+      .ce      (bank_ce),
+      .test_en (scan_en),
+      .we      (bank_write),
+      .addr    (bank_addr),
+      .wdata   (bank_wdata[127:64]),
+      .rdata   (bank_rdata[b][127:64])
     );
   end
 
--- a/rtl/opah_grp.sv
+++ b/rtl/opah_grp.sv
@@ -209,21 +209,23 @@
   // ------------------------------------------------------------
 
   sram_256x34 u_queue_ram (
-    .clk   (clk_core),
-    .ce    (queue_ce),
-    .we    (queue_we),
-    .addr  (queue_addr),
-    .wdata (queue_wdata),
-    .rdata (queue_rdata)
+    .clk     (clk_core),
+    .ce      (queue_ce),
+    .test_en (scan_en),
+    .we      (queue_we),
+    .addr    (queue_addr),
+    .wdata   (queue_wdata),
+    .rdata   (queue_rdata)
   );
 
   sram_128x64 u_utab_ram (
-    .clk   (clk_core),
-    .ce    (table_ce),
-    .we    (table_we),
-    .addr  (table_addr),
-    .wdata (table_wdata),
-    .rdata (table_rdata)
+    .clk     (clk_core),
+    .ce      (table_ce),
+    .test_en (scan_en),
+    .we      (table_we),
+    .addr    (table_addr),
+    .wdata   (table_wdata),
+    .rdata   (table_rdata)
   );
 
   group_seq u_seq (
@@ -340,6 +342,7 @@
   chan_store u_chan (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .rd_en       (rd_en),
     .rd_bank     (rd_bank),
     .rd_row      (rd_row),
@@ -403,12 +406,13 @@
   // ------------------------------------------------------------
 
   sram_256x64 u_snr_ram (
-    .clk   (clk_core),
-    .ce    (snr_rd_en | snr_write),
-    .we    (snr_write),
-    .addr  (snr_rd_en ? snr_rd_addr : wr_snr_addr),
-    .wdata (wr_snr_data),
-    .rdata (snr_rd_data)
+    .clk     (clk_core),
+    .ce      (snr_rd_en | snr_write),
+    .test_en (scan_en),
+    .we      (snr_write),
+    .addr    (snr_rd_en ? snr_rd_addr : wr_snr_addr),
+    .wdata   (wr_snr_data),
+    .rdata   (snr_rd_data)
   );
 
   rate_mapper u_map (
@@ -477,12 +481,13 @@
   // ------------------------------------------------------------
 
   sram_256x64 u_result_ram (
-    .clk   (clk_core),
-    .ce    (result_ce),
-    .we    (result_we),
-    .addr  (result_addr),
-    .wdata (result_wdata),
-    .rdata (result_rdata)
+    .clk     (clk_core),
+    .ce      (result_ce),
+    .test_en (scan_en),
+    .we      (result_we),
+    .addr    (result_addr),
+    .wdata   (result_wdata),
+    .rdata   (result_rdata)
   );
 
   result_buf u_res (
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -4,14 +4,25 @@
 module sram_128x64 (
   input  logic        clk,
   input  logic        ce,
+  input  logic        test_en,
   input  logic        we,
   input  logic [6:0]  addr,
   input  logic [63:0] wdata,
   output logic [63:0] rdata
 );
 
-  fakeram7_128x64 u_macro (
+  logic macro_clk;
+
+  // Macro clock, only in cycles with the chip enable
+  clock_gate u_cg_macro (
     .clk     (clk),
+    .en      (ce),
+    .test_en (test_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram7_128x64 u_macro (
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sram_256x34.sv
+++ b/rtl/sram_256x34.sv
@@ -4,14 +4,25 @@
 module sram_256x34 (
   input  logic        clk,
   input  logic        ce,
+  input  logic        test_en,
   input  logic        we,
   input  logic [7:0]  addr,
   input  logic [33:0] wdata,
   output logic [33:0] rdata
 );
 
-  fakeram7_256x34 u_macro (
+  logic macro_clk;
+
+  // Macro clock, only in cycles with the chip enable
+  clock_gate u_cg_macro (
     .clk     (clk),
+    .en      (ce),
+    .test_en (test_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram7_256x34 u_macro (
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -4,14 +4,25 @@
 module sram_256x64 (
   input  logic        clk,
   input  logic        ce,
+  input  logic        test_en,
   input  logic        we,
   input  logic [7:0]  addr,
   input  logic [63:0] wdata,
   output logic [63:0] rdata
 );
 
-  fakeram_256x64 u_macro (
+  logic macro_clk;
+
+  // Macro clock, only in cycles with the chip enable
+  clock_gate u_cg_macro (
     .clk     (clk),
+    .en      (ce),
+    .test_en (test_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
