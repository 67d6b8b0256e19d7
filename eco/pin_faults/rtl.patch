--- a/rtl/solver/irc_solver.v
+++ b/rtl/solver/irc_solver.v
@@ -172,6 +172,22 @@ module irc_solver (
         .busy              (status_busy)
     );
 
+    // ========================================================================
+    // Schur floor of the message
+    // ========================================================================
+
+    // The sequencer takes a message in the one cycle in which message_valid
+    // is high. The floor of that cycle is held for every bordering and
+    // trimming step of the message, so a write of SCHUR_FLOOR during an
+    // apply takes effect from the next message.
+    reg [23:0] message_floor;
+
+    always @(posedge clk) begin
+        if (message_valid) begin
+            message_floor <= cfg_floor;
+        end
+    end
+
     // ========================================================================
     // Gram engine
     // ========================================================================
@@ -221,7 +237,7 @@ module irc_solver (
         .clk               (clk),
         .rst_n             (rst_n),
         .scan_en           (scan_en),
-        .cfg_floor         (cfg_floor),
+        .cfg_floor         (message_floor),
         .column_valid      (column_valid),
         .column_bundle     (column_bundle),
         .column_index      (column_index),
--- a/rtl/top/irc_estimate_stage.v
+++ b/rtl/top/irc_estimate_stage.v
@@ -6,6 +6,7 @@
 module irc_estimate_stage (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         ready_rst_n,
     input  wire         scan_en,
 
     input  wire         in_valid,
@@ -32,7 +33,9 @@ module irc_estimate_stage (
     wire         in_take  = in_valid & in_ready;
     wire         out_free = ~out_valid | out_ready;
 
-    // in_ready mirrors an empty skid register, and is low through the reset
+    // in_ready mirrors an empty skid register, and is low through the reset.
+    // ready_rst_n clears it one edge ahead of rst_n, so that it is already low
+    // in the first cycle in which the stage and the solver are in reset.
     always @(posedge clk) begin
         if (!rst_n) begin
             out_valid  <= 1'b0;
@@ -48,6 +51,9 @@ module irc_estimate_stage (
         end else begin
             in_ready   <= ~skid_valid;
         end
+
+        if (!ready_rst_n)
+            in_ready   <= 1'b0;
     end
 
     // ------------------------------------------------------------------------
--- a/rtl/top/irc_ingress.v
+++ b/rtl/top/irc_ingress.v
@@ -86,19 +86,29 @@ module irc_ingress (
     reg [14:0] symbol_left;
     reg        symbol_closed;
     reg [3:0]  refetch_wait;
-    reg        credit_counted;
+    reg        drop_refetch;
+    reg        credit_sent;
 
     // ------------------------------------------------------------------------
     // Sample decisions
     // ------------------------------------------------------------------------
+    // A first sample that would reach the lanes within 8 cycles after
+    // sample_restart is discarded, because the lanes still refetch then. Only
+    // a link drop of up to 8 cycles lets a sample arrive that early. The
+    // window is the refetch wait that the drop starts, so a flip applied
+    // within it lengthens it.
     wire sample_in     = capture_valid & capture_link;
-    wire seeking       = state == SEEK;
+    wire down          = state == DOWN;
+    wire seeking       = (state == SEEK) | down;
     wire in_symbol     = state == SYMBOL;
-    wire take          = sample_in & (~seeking | capture_first);
-    wire discard       = sample_in & seeking & ~capture_first;
+    wire restarting    = drop_refetch & (refetch_wait != 4'd0);
+    wire start_ready   = capture_first & ~restarting;
+    wire take          = sample_in & (~seeking | start_ready);
+    wire discard       = sample_in & seeking & ~start_ready;
+    wire start_refused = sample_in & capture_first & restarting;
     wire take_without  = take & ~has_credit;
     wire discard_with  = discard & has_credit;
-    wire link_drop     = (state != DOWN) & ~capture_link;
+    wire link_drop     = ~down & ~capture_link;
 
     wire symbol_end    = take & at_last;
     wire symbol_start  = take & ~in_symbol;
@@ -122,22 +132,33 @@ module irc_ingress (
     wire slots_free  = reserved < COLLECTOR_SLOTS;
     wire symbol_open = seeking | ~symbol_closed;
     wire flip_hold   = flip_pending & ~in_symbol;
-    wire issue       = capture_link & (state != DOWN) & (refetch_wait == 4'd0)
+    wire issue       = capture_link & ~down & (refetch_wait == 4'd0)
                      & ~flip_hold & slots_free & symbol_open;
 
+    // A pulse driven in cycle c counts at the PHY only if link_up was high at
+    // its pin in c, which the capture shows in c + 1. So the pulse driven in
+    // the cycle of a link drop is judged in the first cycle of DOWN, and after
+    // a one-cycle drop it counts for the new link.
+    wire credit_kept = credit_sent & capture_link;
+    wire credit_lost = credit_sent & ~capture_link;
+    wire carried     = credit_kept & down;
+
     // ------------------------------------------------------------------------
     // Slot accounting
     // ------------------------------------------------------------------------
-    // A link drop releases the lost credits and the partial subcarrier one
+    // A link drop releases the credits held and the partial subcarrier one
     // cycle later, which is harmless because no credit is returned meanwhile.
+    // A lost pulse releases its slot when it is judged, and never in the
+    // cycle of a discard, which needs the link up.
     // The late credit decision only selects among sums formed beforehand.
     wire [8:0] partial_samples  = in_symbol ? {4'd0, port} : 9'd0;
-    wire [8:0] lost_credits     = {1'b0, outstanding} + {8'd0, phy_rx_credit} + {8'd0, credit_counted};
+    wire [8:0] lost_credits     = {1'b0, outstanding};
     wire [8:0] drain_release    = {2'd0, entries_released, 5'd0};
-    wire [8:0] reserved_base    = reserved - drain_release - drop_release - {8'd0, discard_with};
+    wire [8:0] single_release   = {8'd0, discard_with | credit_lost};
+    wire [8:0] reserved_base    = reserved - drain_release - drop_release - single_release;
     wire [8:0] reserved_one     = reserved_base + 9'd1;
     wire [8:0] reserved_two     = reserved_base + 9'd2;
-    wire [7:0] outstanding_add  = outstanding + {7'd0, credit_counted};
+    wire [7:0] outstanding_add  = outstanding + {7'd0, credit_kept};
     wire [7:0] outstanding_next = outstanding_add - {7'd0, sample_in & has_credit};
 
     // ------------------------------------------------------------------------
@@ -148,14 +169,14 @@ module irc_ingress (
     always @(posedge clk) begin
         if (!rst_n) begin
             phy_rx_credit  <= 1'b0;
-            credit_counted <= 1'b0;
+            credit_sent    <= 1'b0;
             outstanding    <= 8'd0;
             has_credit     <= 1'b0;
             reserved       <= 9'd0;
             drop_release   <= 9'd0;
         end else begin
             phy_rx_credit  <= issue;
-            credit_counted <= phy_rx_credit & capture_link;
+            credit_sent    <= phy_rx_credit;
 
             if (issue & take_without)
                 reserved <= reserved_two;
@@ -182,7 +203,8 @@ module irc_ingress (
     // Credits still to return for the symbol. The sums are formed from the
     // register alone and the late credit decision only selects one of them.
     // A credit can go out with the last sample only after samples without
-    // credit, and then it is the next symbol's.
+    // credit, and then it is the next symbol's. A pulse carried into a new
+    // link counts against the next symbol like one issued there.
     wire [14:0] left_less_one = symbol_left - 15'd1;
     wire [14:0] left_less_two = symbol_left - 15'd2;
     wire [14:0] left_more_one = symbol_left + 15'd1;
@@ -203,7 +225,7 @@ module irc_ingress (
         end else if (issue & take_without) begin
             symbol_left   <= left_less_two;
             symbol_closed <= left_two;
-        end else if ((issue | take_without) & ~discard_with) begin
+        end else if ((issue | take_without | carried) & ~discard_with) begin
             symbol_left   <= left_less_one;
             symbol_closed <= left_one;
         end
@@ -219,20 +241,32 @@ module irc_ingress (
             refetch_wait <= refetch_wait - 4'd1;
     end
 
+    // Refetch wait of a link drop
+    always @(posedge clk) begin
+        if (!rst_n)
+            drop_refetch <= 1'b0;
+        else if (link_drop)
+            drop_refetch <= 1'b1;
+        else if (refetch_wait == 4'd0)
+            drop_refetch <= 1'b0;
+    end
+
     // ------------------------------------------------------------------------
     // Ingress state
     // ------------------------------------------------------------------------
+    // DOWN seeks like SEEK, so a first sample in the cycle in which the link
+    // returns starts its symbol there.
     always @(posedge clk) begin
         if (!rst_n)
             state <= SEEK;
         else if (link_drop)
             state <= DOWN;
-        else if ((state == DOWN) & capture_link)
-            state <= SEEK;
         else if (symbol_end)
             state <= BETWEEN;
         else if (symbol_start)
             state <= SYMBOL;
+        else if (down & capture_link)
+            state <= SEEK;
     end
 
     // ------------------------------------------------------------------------
@@ -326,7 +360,7 @@ module irc_ingress (
             creditless_sample      <= 1'b0;
             link_drop_ended_symbol <= 1'b0;
         end else begin
-            creditless_sample      <= take_without;
+            creditless_sample      <= (take | start_refused) & ~has_credit;
             link_drop_ended_symbol <= link_drop & in_symbol;
         end
     end
--- a/rtl/top/irc_reset_tree.v
+++ b/rtl/top/irc_reset_tree.v
@@ -5,7 +5,9 @@
 
 // Every branch has exactly two register stages, so the lanes, the solver, the
 // PHY and the top units leave reset in the same cycle. Synthesis must keep the
-// branches apart even though their registers hold equal values.
+// branches apart even though their registers hold equal values. The top
+// branch's first stage is also tapped for the estimate port's ready, which
+// must fall one edge ahead of the logic behind it.
 module irc_reset_tree (
     input  wire clk,
     input  wire rst_n_in,
@@ -13,7 +15,8 @@ module irc_reset_tree (
     output wire lanes_high_rst_n,
     output wire solver_rst_n,
     output wire phy_rst_n,
-    output wire top_rst_n
+    output wire top_rst_n,
+    output wire top_early_rst_n
 );
 
     // ------------------------------------------------------------------------
@@ -65,5 +68,6 @@ module irc_reset_tree (
     assign solver_rst_n     = solver_stage2;
     assign phy_rst_n        = phy_stage2;
     assign top_rst_n        = top_stage2;
+    assign top_early_rst_n  = top_stage1;
 
 endmodule
--- a/rtl/top/sumas_irc.v
+++ b/rtl/top/sumas_irc.v
@@ -43,6 +43,7 @@ module sumas_irc (
     wire solver_rst_n;
     wire phy_rst_n;
     wire top_rst_n;
+    wire top_early_rst_n;
 
     irc_reset_sync u_core_reset_sync (
         .clk       (clk),
@@ -63,7 +64,8 @@ module sumas_irc (
         .lanes_high_rst_n (lanes_high_rst_n),
         .solver_rst_n     (solver_rst_n),
         .phy_rst_n        (phy_rst_n),
-        .top_rst_n        (top_rst_n)
+        .top_rst_n        (top_rst_n),
+        .top_early_rst_n  (top_early_rst_n)
     );
 
     // ========================================================================
@@ -346,19 +348,20 @@ module sumas_irc (
     wire         solver_busy;
 
     irc_estimate_stage u_estimate_stage (
-        .clk       (clk),
-        .rst_n     (top_rst_n),
-        .scan_en   (scan_en),
-        .in_valid  (est_valid),
-        .in_ready  (est_ready),
-        .in_data   (est_data),
-        .in_first  (est_first),
-        .in_last   (est_last),
-        .out_valid (solver_est_valid),
-        .out_ready (solver_est_ready),
-        .out_data  (solver_est_data),
-        .out_first (solver_est_first),
-        .out_last  (solver_est_last)
+        .clk         (clk),
+        .rst_n       (top_rst_n),
+        .ready_rst_n (top_early_rst_n),
+        .scan_en     (scan_en),
+        .in_valid    (est_valid),
+        .in_ready    (est_ready),
+        .in_data     (est_data),
+        .in_first    (est_first),
+        .in_last     (est_last),
+        .out_valid   (solver_est_valid),
+        .out_ready   (solver_est_ready),
+        .out_data    (solver_est_data),
+        .out_first   (solver_est_first),
+        .out_last    (solver_est_last)
     );
 
     irc_solver u_solver (
