# ============================================================================
# sumas_irc.partitions.toml
# Released partition views of the top
# ============================================================================

# The lane and solver layouts of Releases 1.0 to 1.2.

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "irc_lane"
lef  = "build/irc_lane/irc_lane.lef"
gds  = "build/irc_lane/final.gds"
lib  = { slow = "build/irc_lane/irc_lane_slow.lib", typical = "build/irc_lane/irc_lane_typical.lib", fast = "build/irc_lane/irc_lane_fast.lib" }

[[macro]]
name = "irc_solver"
lef  = "build/irc_solver/irc_solver.lef"
gds  = "build/irc_solver/final.gds"
lib  = { slow = "build/irc_solver/irc_solver_slow.lib", typical = "build/irc_solver/irc_solver_typical.lib", fast = "build/irc_solver/irc_solver_fast.lib" }
