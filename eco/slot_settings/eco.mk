# ============================================================================
# eco.mk
# Slot timer settings fix of Release 1.2
# ============================================================================

ECOS                       += slot_settings
ECO_RELEASE_slot_settings  := 1.2
ECO_PREVIOUS_slot_settings := link_losses
ECO_PATCHES_slot_settings  := eco/slot_settings/rtl.patch eco/slot_settings/tb.patch
ECO_SIGNOFF_slot_settings  := sumas_irc_slot_settings
