# ============================================================================
# eco.mk
# LINK_LOSSES register of Release 1.1
# ============================================================================

ECOS                     += link_losses
ECO_RELEASE_link_losses  := 1.1
ECO_PREVIOUS_link_losses :=
ECO_PATCHES_link_losses  := eco/link_losses/rtl.patch eco/link_losses/tb.patch
ECO_SIGNOFF_link_losses  := sumas_irc_link_losses
