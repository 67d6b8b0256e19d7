# ============================================================================
# eco_flops.tcl
# Clock leaves and scan chain of added flops
# ============================================================================

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# The functional ECO measures distance from each cell's origin and the
# metal-only change from its centre; each stage passes its own measure.
proc origin_of {inst} {
    return [$inst getLocation]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first of the candidates nearest to a point, with place_of as measure
proc nearest {candidates at place_of} {
    lassign $at x y
    set best ""
    foreach inst $candidates {
        lassign [$place_of $inst] inst_x inst_y
        set gap [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best     $inst
            set best_gap $gap
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The output pin of a cell, or the driver of a net
proc driver_of {object} {
    foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input port that reaches a net through buffers alone, or nothing
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isSequential] || [$master isBlock]} {
            return ""
        }
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Scan flops among the cells whose clock comes from the port through
# buffers alone
proc clock_leaf_flops {insts clock_port} {
    set found   {}
    set root_of [dict create]
    foreach inst $insts {
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![dict exists $root_of [$net getName]]} {
            dict set root_of [$net getName] [ungated_root $net]
        }
        if {[dict get $root_of [$net getName]] eq $clock_port} {
            lappend found $inst
        }
    }
    return $found
}

# Each flop takes the clock leaf net and the scan enable net of the nearest
# leaf flop whose leaf has taken fewer than share flops (0 sets no bound).
# Returns the flop, that neighbour and the leaf's pin count before it, for
# each flop.
proc join_clock_leaves {flops leaf_flops place_of share} {
    set taken  [dict create]
    set joined {}
    foreach inst $flops {
        set open_flops $leaf_flops
        if {$share > 0} {
            set open_flops {}
            foreach candidate $leaf_flops {
                set leaf [[[$candidate findITerm CLK] getNet] getName]
                if {![dict exists $taken $leaf] || [dict get $taken $leaf] < $share} {
                    lappend open_flops $candidate
                }
            }
        }
        set neighbour [nearest $open_flops [$place_of $inst] $place_of]
        set clock_net [[$neighbour findITerm CLK] getNet]
        set pins      [llength [$clock_net getITerms]]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
        dict incr taken [$clock_net getName]
        lappend joined [list $inst $neighbour $pins]
    }
    return $joined
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The scan input that a flop's scan output feeds, if it feeds exactly one
proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# The flops join the chain after the leaf flop nearest their mean place
# whose scan output feeds exactly one scan input, each next the nearest to
# the one before. A synchronizer's first stage keeps its second stage next
# to it. Returns the host, the scan input that now follows the flops, their
# order and the nets that the chain touched.
proc join_scan_chain {flops leaf_flops place_of} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
        lassign [$place_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {round($sum_x / [llength $flops])}] [expr {round($sum_y / [llength $flops])}]]

    set hosts {}
    foreach inst $leaf_flops {
        if {![regexp {\.stage1(\$|$)} [$inst getName]] && [scan_successor $inst] ne ""} {
            lappend hosts $inst
        }
    }
    set host      [nearest $hosts $centre $place_of]
    set successor [scan_successor $host]

    set order     {}
    set remaining $flops
    set last      $host
    while {[llength $remaining] > 0} {
        set next      [nearest $remaining [$place_of $last] $place_of]
        set remaining [lsearch -all -inline -not -exact $remaining $next]
        lappend order $next
        set last $next
    }

    # A flop whose scan output has no net yet gets one of its own.
    $successor disconnect
    set net  [[$host findITerm QN] getNet]
    set nets [list [$net getName]]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $net
        }
        lappend nets [$net getName]
    }
    $successor connect $net
    return [list $host $successor $order $nets]
}
