# ============================================================================
# eco.mk
# Slot timer settings fix of Release 1.2
# ============================================================================

ECO_NAME     := slot_settings
ECO_RELEASE  := 1.2
ECO_PATCHES  := eco/slot_settings/rtl.patch eco/slot_settings/tb.patch
ECO_SIGNOFF  := sumas_irc_slot_settings
