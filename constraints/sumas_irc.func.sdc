# ============================================================================
# sumas_irc.func.sdc
# Sumas-IRC top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period  1017.2 [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Register ring and core
# ----------------------------------------------------------------------------
# The domains meet only at the register handshake: request and acknowledge
# toggles pass two-flop synchronizers while address and data stand still. One
# core period bounds every wire between them, well inside the two periods of
# synchronizer delay before the held words are read.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound toward the ring, whose synchronizers take ten times longer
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
# Scan enable low: the flops take functional data and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Estimates, west edge
set_input_delay  {*}$core -max  458.0 [get_ports {est_valid est_data* est_first est_last}]
set_input_delay  {*}$core -min    0.0 [get_ports {est_valid est_data* est_first est_last}]
set_output_delay {*}$core -max  458.0 [get_ports est_ready]
set_output_delay {*}$core -min    0.0 [get_ports est_ready]

# Layers to the fronthaul compressor, north edge
set_input_delay  {*}$core -max  407.0 [get_ports layer_ready]
set_input_delay  {*}$core -min    0.0 [get_ports layer_ready]
set_output_delay {*}$core -max  407.0 [get_ports {layer_valid layer_data* layer_first}]
set_output_delay {*}$core -min    0.0 [get_ports {layer_valid layer_data* layer_first}]

# Slot strobes, east edge
set_input_delay  {*}$core -max  407.0 [get_ports {slot_strobe symbol_strobe}]
set_input_delay  {*}$core -min    0.0 [get_ports {slot_strobe symbol_strobe}]

# Register ring, east edge
set_input_delay  {*}$ring -max 5000.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min    0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min    0.0 [get_ports ring_out_*]

# Scan ports, south edge; chain 23 is the ring's
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max  407.0 [get_ports scan_en]
set_input_delay  {*}$core -min    0.0 [get_ports scan_en]
set_input_delay  {*}$core -max  407.0 $core_scan_in
set_input_delay  {*}$core -min    0.0 $core_scan_in
set_output_delay {*}$core -max  407.0 $core_scan_out
set_output_delay {*}$core -min    0.0 $core_scan_out
set_input_delay  {*}$ring -max 5000.0 [get_ports {scan_in[23]}]
set_input_delay  {*}$ring -min    0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max 5000.0 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min    0.0 [get_ports {scan_out[23]}]
