# ============================================================================
# clock_pins.tcl
# Macro clock pins taken off and hung on trees
# ============================================================================

# Disconnects the named clock pin of each instance and returns a list of
# {instance pin net}.
proc detach_clock_pins {insts pin_name} {
    set detached {}
    foreach inst $insts {
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "clock pins: [$inst getName]/$pin_name is not connected"
        }
        $pin disconnect
        lappend detached [list $inst $pin_name $net]
    }
    return $detached
}

# The clock port from which the net is reached through buffers alone, or
# "" where a clock gate or other logic stands between.
proc ungated_clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Outputs of the ungated tree of a clock port: buffers reached from it
# through buffers alone, each as {net x y} with the place of its driver.
proc ungated_tree_nets {block port} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [ungated_clock_port $net] eq $port} {
            lappend found [list $net {*}[$inst getLocation]]
        }
    }
    return $found
}

# Clock arrival at a pin at the corner, in ps, midway between early and
# late, as the registers' mean counts it
proc clock_pin_arrival {name corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 [get_pins $name]
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock pins: no rising clock arrival at $name"
    }
    return [expr {($early + $late) / 2.0}]
}

# Hangs a group of clock pins, taken off their net, on a buffer of its own
# at their centre. The buffer is fed from the ungated tree net of the clock
# port, and through as many chain buffers as it needs, at which the clock
# comes closest to the target arrival. The last buffer is taken to add
# last_delay and each chain buffer chain_delay, and the wire from the net's
# driver to the group its Elmore delay on M5 (19 ohm and 0.17 fF a micron),
# which grows with the square of its length. The clocks must be propagated.
proc hang_on_tree {block port name pins target last_buffer last_delay chain_buffer chain_delay} {
    set candidates [ungated_tree_nets $block $port]
    if {[llength $candidates] == 0} {
        error "clock pins: the tree has no ungated net"
    }
    set x 0
    set y 0
    foreach pin $pins {
        set box [$pin getBBox]
        set x   [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        set y   [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }

    set best ""
    foreach candidate $candidates {
        lassign $candidate net net_x net_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        set arrival  [expr {[clock_pin_arrival [$driver getName]/Y [lindex $::kit_corners 0]] + 0.5 * 19.3 * 0.17e-3 * $distance ** 2}]
        set chain    [expr {max(0, int(round(($target - $arrival - $last_delay) / $chain_delay)))}]
        set cost     [expr {abs($arrival + $last_delay + $chain * $chain_delay - $target) + 0.01 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best       $net
            set best_cost  $cost
            set best_chain $chain
        }
    }

    set net $best
    for {set stage 0} {$stage <= $best_chain} {incr stage} {
        set master [expr {$stage < $best_chain ? $chain_buffer : $last_buffer}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_$stage]
        set output [odb::dbNet_create $block ${name}_clock_net_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach pin $pins {
        $pin connect $net
    }
    puts [format "clock pins: %s, %d pins on %d buffers from %s, aiming at %.1f ps" \
        $name [llength $pins] [expr {$best_chain + 1}] [$best getName] $target]
}

# Insertion delay of a hardened block: the mean clock latency of its
# registers at the corner, from its own clock report at that corner.
proc block_register_latency {report clock corner} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {[lindex $line 0] eq $clock && [lindex $line 1] eq $corner} {
            return [lindex $line 2]
        }
    }
    error "clock pins: $report states no latency of $clock at $corner"
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# LVT buffers alone, so that every level of the tree scales alike between
# corners. Clusters of at most 24 sinks within 20 um keep the slew at the
# flops near 40 ps at SS and inside the 60 ps limit at TT, and the skew
# bound leaves room in the 51 ps window of the port registers.
proc build_register_tree {} {
    set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    router_clock_tree 25 45 -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
        -sink_clustering_size 24 -sink_clustering_max_diameter 20 -apply_ndr root_only
}

# Hangs each detached SRAM clock pin on the register tree at the registers'
# mean arrival. Each SRAM gets a BUFx6f of its own, which takes about 45 ps
# at SS to drive the 25 fF clock pin, behind BUFx4 stages of about 20 ps
# where the tree has no net late enough.
proc hang_srams_on_tree {block entries} {
    set register_mean [mean_clock_arrival clk [lindex $::kit_corners 0]]
    foreach entry $entries {
        lassign $entry inst pin_name
        hang_on_tree $block clk [string map {. _} [$inst getName]] [list [$inst findITerm $pin_name]] \
            $register_mean BUFx6f_ASAP7_75t_L 45.0 BUFx4_ASAP7_75t_L 20.0
    }
}

# ----------------------------------------------------------------------------
# Chain trim
# ----------------------------------------------------------------------------
# Mean clock arrival at a group of pins at the first corner, in ps
proc pins_mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set total [expr {$total + [clock_pin_arrival $name [lindex $::kit_corners 0]]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The estimates of hang_on_tree miss by a few ps a buffer, which a long
# chain adds up, so the group's arrival is measured with the given wire
# estimate (-placement or -global_routing) and chain buffers are taken
# out, or put in ahead of the chain, until it lies within half a chain
# buffer of the target. Where a step overshoots, the chain stops at
# whichever side of the target is nearer.
proc trim_hung_chain {block name pins target chain_buffer chain_delay {estimate -placement}} {
    set previous ""
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics $estimate
        set error [expr {[pins_mean_arrival $pins] - $target}]
        if {abs($error) <= $chain_delay / 2} {
            break
        }
        set flipped [expr {$previous ne "" && $previous * $error < 0}]
        if {$flipped && abs($error) <= abs($previous)} {
            break
        }
        if {$flipped && $last_step ne "up"} {
            # The step before was nearer: it is taken back.
            step_hung_chain $block $name [expr {$last_step eq "in" ? "out" : "in"}] $chain_buffer $estimate
            estimate_parasitics $estimate
            set error [expr {[pins_mean_arrival $pins] - $target}]
            break
        }
        if {$error > 0} {
            set last_step [step_hung_chain $block $name out $chain_buffer $estimate]
        } else {
            set last_step [step_hung_chain $block $name in $chain_buffer $estimate]
        }
        if {$last_step eq ""} {
            break
        }
        set previous $error
    }
    puts [format "clock pins: %s trimmed to %.1f ps from the target" $name $error]
}

# One step of a hung chain: "in" puts a chain buffer ahead of its first
# stage, "out" takes the first stage out, or moves a lone stage up the
# tree, to the net ahead of the buffer that drives its input. Returns the
# step taken ("in", "out" or "up"), or "" where none is left. A new
# buffer's name counts up within the session and names the estimate.
proc step_hung_chain {block name direction chain_buffer estimate} {
    # The first stage is the one whose input no other stage drives.
    set stages [lmap inst [$block getInsts] {
        expr {[string match ${name}_clock_* [$inst getName]] ? $inst : [continue]}
    }]
    foreach stage $stages {
        set input [[$stage findITerm A] getNet]
        set fed   0
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] in $stages} {
                set fed 1
            }
        }
        if {!$fed} {
            set first $stage
            break
        }
    }

    if {$direction eq "in"} {
        set suffix [expr {$estimate eq "-placement" ? "p" : "g"}][incr ::hung_chain_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_buffer] ${name}_clock_t$suffix]
        set output [odb::dbNet_create $block ${name}_clock_net_t$suffix]
        $output setSigType CLOCK
        [$first findITerm A] disconnect
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        [$first findITerm A] connect $output
        $buffer setLocation {*}[$first getLocation]
        $buffer setPlacementStatus PLACED
        return in
    }

    if {[llength $stages] > 1} {
        set output [[$first findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $first} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
        return out
    }

    set parent ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    if {$parent eq "" || $parent eq "NULL"} {
        return ""
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect $parent
    return up
}
