# ============================================================================
# sumas_irc_link_losses.toml
# Sign-off of the LINK_LOSSES ECO of the top
# ============================================================================

include = ["signoff/sumas_irc.limits.toml", "signoff/sumas_irc.bumps.toml", "signoff/sumas_irc.common.toml",
           "signoff/sumas_irc.partitions.toml",
           "signoff/sumas_irc_link_losses.frozen.toml"]
design  = "build/eco/link_losses/src/design.json"

# The top's rows hold about 650,000 fillers, so every tool gets three
# times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The synthesis of the patched copy is the reference of the ECO's netlist.
[files]
synth = "build/eco/link_losses/sumas_irc/synth.v"
def   = "build/eco/link_losses/sumas_irc/final.def"
gds   = "build/eco/link_losses/sumas_irc/final.gds"

# ----------------------------------------------------------------------------
# ECO figures
# ----------------------------------------------------------------------------
# Bounds from the difference of the two synthesis netlists (patch.rpt of
# the ECO stage), derived in the ECO's run record: the new registers and
# every gate behind a changed pin as if none were shared; every cell of the
# layout behind a changed pin; the nets of both cones and two a new flop.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 215

[[goal]]
figure = "cells_removed"
max    = 175

[[goal]]
figure = "nets_rerouted"
max    = 724

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The slot timer's running flag without its reset, planted in the Release
# 1.1 copy after make has written it, whose slot timer is the Release 1.0
# one. The idle run of the slot timer's bench on that copy must catch it.
[[fault]]
name    = "slot_timer_running_reset_1.1"
build   = "make build/eco/link_losses/src/design.json && patch -p1 -d build/eco/link_losses/src < tests/cases/faults/slot_timer_running_reset.patch"
command = "make bench-verilator-irc_slot_timer-link_losses BENCH_COPY_RUNS_irc_slot_timer_link_losses=idle"
says    = "1.1 irc_slot_timer idle: FAIL"
