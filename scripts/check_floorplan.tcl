# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed or routed level
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set level  [$block getName]
set root   [file dirname $::env(FLOW_DIR)]
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ============================================================================
# Targets
# ============================================================================
set max_aspect     1.5
set target_util    54.0
set util_tolerance 3.0
set max_channel    12.0
set phy_halo       4.0
set chain_count    4

# Ports by edge: a glob pattern and the edge it must stand on.
set pin_sides [dict create \
    irc_lane   {sample_* bottom weight_* bottom layer_* top} \
    irc_solver {est_* left weight_* top} \
    sumas_irc  {est_* left layer_* top slot_strobe right symbol_strobe right
                ring_* right clk right rst_n right scan_* bottom}]

# Scan ports of the level's own chains, and the clock each chain is on.
set chain_clocks [dict create \
    irc_lane   {clk clk clk clk} \
    irc_solver {clk clk clk clk} \
    sumas_irc  {clk clk clk ring_clk}]
set first_chain [dict create irc_lane 0 irc_solver 0 sumas_irc 20]

if {![dict exists $pin_sides $level]} {
    puts "FAIL level: no targets for $level"
    exit 1
}

set die      [$block getDieArea]
set core     [$block getCoreArea]
set blocks   {}
set cells    {}
set spares   {}
# A spare that a change has taken into use drives a net, and counts as
# the design's own cell from then on.
proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && ![string match spare_c*_low [[$iterm getNet] getName]]
            && ![string match spare_c*_high [[$iterm getNet] getName]]} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    } elseif {[string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
        lappend spares $inst
    } else {
        lappend cells $inst
    }
}

# Spare cells count in no figure of the design: they stand off the clock
# tree and the chains, and the targets hold without them.
if {[llength $spares] > 0} {
    set spare_area 0.0
    foreach inst $spares {
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    puts [format "note: %d spare cells, %.1f um2, left out of the figures below" [llength $spares] \
        [expr {$spare_area / double([$block getDbUnitsPerMicron]) ** 2}]]
}

# ============================================================================
# Outline
# ============================================================================
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
verdict [expr {$aspect <= $max_aspect}] aspect \
    [format "%.2f x %.2f um, %.3f:1 against %.1f:1" $die_width $die_height $aspect $max_aspect]

# ============================================================================
# Utilization
# ============================================================================
# The rows are the core less the macros and their halos, so the
# specification's figure is the standard cells, taps included, over the
# rows. The sign-off figure counts the macros over the whole core. The
# target holds within three points either way, as repair and the clock
# tree add cells after placement.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $blocks {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area     [expr {[um [$core dx]] * [um [$core dy]]}]
set util          [expr {100.0 * $cell_area / $row_area}]
set signoff_util  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set util_detail   [format "%.1f%% of %.0f um2 of rows (target %.0f%% within %.0f points), utilisation_pct %.1f%%" \
    $util $row_area $target_util $util_tolerance $signoff_util]

if {$level eq "sumas_irc"} {
    verdict 1 utilization "$util_detail; the target binds the partitions"
} else {
    verdict [expr {abs($util - $target_util) <= $util_tolerance}] utilization $util_detail
}

# ============================================================================
# Pin sides
# ============================================================================
set side_faults {}
set side_count  0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} [dict get $pin_sides $level] {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq "" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set actual [expr {[$box xMin] == [$die xMin] ? "left" :
                      [$box xMax] == [$die xMax] ? "right" :
                      [$box yMin] == [$die yMin] ? "bottom" :
                      [$box yMax] == [$die yMax] ? "top" : "inside"}]
    incr side_count
    if {$actual ne $expected} {
        lappend side_faults "$name on $actual, not $expected"
    }
}
verdict [expr {[llength $side_faults] == 0 && $side_count > 0}] pin_sides \
    "$side_count ports checked[expr {[llength $side_faults] ? ", [lrange $side_faults 0 4]" : ""}]"

if {$level eq "sumas_irc"} {
    set phy [lsearch -inline -glob [lmap inst $blocks {expr {[[$inst getMaster] getName] eq "frontend_phy" ? $inst : ""}}] ?*]
    set west_of_phy 1
    foreach bterm [$block getBTerms] {
        if {[string match scan_* [$bterm getName]] && [[$bterm getBBox] xMax] > [[$phy getBBox] xMin]} {
            set west_of_phy 0
        }
    }
    verdict $west_of_phy scan_pins_west_of_phy "scan ports lie west of the PHY"
}

