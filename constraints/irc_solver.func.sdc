# ============================================================================
# irc_solver.func.sdc
# Solver partition constraints, functional mode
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

# Estimate port, west edge
set_input_delay  {*}$outside -max 450.0 [get_ports {est_valid est_data* est_first est_last}]
set_input_delay  {*}$outside -min  25.0 [get_ports {est_valid est_data* est_first est_last}]
set_output_delay {*}$outside -max 450.0 [get_ports est_ready]
set_output_delay {*}$outside -min   0.0 [get_ports est_ready]

# Weight bus to the lane repeaters, north edge
set_output_delay {*}$outside -max 450.0 [get_ports weight_*]
set_output_delay {*}$outside -min   0.0 [get_ports weight_*]

# Weight-set handshake with the slot timer
set_input_delay  {*}$outside -max 450.0 [get_ports {set_cutoff set_bank}]
set_input_delay  {*}$outside -min  25.0 [get_ports {set_cutoff set_bank}]
set_output_delay {*}$outside -max 450.0 [get_ports set_done]
set_output_delay {*}$outside -min   0.0 [get_ports set_done]

# Registers
# The Schur floor enters the divider's clamp without a register, so these
# inputs leave the partition more of the cycle than the other data inputs.
set_input_delay  {*}$outside -max 350.0 [get_ports cfg_*]
set_input_delay  {*}$outside -min  25.0 [get_ports cfg_*]
set_output_delay {*}$outside -max 450.0 [get_ports status_*]
set_output_delay {*}$outside -min   0.0 [get_ports status_*]

# Reset tree
set_input_delay  {*}$outside -max 250.0 [get_ports rst_n]
set_input_delay  {*}$outside -min  25.0 [get_ports rst_n]

# Scan ports
set_input_delay  {*}$outside -max 450.0 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min  25.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450.0 [get_ports scan_out*]
set_output_delay {*}$outside -min   0.0 [get_ports scan_out*]
