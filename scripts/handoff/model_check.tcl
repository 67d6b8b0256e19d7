# ============================================================================
# model_check.tcl
# Port margins of the top's timing model against flat timing
# ============================================================================

set session     $::env(CHECK_SESSION)
set mode        $::env(CHECK_MODE)
set corner      $::env(CHECK_CORNER)
set sdc         $::env(CHECK_SDC_$mode)
set folder      $::env(CHECK_DIR)
set tolerance   $::env(CHECK_TOLERANCE)
set kit_lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set phy_lib     $::env(CHECK_PHY_LIB_$corner)
set macros      {fakeram_256x64 fakeram_256x128}
set partitions  {u_lane_0 irc_lane u_lane_1 irc_lane u_lane_2 irc_lane u_lane_3 irc_lane u_solver irc_solver}
set faults      {}

set_thread_count 1

# Port groups of the top, as the interface lists them by edge. Both modes
# hold scan_en by case analysis, so its group has no path in either.
set groups {
    "estimates in"  {est_valid est_data* est_first est_last}
    "estimates out" {est_ready}
    "layers in"     {layer_ready}
    "layers out"    {layer_valid layer_data* layer_first}
    "strobes"       {slot_strobe symbol_strobe}
    "ring in"       {ring_in_valid ring_in_data*}
    "ring out"      {ring_out_valid ring_out_data*}
    "scan enable"   {scan_en}
    "scan in"       {scan_in*}
    "scan out"      {scan_out*}
    "resets"        {rst_n ring_rst_n}
}

# The resets are bounded to their synchronizers with the clock latency left
# out, which a model cannot do, since its check arcs hold the latency.
set uncompared {
    "resets" "bound with -ignore_clock_latency, which the model's arcs cannot follow"
}

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

proc finish {} {
    if {[llength $::faults]} {
        puts "MODEL CHECK $::session $::mode $::corner FAIL ([llength $::faults] faults)"
        exit 1
    }
    puts "MODEL CHECK $::session $::mode $::corner PASS"
    exit 0
}

proc kit_libraries {corner} {
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach flavour {R L SL} {
            read_liberty [lindex [lsort [glob $::kit_lib_dir/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_2*.lib*]] 0]
        }
    }
}

