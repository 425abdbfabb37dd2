Bench: a register reset that meets a write, as the last phase of the reset_txreg run. A
write of USER_EN[1] is raised between edges 1 and 2 of rst_reg_n, so the port takes it at
edge 2 and clears it at edge 3. From revision 1.1 the core drops the request from its second
edge after the pin falls, so the word must still read zero after the reset, where revision 1.0
performed the write. The run also fails when the clocks leave less than five core cycles
between the request and either edge of the pin. The phase uses the block's ports only.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -2324,6 +2324,58 @@
   // Run: transmit and register resets alone
   // ==========================================================
 
+  // A write raised between edges 1 and 2 of rst_reg_n is taken by the port at edge 2 and
+  // cleared at edge 3. The core drops the request from its second edge after the pin falls, so
+  // the write must reach no register. The pin falls early in a clk_reg cycle and is held for the
+  // minimum four cycles, which keeps the request several core cycles clear of the pin at both
+  // ends, and a clock setting that takes this margin away fails the run.
+  task automatic write_at_reg_reset();
+    logic [31:0] value;
+    realtime fall;
+    realtime rise;
+    realtime load;
+    realtime clear;
+
+    reg_write(12'h031, 32'h0);
+    reg_lock_get();
+    wait_port_ready();
+    fork
+      begin
+        reg_reset_pulse(0.3);
+        rise = $realtime;
+      end
+      begin
+        @(negedge rst_reg_n);
+        fall = $realtime;
+        @(posedge clk_reg);
+        @(negedge clk_reg);
+        reg_we    = 1'b1;
+        reg_addr  = 12'h031;
+        reg_wdata = 32'hA5A5_A5A5;
+        reg_req   = 1'b1;
+        @(posedge clk_reg);
+        load = $realtime;
+        @(negedge clk_reg);
+        reg_req   = 1'b0;
+        reg_we    = 1'b0;
+        reg_addr  = '0;
+        reg_wdata = '0;
+        @(posedge clk_reg);
+        clear = $realtime;
+      end
+    join
+    reg_lock = 1'b0;
+
+    note($sformatf("write taken %0.1f core cycles after rst_reg_n fell, cleared %0.1f before it rose",
+                   (load - fall) / core_period, (rise - clear) / core_period));
+    if (load - fall < 5.0 * core_period || rise - clear < 5.0 * core_period)
+      error("write at rst_reg_n edge 2 less than five core cycles clear of the pin");
+    reg_read(12'h031, value);
+    if (value !== 32'h0)
+      error($sformatf("USER_EN[1] reads %h after a write raised at edge 2 of rst_reg_n, expected 00000000",
+                      value));
+  endtask
+
   task automatic run_reset_txreg();
     longint words0;
 
@@ -2417,6 +2469,9 @@
       @(posedge clk_reg);
     reg_lock = 1'b0;
 
+    // write raised at edge 2 of a register reset
+    write_at_reg_reset();
+
     // the other domains ran on
     if (results_seen == 0)
       error("no results during the transmit and register resets");
