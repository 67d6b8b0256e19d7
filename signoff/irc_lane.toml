# ============================================================================
# irc_lane.toml
# Combining lane sign-off configuration
# ============================================================================

include = ["signoff/irc_lane.limits.toml", "signoff/irc_lane.common.toml"]
design  = "designs/irc_lane.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/irc_lane/synth.v"
def   = "build/irc_lane/final.def"
gds   = "build/irc_lane/final.gds"
