RTL: the core acts on the register request only while a clk_core copy of the
rst_reg_n pin is high. Two plain flip-flops without reset (u_reg.u_sync_reg_reset)
take the pin, which reg_if gets as a new input, and the synchronized request is
gated by the copy wherever the access sequence reads it.

--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -6,6 +6,7 @@
   input  logic                 rst_core_n,
   input  logic                 clk_reg,
   input  logic                 rst_reg_n,
+  input  logic                 rst_reg_pin_n,
 
   input  logic                 reg_req,
   input  logic                 reg_we,
@@ -71,6 +72,8 @@
   logic [1:0]         enable_word;
 
   logic               done_sync;
+  logic               reg_side_reset_n;
+  logic               request_armed;
 
   // ------------------------------------------------------------
   // Port inputs in clk_reg
@@ -106,8 +109,22 @@
     .q     (request)
   );
 
+  // The core acts on the request only once the clk_reg side has been
+  // reset: the rst_reg_n pin (not its clk_reg synchronizer, which holds
+  // its power-up value for two clk_reg edges) is copied into clk_core by
+  // two plain flip-flops without reset, and the synchronized request is
+  // gated by the copy. The pin is held low until clk_reg has run four
+  // cycles, so req_in has been cleared before the copy rises.
+  sync_plain_2ff u_sync_reg_reset (
+    .clk (clk_core),
+    .d   (rst_reg_pin_n),
+    .q   (reg_side_reset_n)
+  );
+
+  assign request_armed = request && reg_side_reset_n;
+
   always_ff @(posedge clk_core) begin
-    if (state == IDLE && request && !done) begin
+    if (state == IDLE && request_armed && !done) begin
       access_we    <= we_in;
       access_addr  <= addr_in;
       access_wdata <= wdata_in;
@@ -166,9 +183,9 @@
     end else begin
       case (state)
         IDLE: begin
-          if (request && !done) begin
+          if (request_armed && !done) begin
             state <= EXECUTE;
-          end else if (!request) begin
+          end else if (!request_armed) begin
             done <= 1'b0;
           end
         end
@@ -287,3 +304,24 @@
   end
 
 endmodule
+
+// ============================================================
+// sync_plain_2ff   Two plain flip-flops without reset
+// ============================================================
+module sync_plain_2ff (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk) begin
+    stage1 <= d;
+    stage2 <= stage1;
+  end
+
+  assign q = stage2;
+
+endmodule
--- a/rtl/opah_grp.sv
+++ b/rtl/opah_grp.sv
@@ -284,6 +284,7 @@
     .rst_core_n (core_rst_n),
     .clk_reg    (clk_reg),
     .rst_reg_n  (reg_rst_n),
+    .rst_reg_pin_n (rst_reg_n),
     .reg_req    (reg_req),
     .reg_we     (reg_we),
     .reg_addr   (reg_addr),
