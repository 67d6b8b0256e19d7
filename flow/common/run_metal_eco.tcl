# ============================================================================
# run_metal_eco.tcl
# Metal-only change through a level's spare cells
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
source $::env(ROUTER_ECO_STEPS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every instance, fillers and spares included, must end where it started.
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    dict set start_wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while its output has no net.
proc spare_function {master_name} {
    foreach {pattern function} {
        INVx1_*  inv   BUFx2_*  buf   NAND2x1_* nand2  NOR2x1_* nor2
        AOI22x1_* aoi22  OAI22x1_* oai22  AO22x1_* ao22  XOR2x2_* xor2  SDFHx1_* flop
    } {
        if {[string match $pattern $master_name]} {
            return $function
        }
    }
    return ""
}

set free_spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set function [spare_function [[$inst getMaster] getName]]
    if {$function eq ""} {
        continue
    }
    incr spare_count
    if {[[driver_of $inst] getNet] eq "NULL"} {
        dict lappend free_spares $function $inst
    }
}
dict for {function insts} $free_spares {
    puts "metal: [llength $insts] free $function spares"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The patch names logical cells by function; each takes a free spare of
# that function near the cells that it joins.
set commands {}
set logical  [dict create]
set new_nets [dict create]
set patch    [open $::env(ECO_PATCH)]
foreach line [split [read $patch] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    lappend commands $line
    switch [lindex $line 0] {
        eco_take_spare {
            dict set logical [lindex $line 1] [lindex $line 2]
        }
        eco_add_net {
            dict set new_nets [lindex $line 1] [lindex $line 2]
        }
    }
}
close $patch

# Each logical cell's anchors: the layout cells and other logical cells on
# its nets.
set anchors [dict create]
proc anchor {name other} {
    dict lappend ::anchors $name $other
}

foreach line $commands {
    switch [lindex $line 0] {
        eco_connect {
            lassign $line - name pin reference
            lassign $reference kind ref_name ref_pin
            if {$kind eq "pin"} {
                anchor $name [list inst $ref_name]
            } elseif {$kind eq "net" && [dict exists $new_nets $ref_name]} {
                set driver [dict get $new_nets $ref_name]
                anchor $name [list cell $driver]
                anchor $driver [list cell $name]
            } elseif {$kind eq "net"} {
                set driver [driver_of [$block findNet $ref_name]]
                if {$driver ne ""} {
                    anchor $name [list inst [[$driver getInst] getName]]
                }
            }
        }
        eco_cut_over {
            lassign $line - inst_name pin reference
            set driver [dict get $new_nets [lindex $reference 1]]
            if {[dict exists $logical $inst_name]} {
                anchor $driver [list cell $inst_name]
                anchor $inst_name [list cell $driver]
            } else {
                anchor $driver [list inst $inst_name]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# Targets are the mean place of the anchors, settled over a few passes for
# cells that join only other new cells. Scarce functions choose first, each
# the nearest free spare to its target; the choice then anchors the rest.
set place [dict create]
proc anchor_place {anchor} {
    lassign $anchor kind name
    if {$kind eq "inst"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst $name]
        }
        if {$inst eq "NULL"} {
            error "metal: no cell $name in the layout"
        }
        return [centre_of $inst]
    }
    if {[dict exists $::place $name]} {
        return [dict get $::place $name]
    }
    return ""
}

proc settle {names} {
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach name $names {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach anchor [dict get $::anchors $name] {
                set at [anchor_place $anchor]
                if {$at ne ""} {
                    set sum_x [expr {$sum_x + [lindex $at 0]}]
                    set sum_y [expr {$sum_y + [lindex $at 1]}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set ::place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
}

set rank {flop 0 xor2 1 aoi22 1 oai22 1 ao22 1 nand2 2 nor2 2 buf 3 inv 3}
set order [lsort -command {apply {{a b} {
    expr {[dict get $::rank [dict get $::logical $a]] - [dict get $::rank [dict get $::logical $b]]}
}}} [dict keys $logical]]

set taken    [dict create]
set unplaced $order
foreach name $order {
    settle $unplaced
    if {![dict exists $place $name]} {
        error "metal: no placed anchor for $name"
    }
    lassign [dict get $place $name] x y
    set function [dict get $logical $name]
    set best ""
    foreach inst [expr {[dict exists $free_spares $function] ? [dict get $free_spares $function] : {}}] {
        lassign [centre_of $inst] sx sy
        set gap [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best     $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "metal: no free $function spare for $name"
    }
    dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $best]
    dict set taken $name $best
    dict set place $name [centre_of $best]
    set unplaced [lsearch -all -inline -not -exact $unplaced $name]
    puts [format "metal: %-44s %-6s takes %-22s %6.1f um from its target" $name $function [$best getName] \
        [expr {double($best_gap) / $dbu}]]
}

proc spare_of {name} {
    if {[dict exists $::taken $name]} {
        return [dict get $::taken $name]
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "metal: no cell $name"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
# The router follows the edits from here on; start cells are locked.
dict for {name place_entry} $start_place {
    [$block findInst $name] setPlacementStatus LOCKED
}
global_route -start_incremental

set touched_nets {}
set freed_nets   {}
set tie_of       [dict create]
dict for {name inst} $taken {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            dict set tie_of [$inst getName] $net
            $net setDoNotTouch 0
            $iterm disconnect
            lappend touched_nets [$net getName]
        }
    }
}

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
            set net [[[spare_of $name] findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "metal: no net for $reference"
    }
    return $net
}

foreach line $commands {
    switch [lindex $line 0] {
        eco_add_net {
            lassign $line - net_name driver pin
            set net [odb::dbNet_create $block $net_name]
            if {$net eq "NULL"} {
                error "metal: net $net_name exists"
            }
            [[spare_of $driver] findITerm $pin] connect $net
            lappend touched_nets $net_name
        }
        eco_connect {
            lassign $line - name pin reference
            set net [existing_net $reference]
            [[spare_of $name] findITerm $pin] connect $net
            lappend touched_nets [$net getName]
        }
        eco_cut_over {
            lassign $line - name pin reference
            set iterm [[spare_of $name] findITerm $pin]
            set old   [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend freed_nets [$old getName]
                lappend touched_nets [$old getName]
            }
            set net [existing_net $reference]
            $iterm connect $net
            lappend touched_nets [$net getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the spare flops
# ----------------------------------------------------------------------------
# A spare flop takes the clock leaf net and the scan enable net of the
# nearest start flop that the clock reaches through buffers alone.
set new_flops [lmap name [dict keys $logical] {
    if {[dict get $logical $name] eq "flop"} {dict get $taken $name} else continue
}]
set start_insts [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {set inst} else continue
}]
set leaf_flops [clock_leaf_flops $start_insts $::env(ECO_CLOCK)]

set clock_leaves [dict create]
foreach joined [join_clock_leaves $new_flops $leaf_flops centre_of 0] {
    lassign $joined inst neighbour sinks
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend clock_leaves [$clock_net getName] [$inst getName]
    lappend touched_nets [$clock_net getName] [[[$neighbour findITerm SE] getNet] getName]
    puts "metal: [$inst getName] joins clock leaf [$clock_net getName] of [$neighbour getName], $sinks pins before"
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The spare flops join the nearest chain of the clock.
set host ""
if {[llength $new_flops] > 0} {
    lassign [join_scan_chain $new_flops $leaf_flops centre_of] host successor chain_order chain_nets
    lappend touched_nets {*}$chain_nets
    puts "metal: scan chain takes [llength $chain_order] spare flops after [$host getName], before [[$successor getInst] getName]"
}

# An input that the change leaves open goes back to its tie net.
set retied 0
dict for {name inst} $taken {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            $iterm connect [dict get $tie_of [$inst getName]]
            incr retied
        }
    }
}
puts "metal: $retied spare inputs stay tied"

# A net that lost its last load keeps its driver, since no cell may go.
set unloaded {}
foreach name [lsort -unique $freed_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend unloaded $name
    }
}
puts "metal: [llength $unloaded] nets keep only their driver"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Every touched net is routed again from nothing.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/metal_drc.rpt -verbose 1
router_finish_route
if {[router_check_wiring] > 0} {
    error "metal: the wiring has opens or dead ends"
}

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        lappend changed "$name added"
        continue
    }
    set status [lindex [dict get $start_place $name] end]
    $inst setPlacementStatus $status
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $status] ne [dict get $start_place $name]} {
        lappend changed "$name moved or resized"
    }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $start_place]} {
    error "metal: base layers changed: [llength $changed] cells, first [lindex $changed 0]"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
dict for {name inst} $taken {
    $inst setDoNotTouch 1
    [dict get $tie_of [$inst getName]] setDoNotTouch 1
}
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

router_extract
write_spef $build_dir/final.spef
report_stage metal

# Paths through the spares and into the cut-over pins, at each corner
set touched_pins {}
dict for {name inst} $taken {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        lappend touched_pins $pin
    }
}
set cut_pins {}
foreach line $commands {
    if {[lindex $line 0] eq "eco_cut_over"} {
        lappend cut_pins [get_pins "[[spare_of [lindex $line 1]] getName]/[lindex $line 2]"]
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

set misses 0
foreach corner $kit_corners {
    set setup [touched_slack $corner max]
    set hold  [touched_slack $corner min]
    puts [format "metal: touched paths %-5s setup %7.1f ps  hold %6.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr misses
    }
}
report_checks -through $touched_pins -path_delay max -group_path_count 5 -format full \
    -fields {slew cap input_pin} -digits 1 > $build_dir/metal_touched_setup.rpt
report_checks -through $touched_pins -path_delay min -group_path_count 5 -format full \
    -fields {slew cap input_pin} -digits 1 > $build_dir/metal_touched_hold.rpt

# Clock arrival of the spare flops against the registers of their leaf
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 [get_pins $pin]
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "metal: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

set report [open $build_dir/metal.rpt w]
puts $report "# Metal-only change $eco_name on $::env(START_DB)"
puts $report [format "%-28s %8d" "spare gates and flops" $spare_count]
puts $report [format "%-28s %8d" "spares taken" [dict size $taken]]
puts $report [format "%-28s %8d" "spare inputs kept tied" $retied]
puts $report [format "%-28s %8d" "nets touched" [llength $touched_nets]]
puts $report [format "%-28s %8d" "nets keeping only a driver" [llength $unloaded]]
dict for {name inst} $taken {
    set far 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_c*_low [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            lassign [centre_of [$other getInst]] ox oy
            lassign [centre_of $inst] sx sy
            set far [expr {max($far, abs($ox - $sx) + abs($oy - $sy))}]
        }
    }
    puts $report [format "taken %-22s %-44s %-6s %8.1f" [$inst getName] $name [dict get $logical $name] \
        [expr {double($far) / $dbu}]]
}
foreach corner $kit_corners {
    dict for {net flops} $clock_leaves {
        set pins  [lmap iterm [[$block findNet $net] getITerms] {
            if {[$iterm isInputSignal]} {set iterm} else continue
        }]
        set others [lmap iterm $pins {
            if {[lsearch -exact $flops [[$iterm getInst] getName]] < 0} {
                format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            } else continue
        }]
        set mean 0.0
        foreach pin $others {
            set mean [expr {$mean + [clock_arrival $pin $corner]}]
        }
        set mean [expr {$mean / max(1, [llength $others])}]
        foreach flop $flops {
            puts $report [format "clock %-5s %-22s leaf %-28s %3d sinks  arrival %7.1f ps  leaf mean %7.1f ps" \
                $corner $flop $net [llength $pins] [clock_arrival $flop/CLK $corner] $mean]
        }
    }
}
# and against the registers of the module that the flop joins
foreach corner $kit_corners {
    dict for {name inst} $taken {
        if {[dict get $logical $name] ne "flop" || ![regexp {^(.*)\.[^.]*$} $name -> module]} {
            continue
        }
        set sum   0.0
        set count 0
        foreach other [$block getInsts] {
            if {[string match "$module.*" [$other getName]] && [$other findITerm CLK] ne "NULL"} {
                set sum [expr {$sum + [clock_arrival "[$other getName]/CLK" $corner]}]
                incr count
            }
        }
        puts $report [format "clock %-5s %-22s module %-24s %3d registers  arrival %7.1f ps  mean %7.1f ps" \
            $corner [$inst getName] $module $count [clock_arrival [$inst getName]/CLK $corner] \
            [expr {$sum / max(1, $count)}]]
    }
}
if {$host ne ""} {
    puts $report "scan chain host [$host getName] successor [[$successor getInst] getName] order [lmap inst $chain_order {$inst getName}]"
}
foreach net [$block getNets] {
    set name   [$net getName]
    set wire   [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : 0}]
    if {$before != $length || ![dict exists $start_wires $name]} {
        puts $report [format "rerouted %-48s %10d %10d %s" $name $before $length \
            [expr {[lsearch -exact $touched_nets $name] >= 0 ? "touched" : "neighbour"}]]
    }
}
close $report

# The longest wire that a taken spare drives, against the reach of the
# spares, with the path through its farthest load at the slow corner
set longest ""
set longest_length 0
dict for {name inst} $taken {
    set net  [[driver_of $inst] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[$wire getLength] > $longest_length} {
        set longest        $net
        set longest_length [$wire getLength]
    }
}
set driver [driver_of $longest]
set far    ""
foreach iterm [$longest getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [centre_of [$iterm getInst]] lx ly
        lassign [centre_of [$driver getInst]] dx dy
        set gap [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$far eq "" || $gap > $far_gap} {
            set far     $iterm
            set far_gap $gap
        }
    }
}
set far_pin [get_pins "[[$far getInst] getName]/[[$far getMTerm] getName]"]
report_checks -through $far_pin -path_delay max -corner [lindex $kit_corners 0] -format full \
    -fields {slew cap input_pin} -digits 1 > $build_dir/metal_longest_net.rpt
puts [format "metal: longest wire %s %.1f um, farthest load %s %.1f um from its driver" [$longest getName] \
    [expr {double($longest_length) / $dbu}] [get_full_name $far_pin] [expr {double($far_gap) / $dbu}]]

router_check_routes $build_dir/metal_final_drc.rpt
if {$misses > 0} {
    error "metal: a touched path misses on the extracted wires"
}
