# ============================================================================
# clock_groups.tcl
# Top-level clock pins hung apart from the register tree
# ============================================================================

# The PHY's clock pin with its 35 capture registers and the credit
# register, as one group that must meet the registers' mean, and each
# partition's clock pin, due its own insertion delay ahead of that mean.
# Each entry is {name pins offset}.
proc hung_clock_groups {block corner} {
    global partition_dir
    set phy  [lindex [instances_of $block frontend_phy] 0]
    set pins [list [$phy findITerm clk]]
    foreach inst [$block getInsts] {
        if {[string match u_ingress.capture_* [$inst getName]] || [string match u_ingress.phy_rx_credit* [$inst getName]]} {
            lappend pins [$inst findITerm CLK]
        }
    }
    if {[llength $pins] != 37} {
        error "top clock groups: expected the PHY's pin, 35 capture registers and the credit register"
    }
    set groups [list [list phy_capture $pins 0.0]]

    foreach inst [concat [instances_of $block irc_lane] [instances_of $block irc_solver]] {
        set master  [[$inst getMaster] getName]
        set latency [block_register_latency $partition_dir/$master/${master}_latency_$corner.rpt clk $corner]
        lappend groups [list [string map {. _} [$inst getName]] [list [$inst findITerm clk]] [expr {-$latency}]]
    }
    return $groups
}

# Measures every group against the registers' mean with the given wire
# estimate and trims its chain of BUFx4 stages (about 20 ps at SS each).
# A group that moves loads the tree nets of the others and shifts the
# mean, so the round repeats until every group stands within half a stage.
proc balance_hung_clocks {block corner estimate} {
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics $estimate
        set register_mean [mean_clock_arrival clk $corner]
        set worst 0.0
        foreach group [hung_clock_groups $block $corner] {
            lassign $group name pins offset
            set worst [expr {max($worst, abs([pins_mean_arrival $pins] - $register_mean - $offset))}]
        }
        puts [format "top clock groups: round %d, registers' mean %.1f ps, worst group %.1f ps off" \
            $round $register_mean $worst]
        if {$worst <= 10.0} {
            break
        }
        foreach group [hung_clock_groups $block $corner] {
            lassign $group name pins offset
            trim_hung_chain $block $name $pins [expr {$register_mean + $offset}] BUFx4_ASAP7_75t_L 20.0 $estimate
        }
    }
    foreach group [hung_clock_groups $block $corner] {
        lassign $group name pins offset
        puts [format "top clock groups: %-12s pins at %6.1f ps, target %6.1f ps" $name \
            [pins_mean_arrival $pins] [expr {$register_mean + $offset}]]
    }
}
