# ============================================================================
# sumas_irc_strobe_spacing.toml
# Sign-off of the top's strobe spacing fix in metal
# ============================================================================

include = ["signoff/sumas_irc.limits.toml", "signoff/sumas_irc.bumps.toml", "signoff/sumas_irc.common.toml"]
design  = "build/eco/strobe_spacing/src/design.json"

# The top's rows hold about 650,000 fillers, so every tool gets three
# times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# Equivalence proves the layout against the synthesis of the fixed RTL.
[files]
synth = "build/eco/strobe_spacing/sumas_irc/synth.v"
def   = "build/eco/strobe_spacing/sumas_irc/final.def"
gds   = "build/eco/strobe_spacing/sumas_irc/final.gds"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The lane and solver of Release 1.3, judged by their own runs.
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
# The Release 1.4 top's abstract, timing models and constraints are
# committed under views/sumas_irc_1.4; 'make handoff-views' writes them
# again from the layout.
[[rebuilt]]
committed = "views/sumas_irc_1.4/sumas_irc.lef"
built     = "build/handoff_1.4/lef/sumas_irc.lef"

[[rebuilt]]
committed = "views/sumas_irc_1.4/sumas_irc_*.lib"
built     = "build/handoff_1.4/lib/sumas_irc_*.lib"

[[rebuilt]]
committed = "views/sumas_irc_1.4/sumas_irc.*.sdc"
built     = "build/handoff_1.4/sdc/sumas_irc.*.sdc"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Every cell, filler and tie cell of Release 1.3 stays where it was; only
# wires and vias change.
[frozen]
start  = "build/eco/spares/sumas_irc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_c012_flop_0", "spare_c009_flop_0"]
reason = "the two spare flops that hold the flip guard are taken off their tie net and hung on the nearest leaf of the core clock, so they join the clock tree as new sinks; no buffer of the tree changes"

# ----------------------------------------------------------------------------
# Change figures
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized. The nets that may be
# rerouted are those whose pins the change moves (derived in the run
# record of the change).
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
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 30

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The slot timer's running flag without its reset, planted in the Release
# 1.4 copy after make has written it. The idle run of the slot timer's bench
# on that copy must catch it.
[[fault]]
name    = "slot_timer_running_reset_1.4"
build   = "make build/eco/strobe_spacing/src/design.json && patch -p1 -d build/eco/strobe_spacing/src < tests/cases/faults/slot_timer_running_reset_1.2.patch"
command = "make bench-verilator-irc_slot_timer-strobe_spacing BENCH_COPY_RUNS_irc_slot_timer_strobe_spacing=idle"
says    = "1.4 irc_slot_timer idle: FAIL"

# The flip guard that clears one cycle early (10, 11, 00), so a strobe 3
# cycles after a flipping strobe flips again. Only the spacing run of the
# slot timer's bench on the 1.4 copy catches it.
[[fault]]
name    = "slot_timer_flip_guard_1.4"
build   = "make build/eco/strobe_spacing/src/design.json && patch -p1 -d build/eco/strobe_spacing/src < tests/cases/faults/slot_timer_flip_guard_1.4.patch"
command = "make bench-verilator-irc_slot_timer-strobe_spacing BENCH_COPY_RUNS_irc_slot_timer_strobe_spacing=spacing"
says    = "1.4 irc_slot_timer spacing: FAIL"

# The flip guard without its reset term, which a core reset then leaves
# stepping on. Only the guard_reset run of the slot timer's bench on the 1.4
# copy catches it, with set_done still high in the first cycle after a short
# reset of the timer alone.
[[fault]]
name    = "slot_timer_guard_reset_1.4"
build   = "make build/eco/strobe_spacing/src/design.json && patch -p1 -d build/eco/strobe_spacing/src < tests/cases/faults/slot_timer_guard_reset_1.4.patch"
command = "make bench-verilator-irc_slot_timer-strobe_spacing BENCH_COPY_RUNS_irc_slot_timer_strobe_spacing=guard_reset"
says    = "1.4 irc_slot_timer guard_reset: FAIL"
