# ============================================================================
# flat_timing.tcl
# Flat timing of every level with the PHY model
# ============================================================================

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set sdc         $::env(FLAT_SDC_$mode)
set phy_lib     $::env(FLAT_PHY_LIB_$corner)
set kit_lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set faults      {}

set levels      {sumas_irc irc_lane irc_solver}
set partitions  {u_lane_0 irc_lane u_lane_1 irc_lane u_lane_2 irc_lane u_lane_3 irc_lane u_solver irc_solver}
set macros      {fakeram_256x64 fakeram_256x128}

set_thread_count $::env(FLAT_THREADS)

# The router gives fan-in and fan-out other names; the hook maps them.
if {[info commands all_fanout] eq "" && [info exists ::env(FLAT_TOOL_HOOKS)]} {
    source $::env(FLAT_TOOL_HOOKS)
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# Ends the session, with exit status 1 on any fault.
proc finish {} {
    puts ""
    if {[llength $::faults]} {
        puts [format "FLAT TIMING %-5s %-4s FAIL (%d faults)" $::mode $::corner [llength $::faults]]
        exit 1
    }
    puts [format "FLAT TIMING %-5s %-4s PASS" $::mode $::corner]
    exit 0
}

proc title {text} {
    puts ""
    puts [string repeat = 76]
    puts $text
    puts [string repeat = 76]
}

proc slack_text {slack} {
    if {$slack eq "none"} {
        return [format "%10s" none]
    }
    return [format "%10.1f" $slack]
}

proc judge {what slack} {
    if {$slack ne "none" && $slack < 0} {
        fault "$what slack [format %.1f $slack] ps"
    }
}

# ============================================================================
# Inputs
# ============================================================================
title "Flat timing, mode $mode, $corner corner"

# Every level is timed as its final netlist, with the parasitics extracted
# from its final layout.
puts [format "%-11s %s" level "netlist and parasitics"]
foreach level $levels {
    set netlist($level) $::env(FLAT_NETLIST_$level)
    set spef($level)    $::env(FLAT_SPEF_$level)
    puts [format "%-11s %s" $level $netlist($level)]
    puts [format "%-11s %s" "" $spef($level)]
    foreach file [list $netlist($level) $spef($level)] {
        if {![file readable $file]} {
            fault "$level: $file can't be read"
        }
    }
}
if {![file readable $phy_lib]} {
    fault "PHY: $phy_lib can't be read"
}
if {![file readable $sdc]} {
    fault "constraints: $sdc can't be read"
}
if {[llength $faults]} {
    finish
}

source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's own timing, where the partitions are blocks.
# Flat, sign-off's helper would take the mean over the partitions' registers
# too, which stand up to 95 ps earlier, so the constraints are read with the
# helper's call replaced by this procedure. A pin of a top register has one
# separator, a pin inside a partition two or more.
proc top_mean_arrival {clock} {
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[llength [split [get_full_name $pin] /]] != 2} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        lappend arrivals [list [expr {($early + $late) / 2}] $pin]
    }
    if {![llength $arrivals]} {
        fault "$clock: no top register to count the port budgets from"
        return [list -clock $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
    }]] 0 1]
    puts [format "port budgets of %s count from the top registers' mean arrival, %.1f ps, at %s" \
        $clock $mean [get_full_name $nearest]]
    return [list -clock $clock -reference_pin $nearest]
}

