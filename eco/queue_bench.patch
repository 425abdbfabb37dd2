Bench: the queue_pending case (+test=queue_pending) of the tapeout block. Three candidates go
into a quiet block, the second 3 to 9 cycles after the first and the third straight after the
second. At a gap of 6 the third arrives at an empty queue with the prefetch register free and
the read of the second still pending, so it must wait in the queue while the second loads the
prefetch register. The model checks every result in order, and each gap must give three. The
new tb/queue_probe.sv is bound into group_seq and counts that arrival and an arrival with the
prefetch full. The run fails if either count is zero, and under +queue_probe also if the probe
is not bound; a flattened design, as the mutant runs read it, has no group_seq to bind into.
The probe file belongs to this case alone and stays out of the design's bench.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -4,6 +4,13 @@
 
 `timescale 1ns/1ps
 
+// Arrivals at the empty candidate queue, counted by tb/queue_probe.sv where it is bound
+package queue_probe_pkg;
+  bit     bound          = 1'b0;
+  longint pending_cycles = 0;
+  longint full_cycles    = 0;
+endpackage
+
 module opah_grp_tb;
 
   import grp_model_pkg::*;
@@ -2061,6 +2068,79 @@
   endtask
 
   // ==========================================================
+  // Run: candidate behind a pending queue read
+  // ==========================================================
+
+  // On a quiet block the prefetched candidate starts at the seventh clk_core edge after its
+  // acceptance. A second candidate accepted at the sixth edge goes to the empty queue and is read
+  // back straight after the start, so a third accepted at the seventh then meets an empty queue,
+  // a free prefetch register and that read data still pending. Gaps of 3 to 9 edges also try
+  // the cycles on either side.
+  task automatic run_queue_pending();
+    logic [33:0] cand [3];
+    longint accepted_before;
+    longint results_before;
+
+    load_users(0, 8);
+    res_mode = RES_READY;
+
+    for (int gap = 3; gap <= 9; gap++) begin
+      for (int k = 0; k < 3; k++)
+        cand[k] = stim.with_tag(stim.make_cand(stim.rnd_range(0, 2), 0, 7, 1'b0), k + 1, k == 2);
+
+      // a quiet start needs 45 cycles without a first entry
+      wait_core(60);
+
+      // first candidate
+      accepted_before = accepted;
+      results_before  = results_seen;
+      @(posedge clk_core);
+      cand_fifo.push_back(cand[0]);
+      while (accepted == accepted_before) begin
+        @(posedge clk_core);
+        #0.01;
+      end
+
+      // second at the gap, third straight after it
+      repeat (gap - 1)
+        @(posedge clk_core);
+      cand_fifo.push_back(cand[1]);
+      cand_fifo.push_back(cand[2]);
+
+      wait_drained(3000);
+      if (accepted - accepted_before != 3 || results_seen - results_before != 3)
+        error($sformatf("gap %0d: %0d accepted and %0d results, expected 3 of each", gap,
+                        accepted - accepted_before, results_seen - results_before));
+    end
+
+    // Reach of the case, where the probe is bound. A flattened design (as the
+    // mutant runs read it) has no group_seq to bind into, so the probe is
+    // required only under +queue_probe, which the project's own run gives.
+    if (!queue_probe_pkg::bound) begin
+      if ($test$plusargs("queue_probe")) begin
+        error("no queue probe bound into group_seq");
+        $error("no queue probe bound into group_seq");
+      end
+      else begin
+        note("queue probe: not bound, reach not counted in this run");
+      end
+    end
+    else begin
+      note($sformatf("queue probe: %0d arrivals with read data pending, %0d with the prefetch full",
+                     queue_probe_pkg::pending_cycles, queue_probe_pkg::full_cycles));
+      if (queue_probe_pkg::pending_cycles == 0) begin
+        error("no candidate met an empty queue with read data pending");
+        $error("no candidate met an empty queue with read data pending");
+      end
+      if (queue_probe_pkg::full_cycles == 0) begin
+        error("no candidate met an empty queue with the prefetch full");
+        $error("no candidate met an empty queue with the prefetch full");
+      end
+    end
+    status_check_idle();
+  endtask
+
+  // ==========================================================
   // Run: core reset in mid-traffic
   // ==========================================================
 
@@ -3274,6 +3354,7 @@
       "reset_hs":    run_reset_hs();
       "solver":      run_solver();
       "revision":    run_revision();
+      "queue_pending": run_queue_pending();
       default:       error($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/queue_probe.sv
@@ -0,0 +1,33 @@
+// ============================================================
+// queue_probe.sv   Arrivals at the empty candidate queue
+// ============================================================
+
+module queue_probe (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       in_drain,
+  input logic [8:0] mem_count,
+  input logic       pf_valid,
+  input logic       queue_data_valid
+);
+
+  initial
+    queue_probe_pkg::bound = 1'b1;
+
+  always @(posedge clk) begin
+    if (rst_n && in_drain && mem_count == 9'd0 && !pf_valid && queue_data_valid)
+      queue_probe_pkg::pending_cycles++;
+    if (rst_n && in_drain && mem_count == 9'd0 && pf_valid)
+      queue_probe_pkg::full_cycles++;
+  end
+
+endmodule
+
+bind group_seq queue_probe u_queue_probe (
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .in_drain         (in_drain),
+  .mem_count        (mem_count),
+  .pf_valid         (pf_valid),
+  .queue_data_valid (queue_data_valid)
+);
