RTL: clocks gated by use. Each SRAM wrapper clocks its macro through a clock
gate enabled by the macro's chip enable of that cycle; the macro ignores an
edge without chip enable, so the ports see no change. Register groups of 16
or more flip-flops that load in few cycles of the workload run on a clock
gate in place of their hold multiplexer: the solver's registers written in
phases 0, 1, 2, 6 and 9, the two sequencer context slots, the active
thresholds, the four vector registers, the airtime products and the channel
staging register. Each register gate's enable includes the
synchronized reset of its domain, so the registers still take their
synchronous reset; registers without reset load their data input during
reset. Registers that load on the tracker's compare result keep their
multiplexers. Every gate has scan_en on its test enable.

--- a/rtl/airtime_score.sv
+++ b/rtl/airtime_score.sv
@@ -5,6 +5,7 @@
 module airtime_score (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   input  logic                  m_valid,
   input  logic                  m_slot,
@@ -43,6 +44,8 @@
   logic [1:0][24:0]  product_low;
   logic [1:0][24:0]  product_high;
   logic [1:0][36:0]  product_round;
+  logic              product_enable;
+  logic              product_clk;
   logic [1:0][16:0]  symbols;
   logic [16:0]       pair_max;
   logic [16:0]       airtime;
@@ -128,12 +131,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (m_valid | step1) begin
-      for (int l = 0; l < 2; l++) begin
-        product_low[l]  <= lane_bytes[l][11:0] * lane_spb[l];
-        product_high[l] <= lane_bytes[l][23:12] * lane_spb[l];
-      end
+  assign product_enable = m_valid | step1 | !rst_n;
+
+  clock_gate u_cg_product (
+    .clk     (clk),
+    .en      (product_enable),
+    .test_en (scan_en),
+    .gclk    (product_clk)
+  );
+
+  always_ff @(posedge product_clk) begin
+    for (int l = 0; l < 2; l++) begin
+      product_low[l]  <= lane_bytes[l][11:0] * lane_spb[l];
+      product_high[l] <= lane_bytes[l][23:12] * lane_spb[l];
     end
   end
 
--- a/rtl/chan_store.sv
+++ b/rtl/chan_store.sv
@@ -5,6 +5,7 @@
 module chan_store (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         rd_en,
   input  logic [2:0]   rd_bank,
@@ -29,6 +30,8 @@
   logic [1:0]   read_vreg;
   logic [127:0] north_word;
   logic [127:0] south_word;
+  logic         stage_enable;
+  logic         stage_clk;
 
   // ------------------------------------------------------------
   // Banks
@@ -54,21 +57,23 @@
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
 
@@ -112,11 +117,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (read_pending) begin
-      stage_vreg <= read_vreg;
-      stage_data <= read_bank[2] ? south_word : north_word;
-    end
+  assign stage_enable = read_pending | !rst_n;
+
+  clock_gate u_cg_stage (
+    .clk     (clk),
+    .en      (stage_enable),
+    .test_en (scan_en),
+    .gclk    (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
+    stage_vreg <= read_vreg;
+    stage_data <= read_bank[2] ? south_word : north_word;
   end
 
 endmodule
--- a/rtl/ginv_solver.sv
+++ b/rtl/ginv_solver.sv
@@ -5,6 +5,7 @@
 module ginv_solver (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   // Matrices that overlap in the solver start a multiple of 10 cycles apart
   input  logic             g_valid,
@@ -33,6 +34,16 @@
   localparam logic signed [17:0] PIVOT_MIN = 18'sd32;
 
   logic [3:0]  phase;
+  logic        phase0_enable;
+  logic        phase1_enable;
+  logic        phase2_enable;
+  logic        phase6_enable;
+  logic        phase9_enable;
+  logic        phase0_clk;
+  logic        phase1_clk;
+  logic        phase2_clk;
+  logic        phase6_clk;
+  logic        phase9_clk;
   logic [9:0]  slot_root;
   logic [9:0]  slot_scale;
   logic [9:0]  slot_diag;
@@ -218,6 +229,53 @@
   end
 
   // ------------------------------------------------------------
+  // Phase clock gates
+  // ------------------------------------------------------------
+
+  // Registers written in one phase only run on that phase's gate. The five
+  // phases gated here carry the largest groups.
+  assign phase0_enable = (phase == 4'd0) | !rst_n;
+  assign phase1_enable = (phase == 4'd1) | !rst_n;
+  assign phase2_enable = (phase == 4'd2) | !rst_n;
+  assign phase6_enable = (phase == 4'd6) | !rst_n;
+  assign phase9_enable = (phase == 4'd9) | !rst_n;
+
+  clock_gate u_cg_phase0 (
+    .clk     (clk),
+    .en      (phase0_enable),
+    .test_en (scan_en),
+    .gclk    (phase0_clk)
+  );
+
+  clock_gate u_cg_phase1 (
+    .clk     (clk),
+    .en      (phase1_enable),
+    .test_en (scan_en),
+    .gclk    (phase1_clk)
+  );
+
+  clock_gate u_cg_phase2 (
+    .clk     (clk),
+    .en      (phase2_enable),
+    .test_en (scan_en),
+    .gclk    (phase2_clk)
+  );
+
+  clock_gate u_cg_phase6 (
+    .clk     (clk),
+    .en      (phase6_enable),
+    .test_en (scan_en),
+    .gclk    (phase6_clk)
+  );
+
+  clock_gate u_cg_phase9 (
+    .clk     (clk),
+    .en      (phase9_enable),
+    .test_en (scan_en),
+    .gclk    (phase9_clk)
+  );
+
+  // ------------------------------------------------------------
   // Entry decode
   // ------------------------------------------------------------
 
@@ -338,43 +396,54 @@
     norm_shifted_im = scale_entry(norm_im, norm_exp_i, norm_exp_j);
   end
 
+  always_ff @(posedge phase9_clk) begin
+    {w_re[1], w_im[1]} <= {norm_shifted_re, norm_shifted_im};
+  end
+
+  always_ff @(posedge phase0_clk) begin
+    {w_re[0], w_im[0]} <= {norm_shifted_re, norm_shifted_im};
+  end
+
+  always_ff @(posedge phase1_clk) begin
+    {w_re[2], w_im[2]} <= {norm_shifted_re, norm_shifted_im};
+    w_diag             <= in_diag;
+  end
+
+  always_ff @(posedge phase2_clk) begin
+    {w_re[3], w_im[3]} <= {norm_shifted_re, norm_shifted_im};
+  end
+
   always_ff @(posedge clk) begin
     case (phase)
-      4'd9: {w_re[1], w_im[1]} <= {norm_shifted_re, norm_shifted_im};
-      4'd0: {w_re[0], w_im[0]} <= {norm_shifted_re, norm_shifted_im};
-      4'd1: {w_re[2], w_im[2]} <= {norm_shifted_re, norm_shifted_im};
-      4'd2: {w_re[3], w_im[3]} <= {norm_shifted_re, norm_shifted_im};
       4'd3: {w_re[4], w_im[4]} <= {norm_shifted_re, norm_shifted_im};
       4'd4: {w_re[5], w_im[5]} <= {norm_shifted_re, norm_shifted_im};
       default: ;
     endcase
   end
 
-  always_ff @(posedge clk) begin
-    if (phase == 4'd1) begin
-      w_diag <= in_diag;
-    end
-  end
-
   // ------------------------------------------------------------
   // Matrix context, moved on every 10 cycles
   // ------------------------------------------------------------
 
   // Stage k holds the matrix from t = 10k + 2 to t = 10k + 11.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge phase1_clk) begin
     if (!rst_n) begin
       chain_valid <= 4'd0;
-    end else if (phase == 4'd1) begin
+    end else begin
       chain_valid <= {chain_valid[2:0], last_entry};
     end
   end
 
+  always_ff @(posedge phase1_clk) begin
+    chain_sb   <= {chain_sb[2:0], in_sb};
+    chain_slot <= {chain_slot[2:0], in_slot};
+    chain_size <= {chain_size[2:0], in_size};
+    chain_log  <= {chain_log[2:0], in_log};
+  end
+
+  // The singular flags take the pivot and complement tests in the other phases and keep the free clock
   always_ff @(posedge clk) begin
     if (phase == 4'd1) begin
-      chain_sb       <= {chain_sb[2:0], in_sb};
-      chain_slot     <= {chain_slot[2:0], in_slot};
-      chain_size     <= {chain_size[2:0], in_size};
-      chain_log      <= {chain_log[2:0], in_log};
       chain_singular <= {chain_singular[2:0], in_singular};
     end else begin
       chain_singular <= chain_singular | chain_flag;
@@ -439,11 +508,14 @@
       4'd7: {root_reg[0], root_shift_reg[0]} <= {root_out, root_shift_out};
       4'd1: {root_reg[1], root_shift_reg[1]} <= {root_out, root_shift_out};
       4'd6: {root_reg[1], root_shift_reg[1]} <= {root_out, root_shift_out};
-      4'd2: {root_reg[2], root_shift_reg[2]} <= {root_out, root_shift_out};
       default: ;
     endcase
   end
 
+  always_ff @(posedge phase2_clk) begin
+    {root_reg[2], root_shift_reg[2]} <= {root_out, root_shift_out};
+  end
+
   assign {root[0], root_shift[0]} = {root_reg[1], root_shift_reg[1]};
   assign {root[1], root_shift[1]} = {root_reg[0], root_shift_reg[0]};
   assign {root[2], root_shift[2]} = {root_reg[2], root_shift_reg[2]};
@@ -643,24 +715,14 @@
         diag_short <= diag_new[0];
         xb33       <= diag_new[1];
       end
-      4'd6: begin
-        xb22 <= diag_new[0];
-        xc33 <= diag_new[1];
-      end
       4'd9: begin
-        yb00       <= diag_new[0];
         diag_short <= diag_new[1];
       end
-      4'd0: begin
-        yb11 <= diag_new[0];
-        yc00 <= diag_new[1];
-      end
       4'd7: begin
         xc22       <= diag_new[0];
         diag_short <= diag_new[1];
       end
       4'd1: begin
-        yc11       <= diag_new[0];
         diag_short <= diag_new[1];
       end
       4'd8: begin
@@ -673,6 +735,24 @@
     endcase
   end
 
+  always_ff @(posedge phase6_clk) begin
+    xb22 <= diag_new[0];
+    xc33 <= diag_new[1];
+  end
+
+  always_ff @(posedge phase9_clk) begin
+    yb00 <= diag_new[0];
+  end
+
+  always_ff @(posedge phase0_clk) begin
+    yb11 <= diag_new[0];
+    yc00 <= diag_new[1];
+  end
+
+  always_ff @(posedge phase1_clk) begin
+    yc11 <= diag_new[0];
+  end
+
   // The pivots xb11 and yb22 and the four complements are read once, in the cycle after they are written.
   assign xb11 = diag_short;
   assign yb22 = diag_short;
@@ -751,17 +831,32 @@
   always_ff @(posedge clk) begin
     case (phase)
       4'd5: {xb31_re, xb31_im} <= {cross_new_re, cross_new_im};
-      4'd6: {xb21_re, xb21_im} <= {cross_new_re, cross_new_im};
       4'd7: {xb32_re, xb32_im} <= {cross_new_re, cross_new_im};
-      4'd9: {yb20_re, yb20_im} <= {cross_new_re, cross_new_im};
-      4'd0: {yb21_re, yb21_im} <= {cross_new_re, cross_new_im};
-      4'd1: {yb10_re, yb10_im} <= {cross_new_re, cross_new_im};
       4'd8: {xc32_re, xc32_im} <= {cross_new_re, cross_new_im};
-      4'd2: {yc10_re, yc10_im} <= {cross_new_re, cross_new_im};
       default: ;
     endcase
   end
 
+  always_ff @(posedge phase6_clk) begin
+    {xb21_re, xb21_im} <= {cross_new_re, cross_new_im};
+  end
+
+  always_ff @(posedge phase9_clk) begin
+    {yb20_re, yb20_im} <= {cross_new_re, cross_new_im};
+  end
+
+  always_ff @(posedge phase0_clk) begin
+    {yb21_re, yb21_im} <= {cross_new_re, cross_new_im};
+  end
+
+  always_ff @(posedge phase1_clk) begin
+    {yb10_re, yb10_im} <= {cross_new_re, cross_new_im};
+  end
+
+  always_ff @(posedge phase2_clk) begin
+    {yc10_re, yc10_im} <= {cross_new_re, cross_new_im};
+  end
+
   // ------------------------------------------------------------
   // Log of the complements
   // ------------------------------------------------------------
@@ -807,10 +902,16 @@
 
   assign loss_value = 9'((30'(log_diff) * 30'd12330) >> 20);
 
+  always_ff @(posedge phase0_clk) begin
+    loss[3] <= loss_value;
+  end
+
+  always_ff @(posedge phase1_clk) begin
+    loss[2] <= loss_value;
+  end
+
   always_ff @(posedge clk) begin
     case (phase)
-      4'd0: loss[3] <= loss_value;
-      4'd1: loss[2] <= loss_value;
       4'd4: loss[0] <= loss_value;
       4'd5: loss[1] <= loss_value;
       default: ;
@@ -825,17 +926,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (phase == 4'd6) begin
-      s_sb       <= chain_sb[3];
-      s_slot     <= chain_slot[3];
-      s_singular <= chain_singular[3];
-      for (int k = 0; k < 4; k++) begin
-        if (chain_singular[3] | ({1'b0, 2'(k)} >= {1'b0, chain_size[3]} + 3'd2)) begin
-          s_loss[k] <= 9'd0;
-        end else begin
-          s_loss[k] <= loss[k];
-        end
+  always_ff @(posedge phase6_clk) begin
+    s_sb       <= chain_sb[3];
+    s_slot     <= chain_slot[3];
+    s_singular <= chain_singular[3];
+    for (int k = 0; k < 4; k++) begin
+      if (chain_singular[3] | ({1'b0, 2'(k)} >= {1'b0, chain_size[3]} + 3'd2)) begin
+        s_loss[k] <= 9'd0;
+      end else begin
+        s_loss[k] <= loss[k];
       end
     end
   end
--- a/rtl/gram_engine.sv
+++ b/rtl/gram_engine.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         stage_valid,
   input  logic [1:0]   stage_vreg,
@@ -71,9 +72,21 @@
   // Vector registers
   // ------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
-    if (stage_valid) begin
-      vector_reg[stage_vreg] <= stage_data;
+  for (genvar v = 0; v < 4; v++) begin : g_vreg
+    logic vreg_enable;
+    logic vreg_clk;
+
+    assign vreg_enable = (stage_valid & (stage_vreg == 2'(v))) | !rst_n;
+
+    clock_gate u_cg_vreg (
+      .clk     (clk),
+      .en      (vreg_enable),
+      .test_en (scan_en),
+      .gclk    (vreg_clk)
+    );
+
+    always_ff @(posedge vreg_clk) begin
+      vector_reg[v] <= stage_data;
     end
   end
 
--- a/rtl/group_seq.sv
+++ b/rtl/group_seq.sv
@@ -4,6 +4,7 @@
 module group_seq (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   input  logic                  cand_valid,
   output logic                  cand_ready,
@@ -306,17 +307,30 @@
   // Context slots
   // ------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
-    if (start) begin
-      ctx_size[!slot]    <= pf_size;
-      ctx_invalid[!slot] <= pf_invalid;
-      ctx_tag[!slot]     <= pf_word[32:30];
-      ctx_last[!slot]    <= pf_word[33];
-      ctx_first[!slot]   <= next_first;
-      ctx_user[!slot]    <= pf_user;
-      ctx_bytes[!slot]   <= pf_bytes;
-      ctx_backoff[!slot] <= pf_backoff;
-      ctx_cap[!slot]     <= pf_cap;
+  // A start loads the slot that is not running
+  for (genvar c = 0; c < 2; c++) begin : g_ctx
+    logic ctx_enable;
+    logic ctx_clk;
+
+    assign ctx_enable = (start & (slot != 1'(c))) | !rst_n;
+
+    clock_gate u_cg_ctx (
+      .clk     (clk),
+      .en      (ctx_enable),
+      .test_en (scan_en),
+      .gclk    (ctx_clk)
+    );
+
+    always_ff @(posedge ctx_clk) begin
+      ctx_size[c]    <= pf_size;
+      ctx_invalid[c] <= pf_invalid;
+      ctx_tag[c]     <= pf_word[32:30];
+      ctx_last[c]    <= pf_word[33];
+      ctx_first[c]   <= next_first;
+      ctx_user[c]    <= pf_user;
+      ctx_bytes[c]   <= pf_bytes;
+      ctx_backoff[c] <= pf_backoff;
+      ctx_cap[c]     <= pf_cap;
     end
   end
 
--- a/rtl/opah_grp.sv
+++ b/rtl/opah_grp.sv
@@ -209,26 +209,29 @@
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
     .clk              (clk_core),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .cand_valid       (sch_cand_valid),
     .cand_ready       (cand_ready),
     .cand_data        (sch_cand_data),
@@ -285,6 +288,7 @@
     .clk_reg    (clk_reg),
     .rst_reg_n  (reg_rst_n),
     .rst_reg_pin_n (rst_reg_n),
+    .scan_en    (scan_en),
     .reg_req    (reg_req),
     .reg_we     (reg_we),
     .reg_addr   (reg_addr),
@@ -340,6 +344,7 @@
   chan_store u_chan (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .rd_en       (rd_en),
     .rd_bank     (rd_bank),
     .rd_row      (rd_row),
@@ -357,6 +362,7 @@
   gram_engine u_gram (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .stage_valid (stage_valid),
     .stage_vreg  (stage_vreg),
     .stage_data  (stage_data),
@@ -384,6 +390,7 @@
   ginv_solver u_solver (
     .clk        (clk_core),
     .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
     .g_valid    (g_valid),
     .g_idx      (g_idx),
     .g_sb       (g_sb),
@@ -403,12 +410,13 @@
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
@@ -443,6 +451,7 @@
   airtime_score u_air (
     .clk         (clk_core),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .m_valid     (m_valid),
     .m_slot      (m_slot),
     .m_singular  (m_singular),
@@ -477,12 +486,13 @@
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
--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -7,6 +7,7 @@
   input  logic                 clk_reg,
   input  logic                 rst_reg_n,
   input  logic                 rst_reg_pin_n,
+  input  logic                 scan_en,
 
   input  logic                 reg_req,
   input  logic                 reg_we,
@@ -60,6 +61,8 @@
   logic [31:0]        read_value;
   logic [31:0]        low_word;
   logic [13:0][11:0]  thr_shadow;
+  logic               active_enable;
+  logic               active_clk;
 
   logic               sel_id;
   logic               sel_commit;
@@ -241,7 +244,6 @@
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       thr_shadow <= THR_RESET;
-      thr_active <= THR_RESET;
       user_en    <= '0;
       low_word   <= 32'd0;
     end else begin
@@ -260,9 +262,24 @@
           low_word <= access_wdata;
         end
       end
-      if (state == COMMIT_WAIT && thr_idle) begin
-        thr_active <= thr_shadow;
-      end
+    end
+  end
+
+  // Active thresholds, loaded on commit
+  assign active_enable = (state == COMMIT_WAIT && thr_idle) | !rst_core_n;
+
+  clock_gate u_cg_active (
+    .clk     (clk_core),
+    .en      (active_enable),
+    .test_en (scan_en),
+    .gclk    (active_clk)
+  );
+
+  always_ff @(posedge active_clk) begin
+    if (!rst_core_n) begin
+      thr_active <= THR_RESET;
+    end else begin
+      thr_active <= thr_shadow;
     end
   end
 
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
