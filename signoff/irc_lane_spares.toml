# ============================================================================
# irc_lane_spares.toml
# Sign-off of the combining lane's spare cells
# ============================================================================

include = ["signoff/irc_lane.limits.toml", "signoff/irc_lane.common.toml"]
design  = "designs/irc_lane.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The released synthesis stays the reference; the spares add no logic.
[files]
synth = "build/eco/spares/irc_lane/synth.v"
def   = "build/eco/spares/irc_lane/final.def"
gds   = "build/eco/spares/irc_lane/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/irc_lane/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_c*_flop_0"]
reason = "spare cells go into filler gaps of the released layout; the spare flops are new registers whose clock, data, scan input and scan enable are tied low, so they join no clock tree and no logic that any output sees"

# ----------------------------------------------------------------------------
# Spare cell figures
# ----------------------------------------------------------------------------
# 17 clusters of 14 cells, tie cells included; the nets that may be
# rerouted are the 17 tie nets and the 142 start nets whose wires on M1
# and M2 cross a spare's place (spares.rpt of the stage and the run record).
[[goal]]
figure = "cells_added"
min    = 238
max    = 238

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 159
