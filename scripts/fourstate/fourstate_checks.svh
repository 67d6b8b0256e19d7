// ============================================================================
// fourstate_checks.svh
// Sampling macro of the four-state harnesses
// ============================================================================

`define EXPECT_KNOWN(signal, cycle) \
    fourstate_checks::expect_known(`"signal`", $isunknown(signal), $sformatf("%b", signal), cycle)
