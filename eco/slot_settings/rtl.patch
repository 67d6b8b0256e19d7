--- a/rtl/top/irc_slot_timer.v
+++ b/rtl/top/irc_slot_timer.v
@@ -48,8 +48,9 @@
     // The count ends at four rather than zero because the strobe register,
     // the load, cutoff and set_cutoff take four cycles, so set_cutoff rises
     // exactly SLOT_PERIOD - CUTOFF_LEAD cycles after the strobe at the pin.
+    // The count and its end flag are both loaded from cutoff_span, which
+    // holds the settings of the strobe's own cycle at the pin.
     reg [25:0] cutoff_span;
-    reg        cutoff_soon;
     reg        running;
     reg        cutoff;
     reg [23:0] countdown;
@@ -57,9 +58,10 @@
 
     always @(posedge clk) begin
         cutoff_span <= {2'b00, slot_period} - {2'b00, cutoff_lead};
-        cutoff_soon <= cutoff_span[25] | (cutoff_span[24:0] <= 25'd4);
     end
 
+    wire cutoff_soon = cutoff_span[25] | (cutoff_span[24:0] <= 25'd4);
+
     always @(posedge clk) begin
         if (!rst_n) begin
             running       <= 1'b0;