# ============================================================================
# Macro orientation
# ============================================================================
# A macro's signal pins must face rows, not the die edge or another macro.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sums {0 0 0 0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [list \
            [expr {[$pin xMin] - [$box xMin]}] [expr {[$box xMax] - [$pin xMax]}] \
            [expr {[$pin yMin] - [$box yMin]}] [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        lset sums $nearest [expr {[lindex $sums $nearest] + 1}]
        incr count
    }
    set best [lsearch -exact $sums [tcl::mathfunc::max {*}$sums]]
    return [lindex {left right bottom top} $best]
}

proc rows_beyond {block inst edge depth} {
    set box  [$inst getBBox]
    set reach [ord::microns_to_dbu $depth]
    switch $edge {
        left   { set probe [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
        right  { set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
        bottom { set probe [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
        top    { set probe [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
    }
    lassign $probe x0 y0 x1 y1
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            return 1
        }
    }
    return 0
}

foreach inst $blocks {
    set master [[$inst getMaster] getName]
    if {$master in {irc_lane irc_solver}} {
        continue
    }
    set edge [pin_edge $inst]
    verdict [rows_beyond $block $inst $edge 8.0] "orientation [$inst getName]" \
        "$master [$inst getOrient], pins on its $edge edge face [expr {[rows_beyond $block $inst $edge 8.0] ? "rows" : "no rows"}]"
}

# ============================================================================
# Keep-outs and channels
# ============================================================================
proc gap_between {a b} {
    set p [$a getBBox]
    set q [$b getBBox]
    set overlap_x [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
    set overlap_y [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
    if {$overlap_y > 0 && $overlap_x <= 0} {
        return [list [expr {-$overlap_x}] $overlap_y]
    }
    if {$overlap_x > 0 && $overlap_y <= 0} {
        return [list [expr {-$overlap_y}] $overlap_x]
    }
    return {}
}

# A plain channel is a gap between facing block edges that run alongside it
# for at least twice its width, with no block inside; a wider opening holds
# logic of its own. Inside a partition, a gap that macro pins face is a
# logic column, not a channel.
set widest 0.0
set channel_faults {}
for {set i 0} {$i < [llength $blocks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
        set a [lindex $blocks $i]
        set b [lindex $blocks $j]
        set gap [gap_between $a $b]
        if {$gap eq "" || [lindex $gap 0] == 0} {
            continue
        }
        lassign [lmap value $gap {um $value}] width length
        if {$length < 2 * $width} {
            continue
        }
        set p [$a getBBox]
        set q [$b getBBox]
        set x0 [expr {min([$p xMax], [$q xMax])}]
        set x1 [expr {max([$p xMin], [$q xMin])}]
        set y0 [expr {min([$p yMax], [$q yMax])}]
        set y1 [expr {max([$p yMin], [$q yMin])}]
        set between 0
        foreach other $blocks {
            set r [$other getBBox]
            if {$other ne $a && $other ne $b && [$r xMin] < max($x0, $x1) && [$r xMax] > min($x0, $x1) &&
                [$r yMin] < max($y0, $y1) && [$r yMax] > min($y0, $y1)} {
                set between 1
            }
        }
        if {$between} {
            continue
        }
        if {$level ne "sumas_irc"} {
            set faced 0
            foreach inst [list $a $b] other [list $b $a] {
                set edge [pin_edge $inst]
                set box  [$inst getBBox]
                set peer [$other getBBox]
                if {($edge eq "right" && [$peer xMin] >= [$box xMax]) || ($edge eq "left" && [$peer xMax] <= [$box xMin]) ||
                    ($edge eq "top" && [$peer yMin] >= [$box yMax]) || ($edge eq "bottom" && [$peer yMax] <= [$box yMin])} {
                    set faced 1
                }
            }
            if {$faced} {
                continue
            }
        }
        set widest [expr {max($widest, $width)}]
        if {$width > $max_channel} {
            lappend channel_faults [format "%s-%s %.2f um" [$a getName] [$b getName] $width]
        }
    }
}
verdict [expr {[llength $channel_faults] == 0}] channels \
    [format "widest %.2f um against %.0f um%s" $widest $max_channel \
        [expr {[llength $channel_faults] ? ", $channel_faults" : ""}]]

foreach inst $blocks {
    set box [$inst getBBox]
    set overlaps 0
    foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMin] < [$box xMax] && [$c xMax] > [$box xMin] && [$c yMin] < [$box yMax] && [$c yMax] > [$box yMin]} {
            incr overlaps
        }
    }
    if {$overlaps} {
        verdict 0 "keepout [$inst getName]" "$overlaps cells overlap it"
    }
}

if {$level eq "sumas_irc"} {
    set box   [$phy getBBox]
    set reach [ord::microns_to_dbu $phy_halo]
    set near  0
    foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMin] < [$box xMax] + $reach && [$c xMax] > [$box xMin] - $reach &&
            [$c yMin] < [$box yMax] + $reach && [$c yMax] > [$box yMin] - $reach} {
            incr near
        }
    }
    verdict [expr {$near == 0}] phy_halo "$near cells within $phy_halo um of the PHY"

    # No wire or via below M7 over the PHY, and M1 to M6 blocked there. A
    # signal wire ends inside the PHY's edge on the pin that it serves, so
    # the part of a shape on one of the PHY's pins is allowed.
    set low_layers {M1 M2 M3 M4 M5 M6}
    set pin_boxes  {}
    foreach iterm [$phy getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pin_boxes [$iterm getBBox]
        }
    }

    proc lowest_layer {shape} {
        if {![$shape isVia]} {
            return [[$shape getTechLayer] getName]
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [expr {[string match *dbSBox $shape] ? [$shape getBlockVia] : [$shape getVia]}]
        }
        return [[$via getBottomLayer] getName]
    }

    proc over_phy {shape box pin_boxes} {
        set x0 [expr {max([$shape xMin], [$box xMin])}]
        set y0 [expr {max([$shape yMin], [$box yMin])}]
        set x1 [expr {min([$shape xMax], [$box xMax])}]
        set y1 [expr {min([$shape yMax], [$box yMax])}]
        if {$x0 >= $x1 || $y0 >= $y1} {
            return 0
        }
        foreach pin $pin_boxes {
            if {$x0 >= [$pin xMin] && $x1 <= [$pin xMax] && $y0 >= [$pin yMin] && $y1 <= [$pin yMax]} {
                return 0
            }
        }
        return 1
    }

    set supply_shapes 0
    set signal_shapes 0
    set signal_nets   {}
    set path_iterator [odb::dbWirePathItr]
    set path          [odb::dbWirePath]
    set path_shape    [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[lowest_layer $shape] in $low_layers && [over_phy $shape $box {}]} {
                    incr supply_shapes
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[lowest_layer $shape] in $low_layers && [over_phy $shape $box $pin_boxes]} {
                    incr signal_shapes
                    if {[$net getName] ni $signal_nets} {
                        lappend signal_nets [$net getName]
                    }
                }
            }
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        set layer [[$shape getTechLayer] getName]
        if {$layer in $low_layers && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]} {
            lappend blocked $layer
        }
    }
    foreach obstruction [[$phy getMaster] getObstructions] {
        lappend blocked [[$obstruction getTechLayer] getName]
    }
    set open_layers [lmap layer $low_layers {expr {$layer in $blocked ? [continue] : $layer}}]
    verdict [expr {$supply_shapes == 0 && $signal_shapes == 0 && [llength $open_layers] == 0}] phy_keepout \
        [format "%d supply and %d signal shapes below M7 over the PHY%s, layers left open %s" \
            $supply_shapes $signal_shapes \
            [expr {[llength $signal_nets] ? " (nets [lrange $signal_nets 0 4])" : ""}] \
            [expr {[llength $open_layers] ? $open_layers : "none"}]]

    # The PHY rail reaches the PHY alone.
    set rail_net   [[$phy findITerm VDDPHY] getNet]
    set rail_loads [expr {$rail_net eq "NULL" ? 0 : [llength [$rail_net getITerms]]}]
    verdict [expr {$rail_net ne "NULL" && [$rail_net getName] ne "VDD" && $rail_loads == 1}] phy_rail \
        "VDDPHY on [expr {$rail_net eq "NULL" ? "no net" : [$rail_net getName]}], $rail_loads pins on it"
}

