--- a/tb/tb_irc_slot_timer.sv
+++ b/tb/tb_irc_slot_timer.sv
@@ -17,6 +17,7 @@
     localparam int     SHORTEST_SPAN = 4;
     localparam int     SYMBOL_LIMIT  = 65535;
     localparam int     DONE_FALL     = 2;
+    localparam int     STALE_DONE    = 3;
     localparam int     FIELD_LIMIT   = (1 << 24) - 1;
 
     // A timer that kept its count through a reset would raise a cutoff
@@ -128,6 +129,12 @@
     bit     running           = 1'b0;
     longint cutoff_cycle      = 0;
 
+    // set_done stays high for STALE_DONE cycles after a strobe that made a
+    // flip pending, from the set that the strobe made active. A strobe in
+    // those cycles counts it as low.
+    bit     flip_made         = 1'b0;
+    longint flip_cycle        = 0;
+
     // Strobe register contents
     bit     held_strobe       = 1'b0;
     bit     held_symbol       = 1'b0;
@@ -137,7 +144,9 @@
 
     always @(posedge clk) begin : model
         bit pending_before;
+        bit done_counts;
         pending_before = expect_pending;
+        done_counts    = held_done && !(flip_made && held_cycle - flip_cycle <= STALE_DONE);
 
         if (rst_n === 1'b0) begin
             model_known       = 1'b1;
@@ -150,6 +159,7 @@
             held_strobe       = 1'b0;
             held_symbol       = 1'b0;
             held_done         = 1'b0;
+            flip_made         = 1'b0;
         end else if (model_known) begin
             // Strobe of two cycles ago. The cutoff counts as raised for a
             // strobe two cycles before set_cutoff would rise, since both
@@ -157,7 +167,7 @@
             expect_incomplete = 1'b0;
             if (held_strobe) begin
                 if (running && held_cycle >= cutoff_cycle - 2) begin
-                    expect_incomplete = ~held_done;
+                    expect_incomplete = ~done_counts;
                 end
                 if (running && held_cycle >= cutoff_cycle - 2 && held_cycle < cutoff_cycle) begin
                     border_strobes++;
@@ -170,8 +180,10 @@
             end
 
             // Flip request
-            if (held_strobe && held_done) begin
+            if (held_strobe && done_counts) begin
                 expect_pending = 1'b1;
+                flip_made      = 1'b1;
+                flip_cycle     = held_cycle;
             end else if (flip_applied === 1'b1) begin
                 expect_pending = 1'b0;
             end
@@ -193,7 +205,7 @@
     // ========================================================================
 
     longint cutoff_high   = 0;
-    longint cutoff_fall   = 0;
+    longint done_drop     = -1;
     longint pending_high  = 0;
     int     flip_count    = 0;
     int     incomplete_count = 0;
@@ -231,21 +243,24 @@
         end
 
         // The solver raises set_done while set_cutoff is high and drops it
-        // two cycles after set_cutoff falls.
+        // two cycles after set_cutoff falls, also where set_cutoff rises
+        // again in between.
         if (rst_n !== 1'b1) begin
             set_done    = 1'b0;
             cutoff_high = 0;
+            done_drop   = -1;
         end else begin
             if (set_cutoff === 1'b1) begin
                 cutoff_high++;
             end else begin
-                if (cutoff_high > 0) begin
-                    cutoff_fall = cycle;
+                if (cutoff_high > 0 && set_done) begin
+                    done_drop = cycle + DONE_FALL;
                 end
                 cutoff_high = 0;
             end
-            if (set_done && cutoff_high == 0 && cycle >= cutoff_fall + DONE_FALL) begin
-                set_done = 1'b0;
+            if (done_drop >= 0 && cycle >= done_drop) begin
+                set_done  = 1'b0;
+                done_drop = -1;
             end else if (!set_done && done_after > 0 && cutoff_high >= done_after) begin
                 set_done = 1'b1;
             end
@@ -699,6 +714,88 @@
         step(20);
     endtask
 
+    // A strobe spacing cycles after a strobe that makes a flip pending. The
+    // set before them is complete, none is written after them, and the
+    // ingress holds the flip for hold cycles.
+    task automatic spacing_trial(int span, int hold, int spacing);
+        longint setup;
+        longint first;
+        longint second;
+        longint rise;
+        longint stop;
+        int     flips;
+        int     pulses;
+        bit     pulse;
+        string  what;
+
+        what = $sformatf("strobe %0d cycles after a flipping strobe, difference %0d, flip held %0d cycles",
+                         spacing, span, hold);
+
+        // Complete set in the slot before
+        done_after = 40;
+        flip_after = 0;
+        program_slot(600, 400);
+        strobe_at(cycle + 40, setup);
+        step(10);
+        if (span < 0) begin
+            program_slot(1000, 1000 - span);
+        end else begin
+            program_slot(2000, 2000 - span);
+        end
+        step_to(setup + 300);
+        if (set_done !== 1'b1) begin
+            fail($sformatf("%s: no complete set ahead of the flipping strobe", what));
+        end
+
+        // Flipping strobe, then the second
+        flip_after = hold;
+        flips      = flip_count;
+        pulses     = incomplete_count;
+        strobe_now(first);
+        done_after = 0;
+        strobe_at(first + spacing, second);
+
+        // Outputs up to the rise of set_cutoff after the second strobe
+        rise = -1;
+        stop = second + span_of(slot_period, cutoff_lead) + hold + 8;
+        while (cycle < stop) begin
+            step();
+            if (rise < 0 && cycle > second + 1 && set_cutoff === 1'b1) begin
+                rise = cycle;
+            end
+        end
+        $display("[cycle %0d] %s: %0d flips, %0d set_incomplete pulses, set_cutoff rose %0d cycles after the second strobe",
+                 cycle, what, flip_count - flips, incomplete_count - pulses, rise < 0 ? -1 : rise - second);
+
+        // One flip, and the second strobe has the outcome of a strobe that
+        // finds set_done low
+        pulse = spacing >= span_of(slot_period, cutoff_lead) - 2;
+        if (flip_count - flips != 1) begin
+            fail($sformatf("%s: %0d flips, expected 1", what, flip_count - flips));
+        end
+        if (incomplete_count - pulses != (pulse ? 1 : 0)) begin
+            fail($sformatf("%s: %0d set_incomplete pulses, expected %0d", what, incomplete_count - pulses, pulse));
+        end
+        step(20);
+    endtask
+
+    // Strobes 1 to 6 cycles apart, the first making a flip pending
+    task automatic run_spacing();
+        int spans [7] = '{-1000, 0, 3, 4, 5, 6, 1000};
+        int holds [5] = '{0, 1, 2, 3, 8};
+
+        reset_timer(4);
+        foreach (spans[i]) begin
+            foreach (holds[j]) begin
+                for (int spacing = 1; spacing <= 6; spacing++) begin
+                    spacing_trial(spans[i], holds[j], spacing);
+                end
+            end
+        end
+        $display("[cycle %0d] %0d flips, %0d set_incomplete pulses", cycle, flip_count, incomplete_count);
+        step(20);
+    endtask
+
     // Random strobes, settings, resets and handshakes against the model
     task automatic run_random(int seed);
         int unsigned state;
@@ -763,6 +860,7 @@
             "idle":     run_idle();
             "settings": run_settings();
             "random":   run_random(seed);
+            "spacing":  run_spacing();
             default:    fail({"unknown run ", test_name});
         endcase
         if (error_count == 0) begin
--- a/designs/irc_slot_timer.json
+++ b/designs/irc_slot_timer.json
@@ -31,7 +31,8 @@
       "+test=reset",
       "+test=idle",
       "+test=settings",
-      "+test=random"
+      "+test=random",
+      "+test=spacing"
     ]
   },
   "spec": "doc/spec.rst",
