# ============================================================================
# leakage_report.tcl
# Leakage by cell class and threshold flavor
# ============================================================================

set build_dir $::env(BUILD_DIR)

set ::clock_tree_built 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Leakage of every instance
# ----------------------------------------------------------------------------
# The instance report is written as JSON to a file, since it bypasses the
# output capture, and read back entry by entry.
set power_file $build_dir/leakage_$kit_corner.json
report_power -instances [get_cells *] -format json -digits 6 > $power_file
set stream [open $power_file]
set text   [read $stream]
close $stream
set leakage [dict create]
foreach {-> name power} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"leakage": ([-0-9.e+]+)} $text] {
    dict set leakage [string map {\\\\ \\} $name] $power
}
if {[dict size $leakage] == 0} {
    error "leakage: no instance in $power_file"
}

# ----------------------------------------------------------------------------
# Class and flavor
# ----------------------------------------------------------------------------
# Clock tree cells are the clock gates and every cell that drives a clock
# net. A partition or the PHY is counted at its own level.
proc cell_class {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[string match fakeram_* [$master getName]] ? "sram" : "partition"}]
    }
    if {[$master getType] ne "CORE"} {
        return "physical"
    }
    if {[string match spare_* [$inst getName]]} {
        return "spare"
    }
    set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $lib_cell is_clock_gate]} {
        return "clock"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return "clock"
        }
    }
    if {[get_property $lib_cell is_sequential]} {
        return "flop"
    }
    return "logic"
}

proc cell_flavor {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return "-"
    }
    set library [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] library]
    if {![regexp {_(S?LVT|RVT)_} [get_name $library] -> flavor]} {
        error "leakage: no threshold flavor in library [get_name $library]"
    }
    return $flavor
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
set sums [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set key    [list [cell_class $inst] [cell_flavor $inst]]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![dict exists $leakage $name]} {
        error "leakage: no figure for $name"
    }
    set power [dict get $leakage $name]
    if {![dict exists $sums $key]} {
        dict set sums $key [list 0 0.0 0.0]
    }
    lassign [dict get $sums $key] count total_area total_power
    dict set sums $key [list [incr count] [expr {$total_area + $area}] [expr {$total_power + $power}]]
}

set report [open $build_dir/leakage_$kit_corner.tsv w]
puts $report "# Leakage of $::env(START_DB) at the $kit_corner corner"
puts $report [join {class flavor cells area_um2 leakage_uw} \t]
foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] count area power
    puts $report [join [list {*}$key $count [format %.3f $area] [format %.4f [expr {$power * 1e6}]]] \t]
}
close $report
file delete $power_file
puts "leakage: $kit_corner written to $build_dir/leakage_$kit_corner.tsv"