# Worst setup and hold slack of the paths from a group's inputs and to its
# outputs, "none" where there is no such path
proc group_slacks {patterns} {
    set ends {-from {} -to {}}
    foreach port [get_ports $patterns] {
        dict lappend ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port
    }
    set result {}
    foreach {check delay} {setup max hold min} {
        set worst none
        dict for {option ports} $ends {
            if {![llength $ports]} {
                continue
            }
            foreach path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        dict set result $check $worst
    }
    return $result
}

# Slack of each group, one row a group and check
proc write_slacks {file_name} {
    set out [open $file_name w]
    dict for {group patterns} $::groups {
        dict for {check slack} [group_slacks $patterns] {
            puts $out [list $group $check $slack]
        }
    }
    close $out
}

proc read_slacks {file_name} {
    if {[catch {open $file_name} file]} {
        fault "no slacks of an earlier session: $file_name"
        finish
    }
    set slacks {}
    foreach row [split [string trim [read $file]] "\n"] {
        dict set slacks [lindex $row 0] [lindex $row 1] [lindex $row 2]
    }
    close $file
    return $slacks
}

set plain_sdc $folder/plain.$mode.$corner.sdc

# ============================================================================
# Flat: every level's final netlist and parasitics
# ============================================================================
if {$session in {reference flat}} {
    foreach level {sumas_irc irc_lane irc_solver} {
        set netlist($level) $::env(CHECK_NETLIST_$level)
        set spef($level)    $::env(CHECK_SPEF_$level)
    }
    source $::env(CHECK_FLAT_DESIGN)

    set ::clock_tree_built 1
    read_sdc [expr {$session eq "reference" ? $sdc : $plain_sdc}]
    set_propagated_clock [all_clocks]
    foreach macro $macros {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
        set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
    }
    write_slacks $folder/$session.$mode.$corner.tsv
    if {$session eq "flat"} {
        finish
    }

    # ------------------------------------------------------------------------
    # Plain budgets
    # ------------------------------------------------------------------------
    # A model has no register inside to refer to, so each budget is moved by
    # the mean of the early and late clock arrival at its reference register,
    # as the budgets count from the mean clock arrival. Both the flat and the
    # model session then time the ports against the same plain budgets.
    set file [open $sdc]
    set lines [split [read $file] "\n"]
    close $file
    set plain {}
    foreach line $lines {
        if {[regexp {^(set_(input|output)_delay\s+-clock \S+) -reference_pin \[get_pins \{([^\}]+)\}\] -(max|min)\s+([-0-9.]+) (.*)$} \
                $line -> head kind name side value rest]} {
            set pin [get_pins $name]
            set mean [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            set value [expr {$kind eq "input" ? $value + $mean : $value - $mean}]
            set line [format "%s -%s %.1f %s" $head $side $value $rest]
        }
        if {[string first -reference_pin $line] >= 0} {
            fault "a budget keeps its reference register: $line"
        }
        lappend plain $line
    }
    set out [open $plain_sdc w]
    puts $out [join $plain "\n"]
    close $out
    finish
}

# ============================================================================
# Model: the top as its Liberty cell in a wrapper
# ============================================================================
set model_lib $::env(CHECK_MODEL_LIB_$corner)
kit_libraries $corner
read_liberty $phy_lib
read_liberty $model_lib

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# Ports of the wrapper carry the names of the cell's pins, so that the
# hand-off constraints find them.
set file [open $model_lib]
set lib_text [read $file]
close $file
set widths {}
set directions {}
foreach {match name bit direction} [regexp -all -inline {pin\("([A-Za-z_0-9]+)(?:\[([0-9]+)\])?"\) \{\s*direction : (\w+);} $lib_text] {
    set width [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
        dict set widths $name $width
    }
    dict set directions $name $direction
}
# Every port has an arc, and every clock pin its insertion delays.
foreach block [lrange [split [string map [list "\n    pin(\"" \x01] $lib_text] \x01] 1 end] {
    regexp {^([^"]+)"} $block -> name
    if {[regexp {clock : true;} $block]} {
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {[string first "timing_type : $type;" $block] < 0} {
                fault "$model_lib: clock pin $name has no $type"
            }
        }
    } elseif {[string first "timing()" $block] < 0} {
        fault "$model_lib: pin $name has no arc"
    }
}

set declarations {}
set connections {}
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] ${range}$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $folder/wrapper.$mode.$corner.v
set out [open $wrapper w]
puts $out "module model_wrapper ([join [dict keys $widths] {, }]);"
puts $out [join $declarations "\n"]
puts $out "  sumas_irc u_model ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design model_wrapper

set ::clock_tree_built 1
read_sdc $plain_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc cell {value} {
    if {$value eq "none"} {
        return [format "%9s" none]
    }
    return [format "%9.1f" $value]
}

set flat      [read_slacks $folder/flat.$mode.$corner.tsv]
set reference [read_slacks $folder/reference.$mode.$corner.tsv]
puts ""
puts [format "%-14s %-5s %-5s %-6s %9s %9s %9s %9s" group check mode corner model flat difference reference]
dict for {group patterns} $groups {
    dict for {check slack} [group_slacks $patterns] {
        set flat_slack [dict get $flat $group $check]
        if {[dict exists $uncompared $group]} {
            set difference "n/a"
        } elseif {$slack eq "none" || $flat_slack eq "none"} {
            set difference [expr {$slack eq $flat_slack ? "" : "missing"}]
        } else {
            set difference [format "%.1f" [expr {$slack - $flat_slack}]]
        }
        puts [format "%-14s %-5s %-5s %-6s %s %s %9s %s" $group $check $mode $corner [cell $slack] [cell $flat_slack] \
            $difference [cell [dict get $reference $group $check]]]
        if {$difference eq "missing" || ([string is double -strict $difference] && abs($difference) > $tolerance)} {
            fault "$group $check $mode: the model gives [string trim [cell $slack]] ps, flat timing [string trim [cell $flat_slack]] ps"
        }
    }
}
dict for {group reason} $uncompared {
    puts "$group: not compared, $reason"
}
puts "tolerance: $tolerance ps"
finish
