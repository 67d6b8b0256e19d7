# ============================================================================
# run_vt_swap.tcl
# Leakage recovery by threshold-voltage swap
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# Every endpoint keeps this setup slack at SS, or its start slack where that
# is lower, and this hold slack at each corner (ps). The control registers
# of the spare placement keep the delay of a spare at its reach, since later
# changes in metal land there.
set setup_margin   $::env(SWAP_SETUP_MARGIN)
set control_margin $::env(SWAP_CONTROL_MARGIN)
set hold_margin    $::env(SWAP_HOLD_MARGIN)

# Candidates are tried from the largest slack down, one threshold a round.
set thresholds $::env(SWAP_THRESHOLDS)

set ::clock_tree_built 1
source $level_dir/setup.tcl
source $level_dir/spares.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# Both modes are timed at SS and FF on the sign-off parasitics of the start
# layout. The corners' scenes serve the functional mode.
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

set spef_dir $::env(SPEF_DIR)
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef
read_spef -name slow_wires $spef_dir/SS.spef
read_spef -name fast_wires $spef_dir/FF.spef

foreach corner {slow fast} {
    set libs [dict get $kit_libs_by_corner $corner]
    foreach lib $level_libs {
        lappend libs [string map [list CORNER $corner] $lib]
    }
    define_scene shift_$corner -mode shift -liberty $libs -spef ${corner}_wires
}
set setup_scenes {slow shift_slow}
set hold_scenes  {fast shift_fast slow shift_slow}

# The twins of the fractional cells are barred from repair, not from a swap.
unset_dont_use $kit_dont_use
set_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------
# A twin has the cell's function, area, site and footprint in the library,
# and the same size, pins and obstructions in the LEF but for the
# threshold-voltage implant layers, which the technology types as IMPLANT.
proc shapes_of {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
            continue
        }
        lappend shapes [list obstruction [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

proc same_geometry {first second} {
    foreach method {getWidth getHeight getType getSymmetryX getSymmetryY getSymmetryR90} {
        if {[$first $method] ne [$second $method]} {
            return 0
        }
    }
    if {[[$first getSite] getName] ne [[$second getSite] getName]} {
        return 0
    }
    return [expr {[shapes_of $first] eq [shapes_of $second]}]
}

# Returns {twin leakage leakage_of_twin} in watts at SS, or {} where the
# library lists no RVT twin or the LEF differs.
set twin_cache [dict create]
set lef_mismatch {}
set without_twin {}
proc rvt_twin {master_name} {
    if {[dict exists $::twin_cache $master_name]} {
        return [dict get $::twin_cache $master_name]
    }
    set lib_cell [lindex [get_lib_cells */$master_name] 0]
    with_output_to_variable text {
        report_equiv_cells -vt $lib_cell
    }
    set own  ""
    set twin ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+([0-9.e+-]+)\s+[0-9.]+\s+(\S+)\s*$} $line -> name power flavor]} {
            if {$name eq $master_name} {
                set own [list $power $flavor]
            } elseif {$flavor eq "R"} {
                set twin [list $name $power]
            }
        }
    }
    if {$own eq ""} {
        error "swap: $master_name is missing from its own twin list"
    }
    set result {}
    if {[lindex $own 1] eq "L" && $twin eq ""} {
        lappend ::without_twin $master_name
    }
    if {[lindex $own 1] eq "L" && $twin ne ""} {
        set db [ord::get_db]
        if {[same_geometry [$db findMaster $master_name] [$db findMaster [lindex $twin 0]]]} {
            set result [list [lindex $twin 0] [lindex $own 0] [lindex $twin 1]]
        } else {
            lappend ::lef_mismatch $master_name
        }
    }
    dict set ::twin_cache $master_name $result
    return $result
}

# ----------------------------------------------------------------------------
# Cells that keep their flavor
# ----------------------------------------------------------------------------
# Clock tree cells keep the partitions' insertion delay and port skew.
proc on_clock_tree {inst} {
    if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_clock_gate]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Paths from and to the level's ports keep their cells and their registers,
