# ============================================================================
# run_eco.tcl
# Functional ECO on a routed and filled database
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set eco_name  $::env(ECO_NAME)

# The constraints are read on the built tree.
set ::clock_tree_built 1
source $level_dir/setup.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/eco_flops.tcl
router_extraction_rules $kit_dir/rcx_patterns.rules
source $level_dir/route.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every start cell is held in place; fillers stay free, so that only those
# under a new cell give way.
proc is_filler {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

set start_status  [dict create]
set start_place   [dict create]
set start_fillers [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        dict set start_fillers [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place  [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# The router follows every edit from here on. It takes the fillers out,
# and they are put back once the routes are done.
follow_edits

# ----------------------------------------------------------------------------
# Netlist difference
# ----------------------------------------------------------------------------
set new_cells    {}
set new_flops    {}
set touched_nets {}
set freed_nets   {}

proc existing_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    return $net
}

# A new flop is made as its scan twin at once.
# Names keep the database's escapes of bus brackets, as the released
# cells have them.
proc eco_add_cell {name master_name} {
    set block [ord::get_db_block]
    set name  [string map {[ \\[ ] \\]} $name]
    set twin  [scan_twin $master_name]
    if {$twin ne ""} {
        set master_name $twin
        lappend ::new_flops $name
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the layout"
    }
    odb::dbInst_create $block $master $name
    lappend ::new_cells $name
}

proc eco_add_net {name driver pin} {
    set block [ord::get_db_block]
    set net   [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    [[$block findInst $driver] findITerm $pin] connect $net
    lappend ::touched_nets [$net getName]
}

proc eco_connect {name pin reference} {
    set net [existing_net $reference]
    [[[ord::get_db_block] findInst $name] findITerm $pin] connect $net
    lappend ::touched_nets [$net getName]
}

proc eco_cut_over {name pin reference} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
    }
    set old [$iterm getNet]
    set net [existing_net $reference]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::freed_nets $old
        lappend ::touched_nets [$old getName]
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

proc eco_cut_over_port {port reference} {
    error "eco: output port $port changed, which this stage does not patch"
}

# A register that the patched copy no longer has leaves its scan chain: the
# next scan input, or the chain's output port, takes its scan input's net.
set removed_cells     {}
set removed_registers {}
set removed_outputs   {}

proc eco_remove_register {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the layout"
    }
    set scan_in  [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "eco: register $name is on no scan chain"
    }
    foreach iterm [$scan_out getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $scan_in
        }
    }
    foreach bterm [$scan_out getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
    }
    lappend ::touched_nets [$scan_in getName]
    lappend ::removed_outputs [$scan_out getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        $iterm disconnect
        lappend ::touched_nets [$net getName]
        if {[$net getSigType] eq "SIGNAL"} {
            lappend ::freed_nets $net
        }
    }
    lappend ::removed_cells     [$inst getName]
    lappend ::removed_registers [$inst getName]
    odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A gate or buffer whose output drives nothing any more goes, and so on
# back through its inputs. Registers, clock gates, macros and port nets stay.
proc is_dead {net} {
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 0
        }
    }
    return 1
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set new_boxes     {}
set queue         [lmap net $freed_nets {$net getName}]
while {[llength $queue] > 0} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net   [$block findNet $name]
    if {$net eq "NULL" || ![is_dead $net]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"

# The logic that read a removed register has gone with the dead logic.
foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        error "eco: net $name of a removed register still has loads"
    }
}

# ----------------------------------------------------------------------------
# Places beside the logic that the new cells join
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells on its signal
# nets; cells that join only new cells follow in later passes.
set clock_nets [dict create]
foreach clock_pin [get_pins -hierarchical */CLK] {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {$net ne "NULL"} {
        dict set clock_nets [$net getName] 1
    }
}

