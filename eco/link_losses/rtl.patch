--- a/rtl/top/irc_register_file.v
+++ b/rtl/top/irc_register_file.v
@@ -48,6 +48,7 @@
     localparam [7:0]  ADDRESS_STATE        = 8'h05;
     localparam [7:0]  ADDRESS_CREDITLESS   = 8'h06;
     localparam [7:0]  ADDRESS_SYMBOL_COUNT = 8'h07;
+    localparam [7:0]  ADDRESS_LINK_LOSSES  = 8'h08;
 
     localparam [31:0] IDENTIFICATION       = 32'h5349_5243;
     localparam [23:0] SLOT_PERIOD_RESET    = 24'd491520;
@@ -100,7 +101,7 @@
     // ------------------------------------------------------------------------
     // Access decode
     // ------------------------------------------------------------------------
-    wire known_address = access_address[7:3] == 5'd0;
+    wire known_address = (access_address[7:3] == 5'd0) | (access_address == ADDRESS_LINK_LOSSES);
     wire writable      = (access_address == ADDRESS_SLOT_PERIOD)
                        | (access_address == ADDRESS_CUTOFF_LEAD)
                        | (access_address == ADDRESS_SCHUR_FLOOR)
@@ -249,6 +250,27 @@
     end
 
     // ------------------------------------------------------------------------
+    // LINK_LOSSES, saturating
+    // ------------------------------------------------------------------------
+    // The previous link state has no reset and follows the link in reset too,
+    // so a fall in the first cycle after a core reset is counted.
+    reg        link_up_last;
+    reg [15:0] link_losses;
+
+    wire link_fall = link_up_last & ~link_up;
+
+    always @(posedge clk) begin
+        link_up_last <= link_up;
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            link_losses <= 16'd0;
+        else if (link_fall & (link_losses != 16'hFFFF))
+            link_losses <= link_losses + 16'd1;
+    end
+
+    // ------------------------------------------------------------------------
     // Read multiplexer
     // ------------------------------------------------------------------------
     wire [31:0] state_word = {15'd0, flip_pending, busy, link_up, set_active, active_bank,
@@ -264,6 +286,7 @@
             ADDRESS_STATE:        read_data = state_word;
             ADDRESS_CREDITLESS:   read_data = {16'd0, creditless_count};
             ADDRESS_SYMBOL_COUNT: read_data = {16'd0, symbol_count};
+            ADDRESS_LINK_LOSSES:  read_data = {16'd0, link_losses};
             default:              read_data = 32'd0;
         endcase
     end
