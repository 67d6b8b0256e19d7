# ============================================================================
# sumas_irc_pin_faults.toml
# Sign-off of the top's functional change of Release 1.6
# ============================================================================

include = ["signoff/sumas_irc.limits.toml", "signoff/sumas_irc.bumps.toml", "signoff/sumas_irc.common.toml",
           "signoff/sumas_irc_pin_faults.frozen.toml"]
design  = "build/eco/pin_faults/src/design.json"

# The top's rows hold about 650,000 fillers, so every tool gets three
# times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/eco/pin_faults/sumas_irc/synth.v"
def   = "build/eco/pin_faults/sumas_irc/final.def"
gds   = "build/eco/pin_faults/sumas_irc/final.gds"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The lane of Release 1.5, judged by its own run, and the solver of
# Release 1.6.
[[macro]]
name   = "irc_lane"
lef    = "build/eco/pin_faults/irc_lane/irc_lane.lef"
gds    = "build/eco/pin_faults/irc_lane/final.gds"
lib    = { slow = "build/eco/pin_faults/irc_lane/irc_lane_slow.lib", typical = "build/eco/pin_faults/irc_lane/irc_lane_typical.lib", fast = "build/eco/pin_faults/irc_lane/irc_lane_fast.lib" }
report = "build/signoff/irc_lane_leakage/report.json"

[[macro]]
name   = "irc_solver"
lef    = "build/eco/pin_faults/irc_solver/irc_solver.lef"
gds    = "build/eco/pin_faults/irc_solver/final.gds"
lib    = { slow = "build/eco/pin_faults/irc_solver/irc_solver_slow.lib", typical = "build/eco/pin_faults/irc_solver/irc_solver_typical.lib", fast = "build/eco/pin_faults/irc_solver/irc_solver_fast.lib" }
report = "build/signoff/irc_solver_pin_faults/report.json"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The Release 1.6 top's abstract, timing models and constraints are
# committed under views/sumas_irc_1.6; 'make handoff-views' writes them
# again from the layout.
[[rebuilt]]
committed = "views/sumas_irc_1.6/sumas_irc.lef"
built     = "build/handoff_1.6/lef/sumas_irc.lef"

[[rebuilt]]
committed = "views/sumas_irc_1.6/sumas_irc_*.lib"
built     = "build/handoff_1.6/lib/sumas_irc_*.lib"

[[rebuilt]]
committed = "views/sumas_irc_1.6/sumas_irc.*.sdc"
built     = "build/handoff_1.6/sdc/sumas_irc.*.sdc"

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
min    = 354
max    = 354

[[goal]]
figure = "cells_removed"
min    = 383
max    = 383

[[goal]]
figure = "nets_rerouted"
max    = 981

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The slot timer faults of Release 1.4, planted in this release's copy,
# which holds the same slot timer.
[[fault]]
name    = "slot_timer_running_reset_1.6"
build   = "make build/eco/pin_faults/src/design.json && patch -p1 -d build/eco/pin_faults/src < tests/cases/faults/slot_timer_running_reset_1.2.patch"
command = "make bench-verilator-irc_slot_timer-pin_faults BENCH_COPY_RUNS_irc_slot_timer_pin_faults=idle"
says    = "1.6 irc_slot_timer idle: FAIL"

[[fault]]
name    = "slot_timer_flip_guard_1.6"
build   = "make build/eco/pin_faults/src/design.json && patch -p1 -d build/eco/pin_faults/src < tests/cases/faults/slot_timer_flip_guard_1.4.patch"
command = "make bench-verilator-irc_slot_timer-pin_faults BENCH_COPY_RUNS_irc_slot_timer_pin_faults=spacing"
says    = "1.6 irc_slot_timer spacing: FAIL"

[[fault]]
name    = "slot_timer_guard_reset_1.6"
build   = "make build/eco/pin_faults/src/design.json && patch -p1 -d build/eco/pin_faults/src < tests/cases/faults/slot_timer_guard_reset_1.4.patch"
command = "make bench-verilator-irc_slot_timer-pin_faults BENCH_COPY_RUNS_irc_slot_timer_pin_faults=guard_reset"
says    = "1.6 irc_slot_timer guard_reset: FAIL"

# The four faults of Release 1.5 at the top's pins, each planted again in
# this release's copy and caught by the bench run that holds its check. The
# bench takes twelve runs at most, so run core_reset holds the reset_ready
# part and run link_losses the credit_return and link_return parts; run
# floor_hold is in the solver's list of runs.
[[fault]]
name    = "solver_floor_live_1.6"
build   = "make build/eco/pin_faults/src/design.json && patch -p1 -d build/eco/pin_faults/src < tests/cases/faults/solver_floor_live_1.6.patch"
command = "make bench-verilator-sumas_irc-pin_faults BENCH_COPY_RUNS_sumas_irc_pin_faults=floor_hold"
says    = "1.6 sumas_irc floor_hold: FAIL"

[[fault]]
name    = "estimate_ready_late_1.6"
build   = "make build/eco/pin_faults/src/design.json && patch -p1 -d build/eco/pin_faults/src < tests/cases/faults/estimate_ready_late_1.6.patch"
command = "make bench-verilator-sumas_irc-pin_faults BENCH_COPY_RUNS_sumas_irc_pin_faults=core_reset"
says    = "1.6 sumas_irc core_reset: FAIL"

[[fault]]
name    = "ingress_return_credit_1.6"
build   = "make build/eco/pin_faults/src/design.json && patch -p1 -d build/eco/pin_faults/src < tests/cases/faults/ingress_return_credit_1.6.patch"
command = "make bench-verilator-sumas_irc-pin_faults BENCH_COPY_RUNS_sumas_irc_pin_faults=link_losses"
says    = "1.6 sumas_irc link_losses: FAIL"

[[fault]]
name    = "ingress_down_take_1.6"
build   = "make build/eco/pin_faults/src/design.json && patch -p1 -d build/eco/pin_faults/src < tests/cases/faults/ingress_down_take_1.6.patch"
command = "make bench-verilator-sumas_irc-pin_faults BENCH_COPY_RUNS_sumas_irc_pin_faults=link_losses"
says    = "1.6 sumas_irc link_losses: FAIL"
