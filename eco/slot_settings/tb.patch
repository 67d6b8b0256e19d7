--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=core_reset",
       "+test=ring_reset",
       "+test=first_set",
-      "+test=link_losses"
+      "+test=link_losses",
+      "+test=slot_settings"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/tb_sumas_irc.sv
+++ b/tb/tb_sumas_irc.sv
@@ -38,6 +38,16 @@
     localparam int SWEEP_SLOT       = 28672;
     localparam int SWEEP_LEAD       = 14336;
     localparam int SWEEP_REACH      = 8;
+    localparam int SETTINGS_PERIOD  = 3072;
+    localparam int SETTINGS_LEAD    = 3008;
+    localparam int WINDOW_FIRST     = -4;
+    localparam int WINDOW_LAST      = 1;
+
+    // A core reset ends for the top's units four edges after rst_n rises
+    localparam int RESET_EDGES      = 4;
+
+    // set_cutoff rises no earlier than four cycles after the strobe
+    localparam int SHORTEST_SPAN    = 4;
 
     // Register map
     localparam logic [7:0]  ADDRESS_ID           = 8'h00;
@@ -829,6 +839,8 @@
     realtime clk_rise_time     = 0.0;
     int      scheduled_fall    = -1;
     int      scheduled_release = -1;
+    int      scheduled_strobe  = -1;
+    int      phased_strobe     = -1;
     int      link_pulses       = 0;
 
     always @(posedge clk) begin
@@ -853,6 +865,12 @@
             if (scheduled_release >= 0 && cycle == scheduled_release) begin
                 core_reset_release();
             end
+            if (scheduled_strobe >= 0) begin
+                slot_strobe = (cycle == scheduled_strobe);
+                if (slot_strobe) begin
+                    phased_strobe = cycle;
+                end
+            end
         end
     end
 
@@ -866,13 +884,15 @@
 
     // A frame whose first word is sent at one phase of ring_clk against clk
     // crosses into the core a fixed number of cycles after it is sent, so a
-    // fall or the end of a core reset can be placed on any cycle around that
-    // crossing. Offsets count from the cycle of the first word, 0 for none.
+    // fall, the end of a core reset or a slot strobe can be placed on any
+    // cycle around that crossing. Offsets count from the cycle of the first
+    // word, 0 for none.
     // In the window of 0.3 to 0.5 of a period, both edges of ring_clk stay
     // clear of the rising edge of clk at the bench's period.
     task automatic access_in_phase(logic [1:0] operation, logic [7:0] address, logic [31:0] data,
                                    int fall_offset, int release_offset,
-                                   output logic [47:0] response, output bit answered);
+                                   output logic [47:0] response, output bit answered,
+                                   input int strobe_offset = 0);
         realtime phase;
         int      launch;
 
@@ -884,12 +904,13 @@
         launch            = cycle;
         scheduled_fall    = fall_offset > 0 ? launch + fall_offset : -1;
         scheduled_release = release_offset > 0 ? launch + release_offset : -1;