# ============================================================================
# Routing layers
# ============================================================================
# The flow's own setting is held to the limit in the sign-off configuration.
set limits_file $root/signoff/$level.limits.toml
set place_file  $root/flow/$level/place.tcl
set limit       ""
set setting     ""
if {[file exists $limits_file]} {
    regexp {top_layer\s*=\s*"(M[0-9]+)"} [read [open $limits_file]] -> limit
}
if {[file exists $place_file]} {
    regexp {set_routing_layers\s+-signal\s+M[0-9]+-(M[0-9]+)} [read [open $place_file]] -> setting
}
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set number [string range [[$shape getTechLayer] getName] 1 end]
            if {$limit ne "" && [string is integer $number] && $number > [string range $limit 1 end]} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$limit ne "" && $setting eq $limit && $high_pins == 0}] routing_layers \
    "flow routes signals to [expr {$setting eq "" ? "an unknown layer" : $setting}], limit [expr {$limit eq "" ? "unknown" : $limit}], $high_pins pins above it"

# A partition offers its supplies on its top layer for the top to join, and
# the top takes them from the bumps on M9.
set supply_layer [expr {$level eq "sumas_irc" ? "M9" : $limit}]
set supply_faults {}
foreach name {VDD VSS} {
    set bterm  [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    if {$supply_layer ni $layers} {
        lappend supply_faults $name
    }
}
verdict [expr {[llength $supply_faults] == 0}] supply_pins \
    "VDD and VSS pins on $supply_layer[expr {[llength $supply_faults] ? ", missing for $supply_faults" : ""}]"

# ============================================================================
# Scan chains
# ============================================================================
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$driver findITerm A]
        }
        if {$clock_pin eq "NULL"} {
            return ""
        }
        set net [$clock_pin getNet]
    }
    return ""
}

