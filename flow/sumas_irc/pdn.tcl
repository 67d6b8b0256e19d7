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
# The PHY's supply pins stand in columns one mesh pitch apart, and the
# mesh is offset so that a VSS strap lies over each of its VSS columns.
# The M7 pairs start 1.62 um from the west edge, so that the last pair
# still fits at the east edge; from 2.7 um its VSS strap fell off the die
# and the clock root's cells there reached VSS only along 10 um of rail
# (2.1% drop).
set mesh_pitch   10.80
set mesh_width   2.000
set mesh_spacing 1.600
set phy          [lindex [instances_of [ord::get_db_block] frontend_phy] 0]
set phy_x        [ord::dbu_to_microns [[$phy getBBox] xMin]]
if {[$phy getOrient] ne "R0"} {
    error "pdn: the PHY's supply columns are read unmirrored, but it stands [$phy getOrient]"
}
set phy_columns  {}
foreach mpin [[[$phy getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        lappend phy_columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set vss_x        [expr {$phy_x + [lindex [lsort -real -unique $phy_columns] 0]}]
set mesh_offset  [expr {fmod($vss_x - $mesh_width - $mesh_spacing + 100 * $mesh_pitch, $mesh_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 1.62 -spacing 0.544 -nets {VDD VSS}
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
# The PHY brings VDDPHY and VSS up as M8 pads under its M9 straps. Its VSS
# straps stand in line with the core grid's and meet them at its edge. Its
# VDDPHY straps lie halfway between, over the VDDPHY columns, and end at
# their last pad, 9 um below the core grid, so the rail never meets VDD.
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

# ----------------------------------------------------------------------------
# PHY pad rows
# ----------------------------------------------------------------------------
# Bumps stand on every other strap over the PHY, so an M8 strap along each
# row of pads joins the straps of its net in the top's own metal, and no
# pad is fed only through the PHY's inside. Each pad must also have its
# via array from the strap above.
set m8     [[[ord::get_db] getTech] findLayer M8]
set origin [$phy getLocation]
foreach net_name {VDDPHY VSS} {
    set net  [$block findNet $net_name]
    set rows {}
    foreach mpin [[[$phy getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            set pad [list [expr {[lindex $origin 0] + [$box xMin]}] [expr {[lindex $origin 1] + [$box yMin]}] \
                          [expr {[lindex $origin 0] + [$box xMax]}] [expr {[lindex $origin 1] + [$box yMax]}]]
            dict lappend rows [lindex $pad 1] $pad
        }
    }
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            if {[string match via8* [$via getName]] || [string match V8* [$via getName]]} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set rails [odb::dbSWire_create $net ROUTED]
    dict for {y0 pads} $rows {
        set x0 [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 0}]]
        set x1 [tcl::mathfunc::max {*}[lmap pad $pads {lindex $pad 2}]]
        odb::dbSBox_create $rails $m8 $x0 $y0 $x1 [lindex [lindex $pads 0] 3] STRIPE
        foreach pad $pads {
            lassign $pad px0 py0 px1 py1
            set found 0
            foreach via $vias {
                lassign $via vx0 vy0 vx1 vy1
                if {$vx0 < $px1 && $vx1 > $px0 && $vy0 < $py1 && $vy1 > $py0} {
                    set found 1
                }
            }
            if {!$found} {
                error "pdn: the $net_name pad at [ord::dbu_to_microns $px0] [ord::dbu_to_microns $py0] has no via to its strap"
            }
        }
    }
}
