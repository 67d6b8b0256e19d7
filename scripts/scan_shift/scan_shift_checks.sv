// ============================================================================
// scan_shift_checks.sv
// Scan output comparison of the shift harnesses
// ============================================================================

package scan_shift_checks;

    localparam int REPORT_LIMIT = 20;
    localparam int CHAIN_LIMIT  = 64;

    int compared [CHAIN_LIMIT];
    int mismatches [CHAIN_LIMIT];
    int mismatch_total;

    // ========================================================================
    // Comparison
    // ========================================================================

    function automatic void expect_bit(int chain, int cycle, logic actual, bit expected);
        compared[chain]++;
        if (actual !== expected) begin
            mismatches[chain]++;
            mismatch_total++;
            if (mismatch_total <= REPORT_LIMIT) begin
                $display("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, actual, expected);
            end
        end
    endfunction

    // ========================================================================
    // Verdict
    // ========================================================================

    // Every chain must have been compared, or it has shown nothing.
    function automatic void verdict(string level, int chain_count);
        int failed;
        failed = 0;
        for (int chain = 0; chain < chain_count; chain++) begin
            if (compared[chain] == 0 || mismatches[chain] > 0) begin
                failed++;
                $display("chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
            end
        end
        if (failed > 0) begin
            $display("SCAN SHIFT FAIL %s: %0d of %0d chains", level, failed, chain_count);
            $error("scan shift mismatch");
        end else begin
            $display("SCAN SHIFT PASS %s: %0d chains", level, chain_count);
        end
    endfunction

endpackage
