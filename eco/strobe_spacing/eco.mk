# ============================================================================
# eco.mk
# Strobe spacing fix of Release 1.4, made in metal through spares
# ============================================================================

ECOS                          += strobe_spacing
ECO_RELEASE_strobe_spacing    := 1.4
ECO_PREVIOUS_strobe_spacing   := spares
ECO_PATCHES_strobe_spacing    := eco/strobe_spacing/rtl.patch eco/strobe_spacing/tb.patch
ECO_METAL_strobe_spacing      := sumas_irc
ECO_SIGNOFF_strobe_spacing    := sumas_irc_strobe_spacing
ECO_PARTITIONS_strobe_spacing := spares
