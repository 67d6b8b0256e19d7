# ============================================================================
# eco.mk
# Interface faults of Release 1.6 at the solver and top
# ============================================================================

ECOS                          += pin_faults
ECO_RELEASE_pin_faults        := 1.6
ECO_PREVIOUS_pin_faults       := leakage
ECO_PATCHES_pin_faults        := eco/pin_faults/rtl.patch eco/pin_faults/tb.patch
ECO_LEVELS_pin_faults         := irc_lane irc_solver sumas_irc
ECO_FUNCTIONAL_pin_faults     := irc_solver sumas_irc
ECO_SIGNOFF_pin_faults        := sumas_irc_pin_faults
ECO_PARTITION_SIGNOFFS_pin_faults := irc_solver_pin_faults

# The lane is that of Release 1.5, judged by its own run.
ECO_CARRIED_RUNS_pin_faults   := irc_lane=$(BUILD_DIR)/signoff/irc_lane_leakage