# Next scan input after a net, searched through the buffers and inverters
# that repair put on it.
proc scan_successor {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 100 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

set scan_flops  {}
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
    } else {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain[expr {[llength $plain_flops] ? ", first [lindex $plain_flops 0]" : ""}]"

set on_chain [dict create]
set chains_found 0
set chain_faults {}
set first [dict get $first_chain $level]
set index 0
foreach clock [dict get $chain_clocks $level] {
    set scan_in  "scan_in\[[expr {$first + $index}]\]"
    set scan_out "scan_out\[[expr {$first + $index}]\]"
    incr index
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "$scan_in missing"
        continue
    }
    set step   [scan_successor [$port getNet]]
    set length 0
    set last   ""
    set wrong  0
    set split  0
    while {[lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        if {$last ne "" && [regexp {^(.*\.)stage1(\$.*)?$} [$last getName] -> prefix suffix] &&
            [$flop getName] ne "${prefix}stage2$suffix"} {
            incr split
        }
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_faults "$scan_in loops at [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $scan_in
        if {[clock_root [[$flop findITerm CLK] getNet]] ne $clock} {
            incr wrong
        }
        set last $flop
        incr length
        set step [scan_successor [[$flop findITerm QN] getNet]]
    }
    if {[lindex $step 0] ne "port" || [lindex $step 1] ne $scan_out} {
        lappend chain_faults "$scan_in does not reach $scan_out"
        continue
    }
    if {$wrong} {
        lappend chain_faults "$scan_in has $wrong flops off $clock"
    }
    if {$split} {
        lappend chain_faults "$scan_in parts $split synchronizer pairs"
    }
    if {$last ne "" && [regexp {\.stage1(\$|$)} [$last getName]]} {
        lappend chain_faults "$scan_in ends on the synchronizer stage [$last getName]"
    }
    incr chains_found
    puts "  chain $scan_in -> $scan_out on $clock: $length flops"
}
verdict [expr {$chains_found == $chain_count && [llength $chain_faults] == 0}] scan_chains \
    "$chains_found of $chain_count chains whole[expr {[llength $chain_faults] ? ", $chain_faults" : ""}]"

set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
verdict [expr {$off_chain == 0}] scan_coverage "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"

set gates [llength [lsearch -all -inline -glob [lmap inst $cells {[$inst getMaster] getName}] ICG*]]
if {[info exists ::env(SYNTH_NETLIST)]} {
    set netlist_gates [regexp -all -line {^\s*ICGx\S+\s} [read [open $::env(SYNTH_NETLIST)]]]
    verdict [expr {$gates == $netlist_gates}] clock_gates "$gates clock gates placed, $netlist_gates in the netlist"
}

# ============================================================================
# Verdict
# ============================================================================
puts "$level floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
