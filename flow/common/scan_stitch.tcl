# ============================================================================
# scan_stitch.tcl
# Stitch placed scan flops into chains by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------
# Follows the clock net back through clock gates and buffers to its port.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    dict lappend flops_by_clock $clock $inst
}

# ----------------------------------------------------------------------------
# Order along each chain
# ----------------------------------------------------------------------------
# The flops of a clock are cut into strips by x, one strip a chain. Each
# strip is walked in an even number of columns, up and down in turn, so
# a chain starts and ends at the south edge near its pins.
set column_width 6.0

proc location {inst} {
    return [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
}

proc order_strip {flops column_width} {
    set by_x   [lsort -command {apply {{a b} {
        expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}}}} $flops]
    set x_low  [lindex [location [lindex $by_x 0]] 0]
    set x_high [lindex [location [lindex $by_x end]] 0]
    set count  [expr {max(2, 2 * int(round(($x_high - $x_low) / (2 * $column_width))))}]
    set size   [expr {int(ceil(double([llength $by_x]) / $count))}]
    set order  {}
    for {set column 0} {$column < $count} {incr column} {
        set members [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set members [lsort -command {apply {{a b} {
            expr {[lindex [location $a] 1] < [lindex [location $b] 1] ? -1 : 1}}}} $members]
        if {$column % 2 == 1} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }
    return $order
}

# A synchronizer's second stage follows its first, so no chain ends on a
# first stage and the first stage drives nothing outside its pair. The
# synchronizer wrappers name their flops stage1 and stage2.
proc synchronizer_pairs {flops} {
    set by_name [dict create]
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set pairs [dict create]
    foreach inst $flops {
        set name [$inst getName]
        if {![regexp {^(.*\.)stage1(\$.*)?$} $name -> prefix suffix]} {
            continue
        }
        set partner ${prefix}stage2$suffix
        if {[dict exists $by_name $partner]} {
            dict set pairs $inst [dict get $by_name $partner]
        }
    }
    return $pairs
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst block} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set clocks_used   [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]]
set stitched      0

foreach clock $clocks_used {
    if {![dict exists $flops_by_clock $clock]} {
        error "scan stitch: no flops on clock $clock"
    }
    # Strips go west to east to the chains in the order of their input pins.
    set chains [lsearch -all -inline -exact -index 2 $scan_chains $clock]
    set chains [lsort -real -index 3 [lmap chain $chains {
        concat $chain [ord::dbu_to_microns [[[$block findBTerm [lindex $chain 0]] getBBox] xMin]]
    }]]
    set pairs  [synchronizer_pairs [dict get $flops_by_clock $clock]]
    set flops  {}
    foreach inst [dict get $flops_by_clock $clock] {
        if {$inst ni [dict values $pairs]} {
            lappend flops $inst
        }
    }
    set flops  [lsort -command {apply {{a b} {
        expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}}}} $flops]
    set share  [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]

    for {set position 0} {$position < [llength $chains]} {incr position} {
        lassign [lindex $chains $position] scan_in scan_out
        set members [lrange $flops [expr {$position * $share}] [expr {($position + 1) * $share - 1}]]
        set order   {}
        foreach inst [order_strip $members $column_width] {
            lappend order $inst
            if {[dict exists $pairs $inst]} {
                lappend order [dict get $pairs $inst]
            }
        }

        set input_port [$block findBTerm $scan_in]
        set net        [$input_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $scan_in]
            $input_port connect $net
        }
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [output_net $flop $block]
        }

        # The output port's tie cell gives way to a buffer from the last flop.
        set output_port [$block findBTerm $scan_out]
        set port_net    [$output_port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block $scan_out]
            $output_port connect $port_net
        }
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach pin [$tie getITerms] {
                    if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
                        incr used
                    }
                }
                if {$used == 0} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        set last   [lindex $order end]
        set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] {}} $scan_out]_buffer]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED

        puts "scan chain $scan_in -> $scan_out on $clock: [llength $order] flops"
        incr stitched [llength $order]
    }
}

global_connect

set total [llength [concat {*}[dict values $flops_by_clock]]]
if {$stitched != $total} {
    error "scan stitch: $stitched of $total scan flops on chains"
}
