// ============================================================================
// fourstate_checks.sv
// Unknown-value tally of the four-state harnesses
// ============================================================================

package fourstate_checks;

    localparam int REPORT_LIMIT = 20;

    int samples_checked;
    int unknown_samples;

    // ========================================================================
    // Sampling
    // ========================================================================

    function automatic void expect_known(string name, bit unknown, string value, int cycle);
        samples_checked++;
        if (unknown) begin
            unknown_samples++;
            if (unknown_samples <= REPORT_LIMIT) begin
                $display("cycle %0d: %s is %s", cycle, name, value);
            end
        end
    endfunction

    // ========================================================================
    // Verdict
    // ========================================================================

    // A run that sampled nothing has shown nothing, so it fails too.
    function automatic void verdict(string level);
        if (samples_checked == 0) begin
            $display("FOURSTATE FAIL %s: no output was sampled", level);
            $error("no output was sampled");
        end else if (unknown_samples > 0) begin
            $display("FOURSTATE FAIL %s: %0d of %0d samples unknown", level, unknown_samples, samples_checked);
            $error("control outputs unknown after reset");
        end else begin
            $display("FOURSTATE PASS %s: %0d samples known", level, samples_checked);
        end
    endfunction

endpackage