# so the level's timing model keeps its arcs. The cones are traced through
# combinational cells up to the first register or macro.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# Returns the instances reached from the nets, forward through loads or
# backward through drivers, up to and including the first registers.
proc cone {nets direction} {
    set found [dict create]
    set seen  [dict create]
    while {[llength $nets] > 0} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set away [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$away || [dict exists $found [$inst getName]]} {
                continue
            }
            dict set found [$inst getName] 1
            if {[is_register $inst]} {
                continue
            }
            foreach other [$inst getITerms] {
                set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $found
}

proc port_nets {direction} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

set port_cells [dict merge [cone [port_nets INPUT] forward] [cone [port_nets OUTPUT] backward]]

# Control registers and the cells of their data input cones, back to the
# registers that launch into them; the scan inputs and enables are left out
proc is_control {name} {
    set plain [string map {\\ ""} $name]
    foreach pattern $::spare_control_patterns {
        if {[regexp $pattern $plain]} {
            return 1
        }
    }
    return 0
}

set control_registers [dict create]
set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [is_control [$inst getName]]} {
        dict set control_registers [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {SI SE}} {
                lappend nets [$iterm getNet]
            }
        }
    }
}
set control_cells [dict merge $control_registers [cone $nets backward]]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
set kept_by [dict create]
set candidates {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set twin [rvt_twin [$master getName]]
    if {$twin eq ""} {
        continue
    }
    if {[string match spare_* $name]} {
        set reason spare
    } elseif {[$inst isDoNotTouch]} {
        set reason dont_touch
    } elseif {[on_clock_tree $inst]} {
        set reason clock_tree
    } elseif {[dict exists $port_cells $name]} {
        set reason port_path
    } else {
        lassign $twin twin_name power twin_power
        set margin [expr {[dict exists $control_cells $name] ? $control_margin : $setup_margin}]
        lappend candidates [list $name [$master getName] $twin_name [expr {$power - $twin_power}] $margin]
        continue
    }
    dict incr kept_by $reason
}
set candidates [lsort -real -decreasing -index 3 $candidates]
set possible 0.0
foreach candidate $candidates {
    set possible [expr {$possible + [lindex $candidate 3]}]
}
puts [format "swap: %d LVT cells with an RVT twin are candidates, %d of them on control paths, %.3f uW at SS if all were swapped; kept %s" \
    [llength $candidates] [llength [lsearch -all -index 4 $candidates $control_margin]] [expr {$possible * 1e6}] $kept_by]
if {[llength $lef_mismatch] > 0} {
    puts "swap: twins whose LEF differs, kept: [lsort $lef_mismatch]"
}
if {[llength $without_twin] > 0} {
    puts "swap: LVT masters without an RVT twin, kept: [lsort $without_twin]"
}

# ----------------------------------------------------------------------------
# Start timing
# ----------------------------------------------------------------------------
proc endpoint_slacks {scenes kind limit} {
    set slacks [dict create]
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay $kind -scene $scene -slack_max $limit \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set pin   [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            set key   [list $scene $pin]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                dict set slacks $key $slack
            }
        }
    }
    return $slacks
}

proc limit_slacks {} {
    list [sta::max_slew_check_slack] [sta::max_capacitance_check_slack] [sta::max_fanout_check_slack]
}

