# ============================================================================
# pdn.tcl
# Top-level power grid from M9 down to the rails
# ============================================================================

add_global_connection -net VDD    -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPHY -inst_pattern {.*} -pin_pattern {^VDDPHY$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPHY

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails in the top's own rows, M7 straps that also cross the partitions,
# and the M8 and M9 mesh that the bumps feed. Vias above M6 need a wider
# cut pitch than the default arrays, which break the spacing rules. M8 and
# M9 have 0.4 ohm a square, as M7, so their straps are as wide as the
# rules let them be (2 um) at half the first pitch; with 1.6 um straps at
# 21.6 um the core drop at the solver was 2.1% against the top's 2%.
# Sign-off draws a macro's supply current at the middle of each of its pin
# stripes, so the mesh is offset to put a VSS strap and a VDDPHY strap
# either side of the PHY's middle (see the PHY rail below).
set mesh_pitch   10.80
set mesh_width   2.000
set mesh_spacing 1.600
set phy_x        [ord::dbu_to_microns [[[lindex [instances_of [ord::get_db_block] frontend_phy] 0] getBBox] xMin]]
set phy_middle   [expr {$phy_x + 48.0}]
set vss_x        [expr {$phy_middle - $mesh_pitch / 4}]
set mesh_offset  [expr {fmod($vss_x - $mesh_width - $mesh_spacing + 100 * $mesh_pitch, $mesh_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 2.70 -spacing 0.544 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
    -spacing $mesh_spacing -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
    -spacing $mesh_spacing -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's M6 straps are its supply pins; the M7 straps land on them.
define_pdn_grid -name partitions -macro -cells {irc_lane irc_solver} -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# PHY rail
# ----------------------------------------------------------------------------
# The PHY brings VDDPHY and VSS up as M8 stripes. Its M9 VSS straps stand
# in line with the core grid's and meet them at its edge. Its VDDPHY straps
# lie halfway between and end at its edge, 1 um below the core grid's VDD
# straps, so the rail never meets VDD. The straps either side of the PHY's
# middle end 1.7 um from it.
set vss_offset [expr {fmod($vss_x - $phy_x + 100 * $mesh_pitch, $mesh_pitch)}]
set phy_offset [expr {fmod($vss_offset + $mesh_pitch / 2, $mesh_pitch)}]

define_pdn_grid -name phy -macro -cells frontend_phy -voltage_domains CORE -halo 0
add_pdn_stripe -grid phy -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $vss_offset -nets {VSS} \
    -extend_to_boundary
add_pdn_stripe -grid phy -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $phy_offset -nets {VDDPHY} \
    -extend_to_boundary
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ----------------------------------------------------------------------------
# PHY ground joins the core ground
# ----------------------------------------------------------------------------
# The PHY's VSS straps end at its last via and the core grid's start just
# above its edge. An M9 bridge joins each aligned pair, so the PHY's ground
# is part of the core's.
set block   [ord::get_db_block]
set vss     [$block findNet VSS]
set m9      [[[ord::get_db] getTech] findLayer M9]
set phy_box [[lindex [instances_of $block frontend_phy] 0] getBBox]
set lower   {}
set upper   {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
            continue
        }
        if {[$box xMin] < [$phy_box xMin] || [$box xMax] > [$phy_box xMax]} {
            continue
        }
        if {[$box yMax] <= [$phy_box yMax]} {
            lappend lower [list [$box xMin] [$box xMax] [$box yMax]]
        } elseif {[$box yMin] >= [$phy_box yMax]} {
            lappend upper [list [$box xMin] [$box xMax] [$box yMin]]
        }
    }
}
set bridge  [odb::dbSWire_create $vss ROUTED]
set bridged 0
foreach strap $lower {
    lassign $strap x0 x1 y0
    foreach above $upper {
        if {[lindex $above 0] == $x0 && [lindex $above 1] == $x1} {
            odb::dbSBox_create $bridge $m9 $x0 $y0 $x1 [lindex $above 2] STRIPE
            incr bridged
        }
    }
}
if {$bridged == 0} {
    error "pdn: no PHY ground strap meets the core grid"
}
