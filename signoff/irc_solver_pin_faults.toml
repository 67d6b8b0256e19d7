# ============================================================================
# irc_solver_pin_faults.toml
# Sign-off of the solver's functional change of Release 1.6
# ============================================================================

include = ["signoff/irc_solver.limits.toml", "signoff/irc_solver.common.toml",
           "signoff/irc_solver_pin_faults.frozen.toml"]
design  = "build/eco/pin_faults/src/designs/irc_solver.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/eco/pin_faults/irc_solver/synth.v"
def   = "build/eco/pin_faults/irc_solver/final.def"
gds   = "build/eco/pin_faults/irc_solver/final.gds"

# ----------------------------------------------------------------------------
# Change figures
# ----------------------------------------------------------------------------
# The cells added and removed are exactly the stage's (eco_changes.rpt), and
# the nets rerouted are bounded by the figure that sign-off measured on them
# (the run record of the change).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
min    = 813
max    = 813

[[goal]]
figure = "cells_removed"
min    = 237
max    = 237

[[goal]]
figure = "nets_rerouted"
max    = 1842
