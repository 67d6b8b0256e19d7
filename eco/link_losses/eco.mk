# ============================================================================
# eco.mk
# LINK_LOSSES register of Release 1.1
# ============================================================================

ECO_NAME     := link_losses
ECO_RELEASE  := 1.1
ECO_PATCHES  := eco/link_losses/rtl.patch eco/link_losses/tb.patch
ECO_SIGNOFF  := sumas_irc_link_losses
