# ============================================================================
# run_spares.tcl
# Spare cell clusters on a routed and filled database
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# The constraints are read on the built tree.
set ::clock_tree_built 1
source $level_dir/setup.tcl
source $::env(FLOW_DIR)/common/reports.tcl
router_extraction_rules $kit_dir/rcx_patterns.rules
source $level_dir/route.tcl
source $level_dir/spares.tcl
source $::env(ROUTER_ECO_STEPS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spare set
# ----------------------------------------------------------------------------
# One cluster, widest cells first so that they take the widest gaps. The
# library has no mux cell: AO22 with an inverter is the 2:1 mux.
set spare_set {
    flop_0   SDFHx1_ASAP7_75t_R
    xor2_0   XOR2x2_ASAP7_75t_R
    aoi22_0  AOI22x1_ASAP7_75t_R
    oai22_0  OAI22x1_ASAP7_75t_R
    ao22_0   AO22x1_ASAP7_75t_R
    nand2_0  NAND2x1_ASAP7_75t_R
    nand2_1  NAND2x1_ASAP7_75t_R
    nor2_0   NOR2x1_ASAP7_75t_R
    nor2_1   NOR2x1_ASAP7_75t_R
    buf_0    BUFx2_ASAP7_75t_R
    inv_0    INVx1_ASAP7_75t_R
    inv_1    INVx1_ASAP7_75t_R
    tielo    TIELOx1_ASAP7_75t_R
    tiehi    TIEHIx1_ASAP7_75t_R
}

proc is_filler {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_place [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        error "spares: the start layout already holds [$inst getName]"
    }
    dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set start_wires [$net getName] [$wire getLength]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each macro with its halo, every placement blockage and, between two
# macros that face each other closer than a plain channel's width, the
# channel itself.
set keepouts {}
set macros   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [spare_macro_halo [[$inst getMaster] getName]] halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set channel_width [expr {round($spare_channel_width * $dbu)}]
set channels {}
foreach first $macros {
    foreach second $macros {
        lassign $first  ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $bx0 - $ax1 <= $channel_width && $by0 < $ay1 && $ay0 < $by1} {
            lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        if {$by0 >= $ay1 && $by0 - $ay1 <= $channel_width && $bx0 < $ax1 && $ax0 < $bx1} {
            lappend channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
    }
}

# Where a channel ends on a macro's side within a channel's width, as
# between two lanes above the solver, the crossing is channel too.
set crossings {}
foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$mx0 <= $cx0 && $mx1 >= $cx1} {
            if {$my1 <= $cy0 && $cy0 - $my1 <= $channel_width && $cy0 > $my1} {
                lappend crossings [list $cx0 $my1 $cx1 $cy0]
            }
            if {$my0 >= $cy1 && $my0 - $cy1 <= $channel_width && $my0 > $cy1} {
                lappend crossings [list $cx0 $cy1 $cx1 $my0]
            }
        }
        if {$my0 <= $cy0 && $my1 >= $cy1} {
            if {$mx1 <= $cx0 && $cx0 - $mx1 <= $channel_width && $cx0 > $mx1} {
                lappend crossings [list $mx1 $cy0 $cx0 $cy1]
            }
            if {$mx0 >= $cx1 && $mx0 - $cx1 <= $channel_width && $mx0 > $cx1} {
                lappend crossings [list $cx1 $cy0 $mx0 $cy1]
            }
        }
    }
}
# A channel that the floorplan gives registers, as the one between the
# solver and the lanes with the low repeater, is a logic region like any
# other and gets clusters in its rows. The rest hold only wires and buffers
# and stay free.
set register_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} {
        lassign [$inst getLocation] x y
        lappend register_points $x $y
    }
}
set kept_channels {}
set logic_channels 0
foreach box [concat $channels $crossings] {
    lassign $box x0 y0 x1 y1
    set holds 0
    foreach {x y} $register_points {
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set holds 1
            break
        }
    }
    if {$holds} {
        incr logic_channels
    } else {
        lappend kept_channels $box
    }
}
set keepouts [concat $keepouts $kept_channels]
set channels [llength $kept_channels]
puts "spares: [llength $macros] macros, [llength [$block getBlockages]] blockages, $channels channels and crossings kept out, $logic_channels with registers open"

proc in_keepout {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------
# A gap is a run of abutting fillers in one row. It is cut into free
# stretches of whole sites outside the keep-outs.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set fillers_by_row [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lassign [$inst getLocation] x y
        dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getOrient] [$inst getName]]
    }
}

