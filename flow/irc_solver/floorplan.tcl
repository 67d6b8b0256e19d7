# ============================================================================
# floorplan.tcl
# Solver outline, SRAM columns and pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# West to east: serving store, logic, serving store, neighbor store, logic,
# inverse stores. Each pair faces its logic column, so the serving pair
# feeds the estimate and Gram logic and the east pair the inverter and the
# weight engine.
set wide_master   [$db findMaster fakeram_256x128]
set narrow_master [$db findMaster fakeram_256x64]
set serving       {}
set neighbor      {}
foreach inst [instances_of $block fakeram_256x128] {
    if {[string match *neighbor* [$inst getName]]} {
        lappend neighbor $inst
    } else {
        lappend serving $inst
    }
}
set inverse [instances_of $block fakeram_256x64]
if {[llength $serving] != 2 || [llength $neighbor] != 1 || [llength $inverse] != 2} {
    error "solver floorplan: expected two serving, one neighbor and two inverse stores"
}

# Name, orientation and SRAMs of each column; MY turns the pins east.
set columns [list \
    [list west_serving  MY [lrange $serving 0 0]] \
    [list east_serving  R0 [lrange $serving 1 1]] \
    [list neighbor      MY $neighbor] \
    [list inverse       R0 $inverse]]

# A SRAM's lowest pin sits one M4 track above its edge, where the router
# cannot reach it past a SRAM that abuts it, so the stacked inverse stores
# stand ten tracks apart.
set stack_gap     0.48
set column_width  [ord::dbu_to_microns [$wide_master getWidth]]
set column_height [expr {max([ord::dbu_to_microns [$wide_master getHeight]], \
                             2 * [ord::dbu_to_microns [$narrow_master getHeight]] + $stack_gap)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the standard cells at the target utilization, each flop
# counted as its scan twin, with the growth from the scan netlist to
# placement (4% in the first routed solver).
# Where that area would make a block of column height too wide for the
# aspect limit, the core grows taller, and the columns stand on its south
# side under a band of logic that spans the whole width along the north
# edge, where the weights leave.
set target_util      0.54
set placed_growth    1.04
set max_aspect       1.5
set sizing_aspect    1.4
set core_margin      0.54
set sram_halo_x      2.16
set sram_halo_y      1.08
set column_clearance 2.16
set m4_pitch         0.048

set cell_area [scan_cell_area $block]

# The columns sit on the M4 track grid, so the pins meet tracks.
set column_y     [expr {ceil(($core_margin + $column_clearance) / $m4_pitch) * $m4_pitch}]
set least_height [expr {$column_y - $core_margin + $column_height + $column_clearance}]
set keepout      [expr {4 * ($column_width + $sram_halo_x) * ($column_height + 2 * $sram_halo_y)}]
set core_area    [expr {$cell_area * $placed_growth / $target_util + $keepout}]
set core_height  [expr {max($least_height, sqrt($core_area / $sizing_aspect))}]
set core_rows    [expr {int(ceil($core_height / $kit_row_height))}]
set core_height  [expr {$core_rows * $kit_row_height}]
set logic_width  [expr {($core_area / $core_height - 4 * ($column_width + $sram_halo_x)) / 2}]
set logic_width  [expr {ceil($logic_width / $kit_site_width) * $kit_site_width}]
set core_width   [expr {4 * ($column_width + $sram_halo_x) + 2 * $logic_width}]
set aspect       [expr {($core_width + 2 * $core_margin) / ($core_height + 2 * $core_margin)}]
if {$aspect > $max_aspect || 1.0 / $aspect > $max_aspect} {
    error [format "solver floorplan: aspect %.2f beyond the limit" $aspect]
}
set core_sites   [expr {int(ceil($core_width / $kit_site_width))}]

set core_x1 [expr {$core_margin + $core_sites * $kit_site_width}]
set core_y1 [expr {$core_margin + $core_rows * $kit_row_height}]
initialize_floorplan -site $kit_site -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $kit_dir/openRoad/make_tracks.tcl
router_align_tracks

puts [format "solver outline: core %.2f x %.2f um, %.1f um2 of cells, logic columns %.2f um" \
    $core_width $core_height $cell_area $logic_width]

# ----------------------------------------------------------------------------
# Column placement
# ----------------------------------------------------------------------------
# The two middle columns stand back to back, with no channel between them.
set core_x      [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set column_x    [list \
    $core_x \
    [expr {$core_x + $column_width + 2 * $sram_halo_x + $logic_width}] \
    [expr {$core_x + 2 * $column_width + 2 * $sram_halo_x + $logic_width}] \
    [expr {$core_x + 3 * $column_width + 4 * $sram_halo_x + 2 * $logic_width}]]

foreach column $columns x $column_x {
    lassign $column name orientation srams
    set y $column_y
    foreach sram $srams {
        place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
        $sram setPlacementStatus FIRM
        set y [expr {$y + [ord::dbu_to_microns [[$sram getMaster] getHeight]] + $stack_gap}]
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Estimates come from the west and weights leave north towards the lanes.
# Pins on the side edges are on M6, which crosses the edge columns.
set estimate_pins [lmap port [get_ports {est_*}] {get_full_name $port}]
set weight_pins   [lmap port [get_ports {weight_*}] {get_full_name $port}]
set control_pins  [lmap port [get_ports {set_* cfg_* status_* clk rst_n}] {get_full_name $port}]
set scan_pins     [lmap port [get_ports {scan_*}] {get_full_name $port}]

set_io_pin_constraint -region left:*   -pin_names $estimate_pins
set_io_pin_constraint -region top:*    -pin_names $weight_pins
set_io_pin_constraint -region right:*  -pin_names $control_pins
set_io_pin_constraint -region bottom:* -pin_names $scan_pins
place_pins -hor_layers M6 -ver_layers M5
