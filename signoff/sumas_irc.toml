# ============================================================================
# sumas_irc.toml
# Sumas-IRC top-level sign-off configuration
# ============================================================================

include = ["signoff/sumas_irc.limits.toml", "signoff/sumas_irc.bumps.toml", "signoff/sumas_irc.common.toml",
           "signoff/sumas_irc.partitions.toml"]
design  = "design.json"

# The top's rows hold about 650,000 fillers, so every tool gets three
# times its time-out.
patience = 3

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/sumas_irc/synth.v"
def   = "build/sumas_irc/final.def"
gds   = "build/sumas_irc/final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The top's abstract, timing models and constraints are committed under
# views/sumas_irc; 'make handoff-views' writes them again from each layout.
[[rebuilt]]
committed = "views/sumas_irc/sumas_irc.lef"
built     = "build/handoff/lef/sumas_irc.lef"

[[rebuilt]]
committed = "views/sumas_irc/sumas_irc_*.lib"
built     = "build/handoff/lib/sumas_irc_*.lib"

[[rebuilt]]
committed = "views/sumas_irc/sumas_irc.*.sdc"
built     = "build/handoff/sdc/sumas_irc.*.sdc"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The slot timer's running flag without its reset survives the top's bench,
# since the stray cutoff comes only after a full turn of the 24-bit count.
# The slot timer's own bench watches that turn in its idle run.
[[fault]]
patch   = "tests/cases/faults/slot_timer_running_reset.patch"
command = "make bench-verilator-irc_slot_timer BENCH_RUNS_irc_slot_timer=idle"
says    = "tb_irc_slot_timer idle: FAIL"
