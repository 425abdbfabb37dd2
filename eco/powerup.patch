Bench: two power-up runs of the register port, selected by +test=powerup_late and
+test=powerup_early. The first starts clk_reg only after rst_core_n has been released, with
req_in and the held fields deposited as a write of every user's enable. The second runs all
clocks but deposits u_rst_reg as released, so req_in takes a request from a master still in
its own reset at clk_reg edges 1 and 2. Both read every enable word back after the resets
and check that the hazard was really set up. clk_reg gains a hold and a start lag that only
these runs use. With GATE_SIM defined, the same runs take the routed netlist: the deposits
go into the state of the port's flop cells and the watches read their QN pins. The runs reach
inside the design, so they stay out of the sign-off bench. The patch applies on top of the
bench change of the reset_txreg run.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -158,8 +158,15 @@
     end
   end
 
+  // The power-up runs of the register port start clk_reg late or stop it
+  realtime reg_clock_lag  = 0.0;
+  bit      reg_clock_stop = 1'b0;
+
   initial begin
     #0.61;
+    if (reg_clock_lag > 0.0)
+      #(reg_clock_lag);
+    wait (!reg_clock_stop);
     forever begin
       #(reg_period / 2.0);
       clk_reg = ~clk_reg;
@@ -2669,6 +2676,231 @@
   endtask
 
   // ==========================================================
