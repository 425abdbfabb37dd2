Bench: the power-up runs of eco/powerup.patch on the RTL with the register acknowledge, where
u_sync_req takes request_out, a clk_reg register of its own, and has no reset. The late and
early runs deposit the held write of every user's enable into req_in, request_out and the
request fields. The early run also powers up the clk_reg copies of core_ready and done as ready
and not done, so that request_out holds the request through clk_reg edges 1 and 2 until the
reset clears it at edge 3. A third run, +test=powerup_early_idle, is the early run with a
clk_reg side that powers up as if the core were ready and idle: request_out, reg_ack, both
request stages and the copies of done and engaged low, the copy of rst_core_n high. Its request
reaches a core that has seen the request low since its reset, so only the clk_core copy of
rst_reg_n holds it back, and the run fails unless the synchronized request meets a core out of
reset with core_ready high. With GATE_SIM defined the deposits take the netlist names of these
blocks, the watch of the synchronized request reads u_sync_req.stage2$_DFF_P_ and that of
core_ready its own flop. Every check of the runs stays, including the one that the synchronized
request met a core out of reset. The patch applies after eco/bench.patch and eco/powerup.patch.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -2684,13 +2684,15 @@
   // only, so each deposit writes the complement into the cell's state and each
   // watch inverts the QN pin. ut_req is decoded from the kept state flops.
   `define PORT_REQ_IN  (!dut.\u_reg.req_in$_SDFF_PP0_ .QN)
-  `define PORT_REQUEST (!dut.\u_reg.u_sync_req.stage2$_SDFF_PP0_ .QN)
+  `define PORT_REQUEST (!dut.\u_reg.u_sync_req.stage2$_DFF_P_ .QN)
   `define PORT_UT_REQ  ({dut.\u_reg.state[2]$_SDFFE_PP0P_ .QN, dut.\u_reg.state[1]$_SDFFE_PP0P_ .QN, \
                         dut.\u_reg.state[0]$_SDFFE_PP0P_ .QN} === 3'b101)
   `define CORE_RST_N   dut.\u_rst_core.u_bypass .Y
+  `define CORE_READY   (!dut.\u_reg.core_ready$_SDFFE_PP0P_ .QN)
 
   task automatic deposit_request(logic value);
-    dut.\u_reg.req_in$_SDFF_PP0_ .IQN = !value;
+    dut.\u_reg.req_in$_SDFF_PP0_ .IQN      = !value;
+    dut.\u_reg.request_out$_SDFF_PP0_ .IQN = !value;
   endtask
 
   task automatic deposit_fields(logic we, logic [11:0] addr, logic [31:0] wdata);
@@ -2745,17 +2747,48 @@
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
+
+  task automatic deposit_idle_port();
+    dut.\u_reg.request_out$_SDFF_PP0_ .IQN           = 1'b1;
+    dut.\u_reg.reg_ack$_SDFF_PP0_ .IQN               = 1'b1;
+    dut.\u_reg.u_sync_req.stage1$_DFF_P_ .IQN        = 1'b1;
+    dut.\u_reg.u_sync_req.stage2$_DFF_P_ .IQN        = 1'b1;
+    dut.\u_reg.u_sync_engaged.stage1$_DFF_P_ .IQN    = 1'b1;
+    dut.\u_reg.u_sync_engaged.stage2$_DFF_P_ .IQN    = 1'b1;
+    dut.\u_reg.u_sync_core_reset.stage1$_DFF_P_ .IQN = 1'b0;
+    dut.\u_reg.u_sync_core_reset.stage2$_DFF_P_ .IQN = 1'b0;
+  endtask
 `else
   `define PORT_REQ_IN  dut.u_reg.req_in
   `define PORT_REQUEST dut.u_reg.request
   `define PORT_UT_REQ  dut.u_reg.ut_req
   `define CORE_RST_N   dut.core_rst_n
+  `define CORE_READY   dut.u_reg.core_ready
+
+  task automatic deposit_idle_port();
+    dut.u_reg.request_out              = 1'b0;
+    dut.u_reg.reg_ack                  = 1'b0;
+    dut.u_reg.u_sync_req.stage1        = 1'b0;
+    dut.u_reg.u_sync_req.stage2        = 1'b0;
+    dut.u_reg.u_sync_engaged.stage1    = 1'b0;
+    dut.u_reg.u_sync_engaged.stage2    = 1'b0;
+    dut.u_reg.u_sync_core_reset.stage1 = 1'b1;
+    dut.u_reg.u_sync_core_reset.stage2 = 1'b1;
+  endtask
 `endif
 
   bit hazard_watch  = 1'b0;
   int req_in_edges  = 0;
   int request_edges = 0;
   int table_edges   = 0;
+  int ready_edges   = 0;
 
   always @(posedge clk_reg)
     if (hazard_watch && `PORT_REQ_IN === 1'b1)
@@ -2764,6 +2797,8 @@
   always @(posedge clk_core) begin
     if (hazard_watch && `PORT_REQUEST === 1'b1 && `CORE_RST_N === 1'b1)
       request_edges++;
+    if (hazard_watch && `PORT_REQUEST === 1'b1 && `CORE_RST_N === 1'b1 && `CORE_READY === 1'b1)
+      ready_edges++;
     if (hazard_watch && `PORT_UT_REQ === 1'b1)
       table_edges++;
   end
@@ -2794,8 +2829,8 @@
       $error("%s: %0d power-up checks failed", name, errors - errors_before);
   endtask
 
-  // clk_reg starts only after rst_core_n has been released, with req_in at 1 and the held
-  // fields on a write of every user's enable
+  // clk_reg starts only after rst_core_n has been released, with req_in and request_out at 1
+  // and the held fields on a write of every user's enable
   task automatic run_powerup_late();
     int errors_before;
 
@@ -2805,10 +2840,11 @@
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
@@ -2838,9 +2874,16 @@
   endtask
 
   // All clocks run, but u_rst_reg powers up released, so req_in takes reg_req at clk_reg edges
-  // 1 and 2 from a master still in its own reset. clk_reg lags by half a period so that
-  // rst_core_n can be held for its four cycles and still be released before edge 1.
-  task automatic run_powerup_early();
+  // 1 and 2 from a master still in its own reset. request_out powers up high on that write, with
+  // the clk_reg copies of core_ready and done at ready and not done, so it holds the request
+  // until the reset clears it at edge 3. clk_reg lags by half a period so that rst_core_n can be
+  // held for its four cycles and still be released before edge 1.
+  //
+  // The idle variant powers up the clk_reg side as if the core were ready and idle: request_out,
+  // reg_ack and the copies of done and engaged low, the rst_core_n copy high, and both request
+  // stages low. request_out then rises at edge 1 and reaches a core that has already seen the
+  // request low, so only the rst_reg_n copy in clk_core holds the access back.
+  task automatic run_powerup_early(string name, bit idle);
     int errors_before;
     realtime core_release;
 
@@ -2848,13 +2891,25 @@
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
+    if (idle)
+      deposit_idle_port();
     rst_core_n   = 1'b0;
     rst_tx_n     = 1'b0;
     rst_reg_n    = 1'b0;
@@ -2879,7 +2934,7 @@
       begin
         @(posedge clk_reg);
         if (core_release > $realtime)
-          error("powerup_early: rst_core_n still low at clk_reg edge 1");
+          error($sformatf("%s: rst_core_n still low at clk_reg edge 1", name));
         @(posedge clk_reg);
         @(negedge clk_reg);
         reg_req   = 1'b0;
@@ -2896,8 +2951,14 @@
     join
 
     if (req_in_edges == 0)
-      error("powerup_early: req_in never held reg_req at a clk_reg edge");
-    powerup_readback("powerup_early", errors_before);
+      error($sformatf("%s: req_in never held reg_req at a clk_reg edge", name));
+    if (idle) begin
+      note($sformatf("%s: synchronized request met a ready core at %0d core edges", name, ready_edges));
+      if (ready_edges == 0)
+        error($sformatf("%s: the synchronized request never met a core out of reset with core_ready high",
+                        name));
+    end
+    powerup_readback(name, errors_before);
   endtask
 
   // ==========================================================
@@ -3452,7 +3513,8 @@
 
     if (test_name == "reset_start")
       power_up_minimum();
-    else if (test_name != "powerup_late" && test_name != "powerup_early")
+    else if (test_name != "powerup_late" && test_name != "powerup_early" &&
+             test_name != "powerup_early_idle")
       power_on_reset();
     case (test_name)
       "workload":    run_workload();
@@ -3470,7 +3532,8 @@
       "reset_all":   run_reset_all();
       "reset_hs":    run_reset_hs();
       "powerup_late":  run_powerup_late();
-      "powerup_early": run_powerup_early();
+      "powerup_early": run_powerup_early("powerup_early", 1'b0);
+      "powerup_early_idle": run_powerup_early("powerup_early_idle", 1'b1);
       "solver":      run_solver();
       default:       error($sformatf("unknown test %s", test_name));
     endcase
