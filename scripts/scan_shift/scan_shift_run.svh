// ============================================================================
// scan_shift_run.svh
// Shift loop of the scan shift harnesses
// ============================================================================

// A bit driven before edge t leaves a chain of length L after edge
// t + L - 1, inverted where the chain holds an odd number of inversions.
initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            pattern[chain][cycle] = $urandom_range(1, 0);
        end
        scan_in[chain] = pattern[chain][0];
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        @(posedge clk);
        @(negedge clk);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (cycle >= CHAIN_LENGTH[chain] - 1) begin
                scan_shift_checks::expect_bit(chain, cycle, scan_out[chain],
                    pattern[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTED[chain]);
            end
            if (cycle + 1 < SHIFT_CYCLES) begin
                scan_in[chain] = pattern[chain][cycle + 1];
            end
        end
    end

    scan_shift_checks::verdict(LEVEL, CHAIN_COUNT);
    $finish;
end
