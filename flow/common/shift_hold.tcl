# ============================================================================
# shift_hold.tcl
# Scan shift hold on a partition's functional constraints
# ============================================================================

# Scan enable is left free, so that the chains' short paths get hold repair
# too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# In scan shift every input may change right at the clock edge, where the
# functional budget gives 25 ps, so hold is repaired against the shift
# mode's earliest arrival.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [all_inputs -no_clocks]
