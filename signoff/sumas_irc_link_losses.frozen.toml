# ============================================================================
# sumas_irc_link_losses.frozen.toml
# Frozen layout of the ECO, generated
# ============================================================================

# Written by flow/common/eco_frozen.py from the ECO stage's change report;
# make writes it again after every ECO run.

[frozen]
start  = "build/sumas_irc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_08053_",
    "_08109_",
    "_08121_",
    "_08127_",
    "_08058_",
    "_08064_",
    "_08070_",
    "_08082_",
    "_08087_",
    "_08093_",
    "_08105_",
    "_09064_",
    "_08110_",
    "_08116_",
    "_08132_",
    "_08076_",
    "_08099_",
    "_08052_",
    "_08108_",
    "_08120_",
    "_08126_",
    "_08057_",
    "_08063_",
    "_08069_",
    "_08081_",
    "_08086_",
    "_08092_",
    "_08104_",
    "_08217_",
    "_08044_",
    "_08115_",
    "_08131_",
    "_08075_",
    "_08098_",
    "_08051_",
    "_08107_",
    "_08119_",
    "_08125_",
    "_08056_",
    "_08061_",
    "_08062_",
    "_08067_",
    "_08068_",
    "_08079_",
    "_08080_",
    "_08085_",
    "_08090_",
    "_08091_",
    "_08103_",
    "_08043_",
    "_08114_",
    "_08130_",
    "_08073_",
    "_08074_",
    "_08096_",
    "_08097_",
    "_08040_",
    "_08050_",
    "_08117_",
    "_08118_",
    "_08054_",
    "_08055_",
    "_08059_",
    "_08060_",
    "_08065_",
    "_08066_",
    "_08077_",
    "_08078_",
    "_08083_",
    "_08084_",
    "_08088_",
    "_08089_",
    "_08128_",
    "_08129_",
    "_08071_",
    "_08072_",
    "_08094_",
    "_08095_",
    "_08049_",
]
reason = "the 79 named gates and buffers drove only the logic that the ECO replaced and were removed; 770 fillers gave way to the new cells, and the holes beside them were filled again"