proc summary {label} {
    set line [format "swap: %-6s" $label]
    foreach scene {slow fast shift_slow shift_fast} {
        append line [format "  %s setup %7.1f hold %6.1f" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    set near [llength [find_timing_paths -path_delay max -scene slow -slack_max 20 \
                           -group_path_count 1000000 -endpoint_path_count 1]]
    append line [format "  tns %.1f  within 20 ps %d" [total_negative_slack -max -scene slow] $near]
    puts $line
}

set start_setup  [endpoint_slacks $setup_scenes max [expr {max($setup_margin, $control_margin)}]]
set start_hold   [endpoint_slacks $hold_scenes min $hold_margin]
set start_limits [limit_slacks]
summary start
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end > $build_dir/swap_start_setup.rpt

# Register clock arrivals, to show what the flops' clock pins move. A spare
# flop's tied clock pin has none.
proc clock_arrivals {scene} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}
set start_arrivals [dict create]
foreach scene {slow fast} {
    set_scene $scene
    dict set start_arrivals $scene [clock_arrivals $scene]
}

# ----------------------------------------------------------------------------
# Misses after a batch
# ----------------------------------------------------------------------------
# Returns the endpoints whose slack fell below the margin or below their
# start slack, with the pins of their worst paths.
proc endpoint_margin {kind pin} {
    global setup_margin control_margin hold_margin
    if {$kind eq "min"} {
        return $hold_margin
    }
    set inst [file dirname $pin]
    if {$inst ne "." && [is_control $inst] && [get_cells -quiet $inst] ne ""
        && [get_property [get_lib_cells -of_objects [get_cells $inst]] is_sequential]} {
        return $control_margin
    }
    return $setup_margin
}

proc misses {} {
    global setup_scenes hold_scenes setup_margin control_margin hold_margin start_setup start_hold
    set found {}
    foreach {scenes kind search start} [list $setup_scenes max [expr {max($setup_margin, $control_margin)}] $start_setup \
                                             $hold_scenes min $hold_margin $start_hold] {
        dict for {key slack} [endpoint_slacks $scenes $kind $search] {
            lassign $key scene pin
            set margin [endpoint_margin $kind $pin]
            set floor  [expr {[dict exists $start $key] ? min([dict get $start $key], $margin) : $margin}]
            if {$slack < $floor - 1e-3} {
                set end  [lindex [find_timing_paths -to [get_pins $pin] -path_delay $kind -scene $scene] 0]
                set pins [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
                lappend found [list $scene $kind $pin $slack $pins]
            }
        }
    }
    return $found
}

# Drivers of pins past their slew or capacitance limit
proc limit_drivers {} {
    global start_limits
    lassign [limit_slacks] slew cap fanout
    if {$slew >= min(0, [lindex $start_limits 0]) && $cap >= min(0, [lindex $start_limits 1])} {
        return {}
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> inst pin]} {
            set plain [string map {\\ ""} $inst]
            if {[dict exists $::database_name $plain]} {
                lappend drivers [dict get $::database_name $plain]
            }
        }
    }
    return [lsort -unique $drivers]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round tries, in order of leakage saved, the candidates whose worst
# setup slack reaches the round's threshold. A swap stays only if the
# paths through the cell keep the setup margin and their hold slack, so
# cells on one path take the slack in turn. A last check over every
# endpoint and limit undoes any swap that a side load made miss.
proc pin_slacks {name} {
    set setup ""
    set hold  ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {[set $kind] eq "" || $slack < [set $kind]} {
                set $kind $slack
            }
        }
    }
    return [list $setup $hold]
}

# The swaps of a round that a missed path sees: its own cells first, then
# the side loads on its nets, then the nearest drivers of its side inputs,
# whose slower edges the timer merges into the path's slews, then the flops
# on the clock nets of its ends, whose lighter clock pins move the arrival
# there.
proc net_neighbours {iterm swaps} {
    set found {}
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[dict exists $swaps [[$other getInst] getName]]} {
                lappend found [[$other getInst] getName]
            }
        }
    }
    return $found
}

# The timer prints names without the escapes that the database keeps.
set database_name [dict create]
foreach inst [$block getInsts] {
    dict set database_name [string map {\\ ""} [$inst getName]] [$inst getName]
}

