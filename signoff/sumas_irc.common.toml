# ============================================================================
# sumas_irc.common.toml
# Top-level modes, macros, crossings and coverage
# ============================================================================

# Shared by the released top's configuration and its ECO's.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sumas_irc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sumas_irc.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports in the functional mode, beside the specification's budgets
[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.407]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.407]

# ----------------------------------------------------------------------------
# Front-end PHY
# ----------------------------------------------------------------------------
[[macro]]
name  = "frontend_phy"
lef   = "views/phy/frontend_phy.lef"
lib   = { slow = "views/phy/frontend_phy_slow.lib", typical = "views/phy/frontend_phy_typical.lib", fast = "views/phy/frontend_phy_fast.lib" }
model = ["tb/frontend_phy_model.sv"]

# ----------------------------------------------------------------------------
# Memories inside the partitions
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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_ring_node.handshake_block"]
reason = "request toggle and handshake block of the ring node, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.acknowledge_toggle", "u_register_file.u_block_sync.stage2"]
reason = "acknowledge toggle and the echo of the handshake block, each into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request words held while the request toggle is outstanding and captured on its synchronized edge"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.response_error", "u_register_file.response_data"]
reason = "response words held until the next request and read on the synchronized acknowledge"
