RTL: the register acknowledge answers the current request only, on the
release 1.0 RTL, which has no request arming. The change is the one that the
release 1.1 acknowledge patch makes: in clk_reg a request register
(request_out) takes the master's request to the core only while the core
shows itself ready (core_ready), not engaged in an access (engaged) and not
done, and while a clk_reg copy of the rst_core_n pin is high; it falls when
the core answers or drops core_ready. reg_ack rises on the answer and falls
with reg_req, and reg_rdata loads only then. In clk_core the request
synchronizer has no reset, and after a core reset the core takes no request
until it has seen the request low. The core's read data keeps its value
through a core reset. The module of two plain flip-flops (sync_plain_2ff),
which release 1.1 adds, is added to reg_if.sv here. Applies to the release
1.0 RTL.

--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -4,6 +4,7 @@
 module reg_if (
   input  logic                 clk_core,
   input  logic                 rst_core_n,
+  input  logic                 rst_core_pin_n,
   input  logic                 clk_reg,
   input  logic                 rst_reg_n,
 
@@ -71,6 +72,13 @@
   logic [1:0]         enable_word;
 
   logic               done_sync;
+  logic               core_ready;
+  logic               request_taken;
+  logic               engaged;
+  logic               request_out;
+  logic               core_side_reset_n;
+  logic               ready_sync;
+  logic               engaged_sync;
 
   // ------------------------------------------------------------
   // Port inputs in clk_reg
@@ -99,15 +107,30 @@
   // Request into clk_core
   // ------------------------------------------------------------
 
-  sync_2ff u_sync_req (
-    .clk   (clk_core),
-    .rst_n (rst_core_n),
-    .d     (req_in),
-    .q     (request)
+  // Plain stages, so that the core sees the request's real level in the
+  // first cycles after its own reset (see core_ready)
+  sync_plain_2ff u_sync_req (
+    .clk (clk_core),
+    .d   (request_out),
+    .q   (request)
   );
 
+  // After a core reset the core takes no request until it has seen the
+  // request low, so a request still held from before the reset is never
+  // performed again on its own. The clk_reg side sees core_ready low and
+  // withdraws the request, then raises it again if it was not answered.
   always_ff @(posedge clk_core) begin
-    if (state == IDLE && request && !done) begin
+    if (!rst_core_n) begin
+      core_ready <= 1'b0;
+    end else if (!request) begin
+      core_ready <= 1'b1;
+    end
+  end
+
+  assign request_taken = request && core_ready;
+
+  always_ff @(posedge clk_core) begin
+    if (state == IDLE && request_taken && !done) begin
       access_we    <= we_in;
       access_addr  <= addr_in;
       access_wdata <= wdata_in;
@@ -166,9 +189,9 @@
     end else begin
       case (state)
         IDLE: begin
-          if (request && !done) begin
+          if (request_taken && !done) begin
             state <= EXECUTE;
-          end else if (!request) begin
+          end else if (!request_taken) begin
             done <= 1'b0;
           end
         end
@@ -203,14 +226,25 @@
     end
   end
 
+  // Busy or done, as a register for the clk_reg side
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      engaged <= 1'b0;
+    end else if (state == IDLE && request_taken && !done) begin
+      engaged <= 1'b1;
+    end else if (state == IDLE && !request_taken) begin
+      engaged <= 1'b0;
+    end
+  end
+
   // ------------------------------------------------------------
   // Read data, held until the next read
   // ------------------------------------------------------------
 
+  // No reset: a core reset must not change the word while the clk_reg
+  // side may still take it for an access performed before the reset.
   always_ff @(posedge clk_core) begin
-    if (!rst_core_n) begin
-      read_data <= 32'd0;
-    end else if (state == EXECUTE && !access_we && !sel_user) begin
+    if (state == EXECUTE && !access_we && !sel_user) begin
       read_data <= read_value;
     end else if (state == TABLE_DATA) begin
       read_data <= access_addr[0] ? ut_rdata[63:32] : ut_rdata[31:0];
@@ -269,21 +303,74 @@
     .q     (done_sync)
   );
 
+  sync_2ff u_sync_ready (
+    .clk   (clk_reg),
+    .rst_n (rst_reg_n),
+    .d     (core_ready),
+    .q     (ready_sync)
+  );
+
+  // Plain stages, so that the level is never taken as idle just after a
+  // clk_reg reset while the core still works on an earlier access
+  sync_plain_2ff u_sync_engaged (
+    .clk (clk_reg),
+    .d   (engaged),
+    .q   (engaged_sync)
+  );
+
+  // The rst_core_n pin in clk_reg: no request goes to a core that has
+  // not been out of reset since clk_reg last saw the pin low, which
+  // covers a clk_core that starts after the clk_reg reset.
+  sync_plain_2ff u_sync_core_reset (
+    .clk (clk_reg),
+    .d   (rst_core_pin_n),
+    .q   (core_side_reset_n)
+  );
+
+  // A request goes to the core only while the core is ready and idle.
+  // It is withdrawn when the core answers, or when the core shows a
+  // reset by dropping core_ready; the acknowledge follows the answer and
+  // stays high until reg_req falls.
   always_ff @(posedge clk_reg) begin
     if (!rst_reg_n) begin
-      reg_ack <= 1'b0;
+      request_out <= 1'b0;
+      reg_ack     <= 1'b0;
     end else begin
-      reg_ack <= done_sync;
+      request_out <= ready_sync && !done_sync
+                     && (request_out || (req_in && !reg_ack && !engaged_sync && core_side_reset_n));
+      reg_ack     <= (request_out && done_sync) || (reg_ack && req_in);
     end
   end
 
-  // Core read data is held while done is high
+  // Read data of the answered access
   always_ff @(posedge clk_reg) begin
     if (!rst_reg_n) begin
       reg_rdata <= 32'd0;
-    end else if (done_sync && !reg_ack && !we_in) begin
+    end else if (request_out && done_sync && !we_in) begin
       reg_rdata <= read_data;
     end
   end
 
 endmodule
+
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
@@ -282,6 +282,7 @@
   reg_if u_reg (
     .clk_core   (clk_core),
     .rst_core_n (core_rst_n),
+    .rst_core_pin_n (rst_core_n),
     .clk_reg    (clk_reg),
     .rst_reg_n  (reg_rst_n),
     .reg_req    (reg_req),