+  // Run: register port at power-up, clk_reg late or early
+  // ==========================================================
+
+`ifdef GATE_SIM
+  // Netlist names of the port flops. The scan flops and the reset stages have QN
+  // only, so each deposit writes the complement into the cell's state and each
+  // watch inverts the QN pin. ut_req is decoded from the kept state flops.
+  `define PORT_REQ_IN  (!dut.\u_reg.req_in$_SDFF_PP0_ .QN)
+  `define PORT_REQUEST (!dut.\u_reg.u_sync_req.stage2$_SDFF_PP0_ .QN)
+  `define PORT_UT_REQ  ({dut.\u_reg.state[2]$_SDFFE_PP0P_ .QN, dut.\u_reg.state[1]$_SDFFE_PP0P_ .QN, \
+                        dut.\u_reg.state[0]$_SDFFE_PP0P_ .QN} === 3'b101)
+  `define CORE_RST_N   dut.\u_rst_core.u_bypass .Y
+
+  task automatic deposit_request(logic value);
+    dut.\u_reg.req_in$_SDFF_PP0_ .IQN = !value;
+  endtask
+
+  task automatic deposit_fields(logic we, logic [11:0] addr, logic [31:0] wdata);
+    dut.\u_reg.we_in$_DFFE_PP_ .IQN = !we;
+    dut.\u_reg.addr_in[0]$_DFFE_PP_ .IQN  = !addr[0];
+    dut.\u_reg.addr_in[1]$_DFFE_PP_ .IQN  = !addr[1];
+    dut.\u_reg.addr_in[2]$_DFFE_PP_ .IQN  = !addr[2];
+    dut.\u_reg.addr_in[3]$_DFFE_PP_ .IQN  = !addr[3];
+    dut.\u_reg.addr_in[4]$_DFFE_PP_ .IQN  = !addr[4];
+    dut.\u_reg.addr_in[5]$_DFFE_PP_ .IQN  = !addr[5];
+    dut.\u_reg.addr_in[6]$_DFFE_PP_ .IQN  = !addr[6];
+    dut.\u_reg.addr_in[7]$_DFFE_PP_ .IQN  = !addr[7];
+    dut.\u_reg.addr_in[8]$_DFFE_PP_ .IQN  = !addr[8];
+    dut.\u_reg.addr_in[9]$_DFFE_PP_ .IQN  = !addr[9];
+    dut.\u_reg.addr_in[10]$_DFFE_PP_ .IQN = !addr[10];
+    dut.\u_reg.addr_in[11]$_DFFE_PP_ .IQN = !addr[11];
+    dut.\u_reg.wdata_in[0]$_DFFE_PP_ .IQN  = !wdata[0];
+    dut.\u_reg.wdata_in[1]$_DFFE_PP_ .IQN  = !wdata[1];
+    dut.\u_reg.wdata_in[2]$_DFFE_PP_ .IQN  = !wdata[2];
+    dut.\u_reg.wdata_in[3]$_DFFE_PP_ .IQN  = !wdata[3];
+    dut.\u_reg.wdata_in[4]$_DFFE_PP_ .IQN  = !wdata[4];
+    dut.\u_reg.wdata_in[5]$_DFFE_PP_ .IQN  = !wdata[5];
+    dut.\u_reg.wdata_in[6]$_DFFE_PP_ .IQN  = !wdata[6];
+    dut.\u_reg.wdata_in[7]$_DFFE_PP_ .IQN  = !wdata[7];
+    dut.\u_reg.wdata_in[8]$_DFFE_PP_ .IQN  = !wdata[8];
+    dut.\u_reg.wdata_in[9]$_DFFE_PP_ .IQN  = !wdata[9];
+    dut.\u_reg.wdata_in[10]$_DFFE_PP_ .IQN = !wdata[10];
+    dut.\u_reg.wdata_in[11]$_DFFE_PP_ .IQN = !wdata[11];
+    dut.\u_reg.wdata_in[12]$_DFFE_PP_ .IQN = !wdata[12];
+    dut.\u_reg.wdata_in[13]$_DFFE_PP_ .IQN = !wdata[13];
+    dut.\u_reg.wdata_in[14]$_DFFE_PP_ .IQN = !wdata[14];
+    dut.\u_reg.wdata_in[15]$_DFFE_PP_ .IQN = !wdata[15];
+    dut.\u_reg.wdata_in[16]$_DFFE_PP_ .IQN = !wdata[16];
+    dut.\u_reg.wdata_in[17]$_DFFE_PP_ .IQN = !wdata[17];
+    dut.\u_reg.wdata_in[18]$_DFFE_PP_ .IQN = !wdata[18];
+    dut.\u_reg.wdata_in[19]$_DFFE_PP_ .IQN = !wdata[19];
+    dut.\u_reg.wdata_in[20]$_DFFE_PP_ .IQN = !wdata[20];
+    dut.\u_reg.wdata_in[21]$_DFFE_PP_ .IQN = !wdata[21];
+    dut.\u_reg.wdata_in[22]$_DFFE_PP_ .IQN = !wdata[22];
+    dut.\u_reg.wdata_in[23]$_DFFE_PP_ .IQN = !wdata[23];
+    dut.\u_reg.wdata_in[24]$_DFFE_PP_ .IQN = !wdata[24];
+    dut.\u_reg.wdata_in[25]$_DFFE_PP_ .IQN = !wdata[25];
+    dut.\u_reg.wdata_in[26]$_DFFE_PP_ .IQN = !wdata[26];
+    dut.\u_reg.wdata_in[27]$_DFFE_PP_ .IQN = !wdata[27];
+    dut.\u_reg.wdata_in[28]$_DFFE_PP_ .IQN = !wdata[28];
+    dut.\u_reg.wdata_in[29]$_DFFE_PP_ .IQN = !wdata[29];
+    dut.\u_reg.wdata_in[30]$_DFFE_PP_ .IQN = !wdata[30];
+    dut.\u_reg.wdata_in[31]$_DFFE_PP_ .IQN = !wdata[31];
+  endtask
+
+  task automatic deposit_reg_reset(logic value);
+    dut.\u_rst_reg.stage1$_DFF_P_ .IQN = !value;
+    dut.\u_rst_reg.stage2$_DFF_P_ .IQN = !value;
+  endtask
+`else
+  `define PORT_REQ_IN  dut.u_reg.req_in
+  `define PORT_REQUEST dut.u_reg.request
+  `define PORT_UT_REQ  dut.u_reg.ut_req
+  `define CORE_RST_N   dut.core_rst_n
+`endif
+
+  bit hazard_watch  = 1'b0;
+  int req_in_edges  = 0;
+  int request_edges = 0;
+  int table_edges   = 0;
+
+  always @(posedge clk_reg)
+    if (hazard_watch && `PORT_REQ_IN === 1'b1)
+      req_in_edges++;
+
+  always @(posedge clk_core) begin
+    if (hazard_watch && `PORT_REQUEST === 1'b1 && `CORE_RST_N === 1'b1)
+      request_edges++;
+    if (hazard_watch && `PORT_UT_REQ === 1'b1)
+      table_edges++;
+  end
+
+  // No master wrote anything, so every register reads its reset value
+  task automatic powerup_readback(string name, int errors_before);
+    logic [31:0] value;
+
+    while (!core_live || !tx_live || !reg_live || !reg_quiet)
+      @(posedge clk_reg);
+    note($sformatf("%s: request held at %0d clk_reg edges, synchronized at %0d core edges out of reset",
+                   name, req_in_edges, request_edges));
+    if (request_edges == 0)
+      error($sformatf("%s: the synchronized request never met a core out of reset", name));
+
+    for (int w = 0; w < 4; w++) begin
+      reg_read(12'h030 + 12'(w), value);
+      if (value !== 32'h0)
+        error($sformatf("%s: enable word %h reads %h, expected 00000000", name, 12'h030 + 12'(w), value));
+    end
+    check_all_registers();
+    status_check_idle();
+    if (table_edges != 0)
+      error($sformatf("%s: user table requested at %0d core edges", name, table_edges));
+
+    hazard_watch = 1'b0;
+    if (errors != errors_before)
+      $error("%s: %0d power-up checks failed", name, errors - errors_before);
+  endtask
+
+  // clk_reg starts only after rst_core_n has been released, with req_in at 1 and the held
+  // fields on a write of every user's enable
+  task automatic run_powerup_late();
+    int errors_before;
+
+    errors_before      = errors;
+    reg_clock_stop     = 1'b1;
+`ifdef GATE_SIM
+    deposit_request(1'b1);
+    deposit_fields(1'b1, 12'h030, 32'hFFFF_FFFF);
+`else
+    dut.u_reg.req_in   = 1'b1;
+    dut.u_reg.we_in    = 1'b1;
+    dut.u_reg.addr_in  = 12'h030;
+    dut.u_reg.wdata_in = 32'hFFFF_FFFF;
+`endif
+    rst_core_n   = 1'b0;
+    rst_tx_n     = 1'b0;
+    rst_reg_n    = 1'b0;
+    hazard_watch = 1'b1;
+
+    fork
+      begin
+        #(core_period * 4.0);
+        clear_of_edges();
+        rst_core_n = 1'b1;
+      end
+      begin
+        #(tx_period * 4.0);
+        clear_of_edges();
+        rst_tx_n = 1'b1;
+      end
+    join
+    wait_core(40);
+
+    reg_clock_stop = 1'b0;
+    repeat (4)
+      @(posedge clk_reg);
+    #(reg_period * 0.3);
+    rst_reg_n = 1'b1;
+    powerup_readback("powerup_late", errors_before);
+  endtask
+
+  // All clocks run, but u_rst_reg powers up released, so req_in takes reg_req at clk_reg edges
+  // 1 and 2 from a master still in its own reset. clk_reg lags by half a period so that
+  // rst_core_n can be held for its four cycles and still be released before edge 1.
+  task automatic run_powerup_early();
+    int errors_before;
+    realtime core_release;
+
+    errors_before        = errors;
+    core_release         = never;
+    reg_clock_lag        = reg_period / 2.0;
+`ifdef GATE_SIM
+    deposit_request(1'b0);
+    deposit_reg_reset(1'b1);
+`else
+    dut.u_reg.req_in     = 1'b0;
+    dut.u_rst_reg.stage1 = 1'b1;
+    dut.u_rst_reg.stage2 = 1'b1;
+`endif
+    rst_core_n   = 1'b0;
+    rst_tx_n     = 1'b0;
+    rst_reg_n    = 1'b0;
+    reg_we       = 1'b1;
+    reg_addr     = 12'h030;
+    reg_wdata    = 32'hFFFF_FFFF;
+    reg_req      = 1'b1;
+    hazard_watch = 1'b1;
+
+    fork
+      begin
+        #(core_period * 4.0);
+        clear_of_edges();
+        rst_core_n   = 1'b1;
+        core_release = $realtime;
+      end
+      begin
+        #(tx_period * 4.0);
+        clear_of_edges();
+        rst_tx_n = 1'b1;
+      end
+      begin
+        @(posedge clk_reg);
+        if (core_release > $realtime)
+          error("powerup_early: rst_core_n still low at clk_reg edge 1");
+        @(posedge clk_reg);
+        @(negedge clk_reg);
+        reg_req   = 1'b0;
+        reg_we    = 1'b0;
+        reg_addr  = '0;
+        reg_wdata = '0;
+      end
+      begin
+        repeat (4)
+          @(posedge clk_reg);
+        #(reg_period * 0.3);
+        rst_reg_n = 1'b1;
+      end
+    join
+
+    if (req_in_edges == 0)
+      error("powerup_early: req_in never held reg_req at a clk_reg edge");
+    powerup_readback("powerup_early", errors_before);
+  endtask
+
+  // ==========================================================
   // Run: resets in every cycle of a register handshake
   // ==========================================================
 
@@ -3220,7 +3452,7 @@
 
     if (test_name == "reset_start")
       power_up_minimum();
-    else
+    else if (test_name != "powerup_late" && test_name != "powerup_early")
       power_on_reset();
     case (test_name)
       "workload":    run_workload();
@@ -3237,6 +3469,8 @@
       "reset_txreg": run_reset_txreg();
       "reset_all":   run_reset_all();
       "reset_hs":    run_reset_hs();
+      "powerup_late":  run_powerup_late();
+      "powerup_early": run_powerup_early();
       "solver":      run_solver();
       default:       error($sformatf("unknown test %s", test_name));
     endcase
