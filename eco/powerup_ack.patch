Bench: the power-up runs of eco/powerup.patch on the RTL with the register acknowledge, where
u_sync_req takes request_out, a clk_reg register of its own, and has no reset. Both runs deposit
the held write of every user's enable into req_in, request_out and the request fields. The
early run also powers up the clk_reg copies of core_ready and done as ready and not done, so
that request_out holds the request through clk_reg edges 1 and 2 until the reset clears it at
edge 3. With GATE_SIM defined the deposits take the netlist names of these blocks and the watch
of the synchronized request reads u_sync_req.stage2$_DFF_P_. Every check of the runs stays,
including the one that the synchronized request met a core out of reset. The patch applies
after eco/bench.patch and eco/powerup.patch.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -2684,13 +2684,14 @@
   // only, so each deposit writes the complement into the cell's state and each
   // watch inverts the QN pin. ut_req is decoded from the kept state flops.
   `define PORT_REQ_IN  (!dut.\u_reg.req_in$_SDFF_PP0_ .QN)
-  `define PORT_REQUEST (!dut.\u_reg.u_sync_req.stage2$_SDFF_PP0_ .QN)
+  `define PORT_REQUEST (!dut.\u_reg.u_sync_req.stage2$_DFF_P_ .QN)
   `define PORT_UT_REQ  ({dut.\u_reg.state[2]$_SDFFE_PP0P_ .QN, dut.\u_reg.state[1]$_SDFFE_PP0P_ .QN, \
                         dut.\u_reg.state[0]$_SDFFE_PP0P_ .QN} === 3'b101)
   `define CORE_RST_N   dut.\u_rst_core.u_bypass .Y
 
   task automatic deposit_request(logic value);
-    dut.\u_reg.req_in$_SDFF_PP0_ .IQN = !value;
+    dut.\u_reg.req_in$_SDFF_PP0_ .IQN      = !value;
+    dut.\u_reg.request_out$_SDFF_PP0_ .IQN = !value;
   endtask
 
   task automatic deposit_fields(logic we, logic [11:0] addr, logic [31:0] wdata);
@@ -2745,6 +2746,13 @@
     dut.\u_rst_reg.stage1$_DFF_P_ .IQN = !value;
     dut.\u_rst_reg.stage2$_DFF_P_ .IQN = !value;
   endtask
+
+  task automatic deposit_core_levels(logic ready, logic done);
+    dut.\u_reg.u_sync_ready.stage1$_SDFF_PP0_ .IQN = !ready;
+    dut.\u_reg.u_sync_ready.stage2$_SDFF_PP0_ .IQN = !ready;
+    dut.\u_reg.u_sync_done.stage1$_SDFF_PP0_ .IQN  = !done;
+    dut.\u_reg.u_sync_done.stage2$_SDFF_PP0_ .IQN  = !done;
+  endtask
 `else
   `define PORT_REQ_IN  dut.u_reg.req_in
   `define PORT_REQUEST dut.u_reg.request
@@ -2794,8 +2802,8 @@
       $error("%s: %0d power-up checks failed", name, errors - errors_before);
   endtask
 
-  // clk_reg starts only after rst_core_n has been released, with req_in at 1 and the held
-  // fields on a write of every user's enable
+  // clk_reg starts only after rst_core_n has been released, with req_in and request_out at 1
+  // and the held fields on a write of every user's enable
   task automatic run_powerup_late();
     int errors_before;
 
@@ -2805,10 +2813,11 @@
     deposit_request(1'b1);
     deposit_fields(1'b1, 12'h030, 32'hFFFF_FFFF);
 `else
-    dut.u_reg.req_in   = 1'b1;
-    dut.u_reg.we_in    = 1'b1;
-    dut.u_reg.addr_in  = 12'h030;
-    dut.u_reg.wdata_in = 32'hFFFF_FFFF;
+    dut.u_reg.req_in      = 1'b1;
+    dut.u_reg.request_out = 1'b1;
+    dut.u_reg.we_in       = 1'b1;
+    dut.u_reg.addr_in     = 12'h030;
+    dut.u_reg.wdata_in    = 32'hFFFF_FFFF;
 `endif
     rst_core_n   = 1'b0;
     rst_tx_n     = 1'b0;
@@ -2838,8 +2847,10 @@
   endtask
 
   // All clocks run, but u_rst_reg powers up released, so req_in takes reg_req at clk_reg edges
-  // 1 and 2 from a master still in its own reset. clk_reg lags by half a period so that
-  // rst_core_n can be held for its four cycles and still be released before edge 1.
+  // 1 and 2 from a master still in its own reset. request_out powers up high on that write, with
+  // the clk_reg copies of core_ready and done at ready and not done, so it holds the request
+  // until the reset clears it at edge 3. clk_reg lags by half a period so that rst_core_n can be
+  // held for its four cycles and still be released before edge 1.
   task automatic run_powerup_early();
     int errors_before;
     realtime core_release;
@@ -2848,12 +2859,22 @@
     core_release         = never;
     reg_clock_lag        = reg_period / 2.0;
 `ifdef GATE_SIM
-    deposit_request(1'b0);
+    deposit_request(1'b1);
+    deposit_fields(1'b1, 12'h030, 32'hFFFF_FFFF);
     deposit_reg_reset(1'b1);
+    deposit_core_levels(1'b1, 1'b0);
 `else
-    dut.u_reg.req_in     = 1'b0;
-    dut.u_rst_reg.stage1 = 1'b1;
-    dut.u_rst_reg.stage2 = 1'b1;
+    dut.u_reg.req_in              = 1'b1;
+    dut.u_reg.request_out         = 1'b1;
+    dut.u_reg.we_in               = 1'b1;
+    dut.u_reg.addr_in             = 12'h030;
+    dut.u_reg.wdata_in            = 32'hFFFF_FFFF;
+    dut.u_rst_reg.stage1          = 1'b1;
+    dut.u_rst_reg.stage2          = 1'b1;
+    dut.u_reg.u_sync_ready.stage1 = 1'b1;
+    dut.u_reg.u_sync_ready.stage2 = 1'b1;
+    dut.u_reg.u_sync_done.stage1  = 1'b0;
+    dut.u_reg.u_sync_done.stage2  = 1'b0;
 `endif
     rst_core_n   = 1'b0;
     rst_tx_n     = 1'b0;
