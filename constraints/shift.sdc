# ============================================================================
# shift.sdc    Scan shift mode constraints of the position-loop engine
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

# ring_clk defines no clock in shift, because the ring clock mux selects clk in
# test mode and every register shifts on clk.
create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Clock slew limit on every pin of the tree, which clk drives in both domains
# through the ring clock mux (specification, section 10.1)
set clock_slew_limit 0.230
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode puts the ring domain on clk through the ring clock mux
# (u_ring_clock_mux.u_mux) and holds both internal resets inactive.
set_case_analysis 1 [get_ports test_mode]

# Shift is timed with the scan enable asserted, so every scan flop takes its
# scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Shift clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk]
set shift_budget  [expr {0.4 * $shift_period}]

# Scan chains, west
set_input_delay  {*}$shift_outside -max $shift_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$shift_outside -min 0.0           [get_ports {scan_in[*]}]
set_output_delay {*}$shift_outside -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0           [get_ports {scan_out[*]}]

# Resets, west (blocked by test mode inside the reset synchronizers)
set_input_delay  {*}$shift_outside -max $shift_budget [get_ports {rst_n ring_rst_n}]
set_input_delay  {*}$shift_outside -min 0.0           [get_ports {rst_n ring_rst_n}]

# Sensor interface, north
set_input_delay  {*}$shift_outside -max $shift_budget [get_ports {sense_valid sense_data[*]}]
set_input_delay  {*}$shift_outside -min 0.0           [get_ports {sense_valid sense_data[*]}]
set_output_delay {*}$shift_outside -max $shift_budget [get_ports sense_tick]
set_output_delay {*}$shift_outside -min 0.0           [get_ports sense_tick]

# Coil-driver interface, south
set_output_delay {*}$shift_outside -max $shift_budget [get_ports {force_valid force_first force_data[*]}]
set_output_delay {*}$shift_outside -min 0.0           [get_ports {force_valid force_first force_data[*]}]

# Command stream, west
set_input_delay  {*}$shift_outside -max $shift_budget [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_input_delay  {*}$shift_outside -min 0.0           [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_output_delay {*}$shift_outside -max $shift_budget [get_ports cmd_ready]
set_output_delay {*}$shift_outside -min 0.0           [get_ports cmd_ready]

# Register ring, west in and east out
set_input_delay  {*}$shift_outside -max $shift_budget [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$shift_outside -min 0.0           [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$shift_outside -max $shift_budget [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$shift_outside -min 0.0           [get_ports {ring_out_data[*] ring_out_frame}]
