// ============================================================================
// tb_sumas_irc.sv
// Self-checking top-level testbench of the combiner
// ============================================================================

module tb_sumas_irc;

    timeunit 1ns;
    timeprecision 1ps;

    import tb_phy_pkg::*;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int SUBCARRIERS      = 864;
    localparam int SYMBOL_BEATS     = 4 * SUBCARRIERS;
    localparam int PAIR_CAPACITY    = 12;
    localparam int MESSAGE_CAPACITY = 128;
    localparam int RESET_GRACE      = 8;
    localparam int RING_TIMEOUT     = 300;
    localparam int DRAIN_TIMEOUT    = 1000;
    localparam int MESSAGE_TIMEOUT  = 120000;
    localparam int LATENCY_LIMIT    = 16;

    // Schedule
    localparam int SYMBOL_LEAD      = 256;
    localparam int SYMBOL_SPACING   = 28160;
    localparam int SHORT_SLOT       = 30720;
    localparam int SHORT_LEAD       = 16384;
    localparam int SETUP_SLOT       = 24576;
    localparam int SETUP_LEAD       = 12288;
    localparam int JOIN_LEAD        = 39321;
    localparam int EARLY_LEAD       = 2048;
    localparam int LATE_LEAD        = 8192;
    localparam int SWEEP_SLOT       = 28672;
    localparam int SWEEP_LEAD       = 14336;
    localparam int SWEEP_REACH      = 8;

    // Register map
    localparam logic [7:0]  ADDRESS_ID           = 8'h00;
    localparam logic [7:0]  ADDRESS_SLOT_PERIOD  = 8'h01;
    localparam logic [7:0]  ADDRESS_CUTOFF_LEAD  = 8'h02;
    localparam logic [7:0]  ADDRESS_SCHUR_FLOOR  = 8'h03;
    localparam logic [7:0]  ADDRESS_STATUS       = 8'h04;
    localparam logic [7:0]  ADDRESS_STATE        = 8'h05;
    localparam logic [7:0]  ADDRESS_CREDITLESS   = 8'h06;
    localparam logic [7:0]  ADDRESS_SYMBOL_COUNT = 8'h07;

    // Reset values
    localparam logic [31:0] IDENTIFICATION       = 32'h5349_5243;
    localparam logic [31:0] RESET_SLOT_PERIOD    = 32'd491520;
    localparam logic [31:0] RESET_CUTOFF_LEAD    = 32'd32768;
    localparam logic [31:0] RESET_SCHUR_FLOOR    = 32'd1024;

    // Ring operations
    localparam logic [1:0]  OPERATION_READ       = 2'd0;
    localparam logic [1:0]  OPERATION_WRITE      = 2'd1;
    localparam logic [1:0]  OPERATION_OK         = 2'd2;
    localparam logic [1:0]  OPERATION_ERROR      = 2'd3;

    // STATUS bits
    localparam int STATUS_JOIN_REPLACED = 0;
    localparam int STATUS_LEAVE_IGNORED = 1;
    localparam int STATUS_SCHUR_CLAMPED = 2;
    localparam int STATUS_DISCARDED     = 3;
    localparam int STATUS_FORMAT_ERROR  = 4;
    localparam int STATUS_INCOMPLETE    = 5;
    localparam int STATUS_CREDITLESS    = 6;
    localparam int STATUS_MISPREDICT    = 7;
    localparam int STATUS_LINK_DROP     = 8;

    // STATE fields
    localparam logic [31:0] STATE_NEIGHBORS     = 32'h0000_000F;
    localparam logic [31:0] STATE_VALID         = 32'h0000_03F0;
    localparam logic [31:0] STATE_BANK          = 32'h0000_1000;
    localparam logic [31:0] STATE_ACTIVE        = 32'h0000_2000;
    localparam logic [31:0] STATE_LINK          = 32'h0000_4000;
    localparam logic [31:0] STATE_BUSY          = 32'h0000_8000;
    localparam logic [31:0] STATE_FLIP_PENDING  = 32'h0001_0000;
    localparam logic [31:0] STATE_SETTLED       = STATE_NEIGHBORS | STATE_VALID | STATE_ACTIVE
                                                | STATE_LINK | STATE_FLIP_PENDING;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         clk           = 1'b0;
    logic         rst_n         = 1'b0;
    logic         ring_clk      = 1'b0;
    logic         ring_rst_n    = 1'b0;
    logic         est_valid     = 1'b0;
    logic         est_ready;
    logic [127:0] est_data      = '0;
    logic         est_first     = 1'b0;
    logic         est_last      = 1'b0;
    logic         layer_valid;
    logic         layer_ready   = 1'b1;
    logic [63:0]  layer_data;
    logic         layer_first;
    logic         slot_strobe   = 1'b0;
    logic         symbol_strobe = 1'b0;
    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_in_data  = '0;
    logic         ring_out_valid;
    logic [15:0]  ring_out_data;
    logic         scan_en       = 1'b0;
    logic [23:0]  scan_in       = '0;
    logic [23:0]  scan_out;

    sumas_irc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .est_valid      (est_valid),
        .est_ready      (est_ready),
        .est_data       (est_data),
        .est_first      (est_first),
        .est_last       (est_last),
        .layer_valid    (layer_valid),
        .layer_ready    (layer_ready),
        .layer_data     (layer_data),
        .layer_first    (layer_first),
        .slot_strobe    (slot_strobe),
        .symbol_strobe  (symbol_strobe),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    real period_ns = 1.0172;

    // The cycle count moves before the rising edge, so a process woken at
    // either edge of cycle N reads N.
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

    initial begin : register_ring_clock
        #3.1;
        forever begin
            #5.0;
            ring_clk = ~ring_clk;
        end
    end

    // ========================================================================
    // Bench state
    // ========================================================================

    string test_name;
    bit    checks_armed     = 1'b0;
    int    watchdog_limit   = 400000;
    int    reset_fall_cycle = 0;
    int    reset_rise_cycle = 0;
    bit    measure_latency  = 1'b0;
    int    latency_max      = 0;

    // Expected north beats, loaded by weight set and symbol
    logic [63:0] expected_beats [0:PAIR_CAPACITY*SYMBOL_BEATS-1];
    int          pair_base      [string];
    int          pairs_loaded   = 0;

    // Symbols whose beats are due, in order, each with an optional second
    // weight set that it may match instead
    int    expect_base   [$];
    int    expect_other  [$];
    int    expect_limit  [$];
    string expect_name   [$];
    int    beat_index    = 0;
    bit    first_agrees  = 1'b1;
    bit    other_agrees  = 1'b1;
    int    either_choice [$];

    // North port hold rule
    bit          hold_pending = 1'b0;
    logic [63:0] held_data    = '0;
    logic        held_first   = 1'b0;

    // Status vectors: neighbor mask, bundle valid, events
    logic [7:0] status_words [0:2];

    // Estimate messages
    logic [129:0] message_buffer      [0:MESSAGE_CAPACITY-1];
    string        message_names       [$];
    int           message_gaps        [$];
    int           message_offers      [$];
    int           message_counts      [$];
    int           header_offer_cycle  [string];
    int           header_accept_cycle [string];
    int           last_accept_cycle   [string];
    int           message_done_cycle  [string];
    bit           estimate_busy       = 1'b0;
    int           beats_accepted      = 0;

    // Ring frames seen at ring_out
    logic [47:0] ring_frames      [$];
    logic [47:0] ring_assembly    = '0;
    int          ring_words       = 0;
    bit          ring_cut_allowed = 1'b0;

    // ========================================================================
    // Expected beats
    // ========================================================================

    function automatic int load_pair(string set_name, int symbol);
        string key;
        string name;
        int    base;
        key = $sformatf("%s__sym_%0d", set_name, symbol);
        if (!pair_base.exists(key)) begin
            name = {"tests/cases/out/", key, ".hex"};
            if (!file_exists(name)) begin
                fail({"missing output file ", name});
            end
            if (pairs_loaded == PAIR_CAPACITY) begin
                fail("too many weight set and symbol pairs in one run");
            end
            base = pairs_loaded * SYMBOL_BEATS;
            $readmemh(name, expected_beats, base, base + SYMBOL_BEATS - 1);
            pair_base[key] = base;
            pairs_loaded++;
        end
        return pair_base[key];
    endfunction

    function automatic void expect_symbol(string set_name, int symbol);
        expect_base.push_back(load_pair(set_name, symbol));
        expect_other.push_back(-1);
        expect_limit.push_back(SYMBOL_BEATS);
        expect_name.push_back($sformatf("%s__sym_%0d", set_name, symbol));
    endfunction

    function automatic void expect_either(string first_set, string other_set, int symbol);
        expect_base.push_back(load_pair(first_set, symbol));
        expect_other.push_back(load_pair(other_set, symbol));
        expect_limit.push_back(SYMBOL_BEATS);
        expect_name.push_back($sformatf("%s__sym_%0d or %s__sym_%0d", first_set, symbol, other_set, symbol));
    endfunction

    function automatic void close_expectation(string how);
        string chosen;
        chosen = "";
        if (expect_other[0] >= 0) begin
            either_choice.push_back(first_agrees ? 0 : 1);
            chosen = first_agrees ? " (first set)" : " (second set)";
        end
        $display("[cycle %0d] %s %s%s after %0d beats", cycle, expect_name[0], how, chosen, beat_index);
        void'(expect_base.pop_front());
        void'(expect_other.pop_front());
        void'(expect_limit.pop_front());
        void'(expect_name.pop_front());
        beat_index   = 0;
        first_agrees = 1'b1;
        other_agrees = 1'b1;
    endfunction

    function automatic void limit_expectation(int limit);
        if (expect_base.size() == 0) begin
            fail("no symbol expected where one was cut short");
            return;
        end
        expect_limit[0] = limit;
        if (beat_index > limit) begin
            fail($sformatf("%s gave %0d beats, only %0d complete subcarriers reached the PHY pins",
                           expect_name[0], beat_index, limit / 4));
        end else if (beat_index == limit) begin
            close_expectation("cut short, matched");
        end
    endfunction

    function automatic void check_beat(logic [63:0] data, logic first);
        logic [63:0] wanted;
        int          latency;
        if (expect_base.size() == 0) begin
            fail($sformatf("north beat %h with no symbol expected", data));
            return;
        end
        wanted = expected_beats[expect_base[0] + beat_index];
        // A set that mixes the two agrees with neither over the whole symbol
        if (expect_other[0] >= 0) begin
            first_agrees = first_agrees && data === wanted;
            other_agrees = other_agrees && data === expected_beats[expect_other[0] + beat_index];
            if (!first_agrees && !other_agrees) begin
                fail($sformatf("%s subcarrier %0d beat %0d: layer_data %h, the beats so far match neither set",
                               expect_name[0], beat_index / 4, beat_index % 4, data));
            end
        end else if (data !== wanted) begin
            fail($sformatf("%s subcarrier %0d beat %0d: layer_data %h, expected %h",
                           expect_name[0], beat_index / 4, beat_index % 4, data, wanted));
        end
        if (first !== (beat_index == 0)) begin
            fail($sformatf("%s subcarrier %0d beat %0d: layer_first %b",
                           expect_name[0], beat_index / 4, beat_index % 4, first));
        end
        if (measure_latency && beat_index % 4 == 3) begin
            if (subcarrier_end_cycles.size() == 0) begin
                fail("north subcarrier without its last port at the PHY pins");
            end else begin
                latency = cycle - subcarrier_end_cycles.pop_front();
                if (latency > latency_max) begin
                    latency_max = latency;
                end
            end
        end
        beat_index++;
        if (beat_index == expect_limit[0]) begin
            close_expectation("matched");
        end
    endfunction

    // ========================================================================
    // Status vectors
    // ========================================================================

    function automatic void load_status(string set_name);
        string name;
        name = {"tests/cases/status/", set_name, ".txt"};
        if (!file_exists(name)) begin
            fail({"missing status file ", name});
        end
        $readmemh(name, status_words);
    endfunction

    function automatic logic [31:0] state_of_status();
        return {22'b0, status_words[1][5:0], status_words[0][3:0]};
    endfunction

    // ========================================================================
    // Monitors
    // ========================================================================

    always @(negedge clk) begin
        if (cycle > watchdog_limit) begin
            error_limit = error_count + 1;
            fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_limit));
        end

        if (checks_armed) begin

            // Known control outputs
            if ($isunknown({est_ready, layer_valid})) begin
                fail($sformatf("unknown control output: est_ready %b layer_valid %b",
                               est_ready, layer_valid));
            end
            if (layer_valid === 1'b1 && $isunknown({layer_first, layer_data})) begin
                fail("unknown layer_first or layer_data on a valid beat");
            end

            // Quiet during a core reset and the first cycle after it
            if (cycle >= reset_fall_cycle + RESET_GRACE && (rst_n === 1'b0 || cycle <= reset_rise_cycle)) begin
                if (est_ready !== 1'b0) begin
                    fail("est_ready high during core reset");
                end
                if (layer_valid !== 1'b0) begin
                    fail("layer_valid high during core reset");
                end
            end

            // A stalled beat holds
            if (hold_pending && rst_n === 1'b1) begin
                if (layer_valid !== 1'b1 || layer_data !== held_data || layer_first !== held_first) begin
                    fail("north beat changed or withdrawn while layer_ready was low");
                end
            end
            hold_pending = (rst_n === 1'b1) && (layer_valid === 1'b1) && (layer_ready === 1'b0);
            held_data    = layer_data;
            held_first   = layer_first;

            // Accepted beats
            if (layer_valid === 1'b1 && layer_ready === 1'b1) begin
                check_beat(layer_data, layer_first);
            end

            // PHY pin rules
            if (credits_in_reset != 0) begin
                fail($sformatf("%0d credits reached the PHY during core reset", credits_in_reset));
            end
            if (credits_link_down != 0) begin
                fail($sformatf("%0d credits reached the PHY while link_up was low", credits_link_down));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (checks_armed) begin
            if ($isunknown(ring_out_valid)) begin
                fail("unknown ring_out_valid");
            end else if (ring_out_valid) begin
                ring_assembly = {ring_assembly[31:0], ring_out_data};
                ring_words++;
                if (ring_words == 3) begin
                    ring_frames.push_back(ring_assembly);
                end else if (ring_words > 3) begin
                    fail("ring frame longer than three words");
                end
            end else begin
                if (ring_words != 0 && ring_words < 3 && !ring_cut_allowed) begin
                    fail($sformatf("ring frame cut after %0d words", ring_words));
                end
                ring_words = 0;
            end
        end
    end

    // ========================================================================
    // Schedule
    // ========================================================================

    task automatic wait_until(int target);
        @(negedge clk);
        if (cycle > target) begin
            fail($sformatf("schedule slipped: cycle %0d was due at %0d", cycle, target));
        end
        while (cycle < target) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_cycles(int count);
        repeat (count) begin
            @(negedge clk);
        end
    endtask

    task automatic strobe_slot(int at_cycle, bit with_symbol = 1'b0);
        wait_until(at_cycle);
        slot_strobe   = 1'b1;
        symbol_strobe = with_symbol;
        @(negedge clk);
        slot_strobe   = 1'b0;
        symbol_strobe = 1'b0;
    endtask

    task automatic wait_link_idle();
        @(negedge clk);
        while (stream_active || stream_request) begin
            @(negedge clk);
        end
    endtask

    task automatic start_symbol_at(int at_cycle, int symbol, string set_name);
        wait_until(at_cycle);
        if (stream_active || stream_request) begin
            fail($sformatf("sym_%0d due while the link still streams", symbol));
        end
        expect_symbol(set_name, symbol);
        start_stream(symbol, 0);
        symbol_strobe = 1'b1;
        @(negedge clk);
        symbol_strobe = 1'b0;
    endtask

    task automatic start_either_at(int at_cycle, int symbol, string first_set, string other_set);
        wait_until(at_cycle);
        if (stream_active || stream_request) begin
            fail($sformatf("sym_%0d due while the link still streams", symbol));
        end
        expect_either(first_set, other_set, symbol);
        start_stream(symbol, 0);
        symbol_strobe = 1'b1;
        @(negedge clk);
        symbol_strobe = 1'b0;
    endtask

    // The strobe is taken ahead edges before the symbol's first sample is
    // captured from the PHY pins, which is two cycles after its stream starts.
    task automatic strobe_ahead_of_symbol(int strobe_at, int ahead, int symbol, string set_name);
        int stream_at;
        int started;
        stream_at = strobe_at + ahead - 2;
        started   = symbol_start_cycles.size();
        for (int at = (stream_at < strobe_at ? stream_at : strobe_at);
             at <= (stream_at > strobe_at ? stream_at : strobe_at); at++) begin
            wait_until(at);
            slot_strobe   = (at == strobe_at);
            symbol_strobe = (at == stream_at);
            if (at == stream_at) begin
                if (stream_active || stream_request) begin
                    fail($sformatf("sym_%0d due while the link still streams", symbol));
                end
                expect_symbol(set_name, symbol);
                start_stream(symbol, 0);
            end
        end
        @(negedge clk);
        slot_strobe   = 1'b0;
        symbol_strobe = 1'b0;
        wait_cycles(4);
        if (symbol_start_cycles.size() != started + 1) begin
            fail($sformatf("sym_%0d did not reach the PHY pins at once", symbol));
        end else if (symbol_start_cycles[started] - strobe_at != ahead) begin
            fail($sformatf("sym_%0d reached the PHY pins %0d cycles after the strobe, not %0d",
                           symbol, symbol_start_cycles[started] - strobe_at, ahead));
        end
    endtask

    // Drop the link inside a symbol, after the given number of samples
    task automatic drop_link_in_symbol(int symbol, string set_name, int samples);
        int complete;
        start_symbol_at(cycle + 64, symbol, set_name);
        while (!(stream_active && stream_position >= samples)) begin
            @(negedge clk);
        end
        link_control = 1'b0;
        wait_cycles(2);
        complete = (sent_symbol == symbol) ? (sent_position + 1) / PORTS : 0;
        limit_expectation(4 * complete);
        wait_cycles(400);
        link_control = 1'b1;
        wait_cycles(64);
    endtask

    // The wait ends when neither the PHY pins nor the north port move.
    task automatic drain();
        int idle;
        int sent;
        int beats;
        wait_link_idle();
        idle = 0;
        while ((buffer_level != 0 || expect_base.size() != 0) && idle < DRAIN_TIMEOUT) begin
            sent  = samples_sent;
            beats = beat_index + expect_base.size();
            @(negedge clk);
            idle = (samples_sent != sent || beat_index + expect_base.size() != beats) ? 0 : idle + 1;
        end
        if (expect_base.size() != 0) begin
            fail($sformatf("%s: %0d of %0d beats arrived", expect_name[0], beat_index, expect_limit[0]));
        end
        if (buffer_level != 0) begin
            fail($sformatf("%0d samples left in the PHY buffer", buffer_level));
        end
    endtask

    // ========================================================================
    // Estimate port
    // ========================================================================

    function automatic int load_message(string name);
        string path;
        int    beats;
        path = {"tests/cases/msg/", name, ".hex"};
        if (!file_exists(path)) begin
            fail({"missing message file ", path});
        end
        for (int index = 0; index < MESSAGE_CAPACITY; index++) begin
            message_buffer[index] = 'x;
        end
        $readmemh(path, message_buffer);

        // A message that breaks its format may end without a last beat
        beats = 0;
        while (beats < MESSAGE_CAPACITY && !$isunknown(message_buffer[beats])) begin
            if (message_buffer[beats][128] === 1'b1) begin
                return beats + 1;
            end
            beats++;
        end
        if (beats == 0) begin
            fail({"no beat in ", path});
        end
        return beats;
    endfunction

    // A name of format_errors sends that many headers of an unknown type.
    task automatic drive_message(string name, int gap, int offer_at, int count);
        int           beats;
        logic [129:0] beat;
        bit           repeated;

        repeated = (name == "format_errors");
        beats    = repeated ? count : load_message(name);
        if (offer_at > 0) begin
            wait_until(offer_at);
        end

        beats_accepted = 0;
        for (int index = 0; index < beats; index++) begin
            beat      = repeated ? {2'b11, 128'b0} : message_buffer[index];
            est_valid = 1'b1;
            est_first = beat[129];
            est_last  = beat[128];
            est_data  = beat[127:0];
            if (index == 0) begin
                header_offer_cycle[name] = cycle;
            end

            while (est_ready !== 1'b1) begin
                @(negedge clk);
            end
            if (index == 0) begin
                header_accept_cycle[name] = cycle;
            end
            last_accept_cycle[name] = cycle;
            beats_accepted++;
            @(negedge clk);

            if (gap > 0 && index != beats - 1) begin
                est_valid = 1'b0;
                wait_cycles(gap);
            end
        end

        est_valid = 1'b0;
        est_first = 1'b0;
        est_last  = 1'b0;
        message_done_cycle[name] = last_accept_cycle[name];
    endtask

    initial begin : estimate_driver
        forever begin
            @(negedge clk);
            if (message_names.size() != 0) begin
                estimate_busy = 1'b1;
                drive_message(message_names.pop_front(), message_gaps.pop_front(),
                              message_offers.pop_front(), message_counts.pop_front());
                estimate_busy = 1'b0;
            end
        end
    end

    task automatic queue_message(string name, int gap = 0, int offer_at = 0, int count = 0);
        header_accept_cycle.delete(name);
        last_accept_cycle.delete(name);
        message_done_cycle.delete(name);
        message_names.push_back(name);
        message_gaps.push_back(gap);
        message_offers.push_back(offer_at);
        message_counts.push_back(count);
    endtask

    task automatic queue_serving(int first_bundle, int last_bundle);
        for (int bundle = first_bundle; bundle <= last_bundle; bundle++) begin
            queue_message($sformatf("serv_%0d", bundle));
        end
    endtask

    task automatic wait_messages();
        int waited;
        waited = 0;
        @(negedge clk);
        while ((message_names.size() != 0 || estimate_busy) && waited < MESSAGE_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (waited == MESSAGE_TIMEOUT) begin
            fail("estimate messages not accepted in time");
        end
    endtask

    task automatic expect_header_before(string name, int limit, string what);
        if (!header_accept_cycle.exists(name)) begin
            fail($sformatf("%s header not accepted, due before cycle %0d (%s)", name, limit, what));
        end else if (header_accept_cycle[name] >= limit) begin
            fail($sformatf("%s header accepted at cycle %0d, due before %0d (%s)",
                           name, header_accept_cycle[name], limit, what));
        end
    endtask

    // ========================================================================
    // Register ring
    // ========================================================================

    // Words past the third are sent as all ones
    task automatic ring_send(logic [15:0] word_0, logic [15:0] word_1, logic [15:0] word_2, int words);
        logic [15:0] frame [3];
        frame = '{word_0, word_1, word_2};
        for (int index = 0; index < words; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = index < 3 ? frame[index] : 16'hFFFF;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
    endtask

    task automatic ring_wait_frame(int timeout, output logic [47:0] frame, output bit answered);
        int waited;
        waited = 0;
        while (ring_frames.size() == 0 && waited < timeout) begin
            @(negedge ring_clk);
            waited++;
        end
        answered = (ring_frames.size() != 0);
        frame    = answered ? ring_frames.pop_front() : '0;
    endtask

    task automatic ring_transfer(logic [1:0] operation, logic [5:0] hop, logic [7:0] address,
                                 logic [31:0] data, output logic [47:0] response, output bit answered);
        ring_frames.delete();
        ring_send({operation, hop, address}, data[31:16], data[15:0], 3);
        ring_wait_frame(RING_TIMEOUT, response, answered);
    endtask

    task automatic register_access(logic [1:0] operation, logic [7:0] address, logic [31:0] data,
                                   output logic [31:0] result);
        logic [47:0] response;
        bit          answered;
        ring_transfer(operation, 6'd0, address, data, response, answered);
        result = response[31:0];
        if (!answered) begin
            fail($sformatf("no ring response to %s of register %h",
                           operation == OPERATION_READ ? "read" : "write", address));
        end else if (response[47:46] !== OPERATION_OK || response[39:32] !== address) begin
            fail($sformatf("ring response %h to %s of register %h",
                           response, operation == OPERATION_READ ? "read" : "write", address));
        end
    endtask

    task automatic register_read(logic [7:0] address, output logic [31:0] data);
        register_access(OPERATION_READ, address, 32'b0, data);
    endtask

    task automatic register_write(logic [7:0] address, logic [31:0] data);
        logic [31:0] echo;
        register_access(OPERATION_WRITE, address, data, echo);
        if (echo !== data) begin
            fail($sformatf("write of register %h answered with %h, not %h", address, echo, data));
        end
    endtask

    task automatic register_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask,
                                   string what);
        logic [31:0] data;
        register_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                           what, address, data, expected, mask));
        end
    endtask

    // The port stage takes a message before the solver has applied it.
    task automatic wait_solver_idle();
        logic [31:0] state;
        int          reads;
        reads = 0;
        do begin
            register_read(ADDRESS_STATE, state);
            reads++;
        end while ((state & STATE_BUSY) != 0 && reads < 200);
        if ((state & STATE_BUSY) != 0) begin
            fail("solver still busy after 200 register reads");
        end
    endtask

    task automatic program_slot(int period, int lead);
        register_write(ADDRESS_SLOT_PERIOD, period);
        register_write(ADDRESS_CUTOFF_LEAD, lead);
        register_expect(ADDRESS_SLOT_PERIOD, period, '1, "slot period");
        register_expect(ADDRESS_CUTOFF_LEAD, lead, '1, "cutoff lead");
    endtask

    task automatic expect_set_state(string set_name, bit active, string what);
        load_status(set_name);
        register_expect(ADDRESS_STATE, state_of_status() | (active ? STATE_ACTIVE : 0) | STATE_LINK,
                        STATE_SETTLED, what);
    endtask

    task automatic expect_status(logic [31:0] expected, string what);
        register_expect(ADDRESS_STATUS, expected, 32'h0000_01FF, what);
    endtask

    function automatic logic [31:0] events_of(string set_name);
        load_status(set_name);
        return {27'b0, status_words[2][4:0]};
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic initial_reset();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        wait_cycles(24);
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(32);
        checks_armed = 1'b1;
    endtask

    task automatic core_reset_assert();
        @(negedge clk);
        rst_n            = 1'b0;
        reset_fall_cycle = cycle;
    endtask

    task automatic core_reset_release();
        rst_n            = 1'b1;
        reset_rise_cycle = cycle;
    endtask

    // The beats of a symbol cut by a reset may still leave the pipeline
    // during the grace cycles, and none after.
    task automatic drop_cut_symbol();
        wait_until(reset_fall_cycle + RESET_GRACE);
        if (expect_base.size() != 0) begin
            close_expectation("cut by core reset");
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic run_workload();
        int period;
        int strobe;
        int span_max;

        watchdog_limit     = 240000;
        period             = 2 * SYMBOL_SPACING + 1024;
        record_subcarriers = 1'b1;
        measure_latency    = 1'b1;
        program_slot(period, RESET_CUTOFF_LEAD);

        // Slot 1: no set active
        strobe = cycle + 64;
        strobe_slot(strobe);
        queue_serving(0, 5);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "zero");
        start_symbol_at(strobe + SYMBOL_LEAD + SYMBOL_SPACING, 1, "zero");
        wait_messages();
        expect_header_before("serv_5", strobe + period - RESET_CUTOFF_LEAD, "before the cutoff");
        wait_link_idle();
        register_expect(ADDRESS_SYMBOL_COUNT, 2, '1, "symbols in slot 1");

        // Slot 2: serving set, join for the next
        strobe = strobe + period;
        strobe_slot(strobe);
        queue_message("join_0");
        start_symbol_at(strobe + SYMBOL_LEAD, 2, "serv6");
        start_symbol_at(strobe + SYMBOL_LEAD + SYMBOL_SPACING, 0, "serv6");
        wait_messages();
        expect_header_before("join_0", strobe + period - RESET_CUTOFF_LEAD, "before the cutoff");

        // Slot 3: set with the neighbor
        strobe = strobe + period;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "serv6_j0");
        start_symbol_at(strobe + SYMBOL_LEAD + SYMBOL_SPACING, 2, "serv6_j0");
        drain();

        expect_set_state("serv6_j0", 1'b1, "state after the workload");
        expect_status(events_of("serv6_j0"), "status after the workload");

        // Figures
        span_max = 0;
        if (symbol_spans.size() != 6) begin
            fail($sformatf("%0d complete symbols at the PHY pins, expected 6", symbol_spans.size()));
        end
        foreach (symbol_spans[index]) begin
            if (symbol_spans[index] != SYMBOL_SAMPLES) begin
                fail($sformatf("symbol %0d took %0d cycles at the PHY pins", index, symbol_spans[index]));
            end
            if (symbol_spans[index] > span_max) begin
                span_max = symbol_spans[index];
            end
        end
        if (latency_max > LATENCY_LIMIT) begin
            fail($sformatf("latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
        end
        $display("FIGURE symbol_cycles %0d", span_max);
        $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    task automatic run_join_lead();
        int period;
        int strobe;
        int cutoff;
        int waited;
        int offer;

        watchdog_limit = 400000;
        period         = 45056;
        register_write(ADDRESS_SLOT_PERIOD, period);
        register_expect(ADDRESS_CUTOFF_LEAD, RESET_CUTOFF_LEAD, '1, "cutoff lead at reset");

        queue_serving(0, 4);
        wait_messages();
        strobe = cycle + 64;
        strobe_slot(strobe);

        // Join offered at the lead, behind serv_5 being applied
        strobe = strobe + period;
        cutoff = strobe - RESET_CUTOFF_LEAD;
        queue_message("serv_5", 0, strobe - JOIN_LEAD - 200);
        queue_message("join_0", 0, strobe - JOIN_LEAD);
        wait_messages();
        // The port stage may take the header at once, so the wait shows on
        // the join's last beat, which takes a few hundred cycles unhindered.
        waited = message_done_cycle["join_0"] - header_offer_cycle["join_0"];
        if (header_offer_cycle["join_0"] != strobe - JOIN_LEAD) begin
            fail($sformatf("join_0 offered %0d cycles before the boundary",
                           strobe - header_offer_cycle["join_0"]));
        end
        if (waited < 1000) begin
            fail($sformatf("join_0 done %0d cycles after its offer, so serv_5 was not being applied", waited));
        end
        expect_header_before("join_0", cutoff, "before the cutoff");
        $display("[cycle %0d] join_0 offered %0d cycles before the boundary, done %0d cycles later",
                 cycle, strobe - header_offer_cycle["join_0"], waited);
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6_j0");

        // Join before and leave after the cutoff
        queue_message("join_1");
        queue_message("leave_0", 0, strobe + period - RESET_CUTOFF_LEAD + 2000);
        strobe = strobe + period;
        wait_until(strobe - 1);
        expect_header_before("join_1", strobe - RESET_CUTOFF_LEAD, "before the cutoff");
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "serv6_j0_j1");
        wait_messages();

        // The leave applies one slot later
        strobe = strobe + period;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 2, "serv6_j0_j1_l0");
        drain();

        expect_set_state("serv6_j0_j1_l0", 1'b1, "state after the leave");
        expect_status(events_of("serv6_j0_j1_l0"), "status after the leave");

        // Twelve positions, from joins that wait for the next boundary
        queue_message("join_0");
        queue_message("join_2");
        queue_message("join_3");
        strobe = strobe + period;
        strobe_slot(strobe);
        wait_messages();
        strobe = strobe + period;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "rejoin");

        // Join at the lead behind a replacing join being applied and two
        // leaves held in the port stage
        offer = strobe + period - JOIN_LEAD;
        queue_message("join_0_alt", 0, offer - 600);
        queue_message("leave_2");
        queue_message("leave_3");
        queue_message("join_2", 0, offer);
        wait_until(strobe + period - 1);
        if (!message_done_cycle.exists("join_2")) begin
            fail("join_2 offered at the lead was not taken whole by the boundary, so it missed the cutoff");
        end
        $display("[cycle %0d] join_0_alt done %0d cycles before the join's offer, join_2 header taken %0d cycles after it",
                 cycle, offer - message_done_cycle["join_0_alt"], header_accept_cycle["join_2"] - offer);
        if (header_offer_cycle["join_2"] != offer) begin
            fail($sformatf("join_2 offered %0d cycles before the boundary", strobe + period - header_offer_cycle["join_2"]));
        end
        if (offer - message_done_cycle["join_0_alt"] > 1000) begin
            fail($sformatf("join_0_alt ended %0d cycles before the offer, so it was no longer being applied",
                           offer - message_done_cycle["join_0_alt"]));
        end
        if (last_accept_cycle["leave_3"] >= offer) begin
            fail("the two leaves were not held in the port stage when join_2 was offered");
        end
        if (header_accept_cycle["join_2"] - offer < 3000) begin
            fail($sformatf("join_2 header taken %0d cycles after its offer, so it did not wait behind the port stage",
                           header_accept_cycle["join_2"] - offer));
        end
        strobe = strobe + period;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "rejoin_lead");
        wait_messages();
        drain();

        expect_set_state("rejoin_lead", 1'b1, "state after the join at the lead");
        expect_status(events_of("rejoin_lead"), "status after the join at the lead");
        if (error_count == 0) begin
            $display("FIGURE join_lead_cycles %0d", JOIN_LEAD);
        end
    endtask

    task automatic run_straddle();
        int strobe;
        int cutoff;

        watchdog_limit = 700000;
        program_slot(SHORT_SLOT, SHORT_LEAD);
        queue_serving(0, 5);
        wait_messages();
        strobe = cycle + 64;
        strobe_slot(strobe);

        // Serving message across the cutoff, then a join that must wait
        cutoff = strobe + SHORT_SLOT - SHORT_LEAD;
        queue_message("serv_0_alt", 19, cutoff - 640);
        queue_message("join_0");
        strobe = strobe + SHORT_SLOT;
        wait_until(strobe - 1);
        expect_header_before("serv_0_alt", cutoff - 100, "header before the cutoff");
        if (!message_done_cycle.exists("serv_0_alt") || message_done_cycle["serv_0_alt"] < cutoff + 100) begin
            fail($sformatf("serv_0_alt did not straddle the cutoff at cycle %0d", cutoff));
        end
        if (message_done_cycle.exists("join_0")) begin
            fail($sformatf("join_0 offered after the cutoff was taken whole by cycle %0d, before the boundary",
                           message_done_cycle["join_0"]));
        end
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6_alt0");
        wait_messages();
        drain();

        expect_set_state("serv6_j0", 1'b1, "state after the straddle and a join");
        expect_status(events_of("serv6_alt0"), "status after the straddle");

        // Leave offered from 8 cycles before to 8 after the cutoff, one slot
        // each, with a join that restores the slot after every strobe
        program_slot(SWEEP_SLOT, SWEEP_LEAD);
        strobe = cycle + 64;
        strobe_slot(strobe);
        queue_message("serv_0");
        wait_messages();
        either_choice.delete();
        for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
            cutoff = strobe + SWEEP_SLOT - SWEEP_LEAD;
            queue_message("leave_0", 0, cutoff + offset);
            strobe = strobe + SWEEP_SLOT;
            strobe_slot(strobe);
            start_either_at(strobe + SYMBOL_LEAD, offset & 1, "serv6_j0_l0", "serv6_j0");
            wait_messages();
            queue_message("join_0");
            wait_messages();
        end
        drain();

        // Outcome by offset: early leaves in, late ones out, one change
        if (either_choice.size() != 2 * SWEEP_REACH + 1) begin
            fail($sformatf("%0d sweep symbols decided, expected %0d", either_choice.size(), 2 * SWEEP_REACH + 1));
        end else begin
            for (int index = 0; index < either_choice.size(); index++) begin
                if (index < SWEEP_REACH - 3 && either_choice[index] != 0) begin
                    fail($sformatf("leave offered %0d cycles before the cutoff missed the set", SWEEP_REACH - index));
                end
                if (index > SWEEP_REACH && either_choice[index] != 1) begin
                    fail($sformatf("leave offered %0d cycles after the cutoff entered the set", index - SWEEP_REACH));
                end
                if (index > 0 && either_choice[index] < either_choice[index - 1]) begin
                    fail($sformatf("leave offered at cutoff %0d entered the set after an earlier one missed",
                                   index - SWEEP_REACH));
                end
            end
        end
        expect_set_state("serv6_j0", 1'b1, "state after the sweep");
        expect_status(events_of("serv6_alt0"), "status after the sweep");
    endtask

    task automatic run_wrong_slot();
        int strobe;

        watchdog_limit = 200000;
        program_slot(SHORT_SLOT, SHORT_LEAD);
        queue_serving(0, 5);
        queue_message("join_0");
        queue_message("leave_3");
        wait_messages();
        wait_solver_idle();
        expect_set_state("serv6_j0_l3", 1'b0, "state after leave of an inactive slot");
        expect_status(events_of("serv6_j0_l3"), "status after leave of an inactive slot");

        strobe = cycle + 64;
        strobe_slot(strobe);
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6_j0_l3");

        // Join to the active slot replaces it
        queue_message("join_0_alt");
        wait_messages();
        wait_solver_idle();
        expect_header_before("join_0_alt", strobe + SHORT_SLOT - SHORT_LEAD, "before the cutoff");
        expect_set_state("serv6_j0_alt", 1'b1, "state after join to an active slot");
        expect_status(events_of("serv6_j0_alt") | events_of("serv6_j0_l3"),
                      "status after join to an active slot");

        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "serv6_j0_alt");

        // Leave of the last of four positions
        queue_message("join_1");
        queue_message("join_2");
        queue_message("join_3");
        queue_message("leave_3");
        wait_messages();
        wait_solver_idle();
        expect_header_before("leave_3", strobe + SHORT_SLOT - SHORT_LEAD, "before the cutoff");
        expect_set_state("last_leave", 1'b1, "state after a leave of the last position");
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 2, "last_leave");
        drain();
        expect_status(events_of("last_leave") | events_of("serv6_j0_l3"), "status after a leave of the last position");
    endtask

    task automatic run_partial_valid();
        int strobe;

        watchdog_limit = 340000;
        program_slot(SHORT_SLOT, SHORT_LEAD);
        queue_message("serv_0");
        queue_message("serv_2");
        wait_messages();
        wait_solver_idle();
        expect_set_state("partial", 1'b0, "state with two bundles");

        strobe = cycle + 64;
        strobe_slot(strobe);
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "partial");
        queue_message("join_0");
        wait_messages();
        wait_solver_idle();
        register_expect(ADDRESS_STATE, 32'h0000_0051, STATE_NEIGHBORS | STATE_VALID,
                        "neighbor active with two bundles valid");

        // Join bordering bundles 0 and 2, with 1 and 3 not valid
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "partial_j0");

        // A rank-one bundle saturates the inverse and the weights, and the
        // leave then trims only the valid bundles
        queue_message("serv_1_rank1");
        queue_message("leave_0");
        wait_messages();
        wait_solver_idle();
        expect_set_state("partial_rank1", 1'b1, "state after a rank-one bundle and a leave");
        expect_status(events_of("partial_rank1"), "status after a rank-one bundle and a leave");
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "partial_rank1");
        queue_message("join_0");
        wait_messages();
        wait_solver_idle();
        register_expect(ADDRESS_STATE, 32'h0000_0071, STATE_NEIGHBORS | STATE_VALID,
                        "neighbor active before the reset");
        drain();

        // Core reset with a neighbor active
        core_reset_assert();
        wait_cycles(200);
        core_reset_release();
        wait_cycles(32);
        register_expect(ADDRESS_STATE, STATE_LINK, STATE_SETTLED, "state after core reset");
        register_expect(ADDRESS_SLOT_PERIOD, RESET_SLOT_PERIOD, '1, "slot period after core reset");

        program_slot(SHORT_SLOT, SHORT_LEAD);
        queue_message("serv_0");
        queue_message("serv_2");
        wait_messages();
        strobe = cycle + 64;
        strobe_slot(strobe);
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "partial");
        drain();

        expect_set_state("partial", 1'b1, "state after the second partial set");
        expect_status(events_of("partial"), "status after the second partial set");

        // Zero estimates and zero noise variance clamp the Schur complement
        strobe = cycle + 64;
        strobe_slot(strobe);
        queue_message("serv_1_zero");
        wait_messages();
        wait_solver_idle();
        if ((events_of("partial_zero") & (1 << STATUS_SCHUR_CLAMPED)) == 0) begin
            fail("the model raises no clamp for serv_1_zero");
        end
        expect_status(events_of("partial_zero"), "status after zero estimates");
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 2, "partial_zero");
        drain();
        expect_set_state("partial_zero", 1'b1, "state after zero estimates");

        // A noise variance above full scale saturates every diagonal to
        // 2^23 - 1, which a floor of the same value does not clamp. The
        // strobe reopens the port closed by this slot's cutoff.
        strobe = cycle + 64;
        strobe_slot(strobe);
        register_write(ADDRESS_SCHUR_FLOOR, 32'h007F_FFFF);
        register_write(ADDRESS_STATUS, 1 << STATUS_SCHUR_CLAMPED);
        queue_message("serv_1_quiet");
        wait_messages();
        wait_solver_idle();
        expect_status(events_of("partial_zero") & ~(1 << STATUS_SCHUR_CLAMPED),
                      "saturated diagonals at the highest floor");

        // A floor of 256 takes the rank-one pivots to the reciprocal unit
        // below 512, where the quotient saturates at once
        register_write(ADDRESS_SCHUR_FLOOR, 32'd256);
        queue_message("serv_1_rank1");
        wait_messages();
        wait_solver_idle();
        register_write(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR);
        expect_status(events_of("rank1_low"), "status after a rank-one bundle at a floor of 256");
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "rank1_low");
        drain();
        expect_set_state("rank1_low", 1'b1, "state after a rank-one bundle at a floor of 256");
    endtask

    task automatic run_link_drop();
        int          strobe;
        int          complete;
        int          drop;
        int          next;
        int          spans;
        logic [31:0] creditless_seeking;
        logic [31:0] state;

        watchdog_limit = 220000;
        program_slot(SETUP_SLOT, SETUP_LEAD);
        queue_serving(0, 5);
        wait_messages();
        strobe = cycle + 64;
        strobe_slot(strobe);
        strobe = strobe + SETUP_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6");

        // Drop in mid-subcarrier
        while (!(stream_active && stream_position >= 10017)) begin
            @(negedge clk);
        end
        link_control = 1'b0;
        drop         = cycle;
        wait_cycles(2);
        complete = (sent_symbol == 0) ? (sent_position + 1) / PORTS : 0;
        $display("[cycle %0d] link dropped after %0d samples at the PHY pins", cycle, sent_position + 1);
        limit_expectation(4 * complete);
        register_expect(ADDRESS_STATE, 32'b0, STATE_LINK, "link_up while the link is down");
        wait_until(drop + 400);

        // Return in mid-symbol, with a boundary while the ingress still
        // discards samples up to rx_first, which applies its flip at once
        link_control = 1'b1;
        start_stream(0, 12345);
        register_read(ADDRESS_STATE, state);
        strobe = strobe + SETUP_SLOT - SETUP_LEAD + 8000;
        strobe_slot(strobe);
        if (!stream_active) begin
            fail("the discarded samples ended before the boundary");
        end
        register_expect(ADDRESS_STATE, (state & STATE_BANK) ^ STATE_BANK, STATE_BANK | STATE_FLIP_PENDING,
                        "flip at a boundary while samples are discarded");
        wait_link_idle();

        // A return in mid-symbol whose first sample has no credit, while
        // the ingress seeks rx_first
        wait_cycles(64);
        link_control = 1'b0;
        wait_cycles(200);
        link_control     = 1'b1;
        creditless_sends = 1;
        start_stream(1, 20000);
        wait_link_idle();
        if (creditless_sent != 1) begin
            fail("the PHY sent no sample without a credit while the ingress sought rx_first");
        end
        wait_cycles(64);
        if (buffer_level != 0) begin
            fail($sformatf("%0d samples left in the PHY buffer after the discarded samples", buffer_level));
        end
        register_read(ADDRESS_CREDITLESS, creditless_seeking);
        $display("[cycle %0d] CREDITLESS reads %0d after a sample without a credit while seeking",
                 cycle, creditless_seeking);
        spans = symbol_spans.size();
        start_symbol_at(cycle + 64, 0, "serv6");
        drain();
        if (symbol_spans.size() != spans + 1 || symbol_spans[spans] != SYMBOL_SAMPLES) begin
            fail("the symbol after a discarded sample without a credit was not at full rate");
        end

        // A drop between symbols, then a first sample without a credit
        wait_cycles(64);
        link_control = 1'b0;
        wait_cycles(200);
        link_control     = 1'b1;
        creditless_sends = 1;
        next = cycle + 1;
        start_symbol_at(next, 1, "serv6");
        start_symbol_at(next + SYMBOL_SPACING, 2, "serv6");
        drain();
        if (creditless_sent != 2) begin
            fail("the PHY sent no sample without a credit");
        end

        // Full rate once credits flow again
        if (symbol_spans.size() != 3) begin
            fail($sformatf("%0d complete symbols at the PHY pins, expected 3", symbol_spans.size()));
        end else if (symbol_spans[2] != SYMBOL_SAMPLES) begin
            fail($sformatf("sym_2 after the drops took %0d cycles at the PHY pins", symbol_spans[2]));
        end
        register_expect(ADDRESS_CREDITLESS, creditless_seeking + 1, '1, "samples without a credit");
        expect_set_state("serv6", 1'b1, "state after the link drop");
        expect_status(events_of("serv6") | (1 << STATUS_CREDITLESS) | (1 << STATUS_LINK_DROP),
                      "status after the link drop");
    endtask

    task automatic run_north_stall();
        int          strobe;
        logic [31:0] state;
        logic [31:0] bank;

        watchdog_limit = 340000;
        program_slot(SHORT_SLOT, SHORT_LEAD);
        queue_serving(0, 5);
        wait_messages();
        strobe = cycle + 64;
        strobe_slot(strobe);
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6");
        queue_message("join_0");
        wait_messages();
        expect_header_before("join_0", strobe + SHORT_SLOT - SHORT_LEAD, "before the cutoff");
        register_read(ADDRESS_STATE, state);
        bank = state & STATE_BANK;

        // Stall across the boundary
        wait_until(strobe + 24000);
        layer_ready = 1'b0;
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "serv6_j0");
        register_expect(ADDRESS_STATE, STATE_FLIP_PENDING | bank, STATE_FLIP_PENDING | STATE_BANK,
                        "flip waits for the symbol end");
        wait_until(strobe - SHORT_SLOT + 32000);
        layer_ready = 1'b1;
        drain();

        $display("[cycle %0d] PHY buffer peak %0d of %0d samples", cycle, buffer_peak, BUFFER_DEPTH);
        expect_set_state("serv6_j0", 1'b1, "state after the stall");
        expect_status(events_of("serv6_j0"), "status after the stall");

        // Strobes 1, 2 and 3 cycles before a symbol whose credits are out,
        // with bundle 0 changed in every slot. The next message is queued
        // while the symbol streams, since its slot's cutoff falls inside it.
        strobe = cycle + 64;
        strobe_slot(strobe);
        queue_message("serv_0_alt");
        for (int ahead = 1; ahead <= 3; ahead++) begin
            wait_messages();
            strobe = strobe + SHORT_SLOT;
            strobe_ahead_of_symbol(strobe, ahead, ahead - 1, ahead == 2 ? "serv6_j0" : "serv6_j0_alt0");
            if (ahead < 3) begin
                queue_message(ahead == 1 ? "serv_0" : "serv_0_alt");
            end
            drain();
            register_expect(ADDRESS_STATUS, 0, 1 << STATUS_MISPREDICT,
                            $sformatf("weight mispredict with the strobe %0d cycles ahead", ahead));
        end
        expect_set_state("serv6_j0_alt0", 1'b1, "state after the strobes ahead of a symbol");
    endtask

    task automatic run_core_reset();
        int          strobe;
        int          release_cycle;
        logic [47:0] response;
        bit          answered;

        watchdog_limit = 190000;
        program_slot(SHORT_SLOT, SHORT_LEAD);

        // Core reset of one cycle while a set of zeros is written. No word
        // may follow it into bank 0, which is the active bank after it.
        strobe = cycle + 64;
        strobe_slot(strobe);
        wait_until(strobe + SHORT_SLOT - SHORT_LEAD + 64);
        core_reset_assert();
        @(negedge clk);
        core_reset_release();
        wait_cycles(64);
        expect_status(0, "status after a core reset of one cycle while a set is written");
        program_slot(SHORT_SLOT, SHORT_LEAD);

        queue_serving(0, 5);
        wait_messages();
        strobe = cycle + 64;
        strobe_slot(strobe);
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "serv6");

        // Reset in mid-symbol and mid-message
        wait_until(strobe + SYMBOL_LEAD + 13000);
        queue_message("serv_0_alt", 3);
        while (beats_accepted < 30) begin
            @(negedge clk);
        end
        core_reset_assert();
        drop_cut_symbol();
        ring_transfer(OPERATION_READ, 6'd0, ADDRESS_STATE, 32'b0, response, answered);
        if (!answered || response[47:46] !== OPERATION_ERROR) begin
            fail($sformatf("register read during core reset answered %b with %h", answered, response));
        end
        wait_until(reset_fall_cycle + 600);

        // First cycle after the reset on the ring, the estimate port and north
        core_reset_release();
        ring_transfer(OPERATION_READ, 6'd0, ADDRESS_STATE, 32'b0, response, answered);
        if (!answered || response[47:46] !== OPERATION_OK || response[39:32] !== ADDRESS_STATE
            || (response[31:0] & STATE_SETTLED) !== STATE_LINK) begin
            fail($sformatf("read just after core reset answered %b with %h", answered, response));
        end
        wait_messages();
        wait_solver_idle();
        expect_status(1 << STATUS_DISCARDED, "beats discarded after core reset");
        register_write(ADDRESS_STATUS, 1 << STATUS_DISCARDED);
        expect_status(0, "status after clear");
        register_expect(ADDRESS_SLOT_PERIOD, RESET_SLOT_PERIOD, '1, "slot period after core reset");

        // A header in the first cycle after a second reset
        core_reset_assert();
        release_cycle = cycle + 64;
        queue_message("serv_0", 0, release_cycle);
        queue_serving(1, 5);
        wait_until(release_cycle);
        core_reset_release();
        program_slot(SHORT_SLOT, SHORT_LEAD);
        wait_messages();
        wait_solver_idle();
        expect_status(0, "status after the header in the first cycle");
        expect_set_state("serv6", 1'b0, "state after the header in the first cycle");

        // Zeros until the first set, then the set
        wait_link_idle();
        strobe = cycle + 64;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "zero");
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 2, "serv6");
        drain();

        expect_set_state("serv6", 1'b1, "state after core reset and a new set");
        expect_status(events_of("serv6"), "status after core reset and a new set");
    endtask

    task automatic run_ring_reset();
        int          strobe;
        logic [47:0] response;
        bit          answered;

        watchdog_limit = 140000;
        program_slot(SETUP_SLOT, SETUP_LEAD);
        queue_serving(0, 5);
        wait_messages();
        strobe = cycle + 64;
        strobe_slot(strobe);
        strobe = strobe + SETUP_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6");

        // Reset in mid-frame drops the write
        ring_frames.delete();
        ring_cut_allowed = 1'b1;
        ring_send({OPERATION_WRITE, 6'd0, ADDRESS_SCHUR_FLOOR}, 16'h0000, 16'h0800, 2);
        ring_rst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (20) @(negedge ring_clk);
        ring_cut_allowed = 1'b0;
        if (ring_frames.size() != 0) begin
            fail($sformatf("ring answered a frame cut by its reset with %h", ring_frames[0]));
        end
        register_expect(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR, '1, "write cut by ring reset");

        // Reset during the answer keeps the crossed write
        ring_frames.delete();
        ring_send({OPERATION_WRITE, 6'd0, ADDRESS_SCHUR_FLOOR}, 16'h0000, 16'h0800, 3);
        ring_cut_allowed = 1'b1;
        begin
            int waited;
            waited = 0;
            while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
                @(negedge ring_clk);
                waited++;
            end
            if (waited == RING_TIMEOUT) begin
                fail("no ring response to the write before the ring reset");
            end
        end
        ring_rst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (20) @(negedge ring_clk);
        ring_cut_allowed = 1'b0;
        register_expect(ADDRESS_SCHUR_FLOOR, 32'h0000_0800, '1, "write crossed before ring reset");

        // Access in the first cycle after the reset
        ring_rst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_frames.delete();
        ring_rst_n    = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data  = {OPERATION_READ, 6'd0, ADDRESS_ID};
        ring_send(16'h0000, 16'h0000, 16'h0000, 2);
        ring_wait_frame(RING_TIMEOUT, response, answered);
        if (!answered || response[47:46] !== OPERATION_OK || response[39:32] !== ADDRESS_ID
            || response[31:0] !== IDENTIFICATION) begin
            fail($sformatf("read in the first cycle after ring reset answered %b with %h", answered, response));
        end
        register_expect(ADDRESS_ID, IDENTIFICATION, '1, "identification after ring reset");
        register_expect(ADDRESS_SLOT_PERIOD, SETUP_SLOT, '1, "slot period kept by ring reset");
        drain();

        expect_set_state("serv6", 1'b1, "state after ring resets");
        expect_status(events_of("serv6"), "status after ring resets");

        // A ring reset after a completed clear of bit 8 must not repeat it,
        // with an odd and an even count of requests since the node's reset
        for (int parity = 0; parity < 2; parity++) begin
            ring_rst_n = 1'b0;
            repeat (6) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            repeat (20) @(negedge ring_clk);
            drop_link_in_symbol(parity, "serv6", 5000);
            register_write(ADDRESS_STATUS, 1 << STATUS_LINK_DROP);
            expect_status(events_of("serv6"), "status after clearing the link drop");
            if (parity == 1) begin
                register_expect(ADDRESS_ID, IDENTIFICATION, '1, "identification between the clears");
            end
            register_write(ADDRESS_STATUS, 1 << STATUS_LINK_DROP);
            drop_link_in_symbol(parity, "serv6", 7000);
            ring_rst_n = 1'b0;
            repeat (6) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            repeat (20) @(negedge ring_clk);
            expect_status(events_of("serv6") | (1 << STATUS_LINK_DROP),
                          $sformatf("link drop after a clear and a ring reset, %s requests",
                                    parity == 0 ? "odd" : "even"));
            register_write(ADDRESS_STATUS, 1 << STATUS_LINK_DROP);
        end
    endtask

    task automatic run_first_set();
        int          strobe;
        logic [31:0] state;
        logic [31:0] bank;
        logic [47:0] response;
        bit          answered;

        watchdog_limit = 300000;

        // Reset values
        register_expect(ADDRESS_ID, IDENTIFICATION, '1, "identification");
        register_expect(ADDRESS_SLOT_PERIOD, RESET_SLOT_PERIOD, '1, "slot period at reset");
        register_expect(ADDRESS_CUTOFF_LEAD, RESET_CUTOFF_LEAD, '1, "cutoff lead at reset");
        register_expect(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR, '1, "Schur floor at reset");
        register_expect(ADDRESS_STATUS, 0, '1, "status at reset");
        register_expect(ADDRESS_STATE, STATE_LINK, ~32'h0000_8000, "state at reset");
        register_expect(ADDRESS_CREDITLESS, 0, '1, "samples without a credit at reset");
        register_expect(ADDRESS_SYMBOL_COUNT, 0, '1, "symbol count at reset");

        // Unknown addresses
        ring_transfer(OPERATION_READ, 6'd0, 8'h08, 32'b0, response, answered);
        if (!answered || response[47:46] !== OPERATION_ERROR) begin
            fail($sformatf("read of unknown address answered %b with %h", answered, response));
        end
        ring_transfer(OPERATION_WRITE, 6'd0, 8'h40, 32'h0000_1234, response, answered);
        if (!answered || response[47:46] !== OPERATION_ERROR) begin
            fail($sformatf("write of unknown address answered %b with %h", answered, response));
        end

        // Forwarding
        ring_transfer(OPERATION_READ, 6'd2, ADDRESS_ID, 32'h0000_0000, response, answered);
        if (!answered || response !== {OPERATION_READ, 6'd1, ADDRESS_ID, 32'h0000_0000}) begin
            fail($sformatf("request with hop 2 forwarded as %h", response));
        end
        ring_transfer(OPERATION_OK, 6'd5, 8'h12, 32'hABCD_1234, response, answered);
        if (!answered || response !== {OPERATION_OK, 6'd5, 8'h12, 32'hABCD_1234}) begin
            fail($sformatf("response frame forwarded as %h", response));
        end

        // Frames cut short are neither applied nor completed
        ring_frames.delete();
        ring_cut_allowed = 1'b1;
        ring_send({OPERATION_WRITE, 6'd0, ADDRESS_SCHUR_FLOOR}, 16'h0000, 16'h0ABC, 2);
        ring_send({OPERATION_READ, 6'd1, ADDRESS_ID}, 16'h0000, 16'h0000, 2);
        repeat (40) @(negedge ring_clk);
        ring_cut_allowed = 1'b0;
        if (ring_frames.size() != 0) begin
            fail($sformatf("a frame cut after two words came out whole as %h", ring_frames[0]));
        end
        register_expect(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR, '1, "write in a frame cut short");

        // Words beyond the third of a frame are dropped
        ring_frames.delete();
        ring_send({OPERATION_WRITE, 6'd0, ADDRESS_SCHUR_FLOOR}, 16'h0000, 16'h0ABC, 5);
        ring_wait_frame(RING_TIMEOUT, response, answered);
        if (!answered || response !== {OPERATION_OK, 6'd0, ADDRESS_SCHUR_FLOOR, 32'h0000_0ABC}) begin
            fail($sformatf("write in a frame of five words answered %b with %h", answered, response));
        end
        ring_send({OPERATION_READ, 6'd1, ADDRESS_ID}, 16'h1234, 16'h5678, 5);
        ring_wait_frame(RING_TIMEOUT, response, answered);
        if (!answered || response !== {OPERATION_READ, 6'd0, ADDRESS_ID, 32'h1234_5678}) begin
            fail($sformatf("request of five words with hop 1 forwarded %b as %h", answered, response));
        end
        repeat (40) @(negedge ring_clk);
        if (ring_frames.size() != 0) begin
            fail($sformatf("words beyond the third of a frame came out as %h", ring_frames[0]));
        end
        register_expect(ADDRESS_SCHUR_FLOOR, 32'h0000_0ABC, '1, "write in a frame of five words");
        register_write(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR);

        // Write and read back
        register_write(ADDRESS_SCHUR_FLOOR, 32'h0000_0ABC);
        register_expect(ADDRESS_SCHUR_FLOOR, 32'h0000_0ABC, '1, "Schur floor written");
        register_write(ADDRESS_SCHUR_FLOOR, RESET_SCHUR_FLOOR);
        program_slot(SHORT_SLOT, SHORT_LEAD);

        // Before the first boundary
        start_symbol_at(cycle + 64, 0, "zero");
        queue_serving(0, 5);
        wait_messages();
        wait_link_idle();
        register_expect(ADDRESS_SYMBOL_COUNT, 1, '1, "symbols before the first boundary");

        // The first boundary activates nothing
        strobe = cycle + 64;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "zero");
        expect_status(0, "status after the first boundary");
        register_read(ADDRESS_STATE, state);
        bank = state & STATE_BANK;
        if ((state & STATE_ACTIVE) != 0) begin
            fail("a set is active after the first boundary");
        end

        // The lead is shortened once this slot's set is written, so that
        // the next slot's set cannot complete.
        wait_until(strobe + SHORT_SLOT - 1500);
        register_write(ADDRESS_CUTOFF_LEAD, EARLY_LEAD);

        // The second boundary activates the first set
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 2, "serv6");
        register_expect(ADDRESS_STATE, STATE_ACTIVE | (bank ^ STATE_BANK), STATE_ACTIVE | STATE_BANK,
                        "first set active");

        // A set that cannot complete keeps the old one
        queue_message("serv_0_alt");
        wait_messages();
        strobe = strobe + SHORT_SLOT;
        strobe_slot(strobe, 1'b1);
        start_symbol_at(strobe + SYMBOL_LEAD, 0, "serv6");
        expect_status(1 << STATUS_INCOMPLETE, "set incomplete at the boundary");
        register_expect(ADDRESS_STATE, STATE_ACTIVE | (bank ^ STATE_BANK), STATE_ACTIVE | STATE_BANK,
                        "old set kept");
        register_expect(ADDRESS_SYMBOL_COUNT, 2, '1, "symbol strobes with and after the boundary");

        // Clear against events that keep coming
        register_write(ADDRESS_STATUS, 1 << STATUS_INCOMPLETE);
        expect_status(0, "status after clear");
        queue_message("format_errors", 0, 0, 3000);
        while (beats_accepted < 100) begin
            @(negedge clk);
        end
        register_write(ADDRESS_STATUS, 1 << STATUS_FORMAT_ERROR);
        expect_status(1 << STATUS_FORMAT_ERROR, "format error set during its clear");
        wait_messages();
        wait_cycles(16);
        register_write(ADDRESS_STATUS, 1 << STATUS_FORMAT_ERROR);
        expect_status(0, "status after the events stop");

        // Header of an unknown type without est_last
        queue_message("type_4");
        wait_messages();
        wait_cycles(16);
        expect_status(1 << STATUS_FORMAT_ERROR, "header of an unknown type without est_last");
        register_write(ADDRESS_STATUS, 1 << STATUS_FORMAT_ERROR);
        drain();

        expect_set_state("serv6_alt0", 1'b1, "state after the incomplete set");

        // The set of the next cutoff becomes active, and serv_0 undoes it
        wait_until(strobe + SHORT_SLOT - EARLY_LEAD + 64);
        wait_solver_idle();
        strobe = cycle + 64;
        strobe_slot(strobe);
        start_symbol_at(strobe + SYMBOL_LEAD, 1, "serv6_alt0");
        queue_message("serv_0");
        wait_messages();
        register_read(ADDRESS_STATE, state);
        bank = state & STATE_BANK;

        // Two strobes in a row in the middle of a set. The lead written
        // after the first applies from the second, and lets the set after it
        // complete only once that slot's symbol has ended.
        for (int round = 0; round < 2; round++) begin
            strobe = strobe + SHORT_SLOT;
            strobe_slot(strobe);
            start_symbol_at(strobe + SYMBOL_LEAD, round, "serv6_alt0");
            expect_status(1 << STATUS_INCOMPLETE, $sformatf("set incomplete at strobe %0d in a row", round + 1));
            register_expect(ADDRESS_STATE, STATE_ACTIVE | bank, STATE_ACTIVE | STATE_BANK | STATE_FLIP_PENDING,
                            $sformatf("old set kept at strobe %0d in a row", round + 1));
            register_write(ADDRESS_STATUS, 1 << STATUS_INCOMPLETE);
            if (round == 0) begin
                register_write(ADDRESS_CUTOFF_LEAD, LATE_LEAD);
            end
        end

        // Strobe once the set is written, with no symbol in progress
        wait_until(strobe + SHORT_SLOT - LATE_LEAD + 64);
        wait_solver_idle();
        $display("[cycle %0d] set written %0d cycles after the cutoff", cycle, cycle - (strobe + SHORT_SLOT - LATE_LEAD));
        if (stream_active || stream_request || expect_base.size() != 0) begin
            fail("a symbol was still in progress when the set had been written");
        end
        strobe = cycle + 1;
        strobe_slot(strobe);
        register_expect(ADDRESS_STATE, STATE_ACTIVE | (bank ^ STATE_BANK), STATE_ACTIVE | STATE_BANK | STATE_FLIP_PENDING,
                        "set active at once after a strobe just after it was written");
        start_symbol_at(strobe + SYMBOL_LEAD, 2, "serv6");
        drain();
        expect_status(0, "status after a strobe just after the set");
        expect_set_state("serv6", 1'b1, "state after a strobe just after the set");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        void'($value$plusargs("error_limit=%d", error_limit));
        $display("[cycle %0d] run %s, clk period %0.4f ns", cycle, test_name, period_ns);

        load_symbols();
        initial_reset();

        case (test_name)
            "workload":      run_workload();
            "join_lead":     run_join_lead();
            "straddle":      run_straddle();
            "wrong_slot":    run_wrong_slot();
            "partial_valid": run_partial_valid();
            "link_drop":     run_link_drop();
            "north_stall":   run_north_stall();
            "core_reset":    run_core_reset();
            "ring_reset":    run_ring_reset();
            "first_set":     run_first_set();
            default:         fail({"unknown run ", test_name});
        endcase

        drain();
        if (overflow_count != 0) begin
            fail("PHY receive buffer overflowed");
        end
        $display("[cycle %0d] run %s done, %0d samples at the PHY pins", cycle, test_name, samples_sent);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d checks failed", error_count);
        end
        $finish;
    end

endmodule
