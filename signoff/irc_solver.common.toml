# ============================================================================
# irc_solver.common.toml
# Solver partition modes, ports, macros and scan
# ============================================================================

# Shared by the released configuration and the spare cell change's.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/irc_solver.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_solver.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived in the Sumas-IRC specification, section 11.2.
[[timing.port]]
name      = ["est_valid", "est_data*", "est_first", "est_last", "set_cutoff", "set_bank", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.025, 0.450]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.025, 0.350]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.025, 0.250]

[[timing.port]]
name      = ["est_ready", "weight_*", "set_done", "status_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Code that no input reaches, each with the bound that rules it out
[[coverage.exclude]]
module = "irc_solver_gram"
text   = ["if (rounded[24] != rounded[23])", "round_saturate_14 = rounded[24] ?"]
reason = "a Gram entry sums 32 products of 16-bit estimates, at most 2^36 in magnitude, which is 2^22 after the 14-bit shift, so the rounded entry never leaves 24 bits"

[[coverage.exclude]]
module = "irc_solver_weight"
text   = ["column_1 > 4'd11 ?"]
reason = "the column counts inverse positions, eight serving layers and at most four neighbor slots, so it stops at 11 and the clamp that guards the cache index never acts"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after placement; the RTL ties the scan outputs low"
