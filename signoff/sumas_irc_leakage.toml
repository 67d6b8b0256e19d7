# ============================================================================
# sumas_irc_leakage.toml
# Sign-off of the top's threshold-voltage swap
# ============================================================================

include = ["signoff/sumas_irc.limits.toml", "signoff/sumas_irc.bumps.toml", "signoff/sumas_irc.common.toml"]
design  = "build/eco/leakage/src/design.json"

# The top's rows hold about 650,000 fillers, so every tool gets three
# times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The Release 1.4 synthesis stays the reference; a swap changes no logic.
[files]
synth = "build/eco/leakage/sumas_irc/synth.v"
def   = "build/eco/leakage/sumas_irc/final.def"
gds   = "build/eco/leakage/sumas_irc/final.gds"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The lane and solver of Release 1.5, judged by their own runs.
[[macro]]
name   = "irc_lane"
lef    = "build/eco/leakage/irc_lane/irc_lane.lef"
gds    = "build/eco/leakage/irc_lane/final.gds"
lib    = { slow = "build/eco/leakage/irc_lane/irc_lane_slow.lib", typical = "build/eco/leakage/irc_lane/irc_lane_typical.lib", fast = "build/eco/leakage/irc_lane/irc_lane_fast.lib" }
report = "build/signoff/irc_lane_leakage/report.json"

[[macro]]
name   = "irc_solver"
lef    = "build/eco/leakage/irc_solver/irc_solver.lef"
gds    = "build/eco/leakage/irc_solver/final.gds"
lib    = { slow = "build/eco/leakage/irc_solver/irc_solver_slow.lib", typical = "build/eco/leakage/irc_solver/irc_solver_typical.lib", fast = "build/eco/leakage/irc_solver/irc_solver_fast.lib" }
report = "build/signoff/irc_solver_leakage/report.json"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The Release 1.5 top's abstract, timing models and constraints are
# committed under views/sumas_irc_1.5; 'make handoff-views' writes them
# again from the layout.
[[rebuilt]]
committed = "views/sumas_irc_1.5/sumas_irc.lef"
built     = "build/handoff_1.5/lef/sumas_irc.lef"

[[rebuilt]]
committed = "views/sumas_irc_1.5/sumas_irc_*.lib"
built     = "build/handoff_1.5/lib/sumas_irc_*.lib"

[[rebuilt]]
committed = "views/sumas_irc_1.5/sumas_irc.*.sdc"
built     = "build/handoff_1.5/sdc/sumas_irc.*.sdc"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Every cell of Release 1.4 keeps its place, and every wire, via and fill
# shape stays on its layer; only the swapped cells' masters change.
[frozen]
start  = "build/eco/strobe_spacing/sumas_irc/final.def"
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
min    = 83
max    = 83

[[goal]]
figure = "leakage_power_mw"
max    = 0.0021

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The slot timer faults of Release 1.4, planted in this release's copy,
# which holds the same RTL.
[[fault]]
name    = "slot_timer_running_reset_1.5"
build   = "make build/eco/leakage/src/design.json && patch -p1 -d build/eco/leakage/src < tests/cases/faults/slot_timer_running_reset_1.2.patch"
command = "make bench-verilator-irc_slot_timer-leakage BENCH_COPY_RUNS_irc_slot_timer_leakage=idle"
says    = "1.5 irc_slot_timer idle: FAIL"

[[fault]]
name    = "slot_timer_flip_guard_1.5"
build   = "make build/eco/leakage/src/design.json && patch -p1 -d build/eco/leakage/src < tests/cases/faults/slot_timer_flip_guard_1.4.patch"
command = "make bench-verilator-irc_slot_timer-leakage BENCH_COPY_RUNS_irc_slot_timer_leakage=spacing"
says    = "1.5 irc_slot_timer spacing: FAIL"

[[fault]]
name    = "slot_timer_guard_reset_1.5"
build   = "make build/eco/leakage/src/design.json && patch -p1 -d build/eco/leakage/src < tests/cases/faults/slot_timer_guard_reset_1.4.patch"
command = "make bench-verilator-irc_slot_timer-leakage BENCH_COPY_RUNS_irc_slot_timer_leakage=guard_reset"
says    = "1.5 irc_slot_timer guard_reset: FAIL"
