--- a/designs/irc_solver.json
+++ b/designs/irc_solver.json
@@ -68,7 +68,8 @@
       "+test=north_stall",
       "+test=core_reset",
       "+test=ring_reset",
-      "+test=first_set"
+      "+test=first_set",
+      "+test=floor_hold"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/frontend_phy_model.sv
+++ b/tb/frontend_phy_model.sv
@@ -27,13 +27,18 @@ module frontend_phy (
     int link_down_cycles = 0;
     int span_start       = -1;
 
+    bit [1:0] credit_pins = 2'b00;
+
     always @(posedge clk) begin
         int  entry;
         int  position;
         bit  link;
+        bit  pin_up;
+        bit  link_was_low;
         bit  in_reset;
 
         link     = link_control;
+        pin_up   = link_control && !link_up_held_low;
         in_reset = (rst_n !== 1'b1);
 
         // --------------------------------------------------------------------
@@ -43,6 +48,7 @@ module frontend_phy (
         // The capture and credit registers take a few cycles to see a reset
         // or a link loss, so only credits after that grace are counted.
         reset_cycles     = in_reset ? reset_cycles + 1 : 0;
+        link_was_low     = link_down_cycles != 0;
         link_down_cycles = (link_up === 1'b1) ? 0 : link_down_cycles + 1;
         if (rx_credit === 1'b1 && reset_cycles > 2) begin
             credits_in_reset++;
@@ -51,6 +57,26 @@ module frontend_phy (
             credits_link_down++;
         end
 
+        // rx_credit around a return
+        if (link_up === 1'b1 && link_was_low) begin
+            return_credits = {credit_pins, rx_credit === 1'b1};
+        end
+        credit_pins = {credit_pins[0], rx_credit === 1'b1};
+
+        // A pulse counts only if link_up is high at the pin in its own
+        // cycle, and a low link_up clears the count.
+        if (in_reset || link_up !== 1'b1) begin
+            credits = 0;
+        end else if (rx_credit === 1'b1) begin
+            if (link_was_low) begin
+                return_pulses++;
+            end
+            credits++;
+            if (credits > credits_peak) begin
+                credits_peak = credits;
+            end
+        end
+
         // --------------------------------------------------------------------
         // Send side
         // --------------------------------------------------------------------
@@ -59,16 +85,13 @@ module frontend_phy (
         rx_first <= 1'b0;
 
         if (in_reset || !link) begin
-            credits       = 0;
             read_pointer  = 0;
             write_pointer = 0;
             buffer_level  = 0;
             span_start    = -1;
+        end else if (!pin_up) begin
+            span_start    = -1;
         end else begin
-            if (rx_credit === 1'b1) begin
-                credits++;
-            end
-
             if (buffer_level > 0 && (credits > 0 || creditless_sends > 0)) begin
                 if (credits > 0) begin
                     credits--;
@@ -90,12 +113,19 @@ module frontend_phy (
                 sent_symbol   = entry / SYMBOL_SAMPLES;
                 sent_position = position;
 
+                // The first cycle of link_up high after a low one
+                if (link_up !== 1'b1) begin
+                    return_sends++;
+                    return_position = position;
+                end
+
                 if (position == 0) begin
                     span_start = cycle;
                     symbol_start_cycles.push_back(cycle);
                 end
                 if (position == SYMBOL_SAMPLES - 1 && span_start >= 0) begin
                     symbol_spans.push_back(cycle - span_start + 1);
+                    span_credits.push_back(credits);
                     span_start = -1;
                 end
                 if (record_subcarriers && position % PORTS == PORTS - 1) begin
@@ -142,7 +172,7 @@ module frontend_phy (
             end
         end
 
-        link_up <= link;
+        link_up <= pin_up;
     end
 
 endmodule
--- a/tb/tb_phy_pkg.sv
+++ b/tb/tb_phy_pkg.sv
@@ -31,8 +31,11 @@ package tb_phy_pkg;
     int error_count = 0;
     int error_limit = 1;
 
-    // Link controls, written by the bench at the falling edge
+    // Link controls, written by the bench at the falling edge. A held
+    // link_up pin drops the link for the core and the credit rules while the
+    // PHY keeps its buffer and the link side goes on receiving.
     bit link_control            = 1'b1;
+    bit link_up_held_low        = 1'b0;
     bit stream_request          = 1'b0;
     int stream_request_symbol   = 0;
     int stream_request_position = 0;
@@ -57,10 +60,19 @@ package tb_phy_pkg;
     bit record_subcarriers = 1'b0;
     int credits_in_reset   = 0;
     int credits_link_down  = 0;
+    int credits_peak       = 0;
+    int return_pulses      = 0;
+    int return_sends       = 0;
+    int return_position    = -1;
     int symbol_spans          [$];
+    int span_credits          [$];
     int symbol_start_cycles   [$];
     int subcarrier_end_cycles [$];
 
+    // rx_credit in the two cycles before the last return of link_up and in
+    // its return cycle, oldest first
+    bit [2:0] return_credits = 3'b000;
+
     // ========================================================================
     // Functions
     // ========================================================================
--- a/tb/tb_sumas_irc.sv
+++ b/tb/tb_sumas_irc.sv
@@ -49,6 +49,15 @@ module tb_sumas_irc;
     // set_cutoff rises no earlier than four cycles after the strobe
     localparam int SHORTEST_SPAN    = 4;
 
+    // Schur floor writes, in cycles after a message's last beat, or after
+    // the header of one sent a beat in 20 cycles
+    localparam int EARLY_WRITE      = 200;
+    localparam int LATE_WRITE       = 1200;
+    localparam int JOIN_WRITE       = 1000;
+    localparam int LEAVE_WRITE      = 300;
+    localparam int BEAT_WRITE       = 200;
+    localparam int SPREAD_GAP       = 19;
+
     // Register map
     localparam logic [7:0]  ADDRESS_ID           = 8'h00;
     localparam logic [7:0]  ADDRESS_SLOT_PERIOD  = 8'h01;
@@ -66,6 +75,10 @@ module tb_sumas_irc;
     localparam logic [31:0] RESET_CUTOFF_LEAD    = 32'd32768;
     localparam logic [31:0] RESET_SCHUR_FLOOR    = 32'd1024;
 
+    // Floors other than the reset value
+    localparam logic [31:0] HIGHEST_FLOOR        = 32'h007F_FFFF;
+    localparam logic [31:0] RANK_ONE_FLOOR       = 32'd256;
+
     // Ring operations
     localparam logic [1:0]  OPERATION_READ       = 2'd0;
     localparam logic [1:0]  OPERATION_WRITE      = 2'd1;
@@ -812,6 +825,21 @@ module tb_sumas_irc;
         checks_armed = 1'b1;
     endtask
 
+    // A run that holds several parts starts each later part from a drained
+    // bench and both resets, as the first part starts.
+    task automatic restart();
+        drain();
+        core_reset_assert();
+        ring_rst_n = 1'b0;
+        wait_cycles(24);
+        @(negedge ring_clk);
+        @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+        @(negedge clk);
+        core_reset_release();
+        wait_cycles(32);
+    endtask
+
     task automatic core_reset_assert();
         @(negedge clk);
         rst_n            = 1'b0;
@@ -841,6 +869,7 @@ module tb_sumas_irc;
     int      scheduled_release = -1;
     int      scheduled_strobe  = -1;
     int      phased_strobe     = -1;
+    int      phased_launch     = -1;
     int      link_pulses       = 0;
 
     always @(posedge clk) begin
@@ -886,13 +915,14 @@ module tb_sumas_irc;
     // crosses into the core a fixed number of cycles after it is sent, so a
     // fall, the end of a core reset or a slot strobe can be placed on any
     // cycle around that crossing. Offsets count from the cycle of the first
-    // word, 0 for none.
+    // word, 0 for none. The first word goes no earlier than cycle
+    // launch_from, and phased_launch keeps its cycle.
     // In the window of 0.3 to 0.5 of a period, both edges of ring_clk stay
     // clear of the rising edge of clk at the bench's period.
     task automatic access_in_phase(logic [1:0] operation, logic [7:0] address, logic [31:0] data,
                                    int fall_offset, int release_offset,
                                    output logic [47:0] response, output bit answered,
-                                   input int strobe_offset = 0);
+                                   input int strobe_offset = 0, input int launch_from = 0);
         realtime phase;
         int      launch;
 
@@ -900,8 +930,9 @@ module tb_sumas_irc;
         do begin
             @(negedge ring_clk);
             phase = $realtime - clk_rise_time;
-        end while (phase < 0.3 * period_ns || phase >= 0.5 * period_ns);
+        end while (phase < 0.3 * period_ns || phase >= 0.5 * period_ns || cycle < launch_from);
         launch            = cycle;
+        phased_launch     = launch;
         scheduled_fall    = fall_offset > 0 ? launch + fall_offset : -1;
         scheduled_release = release_offset > 0 ? launch + release_offset : -1;
         scheduled_strobe  = strobe_offset > 0 ? launch + strobe_offset : -1;
@@ -1242,7 +1273,7 @@ module tb_sumas_irc;
     task automatic run_partial_valid();
         int strobe;
 
-        watchdog_limit = 340000;
+        watchdog_limit = 380000;
         program_slot(SHORT_SLOT, SHORT_LEAD);
         queue_message("serv_0");
         queue_message("serv_2");
@@ -1348,6 +1379,24 @@ module tb_sumas_irc;
         start_symbol_at(strobe + SYMBOL_LEAD, 0, "rank1_low");
         drain();
         expect_set_state("rank1_low", 1'b1, "state after a rank-one bundle at a floor of 256");
+
+        // A floor of 512, bit 9 alone, clamps the zero pivots of zero
+        // estimates as the reset floor does and leaves the weights at zero,
+        // while a floor of 0 would clamp none of them
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        register_write(ADDRESS_SCHUR_FLOOR, 32'd512);
+        register_write(ADDRESS_STATUS, 1 << STATUS_SCHUR_CLAMPED);
+        queue_message("serv_1_zero");
+        wait_messages();
+        wait_solver_idle();
+        register_write(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR);
+        expect_status(events_of("partial_zero"), "status after zero estimates at a floor of 512");
+        strobe = strobe + SHORT_SLOT;
+        strobe_slot(strobe);
+        start_symbol_at(strobe + SYMBOL_LEAD, 1, "partial_zero");
+        drain();
+        expect_set_state("partial_zero", 1'b1, "state after zero estimates at a floor of 512");
     endtask
 
     task automatic run_link_drop();
@@ -2455,6 +2504,766 @@ module tb_sumas_irc;
     endtask
 
     // ========================================================================
+    // Schur floor through an apply
+    // ========================================================================
+
+    // A write of SCHUR_FLOOR at the fixed ring phase, served no earlier
+    // than the given cycle, returns the cycle that serves it
+    task automatic floor_write(logic [31:0] value, int earliest, output int served);
+        logic [47:0] response;
+        bit          answered;
+        access_in_phase(OPERATION_WRITE, ADDRESS_SCHUR_FLOOR, value, 0, 0, response, answered,
+                        0, earliest - served_offset);
+        served = phased_launch + served_offset;
+        if (!answered || response !== {OPERATION_OK, 6'd0, ADDRESS_SCHUR_FLOOR, value}) begin
+            fail($sformatf("write of SCHUR_FLOOR %h answered %b with %h", value, answered, response));
+        end
+    endtask
+
+    // A write served at least delay cycles after the message's last beat,
+    // with STATE read behind it to show that the apply was still running
+    task automatic floor_write_after(string name, logic [31:0] value, int delay, output int served);
+        logic [31:0] state;
+        queue_message(name);
+        wait_messages();
+        floor_write(value, last_accept_cycle[name] + delay, served);
+        register_read(ADDRESS_STATE, state);
+        if ((state & STATE_BUSY) == 0) begin
+            fail($sformatf("%s: the apply ended before SCHUR_FLOOR was served %0d cycles after its last beat",
+                           name, served - last_accept_cycle[name]));
+        end
+    endtask
+
+    // A write served exactly offset cycles after the message's last beat.
+    // The ring serves a frame served_offset cycles after its first word,
+    // which is longer than offset, so the last beat is held until the first
+    // word has gone out and the serving cycle is known.
+    task automatic floor_write_beside(string name, logic [31:0] value, int offset, output int served);
+        int           beats;
+        int           due;
+        logic [129:0] beat;
+        logic [47:0]  response;
+        bit           answered;
+
+        beats         = load_message(name);
+        phased_launch = -1;
+        fork
+            access_in_phase(OPERATION_WRITE, ADDRESS_SCHUR_FLOOR, value, 0, 0, response, answered,
+                            0, cycle + beats + 8);
+            begin
+                for (int index = 0; index < beats; index++) begin
+                    beat = message_buffer[index];
+                    if (index == beats - 1) begin
+                        est_valid = 1'b0;
+                        while (phased_launch < 0) begin
+                            @(negedge clk);
+                        end
+                        due = phased_launch + served_offset - offset;
+                        wait_until(due);
+                        if (est_ready !== 1'b1) begin
+                            fail($sformatf("%s: est_ready low for the held last beat", name));
+                        end
+                    end
+                    est_valid = 1'b1;
+                    est_first = beat[129];
+                    est_last  = beat[128];
+                    est_data  = beat[127:0];
+                    while (est_ready !== 1'b1) begin
+                        @(negedge clk);
+                    end
+                    last_accept_cycle[name] = cycle;
+                    @(negedge clk);
+                end
+                est_valid = 1'b0;
+                est_first = 1'b0;
+                est_last  = 1'b0;
+            end
+        join
+        served = phased_launch + served_offset;
+        if (!answered || response !== {OPERATION_OK, 6'd0, ADDRESS_SCHUR_FLOOR, value}) begin
+            fail($sformatf("write of SCHUR_FLOOR %h answered %b with %h", value, answered, response));
+        end
+    endtask
+
+    // The floor goes back to its reset value once the apply has ended.
+    // STATUS must then show the events of the expected set alone, and the
+    // clamp bit is cleared for the next message.
+    task automatic floor_check(string name, string set_name, logic [31:0] value, int served);
+        int    offset;
+        string unit;
+        string side;
+        string what;
+
+        offset = served - last_accept_cycle[name];
+        side   = "after";
+        if (offset < 0) begin
+            offset = -offset;
+            side   = "before";
+        end
+        unit = "cycles";
+        if (offset == 1) begin
+            unit = "cycle";
+        end
+        what = $sformatf("%s with SCHUR_FLOOR %h served %0d %s %s its last beat", name, value, offset, unit, side);
+        $display("[cycle %0d] %s", cycle, what);
+        wait_solver_idle();
+        register_write(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR);
+        expect_status(events_of(set_name), what);
+        register_write(ADDRESS_STATUS, 1 << STATUS_SCHUR_CLAMPED);
+    endtask
+
+    task automatic next_slot_symbol(inout int strobe, input int symbol, input string set_name);
+        strobe = strobe + SHORT_SLOT;
+        strobe_slot(strobe);
+        start_symbol_at(strobe + SYMBOL_LEAD, symbol, set_name);
+    endtask
+
+    task automatic run_floor_hold();
+        int strobe;
+        int falls;
+        int served;
+
+        watchdog_limit = 360000;
+        find_served_offset(served_offset, falls);
+        program_slot(SHORT_SLOT, SHORT_LEAD);
+        expect_status(0, "status after the link falls");
+        queue_message("serv_0");
+        queue_message("serv_2");
+        wait_messages();
+        wait_solver_idle();
+
+        // A write served among the beats of a message, before its apply
+        // starts, applies to all of it
+        queue_message("serv_1_rank1", SPREAD_GAP);
+        while (!header_accept_cycle.exists("serv_1_rank1")) begin
+            @(negedge clk);
+        end
+        floor_write(RANK_ONE_FLOOR, header_accept_cycle["serv_1_rank1"] + BEAT_WRITE, served);
+        wait_messages();
+        if (served >= last_accept_cycle["serv_1_rank1"]) begin
+            fail("SCHUR_FLOOR was not served among the beats of serv_1_rank1");
+        end
+        floor_check("serv_1_rank1", "rank1_low", RANK_ONE_FLOOR, served);
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        next_slot_symbol(strobe, 0, "rank1_low");
+
+        // The last write that applies, served in the cycle after the last
+        // beat, with the reset floor before it
+        floor_write_beside("serv_1_rank1", RANK_ONE_FLOOR, 1, served);
+        floor_check("serv_1_rank1", "rank1_low", RANK_ONE_FLOOR, served);
+        next_slot_symbol(strobe, 1, "rank1_low");
+
+        // Every bundle valid at n = 8
+        queue_message("serv_1");
+        queue_serving(3, 5);
+        wait_messages();
+        wait_solver_idle();
+        expect_set_state("serv6", 1'b1, "state before the writes during an apply");
+        expect_status(0, "status before the writes during an apply");
+        next_slot_symbol(strobe, 2, "serv6");
+
+        // Early and late in a serving apply, and in the second cycle after
+        // the last beat, the first that no longer applies
+        floor_write_after("serv_0_alt", HIGHEST_FLOOR, EARLY_WRITE, served);
+        floor_check("serv_0_alt", "serv6_alt0", HIGHEST_FLOOR, served);
+        next_slot_symbol(strobe, 0, "serv6_alt0");
+        floor_write_after("serv_0", HIGHEST_FLOOR, LATE_WRITE, served);
+        floor_check("serv_0", "serv6", HIGHEST_FLOOR, served);
+        next_slot_symbol(strobe, 1, "serv6");
+        floor_write_beside("serv_0_alt", HIGHEST_FLOOR, 2, served);
+        floor_check("serv_0_alt", "serv6_alt0", HIGHEST_FLOOR, served);
+        next_slot_symbol(strobe, 2, "serv6_alt0");
+
+        // Bordering steps of a join and trims of a leave
+        queue_message("serv_0");
+        wait_messages();
+        wait_solver_idle();
+        floor_write_after("join_0", HIGHEST_FLOOR, JOIN_WRITE, served);
+        floor_check("join_0", "serv6_j0", HIGHEST_FLOOR, served);
+        next_slot_symbol(strobe, 0, "serv6_j0");
+        floor_write_after("leave_0", HIGHEST_FLOOR, LEAVE_WRITE, served);
+        floor_check("leave_0", "serv6_j0_l0", HIGHEST_FLOOR, served);
+        next_slot_symbol(strobe, 1, "serv6_j0_l0");
+        drain();
+
+        expect_set_state("serv6_j0_l0", 1'b1, "state after the writes during an apply");
+        expect_status(0, "status after the writes during an apply");
+    endtask
+
+    // ========================================================================
+    // Estimate port against a core reset
+    // ========================================================================
+
+    // From an idle solver the port takes a serving message, the next header
+    // and its first beat one a cycle, and then holds both while the first
+    // message is applied.
+    localparam int PAIR_FLOW = 67;
+
+    // A pair of serving messages is offered back to back from cycle start.
+    // rst_n falls at the pin so that the reset reaches the port in cycle
+    // start + reset_offset, and stays low for length cycles, none for a
+    // length of 0. The source holds its beat into the reset and offers the
+    // pair again from its first header once rst_n has risen, and no earlier
+    // than the second cycle of the reset at the port. reopen gives the first
+    // cycle after the stall in which est_ready is high, counted from start.
+    task automatic reset_ready_trial(int reset_offset, int length, int first_bundle, output int reopen);
+        logic [129:0] beats [$];
+        string        names [$];
+        string        pair [2];
+        bit           with_reset;
+        int           start;
+        int           fall;
+        int           rise;
+        int           restart;
+        int           index;
+        int           beat_count;
+        string        offered;
+        int           last_before;
+        string        last_name;
+        int           header_again;
+        string        reset_part;
+        string        again_part;
+
+        pair = '{$sformatf("serv_%0d", first_bundle), $sformatf("serv_%0d", (first_bundle + 1) % 6)};
+        foreach (pair[message]) begin
+            beat_count = load_message(pair[message]);
+            for (int beat = 0; beat < beat_count; beat++) begin
+                beats.push_back(message_buffer[beat]);
+                names.push_back(beat == 0 ? {pair[message], " header"} : $sformatf("%s beat %0d", pair[message], beat));
+            end
+        end
+
+        @(negedge clk);
+        while (est_ready !== 1'b1) begin
+            @(negedge clk);
+        end
+        with_reset = length > 0;
+        start      = cycle + 8;
+        fall       = with_reset ? start + reset_offset - RESET_EDGES : -1;
+        rise       = fall + length;
+        restart    = !with_reset ? start : rise > fall + RESET_EDGES + 1 ? rise : fall + RESET_EDGES + 1;
+
+        index        = 0;
+        offered      = "no beat";
+        last_before  = -1;
+        header_again = -1;
+        reopen       = -1;
+        while (cycle < restart || index < beats.size()) begin
+            @(negedge clk);
+            if (with_reset && cycle == fall) begin
+                rst_n            = 1'b0;
+                reset_fall_cycle = cycle;
+            end
+            if (with_reset && cycle == rise) begin
+                core_reset_release();
+            end
+            if (with_reset && cycle == restart) begin
+                index = 0;
+            end
+
+            if (cycle >= start && index < beats.size()) begin
+                est_valid = 1'b1;
+                est_first = beats[index][129];
+                est_last  = beats[index][128];
+                est_data  = beats[index][127:0];
+            end else begin
+                est_valid = 1'b0;
+                est_first = 1'b0;
+                est_last  = 1'b0;
+            end
+            if (with_reset && cycle == fall + RESET_EDGES && est_valid) begin
+                offered = names[index];
+            end
+            if (reopen < 0 && cycle >= start + PAIR_FLOW && est_ready === 1'b1) begin
+                reopen = cycle - start;
+            end
+
+            // Port against the reset at the top's units
+            if (with_reset) begin
+                if (est_valid && est_ready === 1'b1 && cycle >= fall + RESET_EDGES && cycle < rise + RESET_EDGES) begin
+                    fail($sformatf("%s taken in cycle %0d with the port stage in reset, %0d cycles after rst_n fell",
+                                   names[index], cycle, cycle - fall));
+                end
+                if (cycle >= fall + RESET_EDGES && cycle <= rise + RESET_EDGES && est_ready !== 1'b0) begin
+                    fail($sformatf("est_ready %b in cycle %0d, %0d cycles after rst_n fell at the pin in cycle %0d",
+                                   est_ready, cycle, cycle - fall, fall));
+                end
+                if (cycle == rise + RESET_EDGES + 1 && est_ready !== 1'b1) begin
+                    fail($sformatf("est_ready low in cycle %0d, the second cycle after the core reset", cycle));
+                end
+            end
+            if (cycle >= start - 1 && (!with_reset || cycle < fall + RESET_EDGES)) begin
+                if (cycle < start + PAIR_FLOW && est_ready !== 1'b1 && with_reset) begin
+                    fail($sformatf("est_ready low in cycle %0d, before the reset reaches the port in cycle %0d",
+                                   cycle, fall + RESET_EDGES));
+                end
+                if (cycle < start + PAIR_FLOW && est_ready !== 1'b1 && !with_reset) begin
+                    fail($sformatf("est_ready low in cycle %0d, while the pair offered from cycle %0d flows",
+                                   cycle, start));
+                end
+                if (with_reset && cycle >= start + PAIR_FLOW && est_ready !== 1'b0) begin
+                    fail($sformatf("est_ready high in cycle %0d, before the port reopens in cycle %0d",
+                                   cycle, start + reset_offset));
+                end
+            end
+
+            if (est_valid && est_ready === 1'b1) begin
+                if (!with_reset || cycle < fall + RESET_EDGES) begin
+                    last_before = cycle;
+                    last_name   = names[index];
+                end else if (cycle >= restart && index == 0 && header_again < 0) begin
+                    header_again = cycle;
+                end
+                index++;
+            end
+        end
+        @(negedge clk);
+        est_valid = 1'b0;
+        est_first = 1'b0;
+        est_last  = 1'b0;
+
+        // The last beat before the reset is taken and lost with its message
+        if (with_reset && reset_offset > 0 && reset_offset <= PAIR_FLOW && last_before != fall + RESET_EDGES - 1) begin
+            fail($sformatf("last beat before the reset taken in cycle %0d, expected %s in cycle %0d",
+                           last_before, names[reset_offset - 1], fall + RESET_EDGES - 1));
+        end
+        if (with_reset && header_again != rise + RESET_EDGES + 1) begin
+            fail($sformatf("%s header offered again taken in cycle %0d, expected the second cycle after the reset, %0d",
+                           pair[0], header_again, rise + RESET_EDGES + 1));
+        end
+
+        // Both messages are applied whole
+        wait_solver_idle();
+        register_expect(ADDRESS_STATE, (1 << (4 + first_bundle)) | (1 << (4 + (first_bundle + 1) % 6)),
+                        STATE_NEIGHBORS | STATE_VALID, $sformatf("state after %s and %s", pair[0], pair[1]));
+        expect_status(0, $sformatf("status after %s and %s", pair[0], pair[1]));
+
+        if (!with_reset) begin
+            $display("[cycle %0d] %s and %s offered from cycle %0d without a reset, est_ready high again in cycle %0d",
+                     cycle, pair[0], pair[1], start, start + reopen);
+        end else begin
+            reset_part = $sformatf("rst_n low in cycles %0d to %0d, %s offered in cycle %0d: est_ready low in cycles %0d",
+                                   fall, rise - 1, offered, fall + RESET_EDGES, fall + RESET_EDGES);
+            reset_part = $sformatf("%s to %0d", reset_part, rise + RESET_EDGES);
+            again_part = $sformatf("%s offered again, its header taken in cycle %0d, applied with %s", pair[0],
+                                   header_again, pair[1]);
+            $display("[cycle %0d] %s, last beat before them %s, %s", cycle, reset_part,
+                     last_before < 0 ? "none" : $sformatf("%s in cycle %0d", last_name, last_before), again_part);
+        end
+    endtask
+
+    task automatic run_reset_ready();
+        int offset  [13];
+        int length  [13];
+        int bundle  [13];
+        int reopen;
+        int reopen_seen;
+        int strobe;
+
+        watchdog_limit = cycle + 300000;
+
+        // The stall of a pair without a reset, as the last trial meets it
+        reset_ready_trial(0, 0, 0, reopen);
+        if (reopen <= PAIR_FLOW) begin
+            fail($sformatf("est_ready high again %0d cycles after the first header, within the pair's flow", reopen));
+        end
+
+        // Falls at the first header, the first beats, mid-message, the last
+        // beats, the second header and its first beat, a full port stage and
+        // the cycle in which the port reopens
+        offset = '{0, 1, 2, 3, 4, 5, 33, 63, 64, 65, 66, PAIR_FLOW, reopen};
+        length = '{1, 2, 3, 4, 5, 8, 16, 64, 1, 2, 3, 40, 2};
+        bundle = '{2, 4, 0, 2, 4, 0, 2, 4, 0, 2, 4, 2, 0};
+        foreach (offset[trial]) begin
+            reset_ready_trial(offset[trial], length[trial], bundle[trial], reopen_seen);
+        end
+
+        // The last pair with the other four bundles gives the set
+        queue_serving(2, 5);
+        wait_messages();
+        wait_solver_idle();
+        program_slot(SHORT_SLOT, SHORT_LEAD);
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        strobe = strobe + SHORT_SLOT;
+        strobe_slot(strobe);
+        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6");
+        drain();
+        expect_set_state("serv6", 1'b1, "state after the pairs offered again");
+        expect_status(events_of("serv6"), "status after the pairs offered again");
+    endtask
+
+    // ========================================================================
+    // Link returns
+    // ========================================================================
+
+    int creditless_expected = 0;
+    int return_trials       = 0;
+    int carried_trials      = 0;
+
+    // link_up is low at the PHY pin for the given number of cycles from the
+    // next rising edge, while the PHY keeps its buffer. The PHY may then send
+    // one sample without a credit in the cycle in which link_up returns.
+    task automatic hold_link_low(int cycles, bit creditless);
+        link_up_held_low = 1'b1;
+        wait_cycles(cycles);
+        link_up_held_low = 1'b0;
+        creditless_sends = creditless ? 1 : 0;
+    endtask
+
+    task automatic expect_return_sample(int sends, int position, string what);
+        wait_cycles(2);
+        if (return_sends != sends + 1 || return_position != position || creditless_sends != 0) begin
+            fail($sformatf("%s: the PHY sent %0d samples in the return cycle, the last at position %0d, expected one at %0d without a credit",
+                           what, return_sends - sends, return_position, position));
+        end
+    endtask
+
+    // The symbol's sample at the position is at the PHY pins in this cycle
+    task automatic wait_sent(int starts, int position);
+        while (!(symbol_start_cycles.size() > starts && sent_position >= position)) begin
+            @(negedge clk);
+        end
+    endtask
+
+    // The core returns no credit beyond a symbol, so the PHY holds none
+    // after the last sample of a symbol that it sent whole.
+    task automatic check_span_credits(int spans, bit full_rate, string what);
+        if (symbol_spans.size() <= spans) begin
+            fail($sformatf("%s: no whole symbol at the PHY pins", what));
+        end else if (span_credits[$] != 0) begin
+            fail($sformatf("%s: the PHY held %0d credits after the last sample of a whole symbol",
+                           what, span_credits[$]));
+        end else if (full_rate && symbol_spans[$] != SYMBOL_SAMPLES) begin
+            fail($sformatf("%s: the symbol took %0d cycles at the PHY pins", what, symbol_spans[$]));
+        end
+    endtask
+
+    task automatic whole_symbol(int symbol, bit full_rate, string what);
+        int spans;
+        spans = symbol_spans.size();
+        start_symbol_at(cycle + 64, symbol, "serv6");
+        drain();
+        check_span_credits(spans, full_rate, what);
+    endtask
+
+    // The second stream follows the first without a gap, so its first sample
+    // waits in the PHY for the credits after the first symbol's end.
+    task automatic symbols_back_to_back(int symbol, string what);
+        int spans;
+        int next;
+        spans = symbol_spans.size();
+        next  = (symbol + 1) % SYMBOLS;
+        start_symbol_at(cycle + 64, symbol, "serv6");
+        while (stream_active) begin
+            @(negedge clk);
+        end
+        expect_symbol("serv6", next);
+        start_stream(next, 0);
+        drain();
+        for (int index = spans; index < spans + 2; index++) begin
+            if (symbol_spans.size() <= index) begin
+                fail($sformatf("%s: no whole symbol at the PHY pins", what));
+            end else if (span_credits[index] != 0 || symbol_spans[index] != SYMBOL_SAMPLES) begin
+                fail($sformatf("%s: the PHY held %0d credits after the last sample of a symbol that took %0d cycles",
+                               what, span_credits[index], symbol_spans[index]));
+            end
+        end
+    endtask
+
+    // CREDITLESS, then STATUS bits 6 to 8, which are cleared for the next case
+    task automatic check_case(bit creditless, bit ended, string what);
+        logic [31:0] flags;
+        if (creditless) begin
+            creditless_expected++;
+        end
+        flags = (creditless ? 1 << STATUS_CREDITLESS : 0) | (ended ? 1 << STATUS_LINK_DROP : 0);
+        register_expect(ADDRESS_CREDITLESS, creditless_expected, '1, what);
+        register_expect(ADDRESS_STATUS, flags,
+                        (1 << STATUS_CREDITLESS) | (1 << STATUS_MISPREDICT) | (1 << STATUS_LINK_DROP), what);
+        register_write(ADDRESS_STATUS, (1 << STATUS_CREDITLESS) | (1 << STATUS_LINK_DROP));
+        $display("[cycle %0d] %s: CREDITLESS %0d, STATUS bit 6 %0d, bit 8 %0d", cycle, what,
+                 creditless_expected, creditless, ended);
+    endtask
+
+    task automatic serving_set_active();
+        int strobe;
+        program_slot(SETUP_SLOT, SETUP_LEAD);
+        queue_serving(0, 5);
+        wait_messages();
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        strobe = strobe + SETUP_SLOT;
+        strobe_slot(strobe);
+        wait_until(strobe + SYMBOL_LEAD);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // One-cycle drops against the credits
+    // ------------------------------------------------------------------------
+
+    task automatic report_return_pulse(int pulses, string what);
+        return_trials++;
+        if (return_pulses != pulses) begin
+            carried_trials++;
+        end
+        $display("[cycle %0d] %s: rx_credit %b before, in and after the low cycle",
+                 cycle, what, return_credits);
+    endtask
+
+    // The drop follows the given sample. The PHY either loses its buffer
+    // and the rest of the symbol with the link, or keeps them and goes on
+    // sending against credits, and the ingress discards the rest.
+    task automatic drop_once_in_symbol(int symbol, int position, bit kept);
+        int    starts;
+        int    pulses;
+        string what;
+        what   = $sformatf("one-cycle drop after sample %0d of sym_%0d, %s", position, symbol,
+                           kept ? "buffer kept" : "buffer lost");
+        starts = symbol_start_cycles.size();
+        start_symbol_at(cycle + 64, symbol, "serv6");
+        wait_sent(starts, position);
+        pulses = return_pulses;
+        limit_expectation(4 * ((position + 1) / PORTS));
+        if (kept) begin
+            hold_link_low(1, 1'b0);
+        end else begin
+            link_control = 1'b0;
+            @(negedge clk);
+            link_control = 1'b1;
+        end
+        wait_cycles(2);
+        report_return_pulse(pulses, what);
+        wait_link_idle();
+        wait_cycles(64);
+        symbols_back_to_back((symbol + 1) % SYMBOLS, {"whole symbols after the ", what});
+    endtask
+
+    // Between symbols, once the next symbol's credits are out, a first
+    // drop restarts the credits and a second follows it by the given number
+    // of cycles, which places it at the start or the end of their train.
+    task automatic drop_twice_between(int symbol, int spacing);
+        int    pulses;
+        string what;
+        what = $sformatf("one-cycle drop %0d cycles after another between symbols", spacing);
+        wait_cycles(300);
+        hold_link_low(1, 1'b0);
+        wait_cycles(spacing - 1);
+        pulses = return_pulses;
+        hold_link_low(1, 1'b0);
+        wait_cycles(2);
+        report_return_pulse(pulses, what);
+        symbols_back_to_back(symbol, {"whole symbols after the ", what});
+    endtask
+
+    task automatic run_credit_return();
+        int spacing [7] = '{9, 10, 11, 12, 137, 138, 139};
+
+        watchdog_limit = cycle + 1600000;
+        serving_set_active();
+        whole_symbol(0, 1'b1, "first symbol");
+
+        // Drops on consecutive cycles in mid-symbol
+        for (int position = 9000; position < 9008; position++) begin
+            drop_once_in_symbol(position % SYMBOLS, position, 1'b0);
+        end
+        for (int position = 15000; position < 15004; position++) begin
+            drop_once_in_symbol(position % SYMBOLS, position, 1'b1);
+        end
+
+        // Drops across the credits of the next symbol
+        foreach (spacing[index]) begin
+            drop_twice_between(index % SYMBOLS, spacing[index]);
+        end
+
+        if (carried_trials == 0) begin
+            fail("no drop had a credit pulse at the PHY pins in its return cycle");
+        end
+        $display("[cycle %0d] %0d of %0d one-cycle drops had a credit pulse in the return cycle, PHY credits peak %0d",
+                 cycle, carried_trials, return_trials, credits_peak);
+        if (credits_peak > 128) begin
+            fail($sformatf("the PHY held %0d credits, more than the collector's 128 slots", credits_peak));
+        end
+        register_expect(ADDRESS_CREDITLESS, 0, '1, "samples without a credit after one-cycle drops");
+        register_expect(ADDRESS_STATUS, 0, (1 << STATUS_CREDITLESS) | (1 << STATUS_MISPREDICT),
+                        "status after one-cycle drops");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // A sample in the return cycle
+    // ------------------------------------------------------------------------
+
+    // Between symbols: the symbol's first sample waits in the PHY across the
+    // drop and goes out without a credit as link_up returns. A symbol that
+    // the ingress refuses is discarded whole and not expected.
+    task automatic first_across_drop(int symbol, int cycles, bit combined);
+        int    sends;
+        int    spans;
+        string what;
+        what = $sformatf("first sample of sym_%0d after a %0d-cycle drop between symbols", symbol, cycles);
+        if (stream_active || stream_request || buffer_level != 0) begin
+            fail($sformatf("sym_%0d due while the link still streams", symbol));
+        end
+        if (combined) begin
+            expect_symbol("serv6", symbol);
+        end
+        sends = return_sends;
+        spans = symbol_spans.size();
+        start_stream(symbol, 0);
+        @(negedge clk);
+        hold_link_low(cycles, 1'b1);
+        expect_return_sample(sends, 0, what);
+        drain();
+        if (combined) begin
+            check_span_credits(spans, 1'b0, what);
+        end
+        check_case(1'b1, 1'b0, what);
+    endtask
+
+    // Within a symbol: the link is lost with the rest of the symbol, and
+    // the next symbol's first sample waits in the PHY until link_up returns.
+    task automatic first_after_loss(int symbol, int position, int cycles, bit combined);
+        int    starts;
+        int    sends;
+        int    next;
+        string what;
+        next   = (symbol + 1) % SYMBOLS;
+        what   = $sformatf("first sample of sym_%0d after a %0d-cycle drop in sym_%0d", next, cycles, symbol);
+        starts = symbol_start_cycles.size();
+        start_symbol_at(cycle + 64, symbol, "serv6");
+        wait_sent(starts, position);
+        sends            = return_sends;
+        link_control     = 1'b0;
+        link_up_held_low = 1'b1;
+        limit_expectation(4 * ((position + 1) / PORTS));
+        @(negedge clk);
+        link_control = 1'b1;
+        if (combined) begin
+            expect_symbol("serv6", next);
+        end
+        start_stream(next, 0);
+        wait_cycles(cycles - 1);
+        link_up_held_low = 1'b0;
+        creditless_sends = 1;
+        expect_return_sample(sends, 0, what);
+        drain();
+        check_case(1'b1, 1'b1, what);
+        whole_symbol((next + 1) % SYMBOLS, 1'b0, {"whole symbol after the ", what});
+    endtask
+
+    // Within a symbol: the PHY resumes with the next sample of the symbol,
+    // which the ingress discards with the rest of it.
+    task automatic resume_after_drop(int symbol, int position, int cycles);
+        int    starts;
+        int    sends;
+        string what;
+        what   = $sformatf("sample %0d of sym_%0d after a %0d-cycle drop", position + 1, symbol, cycles);
+        starts = symbol_start_cycles.size();
+        start_symbol_at(cycle + 64, symbol, "serv6");
+        wait_sent(starts, position);
+        sends = return_sends;
+        limit_expectation(4 * ((position + 1) / PORTS));
+        hold_link_low(cycles, 1'b1);
+        expect_return_sample(sends, position + 1, what);
+        drain();
+        check_case(1'b0, 1'b1, what);
+        whole_symbol((symbol + 1) % SYMBOLS, 1'b0, {"whole symbol after the ", what});
+    endtask
+
+    // Between symbols, a drop 10 cycles after another leaves the PHY one
+    // credit, driven in its return cycle, for the next symbol's first sample
+    // one cycle later. The ingress refuses that sample as well and returns
+    // its credit.
+    task automatic first_with_carried_credit(int symbol);
+        int    starts;
+        int    sends;
+        string what;
+        what = $sformatf("first sample of sym_%0d with the credit of a one-cycle drop's return cycle", symbol);
+        wait_cycles(300);
+        hold_link_low(1, 1'b0);
+        wait_cycles(9);
+        starts = symbol_start_cycles.size();
+        sends  = creditless_sent;
+        start_stream(symbol, 0);
+        hold_link_low(1, 1'b0);
+        wait_cycles(2);
+        if (return_credits != 3'b001 || symbol_start_cycles.size() != starts + 1 || creditless_sent != sends) begin
+            fail($sformatf("%s: rx_credit %b around the drop and %0d first samples sent, expected 001 and one with a credit",
+                           what, return_credits, symbol_start_cycles.size() - starts));
+        end
+        drain();
+        check_case(1'b0, 1'b0, what);
+    endtask
+
+    // A flip applied a few cycles into a 10-cycle drop between symbols
+    // restarts the wait that the drop began, so the first sample of the
+    // return cycle is refused as after a short drop.
+    task automatic first_across_drop_and_flip(int symbol);
+        int          sends;
+        logic [31:0] state;
+        string       what;
+        what = $sformatf("first sample of sym_%0d after a 10-cycle drop with a flip in it", symbol);
+        register_read(ADDRESS_STATE, state);
+        sends = return_sends;
+        start_stream(symbol, 0);
+        @(negedge clk);
+        link_up_held_low = 1'b1;
+        wait_cycles(4);
+        slot_strobe = 1'b1;
+        @(negedge clk);
+        slot_strobe = 1'b0;
+        wait_cycles(5);
+        link_up_held_low = 1'b0;
+        creditless_sends = 1;
+        expect_return_sample(sends, 0, what);
+        drain();
+        check_case(1'b1, 1'b0, what);
+        register_expect(ADDRESS_STATE, (state & STATE_BANK) ^ STATE_BANK, STATE_BANK | STATE_FLIP_PENDING,
+                        "flip applied during a drop");
+    endtask
+
+    task automatic run_link_return();
+        int symbol;
+        int cycles [6] = '{9, 10, 11, 13, 16, 19};
+
+        watchdog_limit = cycle + 1600000;
+        serving_set_active();
+        whole_symbol(0, 1'b1, "first symbol");
+
+        // Drops of 9 to 19 cycles, the first sample of a symbol in the
+        // return cycle, which starts the symbol
+        symbol = 1;
+        foreach (cycles[index]) begin
+            first_across_drop(symbol, cycles[index], 1'b1);
+            symbol = (symbol + 1) % SYMBOLS;
+        end
+        first_after_loss(0, 15000, 10, 1'b1);
+        first_after_loss(1, 31, 19, 1'b1);
+
+        // The next sample of the interrupted symbol in the return cycle
+        resume_after_drop(2, 0, 12);
+        resume_after_drop(0, 9000, 9);
+        resume_after_drop(1, 20015, 19);
+
+        // Drops of 1 to 8 cycles, after which the first sample of a symbol
+        // in the return cycle is refused
+        first_across_drop(2, 1, 1'b0);
+        whole_symbol(0, 1'b0, "whole symbol after a refused first sample");
+        first_across_drop(1, 8, 1'b0);
+        whole_symbol(2, 1'b0, "whole symbol after a refused first sample");
+        first_after_loss(0, 4000, 2, 1'b0);
+        resume_after_drop(1, 7000, 1);
+        resume_after_drop(2, 100, 8);
+        first_with_carried_credit(1);
+        whole_symbol(2, 1'b0, "whole symbol after a refused first sample with a credit");
+        first_across_drop_and_flip(0);
+        whole_symbol(1, 1'b0, "whole symbol after a refused first sample and a flip");
+
+        register_expect(ADDRESS_STATUS, 0, 1 << STATUS_MISPREDICT, "weight mispredict after the link returns");
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -2476,11 +3285,22 @@ module tb_sumas_irc;
             "partial_valid": run_partial_valid();
             "link_drop":     run_link_drop();
             "north_stall":   run_north_stall();
-            "core_reset":    run_core_reset();
+            "core_reset":    begin
+                run_core_reset();
+                restart();
+                run_reset_ready();
+            end
             "ring_reset":    run_ring_reset();
             "first_set":     run_first_set();
-            "link_losses":   run_link_losses();
+            "link_losses":   begin
+                run_link_losses();
+                restart();
+                run_credit_return();
+                restart();
+                run_link_return();
+            end
             "slot_settings": run_slot_settings();
+            "floor_hold":    run_floor_hold();
             default:         fail({"unknown run ", test_name});
         endcase
 
