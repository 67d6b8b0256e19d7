# ============================================================================
# router_steps.tcl
# Router commands that the flow calls by step
# ============================================================================

# The flow's scripts keep to OpenROAD's commands. Where the router has a
# command of its own for a step, the step is a procedure here, so that
# another router needs only a new copy of this file.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
proc router_align_tracks {} {
    align_tracks
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Port buffers stay through later repairs.
proc router_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Slew, capacitance and fanout repair, nets of ports under case analysis
# included
proc router_repair_design {} {
    repair_design -case_ports
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A tree without inverters, within the skew and slew bounds given in ps
proc router_clock_tree {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -no_inverters -max_skew $max_skew -max_slew $max_slew
}

# Buffers against crosstalk are left out; no limit asks for them.
proc router_tree_settings {} {
    set_signoff_parts -noise_cures 0
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
proc router_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

proc router_extract {} {
    extract_parasitics -for_timing
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Repair on extracted wires, routed again after each round
proc router_routed_repair {hold_margin} {
    repair_routed_timing -hold_margin $hold_margin
}

proc router_finish_route {} {
    finish_route
}

# Design rule check of the routed wires alone
proc router_check_routes {report_file} {
    detailed_route -check_only -output_drc $report_file
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc router_failing_paths {report_file} {
    report_failing_paths -file $report_file
}