# Each free stretch: row y, orientation, x0, x1
set stretches {}
dict for {y fillers} $fillers_by_row {
    set run_x0 ""
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler x0 x1 orient
        if {$run_x0 ne "" && $x0 == $run_x1} {
            set run_x1 $x1
            continue
        }
        if {$run_x0 ne ""} {
            lappend runs [list $y $run_orient $run_x0 $run_x1]
        }
        set run_x0 $x0
        set run_x1 $x1
        set run_orient $orient
    }
    lappend runs [list $y $run_orient $run_x0 $run_x1]
}
foreach run $runs {
    lassign $run y orient x0 x1
    set start ""
    for {set x $x0} {$x < $x1} {incr x $site_width} {
        set free [expr {![in_keepout $x $y [expr {$x + $site_width}] [expr {$y + $row_height}]]}]
        if {$free && $start eq ""} {
            set start $x
        } elseif {!$free && $start ne ""} {
            lappend stretches [list $y $orient $start $x]
            set start ""
        }
    }
    if {$start ne ""} {
        lappend stretches [list $y $orient $start $x1]
    }
}
puts "spares: [llength $runs] filler gaps, [llength $stretches] free stretches"

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# A control register's distance to the clusters counts twice, so that the
# control logic has clusters at half the distance. A register inside a
# keep-out is reached only from its edge, so it counts once. Clock gates
# are no registers here.
set registers {}
set control_count 0
set channel_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set box    [$inst getBBox]
    set weight 1.0
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr channel_count
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                                $weight [$inst getName]]
        continue
    }
    foreach pattern $spare_control_patterns {
        if {[regexp $pattern [$inst getName]]} {
            set weight 2.0
            incr control_count
            break
        }
    }
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                            $weight [$inst getName]]
}
if {[llength $registers] == 0} {
    error "spares: no registers found"
}
puts "spares: [llength $registers] registers, $control_count of them control, $channel_count in a keep-out"

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Each cell of a cluster takes the free stretch nearest to the seed that is
# wide enough, as near the seed's x as the stretch allows.
proc stretch_distance {stretch x y} {
    lassign $stretch row_y orient x0 x1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    return [expr {$dx + abs($row_y + $::row_height / 2 - $y)}]
}

set removed_fillers {}
set spare_cells     {}

