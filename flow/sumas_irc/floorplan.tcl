# ============================================================================
# floorplan.tcl
# Top-level outline, partitions, PHY and pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Hard blocks
# ----------------------------------------------------------------------------
set lanes  [instances_of $block irc_lane]
set solver [lindex [instances_of $block irc_solver] 0]
set phy    [lindex [instances_of $block frontend_phy] 0]
if {[llength $lanes] != 4 || $solver eq "" || $phy eq ""} {
    error "top floorplan: expected four lanes, the solver and the PHY"
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of $solver] solver_width solver_height
lassign [size_of $phy] phy_width phy_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Samples rise from the PHY on the south edge through the channel between
# the rows into the lanes, and layers leave from the collector strip on the
# north edge. Estimates enter the solver from the port strip on the west.
set west_strip      8.64
set east_strip      8.64
set south_strip     4.32
set collector_strip 10.80
set row_channel     10.80
set lane_channel    4.32
set phy_channel     8.64
set phy_halo        4.00
set block_halo      0.54
set place_grid      2.16
set place_grid_y    0.192

# Blocks stand at x on a 2.16 um grid, a multiple of the sites (0.054 um)
# and of the M5 track pitch (0.048 um), and at y on a 0.192 um grid, a
# multiple of the M4 and M6 track pitches (0.048 and 0.064 um), so that
# the pins on their edges meet the top's tracks.

# The lanes stand at one pitch on that grid, so every gap between them is
# the same.
set lane_pitch     [expr {ceil(($lane_width + $lane_channel) / $place_grid) * $place_grid}]
set lane_row_width [expr {3 * $lane_pitch + $lane_width}]
set low_row_width  [expr {$solver_width + $phy_channel + $phy_width}]
set die_width      [expr {$west_strip + max($lane_row_width, $low_row_width) + $east_strip}]
set low_row_height [expr {max($solver_height, $phy_height + $phy_halo)}]
set die_height     [expr {$south_strip + $low_row_height + $row_channel + $lane_height + $collector_strip}]
set core_rows      [expr {int(ceil($die_height / $kit_row_height))}]
set core_sites     [expr {int(ceil($die_width / $kit_site_width))}]

set die_box [list 0 0 [expr {$core_sites * $kit_site_width}] [expr {$core_rows * $kit_row_height}]]
initialize_floorplan -site $kit_site -die_area $die_box -core_area $die_box
source $kit_dir/openRoad/make_tracks.tcl
router_align_tracks

puts [format "top outline: %.2f x %.2f um" [expr {$core_sites * $kit_site_width}] [expr {$core_rows * $kit_row_height}]]

# ----------------------------------------------------------------------------
# Block placement
# ----------------------------------------------------------------------------
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Lanes in a row along the north half, lane 0 in the west
set lane_y [snap [expr {$south_strip + $low_row_height + $row_channel}] $place_grid_y]
set x      $west_strip
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -exact
    $lane setPlacementStatus FIRM
    set x [expr {$x + $lane_pitch}]
}

# Solver in the south-west, its estimate pins facing the port strip
place_macro -macro_name [$solver getName] -location [list $west_strip [snap $south_strip $place_grid_y]] -exact
$solver setPlacementStatus FIRM

# PHY on the south edge beside the solver, pins north towards the ingress
set phy_x [snap [expr {$west_strip + $solver_width + $phy_channel}] $place_grid]
place_macro -macro_name [$phy getName] -location [list $phy_x 0] -exact
$phy setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set phy_box [$phy getBBox]
set phy_x0  [ord::dbu_to_microns [$phy_box xMin]]
set phy_x1  [ord::dbu_to_microns [$phy_box xMax]]
set phy_y1  [ord::dbu_to_microns [$phy_box yMax]]
# Nothing is routed over the PHY below M7; its pins on the north face stay
# open, since the keep-out stops short of them.
set pin_depth 0.0
foreach mterm [[$phy getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_depth [expr {max($pin_depth, [ord::dbu_to_microns [expr {[[$phy getMaster] getHeight] - [$box yMin]}]])}]
        }
    }
}
set keepout_top [expr {$phy_y1 - $pin_depth - 0.2}]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [ord::microns_to_dbu $keepout_top]
}

# Rows give way 4 um around the PHY, so its halo holds no cell, and stop
# at the partitions.
set halo_x0 [expr {[$phy_box xMin] - [ord::microns_to_dbu $phy_halo]}]
set halo_x1 [expr {[$phy_box xMax] + [ord::microns_to_dbu $phy_halo]}]
set halo_y1 [expr {[$phy_box yMax] + [ord::microns_to_dbu $phy_halo]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $halo_y1 || [$box xMax] <= $halo_x0 || [$box xMin] >= $halo_x1} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$site getWidth]
    set left   [expr {($halo_x0 - [$box xMin]) / $step}]
    set right  [expr {([$box xMax] - $halo_x1) / $step}]
    set y      [$box yMin]
    set x_end  [$box xMax]
    set x_low  [$box xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
        odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
        odb::dbRow_create $block ${name}_east $site [expr {$x_end - $right * $step}] $y $orient HORIZONTAL $right $step
    }
}

tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $block_halo -halo_width_y $block_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set estimate_pins [lmap port [get_ports {est_*}] {get_full_name $port}]
set layer_pins    [lmap port [get_ports {layer_*}] {get_full_name $port}]
set east_pins     [lmap port [get_ports {slot_strobe symbol_strobe ring_* clk rst_n}] {get_full_name $port}]
set scan_pins     [lmap port [get_ports {scan_*}] {get_full_name $port}]

set solver_top [expr {int($south_strip + $solver_height)}]
set scan_right [expr {int($phy_x0 - $phy_halo)}]

set_io_pin_constraint -region left:0-$solver_top    -pin_names $estimate_pins
set_io_pin_constraint -region top:*                 -pin_names $layer_pins
set_io_pin_constraint -region right:*               -pin_names $east_pins
set_io_pin_constraint -region bottom:0-$scan_right  -pin_names $scan_pins

# Each chain's input and output stand side by side, so a chain that starts
# and ends at the south edge of its strip ends near its own output.
set scan_pairs {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names $scan_pairs

# The grid's via stacks from the rails up to each pair of M7 straps land on
# M5 at the north and south edges too, so pins keep 0.5 um clear of them.
# Pitch, offset and width are the M7 straps' in the power grid.
set strap_pitch  10.80
set strap_offset 1.62
set strap_pair   [expr {3 * 0.544}]
set die_x1       [ord::dbu_to_microns [[$block getDieArea] xMax]]
set excluded     {}
for {set x $strap_offset} {$x < $die_x1} {set x [expr {$x + $strap_pitch}]} {
    set span [format "%.3f-%.3f" [expr {max(0.0, $x - 0.5)}] [expr {min($die_x1, $x + $strap_pair + 0.5)}]]
    lappend excluded -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded
