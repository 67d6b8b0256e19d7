// ============================================================================
// tb_irc_slot_timer.sv
// Self-checking testbench of the slot timer
// ============================================================================

module tb_irc_slot_timer;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int     RESET_PERIOD  = 491520;
    localparam int     RESET_LEAD    = 32768;
    localparam int     SHORTEST_SPAN = 4;
    localparam int     SYMBOL_LIMIT  = 65535;
    localparam int     DONE_FALL     = 2;
    localparam int     FIELD_LIMIT   = (1 << 24) - 1;

    // A timer that kept its count through a reset would raise a cutoff
    // within one full turn of its 24-bit count, so an idle timer is watched
    // for a turn and a margin.
    localparam longint IDLE_WATCH    = (64'd1 << 24) + 64;
    localparam longint WATCHDOG      = 40000000;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk            = 1'b0;
    logic        rst_n          = 1'b0;
    logic        slot_strobe    = 1'b0;
    logic        symbol_strobe  = 1'b0;
    logic [23:0] slot_period    = 24'(RESET_PERIOD);
    logic [23:0] cutoff_lead    = 24'(RESET_LEAD);
    logic        set_done       = 1'b0;
    logic        flip_applied   = 1'b0;
    logic        active_bank    = 1'b0;
    logic        set_cutoff;
    logic        set_bank;
    logic        flip_pending;
    logic        set_incomplete;
    logic [15:0] symbol_count;

    irc_slot_timer dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .slot_strobe    (slot_strobe),
        .symbol_strobe  (symbol_strobe),
        .slot_period    (slot_period),
        .cutoff_lead    (cutoff_lead),
        .set_done       (set_done),
        .flip_applied   (flip_applied),
        .active_bank    (active_bank),
        .set_cutoff     (set_cutoff),
        .set_bank       (set_bank),
        .flip_pending   (flip_pending),
        .set_incomplete (set_incomplete),
        .symbol_count   (symbol_count)
    );

    // ========================================================================
    // Clock
    // ========================================================================

    real    period_ns = 1.0172;
    longint cycle     = 0;

    initial begin : core_clock
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            cycle = cycle + 1;
            clk   = 1'b1;
            #(period_ns / 2.0);
            clk   = 1'b0;
        end
    end

    // ========================================================================
    // Bench state
    // ========================================================================

    string test_name;
    int    error_count = 0;

    // Solver and ingress behaviour: cycles of set_cutoff before set_done
    // rises, and cycles of flip_pending before the flip (-1 for never)
    int    done_after  = 0;
    int    flip_after  = 0;

    // Strobes in the two cycles before a cutoff
    int    border_strobes = 0;

    function automatic void fail(string message);
        error_count++;
        $display("[cycle %0d] check failed: %s", cycle, message);
        $display("BENCH FAIL");
        $error("%s", message);
        $finish;
    endfunction

    function automatic longint span_of(logic [23:0] period, logic [23:0] lead);
        longint span;
        span = longint'(period) - longint'(lead);
        return span < SHORTEST_SPAN ? SHORTEST_SPAN : span;
    endfunction

    // ========================================================================
    // Reference model
    // ========================================================================

    // The strobes pass an input register and every output leaves from a
    // register, so a strobe shows at the outputs two cycles after its own
    // cycle. flip_applied comes from a register of the ingress and clears
    // the pending flip at the next edge. The cycle counter has already
    // advanced at the edge, so the inputs read here are those of cycle - 1.
    bit     model_known       = 1'b0;
    bit     expect_cutoff     = 1'b0;
    bit     expect_bank       = 1'b1;
    bit     expect_pending    = 1'b0;
    bit     expect_incomplete = 1'b0;
    int     expect_count      = 0;

    // Slot state
    bit     running           = 1'b0;
    longint cutoff_cycle      = 0;

    // Strobe register contents
    bit     held_strobe       = 1'b0;
    bit     held_symbol       = 1'b0;
    bit     held_done         = 1'b0;
    longint held_span         = 0;
    longint held_cycle        = 0;

    always @(posedge clk) begin : model
        bit pending_before;
        pending_before = expect_pending;

        if (rst_n === 1'b0) begin
            model_known       = 1'b1;
            running           = 1'b0;
            expect_cutoff     = 1'b0;
            expect_bank       = 1'b1;
            expect_pending    = 1'b0;
            expect_incomplete = 1'b0;
            expect_count      = 0;
            held_strobe       = 1'b0;
            held_symbol       = 1'b0;
            held_done         = 1'b0;
        end else if (model_known) begin
            // Strobe of two cycles ago. The cutoff counts as raised for a
            // strobe two cycles before set_cutoff would rise, since both
            // the strobe and set_cutoff pass a register after the count.
            expect_incomplete = 1'b0;
            if (held_strobe) begin
                if (running && held_cycle >= cutoff_cycle - 2) begin
                    expect_incomplete = ~held_done;
                end
                if (running && held_cycle >= cutoff_cycle - 2 && held_cycle < cutoff_cycle) begin
                    border_strobes++;
                end
                running      = 1'b1;
                cutoff_cycle = held_cycle + held_span;
                expect_count = held_symbol ? 1 : 0;
            end else if (held_symbol && expect_count < SYMBOL_LIMIT) begin
                expect_count++;
            end

            // Flip request
            if (held_strobe && held_done) begin
                expect_pending = 1'b1;
            end else if (flip_applied === 1'b1) begin
                expect_pending = 1'b0;
            end

            expect_bank   = ~active_bank;
            expect_cutoff = running && cycle >= cutoff_cycle && !expect_pending && !pending_before;

            // Strobe register
            held_strobe = (slot_strobe === 1'b1);
            held_symbol = (symbol_strobe === 1'b1);
            held_done   = (set_done === 1'b1);
            held_span   = span_of(slot_period, cutoff_lead);
            held_cycle  = cycle - 1;
        end
    end

    // ========================================================================
    // Monitor, solver and ingress
    // ========================================================================

    longint cutoff_high   = 0;
    longint cutoff_fall   = 0;
    longint pending_high  = 0;
    int     flip_count    = 0;
    int     incomplete_count = 0;

    always @(negedge clk) begin : monitor
        if (cycle > WATCHDOG) begin
            fail($sformatf("watchdog: run %s passed %0d cycles", test_name, WATCHDOG));
        end

        // Outputs against the model
        if (model_known) begin
            if ($isunknown({set_cutoff, set_bank, flip_pending, set_incomplete, symbol_count})) begin
                fail($sformatf("unknown output: set_cutoff %b set_bank %b flip_pending %b set_incomplete %b symbol_count %h",
                               set_cutoff, set_bank, flip_pending, set_incomplete, symbol_count));
            end
            if (set_cutoff !== expect_cutoff) begin
                fail($sformatf("set_cutoff %b, expected %b (cutoff due at cycle %0d, flip pending %b)",
                               set_cutoff, expect_cutoff, cutoff_cycle, expect_pending));
            end
            if (flip_pending !== expect_pending) begin
                fail($sformatf("flip_pending %b, expected %b", flip_pending, expect_pending));
            end
            if (set_bank !== expect_bank) begin
                fail($sformatf("set_bank %b, expected %b", set_bank, expect_bank));
            end
            if (symbol_count !== 16'(expect_count)) begin
                fail($sformatf("symbol_count %0d, expected %0d", symbol_count, expect_count));
            end
            if (set_incomplete !== expect_incomplete) begin
                fail($sformatf("set_incomplete %b, expected %b", set_incomplete, expect_incomplete));
            end
            if (set_incomplete === 1'b1) begin
                incomplete_count++;
            end
        end

        // The solver raises set_done while set_cutoff is high and drops it
        // two cycles after set_cutoff falls.
        if (rst_n !== 1'b1) begin
            set_done    = 1'b0;
            cutoff_high = 0;
        end else begin
            if (set_cutoff === 1'b1) begin
                cutoff_high++;
            end else begin
                if (cutoff_high > 0) begin
                    cutoff_fall = cycle;
                end
                cutoff_high = 0;
            end
            if (set_done && cutoff_high == 0 && cycle >= cutoff_fall + DONE_FALL) begin
                set_done = 1'b0;
            end else if (!set_done && done_after > 0 && cutoff_high >= done_after) begin
                set_done = 1'b1;
            end
        end

        // The ingress applies a pending flip after flip_after cycles and
        // changes its active bank in the cycle after.
        if (rst_n !== 1'b1) begin
            flip_applied = 1'b0;
            active_bank  = 1'b0;
            pending_high = 0;
        end else begin
            if (flip_applied) begin
                active_bank = ~active_bank;
                flip_count++;
            end
            pending_high = (flip_pending === 1'b1) ? pending_high + 1 : 0;
            flip_applied = (flip_pending === 1'b1) && flip_after >= 0 && pending_high > flip_after;
        end
    end

    // ========================================================================
    // Drivers
    // ========================================================================

    // Every step ends the pulses of the cycle before
    task automatic step(longint count = 1);
        repeat (count) begin
            @(negedge clk);
            slot_strobe   = 1'b0;
            symbol_strobe = 1'b0;
        end
    endtask

    task automatic step_to(longint target);
        if (cycle > target) begin
            fail($sformatf("schedule slipped: cycle %0d was due at %0d", cycle, target));
        end
        while (cycle < target) begin
            step();
        end
    endtask

    task automatic program_slot(int period, int lead);
        slot_period = 24'(period);
        cutoff_lead = 24'(lead);
    endtask

    // Reset held low for count cycles, ending at a negative edge, so the
    // next cycle is the first after the reset.
    task automatic reset_timer(int count);
        step();
        rst_n = 1'b0;
        step(count);
        rst_n = 1'b1;
        $display("[cycle %0d] reset of %0d cycles ends", cycle, count);
    endtask

    // Strobe in the current cycle, returning its cycle
    task automatic strobe_now(output longint strobe_cycle, input bit with_symbol = 1'b0);
        slot_strobe   = 1'b1;
        symbol_strobe = with_symbol;
        strobe_cycle  = cycle;
    endtask

    task automatic strobe_at(longint target, output longint strobe_cycle);
        step_to(target);
        strobe_now(strobe_cycle);
    endtask

    // Waits for the rise of set_cutoff and checks its cycle
    task automatic expect_rise(longint strobe_cycle, longint span, string name);
        longint due;
        due = strobe_cycle + span;
        while (cycle < strobe_cycle + SHORTEST_SPAN - 1) begin
            step();
        end
        step();
        while (set_cutoff !== 1'b1 && cycle <= due + 8) begin
            step();
        end
        if (cycle != due) begin
            fail($sformatf("%s: set_cutoff rose %0d cycles after the strobe, expected %0d",
                           name, cycle - strobe_cycle, span));
        end
        $display("[cycle %0d] %s: set_cutoff rose %0d cycles after the strobe", cycle, name, span);
    endtask

    // set_cutoff stays low for count cycles
    task automatic expect_quiet(longint count, string name);
        repeat (count) begin
            step();
            if (set_cutoff !== 1'b0) begin
                fail($sformatf("%s: set_cutoff rose", name));
            end
        end
        $display("[cycle %0d] %s: set_cutoff low for %0d cycles", cycle, name, count);
    endtask

    // set_incomplete pulses two cycles after the strobe, or stays low
    task automatic expect_incomplete_pulse(longint strobe_cycle, bit pulse, string name);
        int seen;
        seen = incomplete_count;
        step_to(strobe_cycle + 4);
        if ((incomplete_count - seen) != (pulse ? 1 : 0)) begin
            fail($sformatf("%s: %0d set_incomplete pulses, expected %0d", name, incomplete_count - seen, pulse));
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Cutoff cycle against SLOT_PERIOD and CUTOFF_LEAD
    task automatic run_cutoff();
        longint strobe;
        longint first;
        int     spans [11] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 64, 1000};

        done_after = 32;
        flip_after = 0;
        reset_timer(8);

        // Reset values, first and second slot
        step(5);
        strobe_now(first);
        expect_rise(first, RESET_PERIOD - RESET_LEAD, "reset values, first slot");
        strobe_at(first + RESET_PERIOD, strobe);
        expect_rise(strobe, RESET_PERIOD - RESET_LEAD, "reset values, second slot");

        // Short differences, and a lead above the period
        foreach (spans[index]) begin
            program_slot(2000, 2000 - spans[index]);
            strobe_at(cycle + 40, strobe);
            expect_rise(strobe, span_of(slot_period, cutoff_lead), $sformatf("difference %0d", spans[index]));
        end
        program_slot(10, 13);
        strobe_at(cycle + 40, strobe);
        expect_rise(strobe, SHORTEST_SPAN, "lead 3 above the period");
        program_slot(0, FIELD_LIMIT);
        strobe_at(cycle + 40, strobe);
        expect_rise(strobe, SHORTEST_SPAN, "period 0, largest lead");
        program_slot(FIELD_LIMIT, FIELD_LIMIT);
        strobe_at(cycle + 40, strobe);
        expect_rise(strobe, SHORTEST_SPAN, "largest period and lead");

        // Difference with bit 20 set
        program_slot(FIELD_LIMIT, FIELD_LIMIT - (1 << 20) - 3);
        strobe_at(cycle + 40, strobe);
        expect_rise(strobe, (1 << 20) + 3, "difference 2^20 + 3");

        // A change in mid-count applies from the next strobe
        program_slot(3000, 1000);
        strobe_at(cycle + 40, strobe);
        step(100);
        program_slot(700, 200);
        expect_rise(strobe, 2000, "change in mid-count, current slot");
        strobe_at(cycle + 40, strobe);
        expect_rise(strobe, 500, "change in mid-count, next slot");

        // A change in the cycle after the strobe is not seen at it
        program_slot(1500, 300);
        strobe_at(cycle + 40, strobe);
        step();
        program_slot(900, 100);
        expect_rise(strobe, 1200, "change after the strobe, current slot");
        strobe_at(cycle + 40, strobe);
        expect_rise(strobe, 800, "change after the strobe, next slot");

        // Values that change in the strobe's own cycle are read at it
        step_to(cycle + 40);
        program_slot(2100, 400);
        strobe_now(strobe);
        expect_rise(strobe, 1700, "change in the strobe cycle");

        // A strobe before the cutoff restarts the count
        program_slot(1000, 0);
        strobe_at(cycle + 40, strobe);
        strobe_at(strobe + 600, strobe);
        expect_rise(strobe, 1000, "strobe before the cutoff");
        step(20);
    endtask

    // Flip request, set handshake and set-incomplete bit
    task automatic run_flip();
        longint strobe;
        longint rise;
        int     flips;

        done_after = 40;
        flip_after = 0;
        program_slot(600, 400);
        reset_timer(4);

        // First strobe activates nothing
        strobe_at(cycle + 3, strobe);
        expect_rise(strobe, 200, "first slot");
        if (flip_count != 0) begin
            fail("a flip before the first boundary after reset");
        end

        // Complete set at the strobe, flip at once
        strobe_at(strobe + 600, strobe);
        step_to(strobe + 4);
        if (flip_count != 1) begin
            fail($sformatf("%0d flips after a strobe with set_done high, expected 1", flip_count));
        end
        expect_incomplete_pulse(strobe, 1'b0, "complete set");

        // Flip held back by the ingress across the cutoff
        flip_after = 300;
        strobe_at(strobe + 600, strobe);
        step_to(strobe + 250);
        if (flip_pending !== 1'b1 || set_cutoff !== 1'b0) begin
            fail("set_cutoff not held low behind a pending flip");
        end
        step_to(strobe + 2 + 301 + 2);
        if (set_cutoff !== 1'b1) begin
            fail("set_cutoff did not rise once the flip was applied");
        end
        $display("[cycle %0d] cutoff held until the flip, %0d flips", cycle, flip_count);

        // Flip still pending at the next strobe: the cutoff counts as raised
        flip_after = -1;
        strobe_at(strobe + 600, strobe);
        flips = flip_count;
        step_to(strobe + 500);
        if (set_done !== 1'b0) begin
            fail("set_done rose while the flip was pending");
        end
        strobe_at(strobe + 600, strobe);
        expect_incomplete_pulse(strobe, 1'b1, "cutoff raised while the flip was pending");
        flip_after = 0;
        step(4);
        if (flip_count != flips + 1) begin
            fail("the held flip was not applied");
        end

        // No complete set at the strobe
        done_after = 0;
        strobe_at(strobe + 600, strobe);
        strobe_at(strobe + 600, strobe);
        expect_incomplete_pulse(strobe, 1'b1, "no set by the strobe");

        // Strobe before the cutoff
        strobe_at(strobe + 150, strobe);
        expect_incomplete_pulse(strobe, 1'b0, "strobe before the cutoff");

        // set_done rising in the strobe cycle, then in the cycle after
        strobe_at(cycle + 40, strobe);
        rise = strobe + 200;
        done_after = 81;
        flips = flip_count;
        strobe_at(rise + 80, strobe);
        expect_incomplete_pulse(strobe, 1'b0, "set_done rising in the strobe cycle");
        if (flip_count != flips + 1) begin
            fail("set_done rising in the strobe cycle gave no flip");
        end
        rise = strobe + 200;
        done_after = 82;
        flips = flip_count;
        strobe_at(rise + 80, strobe);
        expect_incomplete_pulse(strobe, 1'b1, "set_done rising after the strobe cycle");
        if (flip_count != flips) begin
            fail("set_done rising after the strobe cycle gave a flip");
        end

        // Strobes close to the cutoff, from 3 cycles before its rise
        done_after = 0;
        for (int offset = -3; offset <= 1; offset++) begin
            strobe_at(cycle + 40, strobe);
            rise = strobe + 200;
            strobe_at(rise + offset, strobe);
            expect_incomplete_pulse(strobe, offset >= -2, $sformatf("strobe %0d cycles from the cutoff", offset));
            step(2);
        end
        $display("[cycle %0d] %0d flips, %0d set_incomplete pulses", cycle, flip_count, incomplete_count);
        step(20);
    endtask

    // Symbol count
    task automatic run_symbols();
        longint strobe;

        reset_timer(4);
        program_slot(100000, 0);
        repeat (5) begin
            step(3);
            symbol_strobe = 1'b1;
        end
        step(3);
        if (symbol_count != 5) begin
            fail($sformatf("symbol_count %0d after 5 symbol strobes", symbol_count));
        end

        // Strobes of both kinds in one cycle, then apart
        strobe_now(strobe, 1'b1);
        step(3);
        if (symbol_count != 1) begin
            fail("a slot and a symbol strobe in one cycle left SYMBOL_COUNT at other than 1");
        end
        symbol_strobe = 1'b1;
        step();
        strobe_now(strobe);
        step();
        symbol_strobe = 1'b1;
        step(4);
        if (symbol_count != 1) begin
            fail("symbol strobes around a slot strobe were counted in the wrong slot");
        end

        // Saturation
        repeat (SYMBOL_LIMIT + 8) begin
            step();
            symbol_strobe = 1'b1;
        end
        step(4);
        if (symbol_count != SYMBOL_LIMIT) begin
            fail($sformatf("symbol_count %0d, not saturated", symbol_count));
        end
        strobe_now(strobe);
        step(4);

        // Reset in mid-count, and a symbol strobe in the first cycle after it
        repeat (3) begin
            step(2);
            symbol_strobe = 1'b1;
        end
        reset_timer(2);
        symbol_strobe = 1'b1;
        step(4);
        if (symbol_count != 1) begin
            fail("a symbol strobe in the first cycle after reset was not counted");
        end
        $display("[cycle %0d] symbol counts checked", cycle);
        step(20);
    endtask

    // Resets in mid-count and the first cycle after each
    task automatic run_reset();
        longint strobe;

        done_after = 30;
        flip_after = 0;
        program_slot(800, 300);
        reset_timer(4);

        // Strobe in the first cycle after reset is the first boundary
        strobe_now(strobe);
        expect_rise(strobe, 500, "strobe in the first cycle after reset");

        // Reset in mid-count: idle until the next strobe
        strobe_at(strobe + 800, strobe);
        step(100);
        reset_timer(3);
        expect_quiet(2000, "reset in mid-count");
        strobe_now(strobe);
        expect_incomplete_pulse(strobe, 1'b0, "first strobe after a reset in mid-count");
        expect_rise(strobe, 500, "first slot after a reset in mid-count");

        // One-cycle reset in mid-count
        strobe_at(strobe + 800, strobe);
        step(250);
        reset_timer(1);
        expect_quiet(2000, "one-cycle reset in mid-count");

        // Reset with the cutoff raised, then a strobe that finds no cutoff
        strobe_at(cycle + 10, strobe);
        done_after = 0;
        expect_rise(strobe, 500, "slot before a reset");
        step(20);
        reset_timer(2);
        expect_quiet(1000, "reset with the cutoff raised");
        strobe_now(strobe);
        expect_incomplete_pulse(strobe, 1'b0, "first strobe after a reset with the cutoff raised");

        // Reset with a flip pending
        done_after = 30;
        flip_after = -1;
        strobe_at(strobe + 800, strobe);
        step(6);
        if (flip_pending !== 1'b1) begin
            fail("no flip pending before the reset");
        end
        reset_timer(2);
        flip_after = 0;
        expect_quiet(1000, "reset with a flip pending");

        // Strobe in the last cycle of a reset is not a boundary
        step();
        rst_n = 1'b0;
        step(3);
        strobe_now(strobe);
        step();
        rst_n = 1'b1;
        expect_quiet(2000, "strobe during reset");
        strobe_now(strobe);
        expect_incomplete_pulse(strobe, 1'b0, "first strobe after a strobe during reset");
        expect_rise(strobe, 500, "first slot after a strobe during reset");
        step(20);
    endtask

    // An idle timer after a reset in mid-count, then the longest count
    task automatic run_idle();
        longint strobe;
        longint rise;

        done_after = 0;
        program_slot(FIELD_LIMIT, 1000);
        reset_timer(4);
        strobe_at(cycle + 2, strobe);
        step(5000);
        reset_timer(2);
        expect_quiet(IDLE_WATCH, "idle after a reset in mid-count");
        strobe_now(strobe);
        expect_incomplete_pulse(strobe, 1'b0, "first strobe after a long idle");

        // Longest difference the fields allow
        program_slot(FIELD_LIMIT, 0);
        strobe_at(cycle + 10, strobe);
        expect_rise(strobe, FIELD_LIMIT, "longest count");
        rise = cycle;
        strobe_at(rise + 10, strobe);
        expect_incomplete_pulse(strobe, 1'b1, "strobe after the longest count");
        step(20);
    endtask

    // Settings that change in the strobe's own cycle, across a difference
    // of 4 or less
    task automatic run_settings();
        longint strobe;

        done_after = 0;
        reset_timer(4);

        // From a difference of 2000 to one of 2
        program_slot(3000, 1000);
        strobe_at(cycle + 2, strobe);
        step_to(strobe + 2100);
        program_slot(1000, 998);
        strobe_now(strobe);
        expect_rise(strobe, SHORTEST_SPAN, "difference 2 written into the strobe cycle");

        // From a difference of 0 to one of 1000
        program_slot(500, 500);
        strobe_at(cycle + 40, strobe);
        step_to(strobe + 40);
        program_slot(1500, 500);
        strobe_now(strobe);
        expect_rise(strobe, 1000, "difference 1000 written into the strobe cycle");
        step(20);
    endtask

    // Random strobes, settings, resets and handshakes against the model
    task automatic run_random(int seed);
        int unsigned state;
        longint      strobe;
        longint      span;
        longint      stop;

        state = 32'h9E37_79B9 ^ seed;
        program_slot(1500, 500);
        reset_timer(3);
        stop = cycle + 600000;
        while (cycle < stop) begin
            state = next_random(state);
            case (state % 16)
                0:       program_slot(state % 3000, (state >> 12) % 3000);
                1:       reset_timer(1 + (state >> 8) % 4);
                2, 3:    done_after = (state >> 8) % 4 == 0 ? 0 : 1 + (state >> 10) % 600;
                4:       flip_after = (state >> 8) % 8 == 0 ? -1 : (state >> 10) % 400;
                default: ;
            endcase
            state = next_random(state);
            span  = span_of(slot_period, cutoff_lead);
            case (state % 4)
                0:       step(8 + (state >> 4) % span);
                1:       step(span + (state >> 4) % 64);
                default: step(span + (state >> 4) % 800);
            endcase
            state = next_random(state);
            strobe_now(strobe, state[0]);
            repeat (state[7:4]) begin
                state = next_random(state);
                step(1 + state % 40);
                symbol_strobe = 1'b1;
            end
        end
        $display("[cycle %0d] %0d flips, %0d set_incomplete pulses, %0d strobes beside a cutoff",
                 cycle, flip_count, incomplete_count, border_strobes);
        step(20);
    endtask

    function automatic int unsigned next_random(int unsigned value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    initial begin : main
        int seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "cutoff";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("[cycle %0d] run %s, clk period %0.4f ns", cycle, test_name, period_ns);
        case (test_name)
            "cutoff":   run_cutoff();
            "flip":     run_flip();
            "symbols":  run_symbols();
            "reset":    run_reset();
            "idle":     run_idle();
            "settings": run_settings();
            "random":   run_random(seed);
            default:    fail({"unknown run ", test_name});
        endcase
        if (error_count == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
