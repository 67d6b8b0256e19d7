# ============================================================================
# floorplan.tcl
# Combining lane outline, weight bank stack and pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Weight banks
# ----------------------------------------------------------------------------
# Bank A lies below bank B. A bank's lowest pin sits one M4 track above
# its edge, where the router cannot reach it past a bank that abuts it, so
# the banks stand ten tracks apart.
set sram_master  [$db findMaster fakeram_256x64]
set srams        [instances_of $block fakeram_256x64]
set sram_width   [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height  [ord::dbu_to_microns [$sram_master getHeight]]
set sram_gap     0.48
set stack_height [expr {[llength $srams] * ($sram_height + $sram_gap) - $sram_gap}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width holds the standard cells at the target utilization, with each
# flop counted at the size of its scan twin and room for repair buffers,
# but never narrows the block past the aspect limit.
set target_util     0.54
set placed_growth   1.08
set max_aspect      1.5
set core_margin     0.54
set sram_halo_x     2.16
set sram_halo_y     1.08
set stack_clearance 2.16
set m4_pitch        0.048

set cell_area [scan_cell_area $block]

# The stack sits on the M4 track grid, so the banks' pins meet tracks.
set stack_y     [expr {ceil(($core_margin + $stack_clearance) / $m4_pitch) * $m4_pitch}]
set core_height [expr {$stack_y - $core_margin + $stack_height + $stack_clearance}]
set core_rows   [expr {int(ceil($core_height / $kit_row_height))}]
set core_height [expr {$core_rows * $kit_row_height}]
set keepout     [expr {($sram_width + $sram_halo_x) * ($stack_height + 2 * $sram_halo_y)}]
set core_area   [expr {$cell_area * $placed_growth / $target_util + $keepout}]
set area_width  [expr {$core_area / $core_height}]
set least_width [expr {($core_height + 2 * $core_margin) / $max_aspect - 2 * $core_margin}]
set core_sites  [expr {int(ceil(max($area_width, $least_width) / $kit_site_width))}]

initialize_floorplan -site $kit_site -rows $core_rows -sites $core_sites -core_space $core_margin
source $kit_dir/openRoad/make_tracks.tcl
align_tracks

puts [format "lane outline: core %.2f x %.2f um, %.1f um2 of cells, width %.2f by area and %.2f by aspect" \
    [expr {$core_sites * $kit_site_width}] $core_height $cell_area $area_width $least_width]

# ----------------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------------
# Mirrored about the y axis, so the pins on the macro's left edge face east.
set core_box [$block getCoreArea]
set stack_x  [ord::dbu_to_microns [$core_box xMin]]
set y        $stack_y
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $stack_x $y] -orientation MY -exact
    $sram setPlacementStatus FIRM
    set y [expr {$y + $sram_height + $sram_gap}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Weights enter under the banks, samples under the multipliers, layers
# leave north.
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set split_x    [expr {round($die_width / 2)}]
set die_right  [expr {int($die_width)}]

set weight_pins [lmap port [get_ports {weight_*}] {get_full_name $port}]
set sample_pins [lmap port [get_ports {sample_* clk rst_n scan_*}] {get_full_name $port}]
set layer_pins  [lmap port [get_ports {layer_*}] {get_full_name $port}]

set_io_pin_constraint -region bottom:0-$split_x          -pin_names $weight_pins
set_io_pin_constraint -region bottom:$split_x-$die_right -pin_names $sample_pins
set_io_pin_constraint -region top:*                      -pin_names $layer_pins
place_pins -hor_layers M4 -ver_layers M5
