RTL: REVISION register of the tapeout block. A read-only register at
address 0x003 gives the base-layer revision in bits 7:4 (A = 0) and
the metal revision in bits 3:0; bits 31:8 read 0. Base layers A,
metal revision 0 read 0x00000000, as an unlisted address did before.
Each of the eight bits comes from a tie cell of the kit behind the
wrapper rev_tie, which synthesis keeps, so the constant is not
propagated into the read multiplexer; the layout places a tie cell of
the other value beside each, and a metal revision changes a bit by
moving its wire from one to the other. Applies on top of the release
1.1 and clock gating patches.

--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -67,6 +67,8 @@
   logic               sel_id;
   logic               sel_commit;
   logic               sel_status;
+  logic               sel_revision;
+  logic [7:0]         revision;
   logic               sel_shadow;
   logic               sel_active;
   logic               sel_enable;
@@ -143,12 +145,28 @@
   assign sel_id      = access_addr == 12'h000;
   assign sel_commit  = access_addr == 12'h001;
   assign sel_status  = access_addr == 12'h002;
+  assign sel_revision = access_addr == 12'h003;
   assign sel_shadow  = access_addr[11:4] == 8'h01 && thr_index <= 4'd13;
   assign sel_active  = access_addr[11:4] == 8'h02 && thr_index <= 4'd13;
   assign sel_enable  = access_addr[11:2] == 10'h00C;
   assign sel_user    = access_addr[11:8] == 4'h8;
 
   // ------------------------------------------------------------
+  // REVISION (0x003, read-only): base-layer revision in bits 7:4,
+  // metal revision in bits 3:0. Each bit is a tie cell of its own,
+  // so that a metal revision changes a bit by moving its wire to
+  // the tie cell of the other value placed beside it.
+  // ------------------------------------------------------------
+
+  localparam logic [7:0] REVISION_VALUE = 8'h00;  // A0
+
+  for (genvar b = 0; b < 8; b++) begin : g_rev
+    rev_tie #(.VALUE(REVISION_VALUE[b])) u_rev_tie (
+      .o (revision[b])
+    );
+  end
+
+  // ------------------------------------------------------------
   // Read mux
   // ------------------------------------------------------------
 
@@ -160,6 +178,9 @@
     if (sel_status) begin
       read_value = {7'd0, res_held, 7'd0, queued};
     end
+    if (sel_revision) begin
+      read_value = {24'd0, revision};
+    end
     for (int m = 0; m < 14; m++) begin
       if (sel_shadow && thr_index == 4'(m)) begin
         read_value = {20'd0, thr_shadow[m]};
--- /dev/null
+++ b/rtl/rev_tie.sv
@@ -0,0 +1,23 @@
+// ============================================================
+// rev_tie.sv   Tie cell wrapper of one REVISION bit
+// ============================================================
+// The bit's value comes from a tie cell that synthesis keeps, so
+// the constant stays out of the read multiplexer and the bit can
+// be changed in metal alone.
+module rev_tie #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic o
+);
+
+  if (VALUE) begin : g_hi
+    TIEHIx1_ASAP7_75t_R u_tie (
+      .H (o)
+    );
+  end else begin : g_lo
+    TIELOx1_ASAP7_75t_R u_tie (
+      .L (o)
+    );
+  end
+
+endmodule
