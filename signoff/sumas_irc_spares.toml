# ============================================================================
# sumas_irc_spares.toml
# Sign-off of the top's spare cells
# ============================================================================

include = ["signoff/sumas_irc.limits.toml", "signoff/sumas_irc.bumps.toml", "signoff/sumas_irc.common.toml"]
design  = "build/eco/spares/src/design.json"

# The top's rows hold about 650,000 fillers, so every tool gets three
# times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The Release 1.2 synthesis stays the reference; the spares add no logic.
[files]
synth = "build/eco/spares/sumas_irc/synth.v"
def   = "build/eco/spares/sumas_irc/final.def"
gds   = "build/eco/spares/sumas_irc/final.gds"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The lane and solver layouts with their own spares, judged by their own
# runs.
[[macro]]
name   = "irc_lane"
lef    = "build/eco/spares/irc_lane/irc_lane.lef"
gds    = "build/eco/spares/irc_lane/final.gds"
lib    = { slow = "build/eco/spares/irc_lane/irc_lane_slow.lib", typical = "build/eco/spares/irc_lane/irc_lane_typical.lib", fast = "build/eco/spares/irc_lane/irc_lane_fast.lib" }
report = "build/signoff/irc_lane_spares/report.json"

[[macro]]
name   = "irc_solver"
lef    = "build/eco/spares/irc_solver/irc_solver.lef"
gds    = "build/eco/spares/irc_solver/final.gds"
lib    = { slow = "build/eco/spares/irc_solver/irc_solver_slow.lib", typical = "build/eco/spares/irc_solver/irc_solver_typical.lib", fast = "build/eco/spares/irc_solver/irc_solver_fast.lib" }
report = "build/signoff/irc_solver_spares/report.json"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The Release 1.3 top's abstract, timing models and constraints are
# committed under views/sumas_irc_1.3; 'make handoff-views' writes them
# again from the layout.
[[rebuilt]]
committed = "views/sumas_irc_1.3/sumas_irc.lef"
built     = "build/handoff_1.3/lef/sumas_irc.lef"

[[rebuilt]]
committed = "views/sumas_irc_1.3/sumas_irc_*.lib"
built     = "build/handoff_1.3/lib/sumas_irc_*.lib"

[[rebuilt]]
committed = "views/sumas_irc_1.3/sumas_irc.*.sdc"
built     = "build/handoff_1.3/sdc/sumas_irc.*.sdc"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco/slot_settings/sumas_irc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_c*_flop_0"]
reason = "spare cells go into filler gaps of the Release 1.2 layout; the spare flops are new registers whose clock, data, scan input and scan enable are tied low, so they join no clock tree and no logic that any output sees"

# ----------------------------------------------------------------------------
# Spare cell figures
# ----------------------------------------------------------------------------
# 15 clusters of 14 cells, tie cells included; the nets that may be
# rerouted are the 15 tie nets and the 127 start nets whose wires on M1
# and M2 cross a spare's place (spares.rpt of the stage and the run record).
[[goal]]
figure = "cells_added"
min    = 210
max    = 210

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 142

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The slot timer's running flag without its reset, planted in the Release
# 1.3 copy after make has written it, whose slot timer is the Release 1.2
# one. The idle run of the slot timer's bench on that copy must catch it.
[[fault]]
name    = "slot_timer_running_reset_1.3"
build   = "make build/eco/spares/src/design.json && patch -p1 -d build/eco/spares/src < tests/cases/faults/slot_timer_running_reset_1.2.patch"
command = "make bench-verilator-irc_slot_timer-spares BENCH_COPY_RUNS_irc_slot_timer_spares=idle"
says    = "1.3 irc_slot_timer idle: FAIL"
