Bench: the reset_margin case (+test=reset_margin) of the tapeout block. The block is reset three
times through rst_core_n: idle and quiet, in mid-traffic, and in mid-traffic with the result port
stalled. The candidate and channel ports are held valid across each release, so the first
candidate is taken at edge 3. Every candidate has four users, so that every vector register is used. The new
tb/margin_probe.sv is bound into ginv_solver and gram_engine. In the solver it finds the edge by
which the phase has passed through all ten values, so that every phase group has loaded, and the
edge of the first Gram entry. The difference is the solver margin, which must not be below
+solver_margin_min. In the Gram engine it fails any unforced read of a vector register that has
not been loaded since the release, and it gives the smallest distance from load to read in the
first subband with unforced reads. A core reset clears the user enables, so the candidate held
across the release is invalid, and those unforced reads belong to the batch after it. The model
checks every result. Under +margin_probe the probes must be bound and the minimum given. The probe
file belongs to this case alone and stays out of the design's bench.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -11,6 +11,20 @@
   longint full_cycles    = 0;
 endpackage
 
+// Reset margins of the solver and the Gram engine, measured by tb/margin_probe.sv where it is bound
+package margin_probe_pkg;
+  bit     solver_bound    = 1'b0;
+  bit     gram_bound      = 1'b0;
+  int     solver_releases = 0;
+  int     gram_releases   = 0;
+  int     entry_edge      = 0;
+  int     reload_edge     = 0;
+  int     reload_phase    = -1;
+  int     load_gap        = -1;
+  bit     subband_done    = 1'b0;
+  longint forced_unloaded = 0;
+endpackage
+
 module opah_grp_tb;
 
   import grp_model_pkg::*;
@@ -2141,6 +2155,120 @@
   endtask
 
   // ==========================================================
