--- a/rtl/top/irc_slot_timer.v
+++ b/rtl/top/irc_slot_timer.v
@@ -84,6 +84,24 @@
     end
 
     // ------------------------------------------------------------------------
+    // Flip guard (added in Release 1.4)
+    // ------------------------------------------------------------------------
+    // After a strobe that makes a flip pending, set_done stays high for up
+    // to three cycles from the set that the strobe has just made active. The
+    // guard marks those three cycles, stepping 10, 11, 01 and back to 00,
+    // and a strobe in them counts set_done as low. Its two registers are
+    // built from spare flops, which have no reset, so the reset is a term of
+    // each register's input.
+    reg  [1:0] flip_guard;
+    wire       set_done_valid = set_done_seen & ~flip_guard[1] & ~flip_guard[0];
+    wire       flip_strobe    = slot_strobe_seen & set_done_valid;
+
+    always @(posedge clk) begin
+        flip_guard[1] <= rst_n & (flip_strobe | (flip_guard[1] & ~flip_guard[0]));
+        flip_guard[0] <= rst_n & flip_guard[1];
+    end
+
+    // ------------------------------------------------------------------------
     // Flip request and set handshake
     // ------------------------------------------------------------------------
     always @(posedge clk) begin
@@ -93,11 +111,11 @@
             set_cutoff     <= 1'b0;
             set_bank       <= 1'b1;
         end else begin
-            set_incomplete <= slot_strobe_seen & cutoff & ~set_done_seen;
+            set_incomplete <= slot_strobe_seen & cutoff & ~set_done_valid;
             set_cutoff     <= cutoff & ~flip_pending & ~slot_strobe_seen;
             set_bank       <= ~active_bank;
 
-            if (slot_strobe_seen & set_done_seen)
+            if (flip_strobe)
                 flip_pending <= 1'b1;
             else if (flip_applied)
                 flip_pending <= 1'b0;
