# ============================================================================
# floorplan.tcl
# Combining lane outline, weight banks and pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Weight banks
# ----------------------------------------------------------------------------
# Bank A stands on the west edge and bank B on the east edge, each with
# its pins facing the multipliers between them.
set sram_master [$db findMaster fakeram_256x64]
set bank_a      [$block findInst u_bank_a.u_macro]
set bank_b      [$block findInst u_bank_b.u_macro]
if {$bank_a eq "NULL" || $bank_b eq "NULL"} {
    error "lane floorplan: expected the weight banks u_bank_a and u_bank_b"
}
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the standard cells at the target utilization, with each
# flop counted at the size of its scan twin and the growth from the scan
# netlist to placement (5% in the first routed lane), beside the banks and
# their halos. It is as near square as the rows allow.
set target_util   0.54
set placed_growth 1.05
set core_margin   0.54
set sram_halo_x   2.16
set sram_halo_y   1.08
set m4_pitch      0.048
set macro_grid    0.432

set cell_area   [scan_cell_area $block]
set keepout     [expr {2 * ($sram_width + $sram_halo_x) * ($sram_height + 2 * $sram_halo_y)}]
set core_area   [expr {$cell_area * $placed_growth / $target_util + $keepout}]
set core_rows   [expr {int(ceil(sqrt($core_area) / $kit_row_height))}]
set core_height [expr {$core_rows * $kit_row_height}]
set core_sites  [expr {int(ceil($core_area / $core_height / $kit_site_width))}]
set core_width  [expr {$core_sites * $kit_site_width}]
if {$core_height < $sram_height + 2 * $sram_halo_y} {
    error "lane floorplan: the core is lower than a bank"
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
router_align_tracks

puts [format "lane outline: core %.2f x %.2f um, %.1f um2 of cells" $core_width $core_height $cell_area]

# ----------------------------------------------------------------------------
# Bank placement
# ----------------------------------------------------------------------------
# Both banks sit halfway up on the M4 track grid, so their pins meet
# tracks. Bank A is mirrored about the y axis, so the pins on the macro's
# left edge face east.
set bank_y [expr {round(($die_height - $sram_height) / 2 / $m4_pitch) * $m4_pitch}]
set west_x $core_margin
set east_x [expr {floor(($core_margin + $core_width - $sram_width) / $macro_grid) * $macro_grid}]

place_macro -macro_name [$bank_a getName] -location [list $west_x $bank_y] -orientation MY -exact
place_macro -macro_name [$bank_b getName] -location [list $east_x $bank_y] -orientation R0 -exact
$bank_a setPlacementStatus FIRM
$bank_b setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Weights enter in the west half, samples in the east half, and layers
# leave north.
set split_x   [expr {round($die_width / 2)}]
set die_right [expr {int($die_width)}]

set weight_pins [lmap port [get_ports {weight_*}] {get_full_name $port}]
set sample_pins [lmap port [get_ports {sample_* clk rst_n scan_*}] {get_full_name $port}]
set layer_pins  [lmap port [get_ports {layer_*}] {get_full_name $port}]

set_io_pin_constraint -region bottom:0-$split_x          -pin_names $weight_pins
set_io_pin_constraint -region bottom:$split_x-$die_right -pin_names $sample_pins
set_io_pin_constraint -region top:*                      -pin_names $layer_pins
place_pins -hor_layers M4 -ver_layers M5
