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
        set arrival  [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + 0.5 * 19.3 * 0.17e-3 * $distance ** 2}]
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

# Mean clock tree latency of a hardened block, as its Liberty view gives it
# (max_clock_tree_path, one value for each clock slew, in ps).
proc block_clock_latency {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;.*?values\s*\(\s*"([^"]*)"} $text -> values]} {
        error "clock pins: $liberty states no clock tree latency"
    }
    set numbers [split $values ,]
    return [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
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
# Mean clock arrival at a group of pins, in ps, with the wires of placement
proc pins_mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The estimates of hang_on_tree miss by a few ps a buffer, which a long
# chain adds up, so the group's arrival is measured and chain buffers are
# taken out, or put in ahead of the chain, until it lies within half a
# chain buffer of the target.
proc trim_hung_chain {block name pins target chain_buffer chain_delay} {
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set error [expr {[pins_mean_arrival $pins] - $target}]
        if {abs($error) <= $chain_delay / 2} {
            break
        }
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
        if {$error > 0} {
            if {[llength $stages] < 2} {
                break
            }
            set output [[$first findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $first} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $first
            odb::dbNet_destroy $output
        } else {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_buffer] ${name}_clock_a$round]
            set output [odb::dbNet_create $block ${name}_clock_net_a$round]
            $output setSigType CLOCK
            [$first findITerm A] disconnect
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            [$first findITerm A] connect $output
            $buffer setLocation {*}[$first getLocation]
            $buffer setPlacementStatus PLACED
        }
    }
    puts [format "clock pins: %s trimmed to %.1f ps from the target" $name $error]
}
