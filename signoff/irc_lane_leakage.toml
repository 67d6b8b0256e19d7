# ============================================================================
# irc_lane_leakage.toml
# Sign-off of the combining lane's threshold-voltage swap
# ============================================================================

include = ["signoff/irc_lane.limits.toml", "signoff/irc_lane.common.toml"]
design  = "designs/irc_lane.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The released synthesis stays the reference; a swap changes no logic.
[files]
synth = "build/eco/leakage/irc_lane/synth.v"
def   = "build/eco/leakage/irc_lane/final.def"
gds   = "build/eco/leakage/irc_lane/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Every cell keeps its place, and every wire, via and fill shape stays on
# its layer; only the swapped cells' masters change.
[frozen]
start  = "build/eco/spares/irc_lane/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a swap between threshold-voltage twins of equal LEF geometry changes the implant masks alone"

# ----------------------------------------------------------------------------
# Swap figures
# ----------------------------------------------------------------------------
# The resized cells are exactly the stage's swaps (swap.rpt of the stage),
# and the leakage bound is the figure that sign-off reached on them (the
# run record of the change).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

[[goal]]
figure = "cells_resized"
min    = 760
max    = 760

[[goal]]
figure = "leakage_power_mw"
max    = 0.2606
