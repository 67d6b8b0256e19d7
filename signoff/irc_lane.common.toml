# ============================================================================
# irc_lane.common.toml
# Combining lane modes, ports, macros and scan
# ============================================================================

# Shared by the released configuration and the spare cell change's.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/irc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived for all four placements in the Sumas-IRC specification, section 11.2.
[[timing.port]]
name      = ["sample_*", "weight_*"]
modes     = ["func"]
input_ns  = [0.025, 0.550]

[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.025, 0.450]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.025, 0.250]

[[timing.port]]
name      = ["layer_*", "scan_out*"]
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after placement; the RTL ties the scan outputs low"

