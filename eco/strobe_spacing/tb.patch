--- a/tb/tb_irc_slot_timer.sv
+++ b/tb/tb_irc_slot_timer.sv
@@ -95,6 +95,10 @@
     // Strobes in the two cycles before a cutoff
     int    border_strobes = 0;
 
+    // Run guard_reset: a solver outside the timer's reset, whose set_done
+    // goes on by its own rule through the reset
+    bit    solver_kept = 1'b0;
+
     function automatic void fail(string message);
         error_count++;
         $display("[cycle %0d] check failed: %s", cycle, message);
@@ -244,8 +248,8 @@
 
         // The solver raises set_done while set_cutoff is high and drops it
         // two cycles after set_cutoff falls, also where set_cutoff rises
-        // again in between.
-        if (rst_n !== 1'b1) begin
+        // again in between. A solver kept outside the reset goes on.
+        if (rst_n !== 1'b1 && !solver_kept) begin
             set_done    = 1'b0;
             cutoff_high = 0;
             done_drop   = -1;
@@ -796,6 +800,146 @@
         step(20);
     endtask
 
+    // flip_pending rises that the traffic steps see
+    int     pending_rises = 0;
+    bit     pending_seen  = 1'b0;
+
+    // One cycle of traffic, with a symbol strobe in every cycle
+    task automatic traffic_step();
+        step();
+        if (flip_pending === 1'b1 && !pending_seen) begin
+            pending_rises++;
+        end
+        pending_seen  = (flip_pending === 1'b1);
+        symbol_strobe = 1'b1;
+    endtask
+
+    task automatic traffic_to(longint target);
+        while (cycle < target) begin
+            traffic_step();
+        end
+    endtask
+
+    // A strobe in cycle s that makes a flip pending, a core reset of length
+    // cycles from cycle s + start, and a strobe in the first cycle after the
+    // reset, r. The strobe register holds the flipping strobe in cycle s + 1
+    // and the guard holds 10, 11 and 01 in cycles s + 2 to s + 4. Unless
+    // kept, the solver is reset with the timer, as at the top, and set_done
+    // is low from the reset on. A kept solver is outside the reset, and its
+    // set_done falls 2 cycles after set_cutoff, so it is high up to cycle
+    // s + 3 (interface, section 9.11). The reset clears the guard, so the
+    // strobe in r has the outcome it would have without the strobe before
+    // the reset (sections 9.8 and 9.11; specification, sections 7.4 and
+    // 7.5): the timer is idle, so it sets no bit, it flips if set_done is
+    // high in r, and it is the first boundary, from which set_cutoff rises
+    // D cycles later.
+    task automatic guard_reset_trial(bit kept, int start, int length);
+        longint setup;
+        longint first;
+        longint after;
+        longint next;
+        int     pulses;
+        int     rises;
+        bit     first_flip;
+        bit     done_high;
+        string  solver;
+        string  what;
+
+        if (kept) begin
+            solver = "outside the reset";
+        end else begin
+            solver = "reset with the timer";
+        end
+        what = $sformatf("reset of %0d cycles from cycle s + %0d, set_done %s", length, start, solver);
+
+        // Complete set in the slot before, difference 200
+        done_after  = 40;
+        flip_after  = 0;
+        solver_kept = kept;
+        program_slot(600, 400);
+        strobe_at(cycle + 40, setup);
+        step_to(setup + 300);
+        if (set_done !== 1'b1 || flip_pending !== 1'b0) begin
+            fail($sformatf("%s: no complete set ahead of the flipping strobe", what));
+        end
+
+        // Flipping strobe in cycle s, then symbol strobes in every cycle
+        pulses       = incomplete_count;
+        rises        = pending_rises;
+        pending_seen = 1'b0;
+        strobe_now(first, 1'b1);
+        done_after = 0;
+        traffic_to(first + start);
+
+        // Core reset in mid-traffic
+        rst_n = 1'b0;
+        if (!kept) begin
+            set_done = 1'b0;
+        end
+        repeat (length) begin
+            traffic_step();
+        end
+        rst_n = 1'b1;
+
+        // Strobe in the first cycle after the reset
+        strobe_now(after, 1'b1);
+        $display("[cycle %0d] %s: strobe in the first cycle after the reset, s + %0d",
+                 cycle, what, after - first);
+        first_flip = start >= 2;
+        done_high  = kept && after <= first + 3;
+        @(posedge clk);
+        if ((set_done === 1'b1) != done_high) begin
+            fail($sformatf("%s: set_done %b in the first cycle after the reset, expected %b", what, set_done, done_high));
+        end
+        traffic_to(after + 2);
+        if (flip_pending !== done_high) begin
+            fail($sformatf("%s: flip_pending %b two cycles after the strobe, expected %b", what, flip_pending, done_high));
+        end
+        traffic_to(after + 6);
+        if (pending_rises - rises != int'(first_flip) + int'(done_high)) begin
+            fail($sformatf("%s: %0d flips made pending, expected %0d", what, pending_rises - rises,
+                           int'(first_flip) + int'(done_high)));
+        end
+        if (incomplete_count != pulses) begin
+            fail($sformatf("%s: %0d set_incomplete pulses, expected 0", what, incomplete_count - pulses));
+        end
+
+        // The first boundary starts the count
+        expect_rise(after, 200, $sformatf("%s, first slot", what));
+
+        // The next strobe, after a complete set, flips once and sets no bit
+        done_after = 40;
+        strobe_at(after + 600, next);
+        rises        = pending_rises;
+        pulses       = incomplete_count;
+        pending_seen = (flip_pending === 1'b1);
+        traffic_to(next + 6);
+        if (pending_rises - rises != 1 || incomplete_count != pulses) begin
+            fail($sformatf("%s: the next strobe gave %0d flips and %0d set_incomplete pulses, expected 1 and 0",
+                           what, pending_rises - rises, incomplete_count - pulses));
+        end
+        solver_kept = 1'b0;
+        step(20);
+    endtask
+
+    // Core resets of 1 to 3 cycles from each cycle of the flip guard
+    task automatic run_guard_reset();
+        int flips;
+
+        reset_timer(4);
+        flips = pending_rises;
+        for (int kept = 0; kept <= 1; kept++) begin
+            for (int start = 1; start <= 4; start++) begin
+                for (int length = 1; length <= 3; length++) begin
+                    guard_reset_trial(kept != 0, start, length);
+                end
+            end
+        end
+        $display("[cycle %0d] %0d flips made pending, %0d set_incomplete pulses", cycle, pending_rises - flips,
+                 incomplete_count);
+        step(20);
+    endtask
+
     // Random strobes, settings, resets and handshakes against the model
     task automatic run_random(int seed);
         int unsigned state;
@@ -861,6 +1005,7 @@
             "settings": run_settings();
             "random":   run_random(seed);
             "spacing":  run_spacing();
+            "guard_reset": run_guard_reset();
             default:    fail({"unknown run ", test_name});
         endcase
         if (error_count == 0) begin
--- a/designs/irc_slot_timer.json
+++ b/designs/irc_slot_timer.json
@@ -32,7 +32,8 @@
       "+test=idle",
       "+test=settings",
       "+test=random",
-      "+test=spacing"
+      "+test=spacing",
+      "+test=guard_reset"
     ]
   },
   "spec": "doc/spec.rst",
