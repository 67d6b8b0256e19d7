# ============================================================================
# irc_solver_spares.toml
# Sign-off of the solver partition's spare cells
# ============================================================================

include = ["signoff/irc_solver.limits.toml", "signoff/irc_solver.common.toml"]
design  = "designs/irc_solver.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The released synthesis stays the reference; the spares add no logic.
[files]
synth = "build/eco/spares/irc_solver/synth.v"
def   = "build/eco/spares/irc_solver/final.def"
gds   = "build/eco/spares/irc_solver/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/irc_solver/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_c*_flop_0"]
reason = "spare cells go into filler gaps of the released layout; the spare flops are new registers whose clock, data, scan input and scan enable are tied low, so they join no clock tree and no logic that any output sees"

# ----------------------------------------------------------------------------
# Spare cell figures
# ----------------------------------------------------------------------------
# 62 clusters of 14 cells, tie cells included; the nets that may be
# rerouted are the 62 tie nets and the 745 start nets whose wires on M1
# and M2 cross a spare's place (spares.rpt of the stage and the run record).
[[goal]]
figure = "cells_added"
min    = 868
max    = 868

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 807
