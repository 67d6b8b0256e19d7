# ============================================================================
# reports.tcl
# Timing, clock and area reports of a stage
# ============================================================================

# Writes STAGE_*.rpt into the build folder and prints one summary line for
# each corner, in picoseconds.
proc report_stage {stage} {
    set build_dir $::env(BUILD_DIR)

    report_design_area
    foreach corner $::kit_corners {
        puts [format "%s %-5s setup WNS %7.1f TNS %9.1f  hold WNS %6.1f TNS %8.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_clock_skew -digits 1
    report_clock_latency -digits 1

    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full \
        -fields {fanout input_pin} -digits 1 > $build_dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full \
        -fields {fanout input_pin} -digits 1 > $build_dir/${stage}_hold.rpt
    report_clock_skew -digits 1 > $build_dir/${stage}_clock.rpt
    report_clock_latency -digits 1 >> $build_dir/${stage}_clock.rpt
    report_register_latency $build_dir/${stage}_latency.rpt
    router_failing_paths $build_dir/${stage}_failing.rpt
}

# Mean clock latency of the registers of each clock at each corner, in ps,
# midway between early and late, as port budgets count it. A hardened
# block's line for the slow corner is the insertion delay that the top's
# tree allows for behind the block's clock pin.
proc report_register_latency {file} {
    set out [open $file w]
    puts $out [format "%-10s %-8s %12s" clock corner latency_ps]
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} {
            continue
        }
        foreach corner $::kit_corners {
            puts $out [format "%-10s %-8s %12.1f" [get_name $clock] $corner \
                [mean_clock_arrival [get_name $clock] $corner]]
        }
    }
    close $out
}
