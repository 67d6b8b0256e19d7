# ============================================================================
# eco.mk
# Leakage recovery of Release 1.5 by threshold-voltage swap
# ============================================================================

ECOS                       += leakage
ECO_RELEASE_leakage        := 1.5
ECO_PREVIOUS_leakage       := strobe_spacing
ECO_PATCHES_leakage        :=
ECO_LEVELS_leakage         := irc_lane irc_solver sumas_irc
ECO_SWAP_leakage           := 1
ECO_SIGNOFF_leakage        := sumas_irc_leakage
ECO_PARTITION_SIGNOFFS_leakage := irc_lane_leakage irc_solver_leakage

# The start layouts are the Release 1.3 partitions and the Release 1.4 top,
# each with the sign-off configuration that extracts its parasitics.
ECO_SWAP_START_PARTITIONS_leakage := spares
ECO_SWAP_START_SIGNOFF_irc_lane   := irc_lane_spares
ECO_SWAP_START_SIGNOFF_irc_solver := irc_solver_spares
ECO_SWAP_START_SIGNOFF_sumas_irc  := sumas_irc_strobe_spacing
