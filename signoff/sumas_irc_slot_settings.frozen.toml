# ============================================================================
# sumas_irc_slot_settings.frozen.toml
# Frozen layout of the ECO, generated
# ============================================================================

# Written by flow/common/eco_frozen.py from the ECO stage's change report;
# make writes it again after every ECO run.

[frozen]
start  = "build/eco/link_losses/sumas_irc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_slot_timer.cutoff_soon$_DFF_P_",
    "_09047_",
    "_09042_",
]
reason = "the 3 named cells (1 of them registers that the patched RTL no longer has, taken off their scan chains) drove only the logic that the ECO replaced and were removed; 6 fillers gave way to the new cells, and the holes beside them were filled again"