proc place_spare {name master_name x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set width [$master getWidth]
    set best  ""
    set index 0
    foreach stretch $::stretches {
        lassign $stretch row_y orient x0 x1
        if {$x1 - $x0 >= $width} {
            set gap [stretch_distance $stretch $x $y]
            if {$best eq "" || $gap < $best_gap} {
                set best     $index
                set best_gap $gap
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "spares: no free stretch for $name"
    }
    lassign [lindex $::stretches $best] row_y orient x0 x1
    set cell_x [expr {$x - $width / 2}]
    set cell_x [expr {$x0 + (max(0, $cell_x - $x0) / $::site_width) * $::site_width}]
    set cell_x [expr {min($cell_x, $x1 - $width)}]
    set cell_x [expr {$x0 + (($cell_x - $x0) / $::site_width) * $::site_width}]

    # The stretch keeps what is left on either side.
    set left  [list $row_y $orient $x0 $cell_x]
    set right [list $row_y $orient [expr {$cell_x + $width}] $x1]
    set kept  [lreplace $::stretches $best $best]
    foreach part [list $left $right] {
        if {[lindex $part 3] > [lindex $part 2]} {
            lappend kept $part
        }
    }
    set ::stretches $kept

    # Fillers under the cell give way.
    foreach filler [dict get $::fillers_by_row $row_y] {
        lassign $filler f0 f1 filler_orient filler_name
        if {$f0 < $cell_x + $width && $cell_x < $f1} {
            set inst [$block findInst $filler_name]
            if {$inst ne "NULL"} {
                odb::dbInst_destroy $inst
                lappend ::removed_fillers $filler_name
            }
        }
    }

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $name
    return $inst
}

# Returns the cluster's centre.
proc place_cluster {number x y} {
    set block [ord::get_db_block]
    set prefix [format "spare_c%03d" $number]
    set cells {}
    foreach {role master_name} $::spare_set {
        lappend cells [place_spare ${prefix}_$role $master_name $x $y]
    }

    # Every input is tied low; the outputs stay open.
    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    [[$block findInst ${prefix}_tielo] findITerm L] connect $low

    # The constant one waits on a net of its own for a fix to take.
    set high [odb::dbNet_create $block ${prefix}_high]
    $high setSigType SIGNAL
    [[$block findInst ${prefix}_tiehi] findITerm H] connect $high
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend ::tie_nets [$low getName] [$high getName]

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Farthest first: the next cluster goes beside the register that lies
# farthest, by weighted distance, from every cluster placed so far, until
# every register is within the level's distance.
set bound     [expr {$spare_distance * $dbu}]
set tie_nets  {}
set clusters  {}
set distances [lrepeat [llength $registers] 1e18]
while {1} {
    set worst       -1
    set worst_value 0.0
    set index       0
    foreach register $registers distance $distances {
        set value [expr {[lindex $register 2] * $distance}]
        if {$value > $worst_value} {
            set worst       $index
            set worst_value $value
        }
        incr index
    }
    if {$worst_value <= $bound} {
        break
    }
    lassign [lindex $registers $worst] seed_x seed_y seed_weight seed_name
    set centre [place_cluster [llength $clusters] $seed_x $seed_y]
    lappend clusters $centre
    lassign $centre centre_x centre_y

    # A register that its own cluster does not reach has no free row near
    # enough; the level's bound can't be met there.
    set reach [expr {$seed_weight * (abs($seed_x - $centre_x) + abs($seed_y - $centre_y))}]
    if {$reach > $bound} {
        error [format "spares: no cluster within %.1f um of %s (its own cluster is %.1f um away)" \
            [expr {$bound / $seed_weight / $dbu}] $seed_name [expr {$reach / $seed_weight / $dbu}]]
    }
    set distances [lmap register $registers distance $distances {
        expr {min($distance, abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y))}
    }]
}
global_connect

set farthest 0.0
set farthest_control 0.0
foreach register $registers distance $distances {
    set farthest [expr {max($farthest, $distance)}]
    if {[lindex $register 2] > 1.0} {
        set farthest_control [expr {max($farthest_control, $distance)}]
    }
}
puts [format "spares: %d clusters, %d cells; register to cluster at most %.1f um, control register %.1f um" \
    [llength $clusters] [llength $spare_cells] [expr {$farthest / $dbu}] [expr {$farthest_control / $dbu}]]

# ----------------------------------------------------------------------------
# Fill and routes
# ----------------------------------------------------------------------------
# The holes beside the spares get fillers of their own. Only the tie nets
# are new; the router keeps the other wires where they do not meet a spare.
filler_placement -prefix SPARE_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement

# Start cells are locked while the router works.
dict for {name place} $start_place {
    [$block findInst $name] setPlacementStatus LOCKED
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build_dir/spares_drc.rpt -verbose 1
router_finish_route
if {[router_check_wiring] > 0} {
    error "spares: the wiring has opens or dead ends"
}

# ----------------------------------------------------------------------------
# Start cells in place
# ----------------------------------------------------------------------------
set moved {}
dict for {name place} $start_place {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: start cell $name is gone"
    }
    $inst setPlacementStatus [lindex $place 3]
    if {[concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "spares: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

set report [open $build_dir/spares.rpt w]
puts $report "# Spare cells on $::env(START_DB)"
puts $report [format "%-28s %8d" "clusters" [llength $clusters]]
puts $report [format "%-28s %8d" "spare cells" [llength $spare_cells]]
puts $report [format "%-28s %8d" "start cells moved" [llength $moved]]
puts $report [format "%-28s %8d" "fillers removed" [llength $removed_fillers]]
puts $report [format "%-28s %8.1f" "register distance um" [expr {$farthest / $dbu}]]
puts $report [format "%-28s %8.1f" "control register distance um" [expr {$farthest_control / $dbu}]]
foreach name $spare_cells {
    puts $report "added $name [[[$block findInst $name] getMaster] getName]"
}
set index 0
foreach centre $clusters {
    lassign $centre x y
    puts $report [format "cluster spare_c%03d %10.3f %10.3f" $index [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr index
}
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {[lsearch -exact $tie_nets $name] >= 0} {
        puts $report "tie net $name $length"
    } elseif {[dict exists $start_wires $name] ? [dict get $start_wires $name] != $length : $length > 0} {
        puts $report "rerouted $name [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : 0}] $length"
    }
}
close $report

router_extract
write_spef $build_dir/final.spef
report_stage spares
router_check_routes $build_dir/spares_final_drc.rpt
