# ============================================================================
# sumas_irc_slot_settings.toml
# Sign-off of the slot timer settings ECO of the top
# ============================================================================

include = ["signoff/sumas_irc.limits.toml", "signoff/sumas_irc.bumps.toml", "signoff/sumas_irc.common.toml",
           "signoff/sumas_irc.partitions.toml",
           "signoff/sumas_irc_slot_settings.frozen.toml"]
design  = "build/eco/slot_settings/src/design.json"

# The top's rows hold about 650,000 fillers, so every tool gets three
# times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The synthesis of the Release 1.2 copy is the reference of the ECO's
# netlist; the frozen layout is the Release 1.1 ECO's.
[files]
synth = "build/eco/slot_settings/sumas_irc/synth.v"
def   = "build/eco/slot_settings/sumas_irc/final.def"
gds   = "build/eco/slot_settings/sumas_irc/final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The Release 1.2 top's abstract, timing models and constraints are
# committed under views/sumas_irc_1.2; 'make handoff-views' writes them
# again from the ECO's layout.
[[rebuilt]]
committed = "views/sumas_irc_1.2/sumas_irc.lef"
built     = "build/handoff_1.2/lef/sumas_irc.lef"

[[rebuilt]]
committed = "views/sumas_irc_1.2/sumas_irc_*.lib"
built     = "build/handoff_1.2/lib/sumas_irc_*.lib"

[[rebuilt]]
committed = "views/sumas_irc_1.2/sumas_irc.*.sdc"
built     = "build/handoff_1.2/sdc/sumas_irc.*.sdc"

# ----------------------------------------------------------------------------
# ECO figures
# ----------------------------------------------------------------------------
# Bounds from the difference of the two synthesis netlists (patch.rpt of
# the ECO stage), derived in the ECO's run record: every gate behind the
# changed pin as if none were shared; every cell of the layout behind it
# and the removed register; the nets of both cones and two a removed
# register.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 26

[[goal]]
figure = "cells_removed"
max    = 33

[[goal]]
figure = "nets_rerouted"
max    = 145

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The slot timer's running flag without its reset, planted in the Release
# 1.2 copy after make has written it. The idle run of the slot timer's bench
# on that copy must catch it.
[[fault]]
name    = "slot_timer_running_reset_1.2"
build   = "make build/eco/slot_settings/src/design.json && patch -p1 -d build/eco/slot_settings/src < tests/cases/faults/slot_timer_running_reset_1.2.patch"
command = "make bench-verilator-irc_slot_timer-slot_settings BENCH_COPY_RUNS_irc_slot_timer_slot_settings=idle"
says    = "1.2 irc_slot_timer idle: FAIL"
