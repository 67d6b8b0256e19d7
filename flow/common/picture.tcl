# ============================================================================
# picture.tcl
# Layout picture of a stage's DEF
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells, so they are left out.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
