# ============================================================================
# irc_lane.views.sdc
# Combining lane constraints for its timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1017.2 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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

# The weight SRAM has a typical view only, so its arcs carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# No outside driver is set, unlike the functional file. The model tables
# each input arc by the slew at the pin, which the top takes from the real
# driver at every corner.
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples, south edge
set_input_delay  {*}$outside -max 550.0 [get_ports sample_*]
set_input_delay  {*}$outside -min  25.0 [get_ports sample_*]

# Weight write port, south edge
set_input_delay  {*}$outside -max 550.0 [get_ports weight_*]
set_input_delay  {*}$outside -min  25.0 [get_ports weight_*]

# Layers, north edge
set_output_delay {*}$outside -max 450.0 [get_ports layer_*]
set_output_delay {*}$outside -min   0.0 [get_ports layer_*]

# Reset tree
set_input_delay  {*}$outside -max 250.0 [get_ports rst_n]
set_input_delay  {*}$outside -min  25.0 [get_ports rst_n]

# Scan ports
set_input_delay  {*}$outside -max 450.0 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min  25.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450.0 [get_ports scan_out*]
set_output_delay {*}$outside -min   0.0 [get_ports scan_out*]
