Bench: the revision case (+test=revision) of the tapeout block. REVISION at 0x003 must read
00000000 after reset and still read 00000000 after writes of non-zero words, since the register
is read only. Every REVISION read follows a read of ID, so that a read of zero is not the last
word left on reg_rdata. The run ends with every register against the model, which shows that no
other register took the writes. The model is unchanged, and it already expects zero at 0x003.

--- a/tb/opah_grp_tb.sv
+++ b/tb/opah_grp_tb.sv
@@ -2026,6 +2026,41 @@
   endtask
 
   // ==========================================================
+  // Run: revision register
+  // ==========================================================
+
+  // ID is read ahead of each REVISION read, so that reg_rdata holds a non-zero word before it
+  // and a read of zero shows the access took place.
+  task automatic revision_check(string what);
+    logic [31:0] value;
+
+    reg_check(12'h000);
+    reg_read(12'h003, value);
+    if (value !== 32'h0)
+      error($sformatf("REVISION reads %h %s, expected 00000000", value, what));
+  endtask
+
+  task automatic run_revision();
+    logic [31:0] word [4];
+
+    revision_check("after reset");
+
+    // read only
+    word[0] = 32'hFFFF_FFFF;
+    word[1] = 32'h0000_00FF;
+    word[2] = 32'h0000_0010;
+    word[3] = stim.rnd() | 32'h1;
+    foreach (word[i]) begin
+      reg_write(12'h003, word[i]);
+      revision_check($sformatf("after a write of %h", word[i]));
+    end
+
+    // no other register took the writes
+    check_all_registers();
+    status_check_idle();
+  endtask
+
+  // ==========================================================
   // Run: core reset in mid-traffic
   // ==========================================================
 
@@ -3238,6 +3273,7 @@
       "reset_all":   run_reset_all();
       "reset_hs":    run_reset_hs();
       "solver":      run_solver();
+      "revision":    run_revision();
       default:       error($sformatf("unknown test %s", test_name));
     endcase
 
