# ============================================================================
# kit.tcl
# ASAP7 files and corner settings shared by every level
# ============================================================================

set kit_dir      $::env(PLATFORM_DIR)
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_vts      {R L SL}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set kit_tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Placement times the slow corner (SS, 0.63 V, 100 C); the clock tree and
# routing stages load the fast corner (FF) beside it for hold, and views of
# a block are written for each corner in turn.
set kit_corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit_corners      [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $kit_corner}]
set kit_corner_codes {slow SS typical TT fast FF}

set kit_libs_by_corner {}
foreach corner $kit_corners {
    set code [dict get $kit_corner_codes $corner]
    foreach vt $kit_vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_2*.lib*]]
            dict lappend kit_libs_by_corner $corner [lindex $files 0]
        }
    }
}
set kit_libs [dict get $kit_libs_by_corner [lindex $kit_corners 0]]

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
# Fractional drive cells crowd the pins; DFFHQx4 has no scan twin. SLVT
# stays out of repair, as out of synthesis, while the levels close without
# it, which keeps it far below its limit of 25% of the cells.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}

set kit_tap_cell   TAPCELL_ASAP7_75t_R
set kit_site       asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# Returns the scan flop that replaces a plain flop, or "" for other cells.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge rest]} {
        return SDF${edge}${rest}
    }
    return ""
}

# Standard cell area of the netlist, each flop counted as its scan twin.
proc scan_cell_area {block} {
    set db   [ord::get_db]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Instances of one master, in order of name.
proc instances_of {block master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set found  {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lmap name [lsort $found] {$block findInst $name}]
}
