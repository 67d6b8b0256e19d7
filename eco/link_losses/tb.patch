--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=north_stall",
       "+test=core_reset",
       "+test=ring_reset",
-      "+test=first_set"
+      "+test=first_set",
+      "+test=link_losses"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/tb_sumas_irc.sv
+++ b/tb/tb_sumas_irc.sv
@@ -23,6 +23,7 @@
     localparam int DRAIN_TIMEOUT    = 1000;
     localparam int MESSAGE_TIMEOUT  = 120000;
     localparam int LATENCY_LIMIT    = 16;
+    localparam int LOSS_LIMIT       = 65535;
 
     // Schedule
     localparam int SYMBOL_LEAD      = 256;
@@ -47,6 +48,7 @@
     localparam logic [7:0]  ADDRESS_STATE        = 8'h05;
     localparam logic [7:0]  ADDRESS_CREDITLESS   = 8'h06;
     localparam logic [7:0]  ADDRESS_SYMBOL_COUNT = 8'h07;
+    localparam logic [7:0]  ADDRESS_LINK_LOSSES  = 8'h08;
 
     // Reset values
     localparam logic [31:0] IDENTIFICATION       = 32'h5349_5243;
@@ -821,6 +823,101 @@
     endtask
 
     // ========================================================================
+    // Pins timed against a ring frame
+    // ========================================================================
+
+    realtime clk_rise_time     = 0.0;
+    int      scheduled_fall    = -1;
+    int      scheduled_release = -1;
+    int      link_pulses       = 0;
+
+    always @(posedge clk) begin
+        clk_rise_time = $realtime;
+    end
+
+    // The core sees a fall two cycles after link_control drops, one in the
+    // PHY's output register and one in its own capture. A pulse holds the
+    // link low for one cycle and high for the next.
+    initial begin : pin_schedule
+        forever begin
+            @(negedge clk);
+            if (link_pulses > 0) begin
+                link_control = ~link_control;
+                if (link_control) begin
+                    link_pulses--;
+                end
+            end
+            if (scheduled_fall >= 0 && cycle == scheduled_fall - 2) begin
+                link_control = 1'b0;
+            end
+            if (scheduled_release >= 0 && cycle == scheduled_release) begin
+                core_reset_release();
+            end
+        end
+    end
+
+    task automatic pulse_link(int count);
+        link_pulses = count;
+        while (link_pulses != 0) begin
+            @(negedge clk);
+        end
+        wait_cycles(4);
+    endtask
+
+    // A frame whose first word is sent at one phase of ring_clk against clk
+    // crosses into the core a fixed number of cycles after it is sent, so a
+    // fall or the end of a core reset can be placed on any cycle around that
+    // crossing. Offsets count from the cycle of the first word, 0 for none.
+    // In the window of 0.3 to 0.5 of a period, both edges of ring_clk stay
+    // clear of the rising edge of clk at the bench's period.
+    task automatic access_in_phase(logic [1:0] operation, logic [7:0] address, logic [31:0] data,
+                                   int fall_offset, int release_offset,
+                                   output logic [47:0] response, output bit answered);
+        realtime phase;
+        int      launch;
+
+        ring_frames.delete();
+        do begin
+            @(negedge ring_clk);
+            phase = $realtime - clk_rise_time;
+        end while (phase < 0.3 * period_ns || phase >= 0.5 * period_ns);
+        launch            = cycle;
+        scheduled_fall    = fall_offset > 0 ? launch + fall_offset : -1;
+        scheduled_release = release_offset > 0 ? launch + release_offset : -1;
+        ring_in_valid     = 1'b1;
+        ring_in_data      = {operation, 6'd0, address};
+        ring_send(data[31:16], data[15:0], 16'h0000, 2);
+        ring_wait_frame(RING_TIMEOUT, response, answered);
+
+        while (cycle <= scheduled_fall || cycle <= scheduled_release) begin
+            @(negedge clk);
+        end
+        if (fall_offset > 0 && link_control !== 1'b0) begin
+            fail("the scheduled link fall was not driven");
+        end
+        if (release_offset > 0 && rst_n !== 1'b1) begin
+            fail("the scheduled end of the core reset was not driven");
+        end
+        scheduled_fall    = -1;
+        scheduled_release = -1;
+        link_control      = 1'b1;
+        wait_cycles(16);
+    endtask
+
+    task automatic expect_losses(int count, string what);
+        register_expect(ADDRESS_LINK_LOSSES, count, '1, what);
+    endtask
+
+    task automatic expect_refused(logic [1:0] operation, logic [7:0] address, logic [31:0] data, string what);
+        logic [47:0] response;
+        bit          answered;
+        ring_transfer(operation, 6'd0, address, data, response, answered);
+        if (!answered || response !== {OPERATION_ERROR, 6'd0, address, 32'b0}) begin
+            fail($sformatf("%s answered %b with %h", what, answered, response));
+        end
+    endtask
+
+    // ========================================================================
     // Runs
     // ========================================================================
 
@@ -1580,9 +1677,10 @@
         register_expect(ADDRESS_STATE, STATE_LINK, ~32'h0000_8000, "state at reset");
         register_expect(ADDRESS_CREDITLESS, 0, '1, "samples without a credit at reset");
         register_expect(ADDRESS_SYMBOL_COUNT, 0, '1, "symbol count at reset");
+        register_expect(ADDRESS_LINK_LOSSES, 0, '1, "link losses at reset");
 
         // Unknown addresses
-        ring_transfer(OPERATION_READ, 6'd0, 8'h08, 32'b0, response, answered);
+        ring_transfer(OPERATION_READ, 6'd0, 8'h09, 32'b0, response, answered);
         if (!answered || response[47:46] !== OPERATION_ERROR) begin
             fail($sformatf("read of unknown address answered %b with %h", answered, response));
         end
@@ -1747,6 +1845,293 @@
         expect_set_state("serv6", 1'b1, "state after a strobe just after the set");
     endtask
 
+    // A read that crosses into the core returns the state of that cycle, in
+    // which STATE shows the link low once the fall has been captured.
+    task automatic read_with_fall(logic [7:0] address, int fall_offset, output logic [31:0] data);
+        logic [47:0] response;
+        bit          answered;
+        access_in_phase(OPERATION_READ, address, 32'b0, fall_offset, 0, response, answered);
+        data = response[31:0];
+        if (!answered || response[47:46] !== OPERATION_OK || response[39:32] !== address) begin
+            fail($sformatf("read of register %h with a fall %0d cycles after it answered %b with %h",
+                           address, fall_offset, answered, response));
+        end
+    endtask
+
+    // A read of LINK_LOSSES sent during a core reset is refused, or served
+    // with the count that the reset cleared
+    task automatic read_across_reset(int release_offset, output bit served);
+        logic [47:0] response;
+        bit          answered;
+        pulse_link(1);
+        core_reset_assert();
+        wait_cycles(16);
+        access_in_phase(OPERATION_READ, ADDRESS_LINK_LOSSES, 32'b0, 0, release_offset, response, answered);
+        served = answered && response[47:46] === OPERATION_OK;
+        if (!answered || (response !== {OPERATION_OK, 6'd0, ADDRESS_LINK_LOSSES, 32'b0}
+                          && response !== {OPERATION_ERROR, 6'd0, ADDRESS_LINK_LOSSES, 32'b0})) begin
+            fail($sformatf("read with the core reset ending %0d cycles after it answered %b with %h",
+                           release_offset, answered, response));
+        end
+        expect_losses(0, "after a core reset with a read across its end");
+    endtask
+
+    task automatic run_link_losses();
+        int          strobe;
+        int          losses;
+        int          low;
+        int          high;
+        int          middle;
+        int          crossing;
+        bit          served;
+        int          first_cycle;
+        int          first_accept;
+        logic [31:0] data;
+        logic [47:0] response;
+        bit          answered;
+
+        watchdog_limit = 400000;
+        losses         = 0;
+        expect_losses(0, "link losses at reset");
+
+        program_slot(SETUP_SLOT, SETUP_LEAD);
+        queue_serving(0, 5);
+        wait_messages();
+        strobe = cycle + 64;
+        strobe_slot(strobe);
+        strobe = strobe + SETUP_SLOT;
+        strobe_slot(strobe);
+        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6");
+        drain();
+
+        // Falls between symbols, the second of one cycle
+        wait_cycles(64);
+        link_control = 1'b0;
+        wait_cycles(200);
+        link_control = 1'b1;
+        wait_cycles(64);
+        pulse_link(1);
+        losses = losses + 2;
+        expect_losses(losses, "falls between symbols");
+        register_expect(ADDRESS_STATUS, 0, 1 << STATUS_LINK_DROP, "link drop bit after falls between symbols");
+
+        // Fall in mid-symbol, then a full symbol
+        drop_link_in_symbol(1, "serv6", 9000);
+        losses++;
+        expect_losses(losses, "fall in mid-symbol");
+        register_expect(ADDRESS_STATUS, 1 << STATUS_LINK_DROP, 1 << STATUS_LINK_DROP,
+                        "link drop bit after a fall in mid-symbol");
+        register_write(ADDRESS_STATUS, 1 << STATUS_LINK_DROP);
+        start_symbol_at(cycle + 64, 2, "serv6");
+        drain();
+        expect_losses(losses, "after a full symbol");
+
+        // Writes are refused and change nothing
+        expect_refused(OPERATION_WRITE, ADDRESS_LINK_LOSSES, 32'h0000_0000, "write of 0 to LINK_LOSSES");
+        expect_refused(OPERATION_WRITE, ADDRESS_LINK_LOSSES, 32'h0000_FFFF, "write of 65,535 to LINK_LOSSES");
+        expect_losses(losses, "after writes to LINK_LOSSES");
+
+        // Ring reset alone in mid-symbol, with a read in its first cycle after
+        start_symbol_at(cycle + 64, 0, "serv6");
+        while (!(stream_active && stream_position >= 12000)) begin
+            @(negedge clk);
+        end
+        ring_rst_n = 1'b0;
+        repeat (6) @(negedge ring_clk);
+        ring_frames.delete();
+        ring_rst_n    = 1'b1;
+        ring_in_valid = 1'b1;
+        ring_in_data  = {OPERATION_READ, 6'd0, ADDRESS_LINK_LOSSES};
+        ring_send(16'h0000, 16'h0000, 16'h0000, 2);
+        ring_wait_frame(RING_TIMEOUT, response, answered);
+        if (!answered || response !== {OPERATION_OK, 6'd0, ADDRESS_LINK_LOSSES, 32'(losses)}) begin
+            fail($sformatf("read of LINK_LOSSES in the first cycle after a ring reset answered %b with %h",
+                           answered, response));
+        end
+        if (!stream_active) begin
+            fail("the symbol ended before the ring reset was over");
+        end
+        drain();
+        expect_losses(losses, "after a ring reset in mid-symbol");
+
+        // A fall during a ring reset is counted
+        ring_rst_n = 1'b0;
+        repeat (2) @(negedge ring_clk);
+        pulse_link(1);
+        losses++;
+        repeat (4) @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+        repeat (20) @(negedge ring_clk);
+        expect_losses(losses, "fall during a ring reset");
+
+        // Crossing cycle, as the latest fall that a read of STATE shows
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
+        losses = losses + 2;
+        while (high - low > 1) begin
+            middle = (low + high) / 2;
+            read_with_fall(ADDRESS_STATE, middle, data);
+            losses++;
+            if ((data & STATE_LINK) == 0) begin
+                low = middle;
+            end else begin
+                high = middle;
+            end
+        end
+        crossing = low;
+        expect_losses(losses, "falls while STATE is read");
+        $display("[cycle %0d] a read sent at the fixed ring phase crosses %0d cycles after its first word",
+                 cycle, crossing);
+
+        // Fall in the cycles around the crossing
+        for (int offset = crossing - 2; offset <= crossing + 2; offset++) begin
+            read_with_fall(ADDRESS_STATE, offset, data);
+            losses++;
+            if (((data & STATE_LINK) == 0) != (offset <= crossing)) begin
+                fail($sformatf("STATE read with a fall %0d cycles after the crossing shows link_up %b",
+                               offset - crossing, (data & STATE_LINK) != 0));
+            end
+            read_with_fall(ADDRESS_LINK_LOSSES, offset, data);
+            if (offset == crossing && data !== losses) begin
+                fail($sformatf("read in the cycle of a fall returned %0d, not the count without it, %0d",
+                               data, losses));
+            end else if (offset < crossing && data !== losses + 1) begin
+                fail($sformatf("read %0d cycles after a fall returned %0d, not %0d",
+                               crossing - offset, data, losses + 1));
+            end else if (offset > crossing && data !== losses) begin
+                fail($sformatf("read %0d cycles before a fall returned %0d, not %0d",
+                               offset - crossing, data, losses));
+            end
+            losses++;
+            expect_losses(losses, $sformatf("read after a fall %0d cycles from the crossing", offset - crossing));
+        end
+
+        // Saturation
+        pulse_link(LOSS_LIMIT - 1 - losses);
+        losses = LOSS_LIMIT - 1;
+        expect_losses(losses, "one below saturation");
+        pulse_link(1);
+        losses = LOSS_LIMIT;
+        expect_losses(losses, "saturated");
+        pulse_link(1);
+        expect_losses(losses, "a fall at 65,535");
+        pulse_link(3);
+        expect_losses(losses, "three more falls at 65,535");
+        expect_refused(OPERATION_WRITE, ADDRESS_LINK_LOSSES, 32'h0000_0000, "write of 0 to LINK_LOSSES at 65,535");
+        expect_losses(losses, "after a write at 65,535");
+
+        // Core reset alone in mid-symbol, with a fall and a read during it
+        start_symbol_at(cycle + 64, 1, "serv6");
+        while (!(stream_active && stream_position >= 13000)) begin
+            @(negedge clk);
+        end
+        core_reset_assert();
+        drop_cut_symbol();
+        expect_refused(OPERATION_READ, ADDRESS_LINK_LOSSES, 32'b0, "read of LINK_LOSSES during a core reset");
+        pulse_link(1);
+        wait_until(reset_fall_cycle + 600);
+        core_reset_release();
+        wait_cycles(32);
+        losses = 0;
+        expect_losses(losses, "after a core reset in mid-symbol with a fall during it");
+        start_symbol_at(cycle + 64, 2, "zero");
+        drain();
+        expect_losses(losses, "after a symbol following the core reset");
+
+        // First cycle after a core reset, from est_ready, which accepts a
+        // waiting beat from the second cycle
+        core_reset_assert();
+        queue_message("leave_0", 0, reset_fall_cycle + 16);
+        wait_until(reset_fall_cycle + 64);
+        core_reset_release();
+        wait_messages();
+        first_cycle = header_accept_cycle["leave_0"] - 1 - reset_rise_cycle;
+        $display("[cycle %0d] the first cycle after a core reset is %0d cycles after rst_n rises",
+                 cycle, first_cycle);
+        if (first_cycle < 1 || first_cycle > 8) begin
+            fail($sformatf("est_ready rose %0d cycles after rst_n", first_cycle + 1));
+        end
+
+        // Fall in the last cycle of a core reset, in the first after it and
+        // in the second
+        for (int offset = -1; offset <= 1; offset++) begin
+            core_reset_assert();
+            queue_message("leave_0", 0, reset_fall_cycle + 16);
+            scheduled_release = reset_fall_cycle + 64;
+            scheduled_fall    = scheduled_release + first_cycle + offset;
+            first_accept      = scheduled_release + first_cycle + 1;
+            wait_messages();
+            while (cycle <= scheduled_fall + 2) begin
+                @(negedge clk);
+            end
+            if (header_accept_cycle["leave_0"] != first_accept) begin
+                fail($sformatf("est_ready rose in cycle %0d, expected in %0d, so the fall missed its cycle",
+                               header_accept_cycle["leave_0"], first_accept));
+            end
+            scheduled_fall    = -1;
+            scheduled_release = -1;
+            link_control      = 1'b1;
+            wait_cycles(16);
+            expect_losses(offset < 0 ? 0 : 1, offset < 0 ? "fall in the last cycle of a core reset"
+                                            : offset == 0 ? "fall in the first cycle after a core reset"
+                                            : "fall in the second cycle after a core reset");
+        end
+
+        // Read in the first cycle after a core reset, found as the latest end
+        // of the reset for which the read is still served
+        low  = 1;
+        high = 200;
+        read_across_reset(low, served);
+        if (!served) begin
+            fail($sformatf("read sent during a core reset that ends %0d cycles later was refused", low));
+        end
+        read_across_reset(high, served);
+        if (served) begin
+            fail($sformatf("read sent during a core reset that ends %0d cycles later was served", high));
+        end
+        while (high - low > 1) begin
+            middle = (low + high) / 2;
+            read_across_reset(middle, served);
+            if (served) begin
+                low = middle;
+            end else begin
+                high = middle;
+            end
+        end
+        for (int offset = low - 2; offset <= low + 2; offset++) begin
+            read_across_reset(offset, served);
+            if (served != (offset <= low)) begin
+                fail($sformatf("read with the core reset ending %0d cycles after the latest served end %s",
+                               offset - low, served ? "was served" : "was refused"));
+            end
+        end
+        $display("[cycle %0d] a read sent during a core reset is served if the first cycle after the reset %s",
+                 cycle, $sformatf("is at most %0d cycles after the read's first word", low + first_cycle));
+
+        // A link that is low when a core reset ends gives no fall
+        core_reset_assert();
+        link_control = 1'b0;
+        wait_cycles(64);
+        core_reset_release();
+        wait_cycles(64);
+        expect_losses(0, "link low across the end of a core reset");
+        link_control = 1'b1;
+        wait_cycles(16);
+        expect_losses(0, "link returned after a core reset");
+        pulse_link(1);
+        expect_losses(1, "fall after the link returned");
+        start_symbol_at(cycle + 64, 0, "zero");
+        drain();
+    endtask
+
     // ========================================================================
     // Main
     // ========================================================================
@@ -1772,6 +2157,7 @@
             "core_reset":    run_core_reset();
             "ring_reset":    run_ring_reset();
             "first_set":     run_first_set();
+            "link_losses":   run_link_losses();
             default:         fail({"unknown run ", test_name});
         endcase
 