set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[string first {[at_mean_arrival } $sdc_text] < 0} {
    fault "$sdc: no port budget counts from the mean clock arrival"
    finish
}
set flat_sdc $::env(FLAT_DIR)/$mode.$corner.sdc
set sdc_file [open $flat_sdc w]
puts -nonewline $sdc_file [string map {{[at_mean_arrival } {[top_mean_arrival }} $sdc_text]
close $sdc_file

set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# The partitions' own constraints give the typical-only SRAM views twice the
# derate; the top's do not reach inside the partitions, so it is set here.
foreach macro $macros {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Tie cells and outputs that drive nothing carry no timing, so they are not
# counted against the limit.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "* *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        continue
    }
    lappend unannotated $name
}
puts ""
puts "unannotated driven nets: [llength $unannotated] (limit $::env(FLAT_UNANNOTATED_LIMIT))"
foreach name [lrange $unannotated 0 9] {
    puts "  $name"
}
if {[llength $unannotated] > $::env(FLAT_UNANNOTATED_LIMIT)} {
    fault "[llength $unannotated] driven nets have no parasitics"
}

# ============================================================================
# Slack
# ============================================================================
title "Worst slack (ps), mode $mode, $corner corner"

# Each summary line ends with the worst path's start and end points.
proc worst_path_text {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return "no path"
    }
    return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

set setup [worst_of -path_delay max]
set hold  [worst_of -path_delay min]
puts [format "%-6s %-5s %-4s %10s %10s  %s" check mode corner WNS TNS "worst path"]
puts [format "%-6s %-5s %-4s %s %10.1f  %s" setup $mode $corner [slack_text $setup] [total_negative_slack -max] \
    [worst_path_text max]]
puts [format "%-6s %-5s %-4s %s %10.1f  %s" hold  $mode $corner [slack_text $hold] [total_negative_slack -min] \
    [worst_path_text min]]
judge "setup" $setup
judge "hold"  $hold
if {$setup eq "none" || $hold eq "none"} {
    fault "no timed path"
}

puts ""
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format short
report_checks -path_delay min -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------
title "Worst paths across a partition boundary"

set boundary {}
foreach {instance module} $partitions {
    lappend boundary {*}[get_pins $instance/*]
}
report_checks -through $boundary -path_delay max -group_path_count 10 -format end
report_checks -through $boundary -path_delay max -fields {fanout input_pin} -digits 1
report_checks -through $boundary -path_delay min -group_path_count 10 -format end
report_checks -through $boundary -path_delay min -fields {fanout input_pin} -digits 1

title "Worst paths through the PHY"

set phy_pins [get_pins u_phy/*]
report_checks -through $phy_pins -path_delay max -group_path_count 5 -format end
report_checks -through $phy_pins -path_delay max -fields {fanout input_pin} -digits 1
report_checks -through $phy_pins -path_delay min -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Each partition instance
# ----------------------------------------------------------------------------
# Inside: both ends in the instance. Boundary: through one of its pins,
# and apart, through its input pins (into it) and its output pins (out).
title "Worst slack (ps) of each partition instance"

puts [format "%-9s %-10s %10s %10s %10s %10s %10s %10s %10s %10s" instance module "setup in" "hold in" \
    "setup bd" "hold bd" "setup to" "hold to" "setup from" "hold from"]
foreach {instance module} $partitions {
    set cells      [get_cells $instance/*]
    set pins       [get_pins $instance/*]
    set inputs     [get_pins $instance/* -filter "direction == input"]
    set outputs    [get_pins $instance/* -filter "direction == output"]
    set inside_max [worst_of -from $cells -to $cells -path_delay max]
    set inside_min [worst_of -from $cells -to $cells -path_delay min]
    set edge_max   [worst_of -through $pins -path_delay max]
    set edge_min   [worst_of -through $pins -path_delay min]
    puts [format "%-9s %-10s %s %s %s %s %s %s %s %s" $instance $module \
        [slack_text $inside_max] [slack_text $inside_min] [slack_text $edge_max] [slack_text $edge_min] \
        [slack_text [worst_of -through $inputs -path_delay max]] [slack_text [worst_of -through $inputs -path_delay min]] \
        [slack_text [worst_of -through $outputs -path_delay max]] [slack_text [worst_of -through $outputs -path_delay min]]]
    judge "$instance setup" $inside_max
    judge "$instance hold"  $inside_min
    judge "$instance boundary setup" $edge_max
    judge "$instance boundary hold"  $edge_min
    if {$inside_max eq "none" || $inside_min eq "none"} {
        fault "$instance has no timed path inside"
    }
}

# ============================================================================
# Clock at the port registers
# ============================================================================
title "Clock insertion delay and skew (ps) at the port registers"

# Scan ports reach every flop and clocks every clock pin, so neither marks a
# port register.
proc data_pin {pin} {
    set name [get_full_name $pin]
    return [expr {![regexp {(^|/)(clk|ring_clk|scan_en|scan_in|scan_out)(\[[0-9]+\])?$} $name]}]
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set register_data_pins {}
foreach pin [all_registers -data_pins] {
    dict set register_data_pins [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]]
}

# Clock pins of the registers that the given pins reach or come from, kept
# where the test on the register's name holds.
proc port_registers {sources sinks keep} {
    set found {}
    if {[llength $sources]} {
        foreach pin [all_fanout -from $sources -flat -endpoints_only] {
            set name [get_full_name $pin]
            if {![dict exists $::register_data_pins $name]} {
                continue
            }
            set cell [dict get $::register_data_pins $name]
            if {[apply $keep $cell]} {
                foreach clock_pin [get_pins -of_objects [get_cells $cell]] {
                    if {[dict exists $::register_clock_pins [get_full_name $clock_pin]]} {
                        dict set found [get_full_name $clock_pin] 1
                    }
                }
            }
        }
    }
    if {[llength $sinks]} {
        foreach pin [all_fanin -to $sinks -flat -startpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $::register_clock_pins $name] && [apply $keep [file dirname $name]]} {
                dict set found $name 1
            }
        }
    }
    return [dict keys $found]
}

set port_pins(sumas_irc) {}
set inward {}
set outward {}
foreach port [all_inputs] {
    if {[data_pin $port]} {
        lappend inward $port
    }
}
foreach port [all_outputs] {
    if {[data_pin $port]} {
        lappend outward $port
    }
}
foreach {instance module} [concat $partitions {u_phy frontend_phy}] {
    set inputs  {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
        if {![data_pin $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    lappend outward {*}$inputs
    lappend inward  {*}$outputs
    if {$instance ne "u_phy"} {
        set keep [list cell "string match $instance/* \$cell"]
        set port_pins($instance) [port_registers $inputs $outputs $keep]
    }
}
set keep {cell {expr {[string first / $cell] < 0}}}
set port_pins(sumas_irc) [port_registers $inward $outward $keep]

puts [format "%-9s %-8s %9s %9s %9s %9s %9s" level clock registers least mean most skew]
foreach instance [concat sumas_irc [dict keys $partitions]] {
    set latencies {}
    foreach name $port_pins($instance) {
        with_output_to_variable arrival {
            report_arrival [get_pins $name]
        }
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]} {
            dict lappend latencies $clock [expr {($early + $late) / 2.0}]
        }
    }
    dict for {clock values} $latencies {
        set least [tcl::mathfunc::min {*}$values]
        set most  [tcl::mathfunc::max {*}$values]
        set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-9s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $instance $clock [llength $values] \
            $least $mean $most [expr {$most - $least}]]
    }
}
finish
