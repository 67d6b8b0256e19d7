// ============================================================================
// tb_irc_lane.sv
// Self-checking testbench of the combining lane
// ============================================================================

module tb_irc_lane;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int PORTS          = 32;
    localparam int SUBCARRIERS    = 864;
    localparam int BUNDLE_SPAN    = 144;
    localparam int WORDS          = 192;
    localparam int REFETCH_CYCLES = 8;
    localparam int ERROR_LATENCY  = 2;
    localparam int WATCHDOG       = 200000;
    localparam int SYMBOL_SAMPLES = SUBCARRIERS * PORTS;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk            = 1'b0;
    logic        rst_n          = 1'b0;
    logic        scan_en        = 1'b0;
    logic [3:0]  scan_in        = '0;
    logic [3:0]  scan_out;
    logic        sample_valid   = 1'b0;
    logic [31:0] sample_data    = '0;
    logic        sample_first   = 1'b0;
    logic [4:0]  sample_port    = '0;
    logic [2:0]  sample_bundle  = '0;
    logic        sample_bank    = 1'b0;
    logic        sample_active  = 1'b0;
    logic        sample_restart = 1'b0;
    logic        weight_write   = 1'b0;
    logic        weight_bank    = 1'b0;
    logic [7:0]  weight_address = '0;
    logic [63:0] weight_data    = '0;
    logic        layer_valid;
    logic [63:0] layer_data;
    logic        layer_error;

    irc_lane dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .sample_valid   (sample_valid),
        .sample_data    (sample_data),
        .sample_first   (sample_first),
        .sample_port    (sample_port),
        .sample_bundle  (sample_bundle),
        .sample_bank    (sample_bank),
        .sample_active  (sample_active),
        .sample_restart (sample_restart),
        .weight_write   (weight_write),
        .weight_bank    (weight_bank),
        .weight_address (weight_address),
        .weight_data    (weight_data),
        .layer_valid    (layer_valid),
        .layer_data     (layer_data),
        .layer_error    (layer_error)
    );

    // ========================================================================
    // Clock
    // ========================================================================

    real period_ns = 1.0172;
    int  cycle     = 0;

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

    // Bank contents as written, and the lane's active bank
    logic [63:0] bank_words [2][WORDS];
    bit          active     = 1'b0;

    // Results due, in order, each with a flag whether it is compared
    logic [63:0] expect_data    [$];
    bit          expect_checked [$];
    string       expect_name    [$];

    // Subcarrier being sent
    longint sum_real   [2];
    longint sum_imag   [2];
    bit     sum_check  = 1'b1;

    // Cycles of samples that may be flagged, and flags seen outside them
    int     flag_from  = -1;
    int     flag_to    = -1;
    int     flags_in   = 0;

    // Stream position
    int     position   = 0;

    // Sample amplitude in bits, and results that reached a limit
    int     sample_bits     = 14;
    int     saturated_count = 0;

    function automatic void fail(string message);
        error_count++;
        $display("[cycle %0d] check failed: %s", cycle, message);
        $display("BENCH FAIL");
        $error("%s", message);
        $finish;
    endfunction

    // ========================================================================
    // Arithmetic
    // ========================================================================

    function automatic logic [15:0] round_result(longint value);
        longint rounded;
        rounded = (value + (64'sd1 <<< 12)) >>> 13;
        if (rounded > 32767) begin
            rounded = 32767;
            saturated_count++;
        end else if (rounded < -32768) begin
            rounded = -32768;
            saturated_count++;
        end
        return rounded[15:0];
    endfunction

    function automatic void add_product(logic [63:0] weight, logic [31:0] sample);
        longint sample_real;
        longint sample_imag;
        longint weight_real;
        longint weight_imag;
        sample_real = longint'($signed(sample[15:0]));
        sample_imag = longint'($signed(sample[31:16]));
        for (int layer = 0; layer < 2; layer++) begin
            weight_real = longint'($signed(weight[32 * layer +: 16]));
            weight_imag = longint'($signed(weight[32 * layer + 16 +: 16]));
            sum_real[layer] += weight_real * sample_real - weight_imag * sample_imag;
            sum_imag[layer] += weight_real * sample_imag + weight_imag * sample_real;
        end
    endfunction

    // ========================================================================
    // Monitor
    // ========================================================================

    bit in_reset = 1'b0;

    // The lane output register takes a result only with layer_valid, so
    // layer_data keeps the last result until the next pulse.
    logic [63:0] held_result;
    bit          result_held = 1'b0;

    always @(negedge clk) begin
        if (cycle > WATCHDOG) begin
            fail($sformatf("watchdog: run %s passed %0d cycles", test_name, WATCHDOG));
        end
        // Quiet from the first edge of a reset
        if (rst_n === 1'b0 && in_reset) begin
            if (layer_valid !== 1'b0 || layer_error !== 1'b0) begin
                fail($sformatf("layer_valid %b layer_error %b during reset", layer_valid, layer_error));
            end
        end
        in_reset = (rst_n === 1'b0);
        if (rst_n !== 1'b1) begin
            result_held = 1'b0;
        end

        if (rst_n === 1'b1) begin
            if ($isunknown({layer_valid, layer_error})) begin
                fail($sformatf("unknown control output: layer_valid %b layer_error %b", layer_valid, layer_error));
            end
            if (layer_error === 1'b1) begin
                if (cycle - ERROR_LATENCY >= flag_from && cycle - ERROR_LATENCY <= flag_to) begin
                    flags_in++;
                end else begin
                    fail($sformatf("layer_error for the sample of cycle %0d, none may be flagged", cycle - ERROR_LATENCY));
                end
            end
            if (layer_valid === 1'b1) begin
                if (expect_data.size() == 0) begin
                    fail($sformatf("layer_valid with result %h and no subcarrier sent", layer_data));
                end else begin
                    if (expect_checked[0] && layer_data !== expect_data[0]) begin
                        fail($sformatf("%s: layer_data %h, expected %h", expect_name[0], layer_data, expect_data[0]));
                    end
                    void'(expect_data.pop_front());
                    void'(expect_checked.pop_front());
                    void'(expect_name.pop_front());
                end
                held_result = layer_data;
                result_held = 1'b1;
            end else if (result_held && layer_data !== held_result) begin
                fail($sformatf("layer_data %h between layer_valid pulses, the last result was %h",
                               layer_data, held_result));
            end
        end
    end

    // ========================================================================
    // Drivers
    // ========================================================================

    task automatic idle(int count);
        repeat (count) begin
            @(negedge clk);
            sample_valid   = 1'b0;
            sample_first   = 1'b0;
            sample_restart = 1'b0;
            weight_write   = 1'b0;
        end
    endtask

    // Writes go to the shadow bank, except where a write into the active
    // bank is the case under test.
    task automatic write_word(bit bank, int address, logic [63:0] data);
        @(negedge clk);
        sample_valid   = 1'b0;
        sample_first   = 1'b0;
        sample_restart = 1'b0;
        drive_write(bank, address, data);
        @(negedge clk);
        weight_write = 1'b0;
    endtask

    // Weights of 12 bits and samples of 14 bits keep most sums unsaturated
    function automatic logic [63:0] random_weight();
        logic [63:0] word;
        for (int field = 0; field < 4; field++) begin
            word[16 * field +: 16] = 16'($signed(12'($urandom)));
        end
        return word;
    endfunction

    task automatic fill_bank(bit bank, bit full = 1'b0);
        for (int address = 0; address < WORDS; address++) begin
            write_word(bank, address, full ? full_weight() : random_weight());
        end
    endtask

    // Weights of the full 16 bits
    function automatic logic [63:0] full_weight();
        return {16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom)};
    endfunction

    function automatic logic [31:0] random_sample();
        logic [15:0] sample_i;
        logic [15:0] sample_q;
        sample_i = 16'($urandom);
        sample_q = 16'($urandom);
        sample_i = 16'($signed(sample_i) >>> (16 - sample_bits));
        sample_q = 16'($signed(sample_q) >>> (16 - sample_bits));
        return {sample_q, sample_i};
    endfunction

    // Shadow write driven in the current cycle
    function automatic void drive_write(bit bank, int address, logic [63:0] data);
        weight_write   = 1'b1;
        weight_bank    = bank;
        weight_address = address[7:0];
        weight_data    = data;
        if (bank != active) begin
            bank_words[bank][address] = data;
        end
    endfunction

    // One sample at the stream position, driven in the current cycle. A bank
    // change or a restart can be given with it.
    function automatic void drive_sample(logic [31:0] data, bit change, bit restart);
        int subcarrier;
        int port;
        int bundle;
        subcarrier = position / PORTS;
        port       = position % PORTS;
        bundle     = subcarrier / BUNDLE_SPAN;

        sample_restart = restart;
        if (change) begin
            active      = ~active;
            sample_bank = active;
        end
        sample_valid  = 1'b1;
        sample_first  = (position == 0);
        sample_port   = port[4:0];
        sample_bundle = bundle[2:0];
        sample_data   = data;

        if (port == 0) begin
            sum_real  = '{0, 0};
            sum_imag  = '{0, 0};
            sum_check = 1'b1;
        end
        if (cycle >= flag_from && cycle <= flag_to) begin
            sum_check = 1'b0;
        end
        if (sample_active) begin
            add_product(bank_words[active][bundle * PORTS + port], data);
        end
        if (port == PORTS - 1) begin
            expect_data.push_back({round_result(sum_imag[1]), round_result(sum_real[1]),
                                   round_result(sum_imag[0]), round_result(sum_real[0])});
            expect_checked.push_back(sum_check);
            expect_name.push_back($sformatf("%s subcarrier %0d", test_name, subcarrier));
        end
        position = (position + 1) % SYMBOL_SAMPLES;
    endfunction

    task automatic send_sample(bit change = 1'b0, bit restart = 1'b0);
        @(negedge clk);
        weight_write = 1'b0;
        drive_sample(random_sample(), change, restart);
    endtask

    task automatic send_sample_data(logic [31:0] data);
        @(negedge clk);
        weight_write = 1'b0;
        drive_sample(data, 1'b0, 1'b0);
    endtask

    // A sample and a shadow write in the same cycle
    task automatic send_sample_writing(bit bank, int address, logic [63:0] data);
        @(negedge clk);
        drive_write(bank, address, data);
        drive_sample(random_sample(), 1'b0, 1'b0);
    endtask

    task automatic send_subcarriers(int count);
        repeat (count * PORTS) begin
            send_sample();
        end
        idle(1);
    endtask

    // Bank change while the lane waits at the symbol start, with the first
    // sample after the given number of cycles
    task automatic change_at_start(int first_after, bit restart = 1'b0);
        if (first_after == 0) begin
            send_sample(1'b1, restart);
        end else begin
            @(negedge clk);
            weight_write   = 1'b0;
            sample_restart = restart;
            active         = ~active;
            sample_bank    = active;
            idle(first_after - 1);
            send_sample();
        end
        repeat (3 * PORTS - 1) begin
            send_sample();
        end
        idle(1);
    endtask

    // Restart, then the idle cycles the top owes
    task automatic restart_lane();
        @(negedge clk);
        weight_write   = 1'b0;
        sample_valid   = 1'b0;
        sample_restart = 1'b1;
        position       = 0;
        idle(REFETCH_CYCLES);
    endtask

    // The top resets its active bank and set-active flag with the lane
    task automatic reset_lane(int count);
        @(negedge clk);
        rst_n          = 1'b0;
        sample_valid   = 1'b0;
        sample_first   = 1'b0;
        sample_restart = 1'b0;
        weight_write   = 1'b0;
        sample_active  = 1'b0;
        sample_bank    = 1'b0;
        active         = 1'b0;
        position       = 0;
        idle(count - 1);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while (expect_data.size() != 0 && waited < 100) begin
            @(negedge clk);
            waited++;
        end
        if (expect_data.size() != 0) begin
            fail($sformatf("%0d subcarrier results missing", expect_data.size()));
        end
    endtask

    // Run up to the sample before the given subcarrier and port, then change
    // the bank with that sample while the stream goes on every cycle.
    task automatic change_in_stream(int subcarrier, int port);
        while (position != subcarrier * PORTS + port - 1) begin
            send_sample();
        end
        send_sample();
        flag_from = cycle + 1;
        flag_to   = cycle + 3;
        send_sample(1'b1);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task automatic run_prefetch();
        int flagged;

        // Reset and zeros without an active set
        reset_lane(16);
        idle(16);
        fill_bank(1'b1);
        idle(8);
        send_subcarriers(2);
        drain();

        // Absorbed change, first sample in the cycle of the change
        sample_active = 1'b1;
        restart_lane();
        change_at_start(0);
        drain();
        $display("[cycle %0d] change at the symbol start with the first sample in its cycle", cycle);

        // Absorbed change after a write to word 0 alone
        fill_bank(1'b0);
        restart_lane();
        write_word(1'b0, 0, random_weight());
        idle(8);
        change_at_start(0);
        drain();
        $display("[cycle %0d] change at the symbol start after a shadow write to word 0", cycle);

        // Change within 4 cycles of a write to word 1, first sample 2 later
        restart_lane();
        write_word(1'b1, 1, random_weight());
        change_at_start(2);
        drain();
        $display("[cycle %0d] change just after a shadow write to word 1", cycle);

        // Restart in the cycle of the change, first sample 2 later
        send_subcarriers(5);
        idle(REFETCH_CYCLES);
        position = 0;
        change_at_start(2, 1'b1);
        drain();
        $display("[cycle %0d] change with a restart at the symbol start", cycle);

        // Change in mid-symbol with the idle cycles owed, across a bundle
        restart_lane();
        while (position != 140 * PORTS + 11) begin
            send_sample();
        end
        @(negedge clk);
        sample_valid = 1'b0;
        active       = ~active;
        sample_bank  = active;
        idle(REFETCH_CYCLES);
        while (position != 150 * PORTS) begin
            send_sample();
        end
        idle(1);
        drain();
        $display("[cycle %0d] change in mid-symbol with %0d idle cycles", cycle, REFETCH_CYCLES);

        // Write into the active bank is dropped and flagged
        flag_from = cycle + 1;
        flag_to   = cycle + 2;
        write_word(active, 150 / BUNDLE_SPAN * PORTS + 3, random_weight());
        idle(4);
        if (flags_in != 1) begin
            fail($sformatf("%0d flags for a write into the active bank, expected 1", flags_in));
        end
        flags_in = 0;
        while (position != 152 * PORTS) begin
            send_sample();
        end
        idle(1);
        drain();

        // Changes inside an unbroken stream, before a subcarrier step and
        // before a bundle step
        restart_lane();
        change_in_stream(5, 29);
        while (position != 10 * PORTS) begin
            send_sample();
        end
        flagged = flags_in;
        change_in_stream(BUNDLE_SPAN + 143, 29);
        while (position != (2 * BUNDLE_SPAN + 20) * PORTS) begin
            send_sample();
        end
        idle(4);
        drain();
        if (flagged < 2 || flags_in - flagged < 2) begin
            fail($sformatf("%0d and %0d samples flagged around changes inside the stream, at least 2 each",
                           flagged, flags_in - flagged));
        end
        $display("[cycle %0d] changes inside the stream, %0d and %0d samples flagged",
                 cycle, flagged, flags_in - flagged);
    endtask

    // Reset, then bank 1 active and bank 0 written as the shadow bank
    task automatic fill_both_banks();
        reset_lane(16);
        idle(16);
        fill_bank(1'b1);
        sample_active = 1'b1;
        restart_lane();
        change_at_start(0);
        drain();
        fill_bank(1'b0);
    endtask

    // Samples from the given cycle on may be flagged, three at the most
    function automatic int open_flags(int from);
        flag_from = from;
        flag_to   = from + 2;
        return flags_in;
    endfunction

    // Two symbols at full rate, the second set written during the first
    // symbol and made active with the first sample of the second. Sample
    // amplitudes cycle by subcarrier so that some results saturate.
    task automatic run_workload();
        int amplitudes [4] = '{16, 14, 11, 8};
        int written;

        reset_lane(16);
        idle(16);
        fill_bank(1'b1, 1'b1);
        idle(8);
        sample_active = 1'b1;

        written = 0;
        for (int symbol = 0; symbol < 2; symbol++) begin
            for (int index = 0; index < SYMBOL_SAMPLES; index++) begin
                sample_bits = amplitudes[(index / PORTS) % 4];
                if (index == 0) begin
                    send_sample(1'b1);
                end else if (symbol == 0 && index % 16 == 5 && written < WORDS) begin
                    send_sample_writing(~active, written, random_weight());
                    written++;
                end else begin
                    send_sample();
                end
            end
        end
        idle(1);
        drain();
        if (written != WORDS) begin
            fail($sformatf("%0d words of the second set written, expected %0d", written, WORDS));
        end
        if (saturated_count == 0 || saturated_count > SUBCARRIERS * 4) begin
            fail($sformatf("%0d saturated results in two symbols, the amplitudes miss their aim",
                           saturated_count));
        end
        $display("[cycle %0d] two symbols at full rate, %0d of %0d results saturated",
                 cycle, saturated_count, 2 * SUBCARRIERS * 4);
    endtask

    // Samples of one subcarrier whose I and Q parts add up to the given sums
    task automatic send_sums(int sum_i, int sum_q, int spread);
        int base_i;
        int base_q;
        int value_i;
        int value_q;
        int offset;
        base_i = sum_i >>> 5;
        base_q = sum_q >>> 5;
        for (int port = 0; port < PORTS; port++) begin
            offset  = (port % 2 == 0) ? spread : -spread;
            value_i = base_i + (port < sum_i - 32 * base_i ? 1 : 0) + offset;
            value_q = base_q + (port < sum_q - 32 * base_q ? 1 : 0) - offset;
            send_sample_data({16'(value_q), 16'(value_i)});
        end
    endtask

    // Bundle 0 weights 0.25 on layer 0, so its result is the sum of the
    // samples, and the smallest weight on layer 1, so its result is that
    // sum rounded by 2^13. The sums sit on the limits and the rounding
    // edges. A second set then drives the accumulator to its extremes.
    task automatic run_saturate();
        int sums [12][2] = '{
            '{32767, -32768}, '{32768, -32769}, '{-1048576, 1048544}, '{1048544, -1048576},
            '{4096, -4096}, '{4095, -4097}, '{12288, -12288}, '{-12289, 12287},
            '{0, 0}, '{-32767, 32766}, '{40000, -40000}, '{-20480, 20479}};

        reset_lane(16);
        idle(16);
        for (int address = 0; address < WORDS; address++) begin
            write_word(1'b1, address, address < PORTS ? 64'h0000_0001_0000_2000 : full_weight());
        end
        idle(8);
        sample_active = 1'b1;
        @(negedge clk);
        active      = ~active;
        sample_bank = active;
        foreach (sums[index]) begin
            send_sums(sums[index][0], sums[index][1],
                      (sums[index][0] > -30000 && sums[index][0] < 30000) ? 1000 + 97 * index : 0);
        end
        idle(1);
        drain();
        $display("[cycle %0d] %0d subcarriers on the limits and rounding edges", cycle, $size(sums));

        // Largest products: weights and samples of -32768 and 32767
        for (int address = 0; address < PORTS; address++) begin
            write_word(1'b0, address, 64'h8000_7FFF_8000_8000);
        end
        restart_lane();
        change_at_start(8);
        drain();
        saturated_count = 0;
        for (int round = 0; round < 4; round++) begin
            for (int port = 0; port < PORTS; port++) begin
                send_sample_data(round[0] ? 32'h8000_8000 : 32'h7FFF_8000);
            end
            for (int port = 0; port < PORTS; port++) begin
                send_sample_data(round[1] ? 32'h7FFF_7FFF : 32'h8000_7FFF);
            end
        end
        idle(1);
        drain();
        if (saturated_count < 16) begin
            fail($sformatf("%0d saturated results from the largest products", saturated_count));
        end
        $display("[cycle %0d] largest products, %0d results saturated", cycle, saturated_count);
    endtask

    // Random idle cycles between samples and random shadow writes, words 0
    // and 1 among them, after restarts and bank changes at the symbol start
    task automatic run_gaps();
        int subcarriers;
        int address;
        int flagged;

        fill_both_banks();

        for (int round = 0; round < 8; round++) begin
            restart_lane();
            subcarriers = round[0] ? 150 + $urandom_range(20) : 20 + $urandom_range(20);

            // Change with the first sample after 0 to 3 idle cycles
            @(negedge clk);
            sample_restart = 1'b0;
            active         = ~active;
            sample_bank    = active;
            idle(round % 4);
            for (int index = 0; index < subcarriers * PORTS; index++) begin
                while ($urandom_range(3) == 0) begin
                    @(negedge clk);
                    sample_valid = 1'b0;
                    sample_first = 1'b0;
                    weight_write = 1'b0;
                    if ($urandom_range(2) == 0) begin
                        drive_write(~active, $urandom_range(3) == 0 ? $urandom_range(1) : $urandom_range(WORDS - 1),
                                    random_weight());
                    end
                end
                if (index > 0 && $urandom_range(4) == 0) begin
                    address = $urandom_range(3) == 0 ? $urandom_range(1) : $urandom_range(WORDS - 1);
                    send_sample_writing(~active, address, random_weight());
                end else begin
                    send_sample();
                end
            end
            idle(1);
            drain();
        end
        $display("[cycle %0d] 8 symbol starts with random gaps and shadow writes", cycle);

        // A first sample in mid-symbol, then the stream goes on
        restart_lane();
        send_subcarriers(150);
        while (position % PORTS != 9) begin
            send_sample();
        end
        drain();
        position = 0;
        flagged  = open_flags(cycle + 1);
        send_subcarriers(12);
        drain();
        if (flags_in - flagged > 3) begin
            fail($sformatf("%0d samples flagged after a first sample in mid-symbol, at most 3",
                           flags_in - flagged));
        end
        $display("[cycle %0d] first sample in mid-symbol, %0d samples flagged", cycle, flags_in - flagged);
    endtask

    // Resets in mid-traffic, with a write and a sample in the first cycle
    // after each. Copies are dropped by a reset, so a bank change in that
    // cycle is not absorbed.
    task automatic run_reset();
        int flagged;

        fill_both_banks();

        // Reset in mid-subcarrier while writes and samples go on
        restart_lane();
        send_subcarriers(3);
        for (int port = 0; port < 12; port++) begin
            if (port % 3 == 1) begin
                send_sample_writing(~active, 40 + port, random_weight());
            end else begin
                send_sample();
            end
        end
        drain();
        send_sample();
        reset_lane(12);

        // Write and first sample in the first cycle after it, no set active
        flagged = open_flags(cycle);
        drive_write(1'b1, 0, random_weight());
        drive_sample(random_sample(), 1'b0, 1'b0);
        send_subcarriers(2);
        drain();
        if (flags_in == flagged) begin
            fail("a sample in the first cycle after reset found a weight");
        end
        $display("[cycle %0d] first cycle after reset, %0d samples flagged", cycle, flags_in - flagged);

        // The word written then is used once bank 1 is active
        sample_active = 1'b1;
        restart_lane();
        change_at_start(2);
        drain();

        // Reset with the copies of bank 0 held, bank change with the first
        // sample after it
        send_subcarriers(2);
        drain();
        reset_lane(12);
        flagged       = open_flags(cycle);
        sample_active = 1'b1;
        drive_sample(random_sample(), 1'b1, 1'b0);
        send_subcarriers(4);
        drain();
        if (flags_in == flagged) begin
            fail("a bank change in the first cycle after reset was absorbed");
        end
        $display("[cycle %0d] bank change in the first cycle after reset, %0d samples flagged",
                 cycle, flags_in - flagged);
    endtask

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "prefetch";
        end
        $display("[cycle %0d] run %s, clk period %0.4f ns", cycle, test_name, period_ns);
        case (test_name)
            "workload": run_workload();
            "saturate": run_saturate();
            "gaps":     run_gaps();
            "reset":    run_reset();
            "prefetch": run_prefetch();
            default:    fail({"unknown run ", test_name});
        endcase
        idle(16);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
