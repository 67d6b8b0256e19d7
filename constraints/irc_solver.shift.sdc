# ============================================================================
# irc_solver.shift.sdc
# Solver partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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

# The SRAMs have a typical view only, so their arcs carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay  {*}$outside -max 5000.0 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min    0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 5000.0 [get_ports scan_out*]
set_output_delay {*}$outside -min    0.0 [get_ports scan_out*]

# Functional ports
set_input_delay  {*}$outside -max 5000.0 [get_ports {rst_n est_valid est_data* est_first est_last set_cutoff set_bank cfg_*}]
set_input_delay  {*}$outside -min    0.0 [get_ports {rst_n est_valid est_data* est_first est_last set_cutoff set_bank cfg_*}]
set_output_delay {*}$outside -max 5000.0 [get_ports {est_ready weight_* set_done status_*}]
set_output_delay {*}$outside -min    0.0 [get_ports {est_ready weight_* set_done status_*}]
