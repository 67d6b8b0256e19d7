# ============================================================================
# sumas_irc.shift.sdc
# Sumas-IRC top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000.0 [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Register ring and core
# ----------------------------------------------------------------------------
# The chains never cross between the domains, and the tester drives the two
# clocks apart, so the functional handshake keeps its bound of one core period.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound toward the ring
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold toward the ring, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter one synchronizer each,
# so only their wire to the first stage is bounded.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable high: every flop takes its chain input and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The PHY's views give its datasheet figures alike at every corner, so its
# arcs carry the margin of a typical-only view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */frontend_phy]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */frontend_phy]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains; chain 23 is the ring's
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 5000.0 [get_ports scan_en]
set_input_delay  {*}$core -min    0.0 [get_ports scan_en]
set_input_delay  {*}$core -max 5000.0 $core_scan_in
set_input_delay  {*}$core -min    0.0 $core_scan_in
set_output_delay {*}$core -max 5000.0 $core_scan_out
set_output_delay {*}$core -min    0.0 $core_scan_out
set_input_delay  {*}$ring -max 5000.0 [get_ports {scan_in[23]}]
set_input_delay  {*}$ring -min    0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max 5000.0 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min    0.0 [get_ports {scan_out[23]}]

# Functional ports of the core
set_input_delay  {*}$core -max 5000.0 [get_ports {est_valid est_data* est_first est_last layer_ready slot_strobe symbol_strobe}]
set_input_delay  {*}$core -min    0.0 [get_ports {est_valid est_data* est_first est_last layer_ready slot_strobe symbol_strobe}]
set_output_delay {*}$core -max 5000.0 [get_ports {est_ready layer_valid layer_data* layer_first}]
set_output_delay {*}$core -min    0.0 [get_ports {est_ready layer_valid layer_data* layer_first}]

# Register ring
set_input_delay  {*}$ring -max 5000.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min    0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min    0.0 [get_ports ring_out_*]