proc swaps_near {pins swaps} {
    set block [ord::get_db_block]
    set insts {}
    set iterms {}
    foreach pin $pins {
        set plain [string map {\\ ""} [file dirname $pin]]
        if {[dict exists $::database_name $plain]} {
            set inst [dict get $::database_name $plain]
            lappend insts $inst
            lappend iterms [[$block findInst $inst] findITerm [file tail $pin]]
        }
    }
    set found [lmap inst $insts {expr {[dict exists $swaps $inst] ? $inst : [continue]}}]
    if {[llength $found] == 0} {
        foreach iterm $iterms {
            if {$iterm ne "NULL"} {
                lappend found {*}[net_neighbours $iterm $swaps]
            }
        }
    }
    set level [lsort -unique $insts]
    set seen  [dict create]
    while {[llength $found] == 0 && [llength $level] > 0} {
        set next {}
        foreach name $level {
            dict set seen $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set driver [[$other getInst] getName]
                    if {[$other isOutputSignal] && ![dict exists $seen $driver]} {
                        lappend next $driver
                        if {[dict exists $swaps $driver]} {
                            lappend found $driver
                        }
                    }
                }
            }
        }
        set level [lsort -unique $next]
    }
    if {[llength $found] == 0} {
        foreach name [lsort -unique [list [lindex $insts 0] [lindex $insts end]]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    lappend found {*}[net_neighbours $iterm $swaps]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set swapped [dict create]
set kept    [dict create]
set undone_paths [dict create]
set round 0
foreach threshold $thresholds {
    incr round
    set round_start [clock seconds]
    set tried 0
    set refused 0
    set round_swaps [dict create]
    foreach candidate $candidates {
        lassign $candidate name master twin saved margin
        if {[dict exists $swapped $name] || [dict exists $kept $name]} {
            continue
        }
        lassign [pin_slacks $name] setup hold
        if {$setup eq "" || $setup < max($threshold, $margin)} {
            continue
        }
        incr tried
        replace_cell [get_cells $name] $twin
        lassign [pin_slacks $name] new_setup new_hold
        if {$new_setup < $margin || $new_hold < min($hold, $hold_margin)} {
            replace_cell [get_cells $name] $master
            incr refused
            if {$threshold <= $margin} {
                dict set kept $name 1
            }
            continue
        }
        dict set round_swaps $name $candidate
    }

    set undone 0
    set passes 0
    while {1} {
        set missed  [misses]
        set drivers [limit_drivers]
        if {[llength $missed] == 0 && [llength $drivers] == 0} {
            break
        }
        incr passes
        set back {}
        foreach miss $missed {
            lassign $miss scene kind pin slack pins
            set on_path [swaps_near $pins $round_swaps]
            if {[llength $on_path] == 0} {
                error "swap: $pin misses ($scene $kind [format %.1f $slack] ps) with no swap of round $round on its path"
            }
            lappend back {*}$on_path
            dict set undone_paths $pin [list $scene $kind $slack [lsort -unique $on_path]]
        }
        foreach inst $drivers {
            if {[dict exists $round_swaps $inst]} {
                lappend back $inst
            }
        }
        if {[llength $back] == 0} {
            error "swap: a slew or capacitance limit fails with no swap of round $round to undo"
        }
        foreach inst [lsort -unique $back] {
            lassign [dict get $round_swaps $inst] name master twin saved
            replace_cell [get_cells $name] $master
            dict unset round_swaps $name
            dict set kept $name 1
            incr undone
        }
    }
    dict for {name candidate} $round_swaps {
        dict set swapped $name $candidate
    }
    puts [format "swap: round %d  slack >= %5.0f ps  tried %5d  refused %5d  swapped %5d  undone %3d in %d passes  total %5d  %4d s" \
        $round $threshold $tried $refused [dict size $round_swaps] $undone $passes [dict size $swapped] \
        [expr {[clock seconds] - $round_start}]]
}

# Candidates left below the last threshold keep their flavor.
foreach candidate $candidates {
    set name [lindex $candidate 0]
    if {![dict exists $swapped $name] && ![dict exists $kept $name]} {
        dict set kept $name 1
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
summary final
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end > $build_dir/swap_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format end > $build_dir/swap_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/swap_limits.rpt

set report [open $build_dir/swap.rpt w]
puts $report "# Threshold-voltage swap of $::env(START_DB)"
puts $report [format "%-30s %8d" "candidates" [llength $candidates]]
puts $report [format "%-30s %8.3f uW" "leakage of all, SS, Liberty" [expr {$possible * 1e6}]]
dict for {reason count} $kept_by {
    puts $report [format "%-30s %8d" "kept, $reason" $count]
}
puts $report [format "%-30s %8d" "kept, slack" [dict size $kept]]
puts $report [format "%-30s %8d" "swapped" [dict size $swapped]]
set swapped_flops 0
dict for {name candidate} $swapped {
    if {[[[ord::get_db] findMaster [lindex $candidate 1]] isSequential]} {
        incr swapped_flops
    }
}
puts $report [format "%-30s %8d" "swapped flops" $swapped_flops]
set total_saved 0.0
dict for {name candidate} $swapped {
    set total_saved [expr {$total_saved + [lindex $candidate 3]}]
}
puts $report [format "%-30s %8.3f uW" "leakage saved at SS, Liberty" [expr {$total_saved * 1e6}]]

# Clock arrival of the registers, start against final
foreach scene {slow fast} {
    set_scene $scene
    set final [clock_arrivals $scene]
    set largest 0.0
    set pin_of  "every register"
    dict for {pin arrival} [dict get $start_arrivals $scene] {
        set change [expr {abs([dict get $final $pin] - $arrival)}]
        if {$change > $largest} {
            set largest $change
            set pin_of  $pin
        }
    }
    puts $report [format "clock arrival change %-6s %6.2f ps at %s" $scene $largest $pin_of]
}
set_scene slow

dict for {pin entry} $undone_paths {
    lassign $entry scene kind slack insts
    puts $report [format "undone %-6s %-3s %7.1f ps  %s  %s" $scene $kind $slack $pin $insts]
}
dict for {name candidate} $swapped {
    lassign $candidate name master twin saved
    puts $report [format "swapped %-60s %-26s %s" $name $master $twin]
}
close $report
puts [format "swap: %d cells swapped, %.3f uW of leakage saved at SS by the Liberty figures" \
    [dict size $swapped] [expr {$total_saved * 1e6}]]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

router_extraction_rules $kit_dir/rcx_patterns.rules
router_extract
write_spef $build_dir/final.spef
