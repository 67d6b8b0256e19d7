# ============================================================================
# run_place.tcl
# Placement stage from the saved floorplan
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $level_dir/setup.tcl
source $level_dir/place.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The stage stops on an untimed endpoint, a macro off the die or on another
# macro, or a supply pin or grid left open, before it writes anything.
set block [ord::get_db_block]
set die   [$block getDieArea]

# The timer lists an endpoint whose only path starts at an unclocked input,
# such as a reset pin into its synchronizer, even where a set_max_delay
# bounds that path. Such an endpoint passes, and one without a bound stops
# the stage.
check_setup -verbose -unconstrained_endpoints > $build_dir/placed_unconstrained.rpt
set listed    [open $build_dir/placed_unconstrained.rpt]
set unbounded {}
foreach line [split [read $listed] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set bounded 0
    foreach path_end [find_timing_paths -to [get_pins $pin_name] -path_delay max -unconstrained] {
        if {[$path_end is_path_delay]} {
            set bounded 1
        }
    }
    if {!$bounded} {
        lappend unbounded $pin_name
    }
}
close $listed
if {[llength $unbounded] > 0} {
    error "place: [llength $unbounded] unconstrained endpoints, such as [lindex $unbounded 0], listed in placed_unconstrained.rpt"
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "place: macro [$macro getName] is not fixed inside the die"
    }
    foreach other $macros {
        set peer [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$peer xMax] && [$box xMax] > [$peer xMin] &&
            [$box yMin] < [$peer yMax] && [$box yMax] > [$peer yMin]} {
            error "place: macros [$macro getName] and [$other getName] overlap"
        }
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full \
    -fields {fanout input_pin} -digits 1 > $build_dir/placed_setup.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end \
    -digits 1 > $build_dir/placed_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/placed_hold.rpt
router_failing_paths $build_dir/placed_failing.rpt

write_db      $build_dir/placed.odb
write_def     $build_dir/placed.def
write_verilog $build_dir/placed.v