+        scheduled_strobe  = strobe_offset > 0 ? launch + strobe_offset : -1;
         ring_in_valid     = 1'b1;
         ring_in_data      = {operation, 6'd0, address};
         ring_send(data[31:16], data[15:0], 16'h0000, 2);
         ring_wait_frame(RING_TIMEOUT, response, answered);
 
-        while (cycle <= scheduled_fall || cycle <= scheduled_release) begin
+        while (cycle <= scheduled_fall || cycle <= scheduled_release || cycle <= scheduled_strobe) begin
             @(negedge clk);
         end
         if (fall_offset > 0 && link_control !== 1'b0) begin
@@ -898,8 +919,13 @@
         if (release_offset > 0 && rst_n !== 1'b1) begin
             fail("the scheduled end of the core reset was not driven");
         end
+        if (strobe_offset > 0 && phased_strobe != launch + strobe_offset) begin
+            fail("the scheduled slot strobe was not driven");
+        end
         scheduled_fall    = -1;
         scheduled_release = -1;
+        scheduled_strobe  = -1;
+        slot_strobe       = 1'b0;
         link_control      = 1'b1;
         wait_cycles(16);
     endtask
@@ -1481,10 +1507,13 @@
     task automatic run_core_reset();
         int          strobe;
         int          release_cycle;
+        int          served;
+        int          falls;
         logic [47:0] response;
         bit          answered;
 
-        watchdog_limit = 190000;
+        watchdog_limit = 200000;
+        find_served_offset(served, falls);
         program_slot(SHORT_SLOT, SHORT_LEAD);
 
         // Core reset of one cycle while a set of zeros is written. No word
@@ -1521,13 +1550,16 @@
         end
         wait_until(reset_fall_cycle + 600);
 
-        // First cycle after the reset on the ring, the estimate port and north
-        core_reset_release();
-        ring_transfer(OPERATION_READ, 6'd0, ADDRESS_STATE, 32'b0, response, answered);
+        // First cycle after the reset on the ring, the estimate port and
+        // north. The read crosses into the core in the first cycle after the
+        // reset and is served in the second.
+        access_in_phase(OPERATION_READ, ADDRESS_STATE, 32'b0, 0, served - 1 - RESET_EDGES, response, answered);
         if (!answered || response[47:46] !== OPERATION_OK || response[39:32] !== ADDRESS_STATE
             || (response[31:0] & STATE_SETTLED) !== STATE_LINK) begin
-            fail($sformatf("read just after core reset answered %b with %h", answered, response));
+            fail($sformatf("read crossing in the first cycle after core reset answered %b with %h",
+                           answered, response));
         end
+        $display("[cycle %0d] a read crossing in the first cycle after a core reset answered %h", cycle, response);
         wait_messages();
         wait_solver_idle();
         expect_status(1 << STATUS_DISCARDED, "beats discarded after core reset");
@@ -1535,7 +1567,17 @@
         expect_status(0, "status after clear");
         register_expect(ADDRESS_SLOT_PERIOD, RESET_SLOT_PERIOD, '1, "slot period after core reset");
 
-        // A header in the first cycle after a second reset
+        // A read that crosses in the last cycle of a reset is refused
+        core_reset_assert();
+        wait_cycles(16);
+        access_in_phase(OPERATION_READ, ADDRESS_STATE, 32'b0, 0, served - RESET_EDGES, response, answered);
+        if (!answered || response !== {OPERATION_ERROR, 6'd0, ADDRESS_STATE, 32'b0}) begin
+            fail($sformatf("read crossing in the last cycle of a core reset answered %b with %h",
+                           answered, response));
+        end
+        $display("[cycle %0d] a read crossing in the last cycle of a core reset answered %h", cycle, response);
+
+        // A header in the first cycle after a third reset
         core_reset_assert();
         release_cycle = cycle + 64;
         queue_message("serv_0", 0, release_cycle);
@@ -1613,6 +1655,23 @@
         ring_cut_allowed = 1'b0;
         register_expect(ADDRESS_SCHUR_FLOOR, 32'h0000_0800, '1, "write crossed before ring reset");
 
+        // A frame that starts in the last cycle of the reset is still in
+        // progress when the node leaves reset, so it gets no answer
+        ring_rst_n = 1'b0;
+        repeat (5) @(negedge ring_clk);
+        ring_frames.delete();
+        ring_in_valid = 1'b1;
+        ring_in_data  = {OPERATION_READ, 6'd0, ADDRESS_ID};
+        @(negedge ring_clk);
+        ring_rst_n   = 1'b1;
+        ring_in_data = 16'h0000;
+        ring_send(16'h0000, 16'h0000, 16'h0000, 1);
+        ring_wait_frame(RING_TIMEOUT, response, answered);
+        if (answered) begin
+            fail($sformatf("read started in the last cycle of a ring reset answered with %h", response));
+        end
+        $display("[cycle %0d] a read started in the last cycle of a ring reset got no answer", cycle);
+
         // Access in the first cycle after the reset
         ring_rst_n = 1'b0;
         repeat (6) @(negedge ring_clk);
@@ -1876,6 +1935,41 @@
         expect_losses(0, "after a core reset with a read across its end");
     endtask
 
+    // Cycles from the first word of a frame sent at the fixed ring phase to
+    // the cycle that serves it, found as the latest link fall that a read of
+    // STATE shows. The frame crosses into the core one cycle earlier.
+    task automatic find_served_offset(output int served, output int falls);
+        int          low;
+        int          high;
+        int          middle;
+        logic [31:0] data;
+
+        low  = 8;
+        high = 200;
+        read_with_fall(ADDRESS_STATE, low, data);
+        if ((data & STATE_LINK) != 0) begin
+            fail($sformatf("STATE shows the link up after a fall %0d cycles ahead of the read", low));
+        end
+        read_with_fall(ADDRESS_STATE, high, data);
+        if ((data & STATE_LINK) == 0) begin
+            fail($sformatf("STATE shows the link down before a fall %0d cycles after the read", high));
+        end
+        falls = 2;
+        while (high - low > 1) begin
+            middle = (low + high) / 2;
+            read_with_fall(ADDRESS_STATE, middle, data);
+            falls++;
+            if ((data & STATE_LINK) == 0) begin
+                low = middle;
+            end else begin
+                high = middle;
+            end
+        end
+        served = low;
+        $display("[cycle %0d] a frame sent at the fixed ring phase is served %0d cycles after its first word",
+                 cycle, served);
+    endtask
+
     task automatic run_link_losses();
         int          strobe;
         int          losses;
@@ -1883,6 +1977,7 @@
         int          high;
         int          middle;
         int          crossing;
+        int          falls;
         bit          served;
         int          first_cycle;
         int          first_accept;
@@ -1964,32 +2059,10 @@
         repeat (20) @(negedge ring_clk);
         expect_losses(losses, "fall during a ring reset");
 
-        // Crossing cycle, as the latest fall that a read of STATE shows
-        low  = 8;
-        high = 200;
-        read_with_fall(ADDRESS_STATE, low, data);
-        if ((data & STATE_LINK) != 0) begin
-            fail($sformatf("STATE shows the link up after a fall %0d cycles ahead of the read", low));
-        end
-        read_with_fall(ADDRESS_STATE, high, data);
-        if ((data & STATE_LINK) == 0) begin
-            fail($sformatf("STATE shows the link down before a fall %0d cycles after the read", high));
-        end
-        losses = losses + 2;
-        while (high - low > 1) begin
-            middle = (low + high) / 2;
-            read_with_fall(ADDRESS_STATE, middle, data);
-            losses++;
-            if ((data & STATE_LINK) == 0) begin
-                low = middle;
-            end else begin
-                high = middle;
-            end
-        end
-        crossing = low;
+        // Served cycle, as the latest fall that a read of STATE shows
+        find_served_offset(crossing, falls);
+        losses = losses + falls;
         expect_losses(losses, "falls while STATE is read");
-        $display("[cycle %0d] a read sent at the fixed ring phase crosses %0d cycles after its first word",
-                 cycle, crossing);
 
         // Fall in the cycles around the crossing
         for (int offset = crossing - 2; offset <= crossing + 2; offset++) begin
@@ -2133,6 +2206,255 @@
     endtask
 
     // ========================================================================
+    // Slot settings against a strobe
+    // ========================================================================
+
+    // While the parser discards a stream of beats after a bad header, the
+    // port closes a fixed number of cycles after set_cutoff rises, so each
+    // fall of est_ready marks a rise of set_cutoff.
+    bit   discard_stream = 1'b0;
+    logic ready_before   = 1'b0;
+    int   ready_falls [$];
+
+    always @(negedge clk) begin
+        if (discard_stream && ready_before === 1'b1 && est_ready === 1'b0) begin
+            ready_falls.push_back(cycle);
+        end
+        ready_before = est_ready;
+    end
+
+    // Settings as the slot timer holds them after the last write, the
+    // active bank as last read, and whether the slot in progress raised its
+    // cutoff, so that its set is due by the next strobe
+    int   settings_period = 0;
+    int   settings_lead   = 0;
+    int   served_offset   = 0;
+    int   ready_delay     = 0;
+    logic bank_seen       = 1'b0;
+    bit   set_due         = 1'b0;
+    int   settings_symbol = 0;
+
+    function automatic int cutoff_after(int period, int lead);
+        return period - lead < SHORTEST_SPAN ? SHORTEST_SPAN : period - lead;
+    endfunction
+
+    function automatic logic bank_of(logic [31:0] state);
+        return (state & STATE_BANK) != 0;
+    endfunction
+
+    // The falls of est_ready since the strobe against the expected rises
+    // of set_cutoff, then the flip at the strobe and STATUS
+    task automatic check_slot(int strobe, int rises [$], bit flip, logic [31:0] status, string what);
+        logic [31:0] state;
+        int          last;
+
+        last = strobe + SETTINGS_PERIOD - SETTINGS_LEAD + ready_delay + 16;
+        while (cycle < last) begin
+            @(negedge clk);
+        end
+        if (ready_falls.size() != rises.size()) begin
+            fail($sformatf("%s: est_ready shows %0d rises of set_cutoff, expected %0d from %0d cycles after the strobe",
+                           what, ready_falls.size(), rises.size(), rises[0] - strobe));
+        end else begin
+            foreach (rises[index]) begin
+                if (ready_falls[index] != rises[index] + ready_delay) begin
+                    fail($sformatf("%s: est_ready shows set_cutoff rising %0d cycles after the strobe, expected %0d",
+                                   what, ready_falls[index] - ready_delay - strobe, rises[index] - strobe));
+                end
+            end
+        end
+
+        $display("[cycle %0d] %s: %0d rises of set_cutoff, the first %0d cycles after the strobe", cycle, what,
+                 ready_falls.size(), ready_falls.size() != 0 ? ready_falls[0] - ready_delay - strobe : -1);
+
+        register_read(ADDRESS_STATE, state);
+        if (bank_of(state) != (bank_seen ^ flip)) begin
+            fail($sformatf("%s: active bank %0d after the strobe, expected %0d", what, bank_of(state), bank_seen ^ flip));
+        end
+        if ((state & (STATE_ACTIVE | STATE_FLIP_PENDING)) != STATE_ACTIVE) begin
+            fail($sformatf("%s: STATE %h after the strobe, the set is not active or a flip is pending", what, state));
+        end
+        bank_seen = bank_of(state);
+        set_due   = ready_falls.size() != 0;
+        expect_status(status, what);
+        if (status != 0) begin
+            register_write(ADDRESS_STATUS, status);
+        end
+    endtask
+
+    // A write that crosses into the core offset cycles from a strobe. The
+    // strobe sees a write that crosses 2 or more cycles ahead of it, whose
+    // value then stands at the slot timer's inputs in the strobe's cycle.
+    task automatic settings_trial(logic [7:0] address, int value, int offset, bit with_symbol);
+        int          old_cutoff;
+        int          strobe;
+        int          rises [$];
+        logic [47:0] response;
+        bit          answered;
+        string       what;
+
+        old_cutoff = cutoff_after(settings_period, settings_lead);
+        what = $sformatf("%s %0d written from a difference of %0d, crossing %0d cycles from the strobe",
+                         address == ADDRESS_SLOT_PERIOD ? "SLOT_PERIOD" : "CUTOFF_LEAD", value,
+                         settings_period - settings_lead, offset);
+        if (address == ADDRESS_SLOT_PERIOD) begin
+            settings_period = value;
+        end else begin
+            settings_lead = value;
+        end
+
+        ready_falls.delete();
+        access_in_phase(OPERATION_WRITE, address, value, 0, 0, response, answered, served_offset - 1 - offset);
+        strobe = phased_strobe;
+        if (!answered || response !== {OPERATION_OK, 6'd0, address, 32'(value)}) begin
+            fail($sformatf("%s: write answered %b with %h", what, answered, response));
+        end
+        rises.push_back(strobe + (offset <= -2 ? cutoff_after(settings_period, settings_lead) : old_cutoff));
+        if (with_symbol) begin
+            start_symbol_at(cycle + 16, settings_symbol, "partial");
+            settings_symbol = (settings_symbol + 1) % SYMBOLS;
+        end
+        check_slot(strobe, rises, set_due, 0, what);
+        if (with_symbol) begin
+            drain();
+        end
+        while (cycle < strobe + SETTINGS_PERIOD - served_offset) begin
+            @(negedge clk);
+        end
+    endtask
+
+    // A strobe offset cycles from the rise of set_cutoff that the slot
+    // before it has due, with no complete set
+    task automatic window_trial(int offset);
+        int    first;
+        int    due;
+        int    strobe;
+        int    rises [$];
+        string what;
+
+        what = $sformatf("strobe %0d cycles from the rise of set_cutoff", offset);
+        ready_falls.delete();
+        first = cycle + 64;
+        strobe_slot(first);
+        due    = first + cutoff_after(settings_period, settings_lead);
+        strobe = due + offset;
+        strobe_slot(strobe);
+        if (offset >= -1) begin
+            rises.push_back(due);
+        end
+        rises.push_back(strobe + cutoff_after(settings_period, settings_lead));
+        check_slot(strobe, rises, set_due, offset >= -2 ? 1 << STATUS_INCOMPLETE : 0, what);
+        while (cycle < strobe + SETTINGS_PERIOD) begin
+            @(negedge clk);
+        end
+    endtask
+
+    task automatic run_slot_settings();
+        int          strobe;
+        int          falls;
+        int          short_values [7];
+        logic [7:0]  short_address [7];
+        logic [31:0] state;
+
+        watchdog_limit = 700000;
+        find_served_offset(served_offset, falls);
+
+        // Two valid bundles, active from the second strobe
+        settings_period = SETTINGS_PERIOD;
+        settings_lead   = SETTINGS_LEAD;
+        program_slot(settings_period, settings_lead);
+        queue_message("serv_0");
+        queue_message("serv_2");
+        wait_messages();
+        wait_solver_idle();
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        strobe = strobe + SETTINGS_PERIOD;
+        strobe_slot(strobe);
+        start_symbol_at(strobe + SYMBOL_LEAD, 0, "partial");
+        drain();
+        expect_set_state("partial", 1'b1, "state before the settings sweep");
+
+        // Stream of beats behind a header of type 0, which the parser
+        // discards while it seeks est_first
+        @(negedge clk);
+        est_valid = 1'b1;
+        est_first = 1'b1;
+        est_last  = 1'b1;
+        est_data  = '0;
+        while (est_ready !== 1'b1) begin
+            @(negedge clk);
+        end
+        @(negedge clk);
+        est_first      = 1'b0;
+        est_last       = 1'b0;
+        discard_stream = 1'b1;
+
+        // Delay from set_cutoff to the fall of est_ready, in a slot without
+        // a write near its strobe. The header waits in the port stage until
+        // the strobe opens the port.
+        register_read(ADDRESS_STATE, state);
+        bank_seen = bank_of(state);
+        ready_falls.delete();
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        wait_cycles(SETTINGS_PERIOD - SETTINGS_LEAD + 32);
+        if (ready_falls.size() != 1) begin
+            fail($sformatf("est_ready fell %0d times in the slot without a write", ready_falls.size()));
+        end else begin
+            ready_delay = ready_falls[0] - strobe - (SETTINGS_PERIOD - SETTINGS_LEAD);
+            $display("[cycle %0d] est_ready falls %0d cycles after set_cutoff rises", cycle, ready_delay);
+            if (ready_delay < 1 || ready_delay > 8) begin
+                fail($sformatf("est_ready fell %0d cycles after the rise of set_cutoff", ready_delay));
+            end
+        end
+        register_read(ADDRESS_STATE, state);
+        if (bank_of(state) == bank_seen) begin
+            fail("no flip at the strobe of the slot without a write");
+        end
+        bank_seen = bank_of(state);
+        set_due   = 1'b1;
+        register_expect(ADDRESS_STATUS, 1 << STATUS_FORMAT_ERROR, 1 << STATUS_FORMAT_ERROR, "header of type 0");
+        register_write(ADDRESS_STATUS, 32'h0000_01FF);
+        expect_status(0, "status after the header of type 0 was cleared");
+        while (cycle < strobe + SETTINGS_PERIOD - served_offset) begin
+            @(negedge clk);
+        end
+
+        // Writes that cross in every cycle of the window, from a difference
+        // of 64 to one on either side of 4 and back
+        short_address = '{ADDRESS_SLOT_PERIOD, ADDRESS_CUTOFF_LEAD, ADDRESS_SLOT_PERIOD, ADDRESS_CUTOFF_LEAD,
+                           ADDRESS_SLOT_PERIOD, ADDRESS_CUTOFF_LEAD, ADDRESS_SLOT_PERIOD};
+        short_values  = '{SETTINGS_LEAD + 2, SETTINGS_PERIOD - 3, SETTINGS_LEAD + 4, SETTINGS_PERIOD - 5,
+                          SETTINGS_LEAD + 6, SETTINGS_PERIOD, SETTINGS_LEAD - 1000};
+        foreach (short_values[pair]) begin
+            for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
+                settings_trial(short_address[pair], short_values[pair], offset, offset == -2);
+                settings_trial(short_address[pair],
+                               short_address[pair] == ADDRESS_SLOT_PERIOD ? SETTINGS_PERIOD : SETTINGS_LEAD,
+                               offset, 1'b0);
+            end
+        end
+        register_expect(ADDRESS_SLOT_PERIOD, SETTINGS_PERIOD, '1, "slot period after the sweep");
+        register_expect(ADDRESS_CUTOFF_LEAD, SETTINGS_LEAD, '1, "cutoff lead after the sweep");
+
+        // Strobes from 3 cycles before to 1 after the rise of set_cutoff
+        for (int offset = -3; offset <= 1; offset++) begin
+            window_trial(offset);
+        end
+
+        // The set after the sweep
+        discard_stream = 1'b0;
+        est_valid      = 1'b0;
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        start_symbol_at(strobe + SYMBOL_LEAD, 2, "partial");
+        drain();
+        expect_set_state("partial", 1'b1, "state after the settings sweep");
+        expect_status(0, "status after the settings sweep");
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -2158,6 +2480,7 @@
             "ring_reset":    run_ring_reset();
             "first_set":     run_first_set();
             "link_losses":   run_link_losses();
+            "slot_settings": run_slot_settings();
             default:         fail({"unknown run ", test_name});
         endcase
 
