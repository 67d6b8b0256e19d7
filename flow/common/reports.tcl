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
    router_failing_paths $build_dir/${stage}_failing.rpt
}
