# ============================================================================
# irc_solver.toml
# Solver partition sign-off configuration
# ============================================================================

include = ["signoff/irc_solver.limits.toml", "signoff/irc_solver.common.toml"]
design  = "designs/irc_solver.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/irc_solver/synth.v"
def   = "build/irc_solver/final.def"
gds   = "build/irc_solver/final.gds"