+  // Run: reset margins of registers without reset
+  // ==========================================================
+
+  function automatic void margin_error(string msg);
+    error(msg);
+    $error(msg);
+  endfunction
+
+  // A core reset clears the user enables, so the candidate held across the release is invalid
+  // and reads no bank. The first unforced reads come from the batch that follows once the
+  // enables are written again, and that batch starts on a quiet block.
+  task automatic run_reset_margin();
+    string scenario [3] = '{"start", "mid-operation", "stalled"};
+    bit    required;
+    bit    bound;
+    bit    have_minimum;
+    int    minimum;
+    int    margin;
+    int    solver_before;
+    int    gram_before;
+
+    // A flattened design has no ginv_solver or gram_engine to bind into, so the probes are
+    // required only under +margin_probe
+    required     = $test$plusargs("margin_probe");
+    have_minimum = $value$plusargs("solver_margin_min=%d", minimum);
+    bound        = margin_probe_pkg::solver_bound && margin_probe_pkg::gram_bound;
+    if (!bound && required)
+      margin_error("no margin probe bound into ginv_solver and gram_engine");
+    else if (!bound)
+      note("margin probe: not bound, margins not measured in this run");
+    if (!have_minimum && required)
+      margin_error("+margin_probe given without +solver_margin_min");
+    else if (!have_minimum && bound)
+      note("margin probe: no +solver_margin_min, solver margins not compared");
+
+    load_users(0, 16);
+    res_mode = RES_READY;
+
+    for (int trial = 0; trial < 3; trial++) begin
+      // block ahead of the reset
+      if (trial == 0) begin
+        wait_drained(3000);
+        wait_core(200);
+      end
+      else begin
+        traffic_start(0, 15);
+        cand_fifo.delete();
+        for (int i = 0; i < 400; i++)
+          cand_fifo.push_back(stim.make_cand(2, 0, 15, stim.chance(12)));
+        if (trial == 2)
+          res_mode = RES_STALL;
+        wait_core(600 + stim.rnd_range(0, 300));
+        cand_window = 1000000;
+        while (chw_fifo.size() < 200)
+          queue_vector(stim.rnd_range(110, 117), stim.rnd_range(0, 15), stim.random_vector(60));
+        while (chw_valid !== 1'b1 || sch_cand_valid !== 1'b1)
+          @(posedge clk_core);
+        if (items.size() == 0 || (trial == 2 && sch_res_valid !== 1'b1))
+          margin_error($sformatf("margin probe: %s: no traffic in flight at the reset", scenario[trial]));
+      end
+
+      // reset with both ports held valid, first transfers at edge 3
+      solver_before = margin_probe_pkg::solver_releases;
+      gram_before   = margin_probe_pkg::gram_releases;
+      fork
+        core_reset_pulse(0.2 + 0.25 * trial);
+        check_first_transfer();
+        if (trial == 0) begin
+          // offered once the outputs are gated, so that the ports hold them until edge 3
+          wait (!core_live);
+          cand_fifo.push_back(stim.make_cand(2, 0, 15, 1'b1));
+          queue_vector(120, stim.rnd_range(0, 15), stim.random_vector(60));
+        end
+      join
+      traffic_stop();
+      res_mode = RES_RANDOM;
+      wait_drained(3000);
+
+      // enables back, then a batch on a quiet block
+      for (int u = 0; u < 16; u++)
+        en_model[0][u] = 1'b1;
+      write_enables();
+      wait_core(60);
+      for (int i = 0; i < 4; i++)
+        cand_fifo.push_back(stim.make_cand(2, 0, 15, i == 3));
+      wait_drained(3000);
+
+      if (!bound)
+        continue;
+
+      // figures of this reset
+      margin = margin_probe_pkg::entry_edge - margin_probe_pkg::reload_edge;
+      note($sformatf("margin probe: %s: first Gram entry at edge %0d, phase groups reloaded by edge %0d (phase %0d last), solver margin %0d; vector registers loaded %0d or more cycles before the first unforced reads, %0d forced reads of unloaded registers",
+                     scenario[trial], margin_probe_pkg::entry_edge, margin_probe_pkg::reload_edge,
+                     margin_probe_pkg::reload_phase, margin, margin_probe_pkg::load_gap,
+                     margin_probe_pkg::forced_unloaded));
+      if (margin_probe_pkg::solver_releases != solver_before + 1 || margin_probe_pkg::gram_releases != gram_before + 1)
+        margin_error($sformatf("margin probe: %s: the probes saw %0d and %0d releases, expected one", scenario[trial],
+                               margin_probe_pkg::solver_releases - solver_before,
+                               margin_probe_pkg::gram_releases - gram_before));
+      if (margin_probe_pkg::entry_edge == 0)
+        margin_error($sformatf("margin probe: %s: no Gram entry reached the solver", scenario[trial]));
+      if (margin_probe_pkg::reload_edge == 0)
+        margin_error($sformatf("margin probe: %s: the solver phase did not pass through all ten values", scenario[trial]));
+      else if (have_minimum && margin < minimum)
+        margin_error($sformatf("margin probe: %s: solver margin %0d below the minimum of %0d", scenario[trial], margin, minimum));
+      if (!margin_probe_pkg::subband_done || margin_probe_pkg::load_gap < 0)
+        margin_error($sformatf("margin probe: %s: no subband with unforced reads", scenario[trial]));
+    end
+
+    status_check_idle();
+  endtask
+
+  // ==========================================================
   // Run: core reset in mid-traffic
   // ==========================================================
 
@@ -3355,6 +3483,7 @@
       "solver":      run_solver();
       "revision":    run_revision();
       "queue_pending": run_queue_pending();
+      "reset_margin":  run_reset_margin();
       default:       error($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/margin_probe.sv
@@ -0,0 +1,154 @@
+// ============================================================
+// margin_probe.sv   Reset margins of the solver and Gram engine
+// ============================================================
+
+// Edges are numbered from edge 1 of the release, and the first rising
+// edge with rst_n high is edge 3.
+
+module solver_margin_probe (
+  input logic       clk,
+  input logic       rst_n,
+  input logic [3:0] phase,
+  input logic       g_valid
+);
+
+  int       edges = 0;
+  bit [9:0] seen  = '0;
+
+  initial
+    margin_probe_pkg::solver_bound = 1'b1;
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      edges = 0;
+      seen  = '0;
+      margin_probe_pkg::entry_edge   = 0;
+      margin_probe_pkg::reload_edge  = 0;
+      margin_probe_pkg::reload_phase = -1;
+    end
+    else begin
+      edges++;
+      if (edges == 1)
+        margin_probe_pkg::solver_releases++;
+
+      // phase groups
+      if (phase <= 4'd9 && !seen[phase]) begin
+        seen[phase] = 1'b1;
+        if (&seen) begin
+          margin_probe_pkg::reload_edge  = edges + 2;
+          margin_probe_pkg::reload_phase = int'(phase);
+        end
+      end
+
+      // first Gram entry
+      if (g_valid === 1'b1 && margin_probe_pkg::entry_edge == 0)
+        margin_probe_pkg::entry_edge = edges + 2;
+    end
+  end
+
+endmodule
+
+module gram_margin_probe (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       stage_valid,
+  input logic [1:0] stage_vreg,
+  input logic       ent_valid,
+  input logic [3:0] ent_idx,
+  input logic [1:0] ent_i,
+  input logic [1:0] ent_j,
+  input logic       ent_zero,
+  input logic [3:0] ent_sb,
+  input logic       ent_slot
+);
+
+  int       edges        = 0;
+  bit [3:0] loaded       = '0;
+  int       load_edge [4];
+  bit       subband_open = 1'b0;
+  bit [4:0] subband      = '0;
+
+  initial
+    margin_probe_pkg::gram_bound = 1'b1;
+
+  // The operand takes the register as it was before this edge, so a load
+  // at the same edge does not count.
+  function automatic void take_read(logic [1:0] vreg, int edge_number);
+    if (ent_zero === 1'b1) begin
+      if (!loaded[vreg])
+        margin_probe_pkg::forced_unloaded++;
+    end
+    else if (!loaded[vreg]) begin
+      opah_grp_tb.margin_error($sformatf("margin probe: unforced read of vector register %0d at edge %0d (entry %0d, subband %0d), not loaded since the release",
+                                         vreg, edge_number, ent_idx, ent_sb));
+    end
+    else if (subband_open) begin
+      if (margin_probe_pkg::load_gap < 0 || edge_number - load_edge[vreg] < margin_probe_pkg::load_gap)
+        margin_probe_pkg::load_gap = edge_number - load_edge[vreg];
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      edges        = 0;
+      loaded       = '0;
+      subband_open = 1'b0;
+      margin_probe_pkg::load_gap        = -1;
+      margin_probe_pkg::subband_done    = 1'b0;
+      margin_probe_pkg::forced_unloaded = 0;
+    end
+    else begin
+      edges++;
+      if (edges == 1)
+        margin_probe_pkg::gram_releases++;
+
+      // first subband with unforced reads
+      if (ent_valid === 1'b1) begin
+        if (subband_open && {ent_slot, ent_sb} != subband) begin
+          subband_open = 1'b0;
+          margin_probe_pkg::subband_done = 1'b1;
+        end
+        if (!subband_open && !margin_probe_pkg::subband_done && ent_zero === 1'b0) begin
+          subband_open = 1'b1;
+          subband      = {ent_slot, ent_sb};
+        end
+
+        take_read(ent_i, edges + 2);
+        take_read(ent_j, edges + 2);
+
+        if (subband_open && ent_idx == 4'd9) begin
+          subband_open = 1'b0;
+          margin_probe_pkg::subband_done = 1'b1;
+        end
+      end
+
+      // vector register loads
+      if (stage_valid === 1'b1) begin
+        loaded[stage_vreg]    = 1'b1;
+        load_edge[stage_vreg] = edges + 2;
+      end
+    end
+  end
+
+endmodule
+
+bind ginv_solver solver_margin_probe u_margin_probe (
+  .clk     (clk),
+  .rst_n   (rst_n),
+  .phase   (phase),
+  .g_valid (g_valid)
+);
+
+bind gram_engine gram_margin_probe u_margin_probe (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .stage_valid (stage_valid),
+  .stage_vreg  (stage_vreg),
+  .ent_valid   (ent_valid),
+  .ent_idx     (ent_idx),
+  .ent_i       (ent_i),
+  .ent_j       (ent_j),
+  .ent_zero    (ent_zero),
+  .ent_sb      (ent_sb),
+  .ent_slot    (ent_slot)
+);
