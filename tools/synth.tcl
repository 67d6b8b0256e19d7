# ============================================================================
# synth.tcl
# gatesyn synthesis of one level
# ============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, since the first file sets the units; macros last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Fractional drives crowd the pins, DFFHQx4 and the asynchronous, latch and
# negative-edge flops have no scan twin, and scan flops and clock gates are
# placed by the flow and the RTL alone.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    DFFLQN*
    DFFASRHQN*
    DHL*
    DLL*
    SDF*
    ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the layout proves against
# the RTL register by register. Choices whose arms agree stay gates where the
# cells would otherwise show x after power-up that the RTL does not.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
set box_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$::env(SYNTH_FILES)
link_design

# An always-enabled gate would go without this.
set gates [get_cells -hierarchical -filter {ref_name =~ ICGx*}]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Late paths get 5% beyond the layout's derate, as room for placement and the
# clock tree.
set_timing_derate -late -cell_delay $::env(SYNTH_LATE_DERATE)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                   > $out_dir/synth_results.rpt
report_cell_usage                > $out_dir/synth_cells.rpt
report_checks -path_count 20     > $out_dir/synth_timing.rpt
report_checks -path_count 20 -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                                 > $out_dir/synth_timing_internal.rpt
report_estimate -path_count 4    > $out_dir/synth_estimate.rpt

# Threshold flavour of each mapped cell, by the kit's name suffix
set flavour_count [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr flavour_count $flavour
    } else {
        dict incr flavour_count other
    }
}
set total 0
foreach count [dict values $flavour_count] {
    incr total $count
}
set report [open $out_dir/synth_flavours.rpt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
dict for {flavour count} $flavour_count {
    puts $report [format "%-8s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-8s %8d" total $total]
close $report

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