proc signal_neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $::clock_nets [$net getName]]
            || [$iterm getMTerm] eq [[$inst getMaster] findMTerm SE]} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set target [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [signal_neighbours $inst] {
            set other_name [$other getName]
            if {[dict exists $target $other_name]} {
                lassign [dict get $target $other_name] x y
            } elseif {[dict exists $start_status $other_name]} {
                lassign [$other getLocation] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set target $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach name $new_cells {
    if {![dict exists $target $name]} {
        error "eco: no placed neighbour for $name"
    }
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $target $name]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ----------------------------------------------------------------------------
# A new flop takes the clock leaf net and the scan enable net of the
# nearest start flop that the core clock reaches through buffers alone. A
# leaf takes at most a few new flops, so that its latency barely moves.
set clock_port  $::env(ECO_CLOCK)
set start_insts [lmap inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {set inst} else continue
}]
set leaf_flops [clock_leaf_flops $start_insts $clock_port]
if {[llength $leaf_flops] == 0} {
    error "eco: no start flop on $clock_port through buffers alone"
}

set leaf_share   4
set flop_insts   [lmap name $new_flops {$block findInst $name}]
set clock_leaves [dict create]
foreach name $new_flops joined [join_clock_leaves $flop_insts $leaf_flops origin_of $leaf_share] {
    set clock_net [[[lindex $joined 0] findITerm CLK] getNet]
    dict lappend clock_leaves [$clock_net getName] $name
    lappend touched_nets [$clock_net getName]
}
dict for {net flops} $clock_leaves {
    puts "eco: clock leaf $net takes [llength $flops] new flops"
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new flops join the nearest chain of the core clock.
set host ""
if {[llength $new_flops] > 0} {
    lassign [join_scan_chain $flop_insts $leaf_flops origin_of] host successor order chain_nets
    lappend touched_nets {*}$chain_nets
    puts "eco: scan chain takes [llength $order] new flops after [$host getName], before [[$successor getInst] getName]"
}
global_connect

# ----------------------------------------------------------------------------
# Legal places and global routes
# ----------------------------------------------------------------------------
# Start cells are locked while the router places the new ones.
set removed [dict create]
foreach name $removed_cells {
    dict set removed $name 1
}
dict for {name status} $start_status {
    if {![dict exists $removed $name]} {
        [$block findInst $name] setPlacementStatus LOCKED
    }
}
set global_result [follow_edits]
puts "eco: global routes $global_result"

# ----------------------------------------------------------------------------
# Touched paths
# ----------------------------------------------------------------------------
# Paths through the new cells and into the cut-over pins, at each corner
set touched_pins {}
foreach name $new_cells {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        lappend touched_pins $pin
    }
}
set cut_pins {}
foreach line [split [read [open $::env(ECO_PATCH)]] \n] {
    if {[lindex $line 0] eq "eco_cut_over"} {
        lappend cut_pins [get_pins "[lindex $line 1]/[lindex $line 2]"]
    }
}

proc touched_slack {corner kind} {
    set worst ""
    foreach group [list [list -through $::touched_pins] [list -to $::cut_pins]] {
        foreach path [find_timing_paths {*}$group -path_delay $kind -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Returns the number of corners at which a touched path misses its margin.
proc touched_misses {stage setup_margin hold_margin} {
    set misses 0
    foreach corner $::kit_corners {
        set setup [touched_slack $corner max]
        set hold  [touched_slack $corner min]
        puts [format "eco: %s touched paths %-5s setup %7.1f ps  hold %6.1f ps" $stage $corner $setup $hold]
        if {$setup < $setup_margin || $hold < $hold_margin} {
            incr misses
        }
    }
    return $misses
}

# Only the touched paths are repaired, at the global routes: every other
# cell is kept as it is, and the router places and routes what repair adds.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set repaired     0
if {[touched_misses global_route $setup_margin $hold_margin] > 0} {
    set kept [lmap cell [get_cells *] {
        if {[lsearch -exact $new_cells [get_full_name $cell]] >= 0} continue else {set cell}
    }]
    set_dont_touch $kept
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch $kept

    # Repair may rebuild a new cone, and the cells that it took out leave
    # the lists.
    set new_cells    [lmap name $new_cells {
        if {[$block findInst $name] ne "NULL"} {set name} else continue
    }]
    set touched_pins [concat {*}[lmap name $new_cells {
        get_pins -of_objects [get_cells $name] -filter "direction == output"
    }]]
    foreach inst [$block getInsts] {
        if {![dict exists $start_status [$inst getName]] && ![is_filler $inst]
            && [lsearch -exact $new_cells [$inst getName]] < 0} {
            lappend new_cells [$inst getName]
            incr repaired
        }
    }
    set global_result [follow_edits]
    puts "eco: repair added $repaired cells; global routes $global_result"
    if {[touched_misses repaired $setup_margin $hold_margin] > 0} {
        error "eco: touched paths still miss after repair"
    }
}
global_route -end_incremental

dict for {name status} $start_status {
    if {![dict exists $removed $name]} {
        [$block findInst $name] setPlacementStatus $status
    }
}

# ----------------------------------------------------------------------------
# Start cells in place
# ----------------------------------------------------------------------------
set moved {}
dict for {name place} $start_place {
    if {[dict exists $removed $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {[concat [$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
router_finish_route
if {[check_wiring] > 0} {
    error "eco: the wiring has opens or dead ends"
}

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
# The router took the fillers out. Each start filler comes back under its
# own name and in its own place unless a new cell stands there, and the
# holes that are left, beside new cells and where removed ones stood, get
# fillers of their own.
foreach name $new_cells {
    lappend new_boxes [box_of [$block findInst $name]]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 1
        }
    }
    return 0
}

set fillers_removed {}
dict for {name place} $start_fillers {
    lassign $place master_name x y orient
    set master [$db findMaster $master_name]
    set box    [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    if {[overlaps $box $new_boxes]} {
        lappend fillers_removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set fillers_before [llength [lsearch -all [lmap inst [$block getInsts] {is_filler $inst}] 1]]
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
set fillers_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {is_filler $inst}] 1]] - $fillers_before}]

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

set report [open $build_dir/eco_changes.rpt w]
puts $report "# ECO $eco_name on $::env(START_DB)"
puts $report [format "%-24s %6d" "cells added" [llength $new_cells]]
puts $report [format "%-24s %6d" "flops added" [llength $new_flops]]
puts $report [format "%-24s %6d" "cells added by repair" $repaired]
puts $report [format "%-24s %6d" "cells removed" [llength $removed_cells]]
puts $report [format "%-24s %6d" "registers removed" [llength $removed_registers]]
puts $report [format "%-24s %6d" "start cells moved" [llength $moved]]
puts $report [format "%-24s %6d" "fillers removed" [llength $fillers_removed]]
puts $report [format "%-24s %6d" "fillers added" $fillers_added]
puts $report [format "%-24s %6d" "nets touched" [llength [lsort -unique $touched_nets]]]
if {$host ne ""} {
    puts $report "scan chain host [$host getName] successor [[$successor getInst] getName]"
}
foreach name $removed_registers {
    puts $report "scan chain loses $name"
}
dict for {net flops} $clock_leaves {
    puts $report "clock leaf $net [llength $flops]"
}
foreach name $new_cells {
    puts $report "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed_cells {
    puts $report "removed $name"
}
foreach name $fillers_removed {
    puts $report "removed filler $name"
}
close $report

router_extract
write_spef $build_dir/final.spef
report_stage eco
if {[touched_misses extracted 0 0] > 0} {
    error "eco: a touched path misses on the extracted wires"
}
report_checks -through $touched_pins -path_delay max -group_path_count 5 -format full -digits 1 > $build_dir/eco_touched_setup.rpt
report_checks -through $touched_pins -path_delay min -group_path_count 5 -format full -digits 1 > $build_dir/eco_touched_hold.rpt
router_check_routes $build_dir/eco_final_drc.rpt
