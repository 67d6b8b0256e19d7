# ============================================================================
# eco.mk
# Spare cell clusters of Release 1.3
# ============================================================================

ECOS                 += spares
ECO_RELEASE_spares   := 1.3
ECO_PREVIOUS_spares  := slot_settings
ECO_PATCHES_spares   := eco/spares/tb.patch
ECO_LEVELS_spares    := irc_lane irc_solver sumas_irc
ECO_SIGNOFF_spares   := sumas_irc_spares
ECO_PARTITION_SIGNOFFS_spares := irc_lane_spares irc_solver_spares
