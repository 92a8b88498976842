# ============================================================================
# func.sdc    Function mode constraints of the position-loop engine
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 8.695
set ring_period 40.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# Clock slew limit on every pin of both trees, from the clock ports to the
# registers' and SRAMs' clock pins (specification, section 10.1). It is
# sign-off's 150 ps at the registers' clock pins at the typical corner,
# carried to the slow corner by the tree cells' slow-to-typical slew ratio;
# the slow corner binds.
set clock_slew_limit 0.230
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]
set_max_transition -clock_path $clock_slew_limit [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is off in function mode, so the ring clock mux
# (u_ring_clock_mux.u_mux) passes ring_clk and the reset synchronizers drive
# the internal resets.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in function mode, so the scan flops take their functional
# data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Sensor interface, north
set_input_delay  {*}$core_outside -max 3.1 [get_ports {sense_valid sense_data[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {sense_valid sense_data[*]}]
set_output_delay {*}$core_outside -max 3.1 [get_ports sense_tick]
set_output_delay {*}$core_outside -min 0.0 [get_ports sense_tick]

# Coil-driver interface, south
set_output_delay {*}$core_outside -max 3.5 [get_ports {force_valid force_first force_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {force_valid force_first force_data[*]}]

# Command stream, west
set_input_delay  {*}$core_outside -max 4.6 [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_output_delay {*}$core_outside -max 4.6 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmd_ready]

# Scan data, west
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# Ring input, west
set_input_delay  {*}$ring_outside -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports {ring_in_data[*] ring_in_frame}]

# Ring output, east
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0.0  [get_ports {ring_out_data[*] ring_out_frame}]

# ----------------------------------------------------------------------------
# Between clk and ring_clk
# ----------------------------------------------------------------------------

# The scan chains mix both domains (specification, section 6), so a scan
# flop's scan input can be driven from the other clock. Scan flops replace
# the registers after the floorplan, so the functional crossings are held to
# the registers' data inputs only once they stand, and the scan links get
# exceptions of their own.
set scan_inputs [get_pins -quiet -hierarchical */SCD]

if {[llength $scan_inputs]} {

    # Registers by domain. The registers that clk reaches through the ring
    # clock mux include the ring domain's whatever test_mode holds, so they
    # are taken out.
    set ring_registers [all_registers -clock ring_clk -edge_triggered]
    set core_registers {}
    foreach register [all_registers -clock clk -edge_triggered] {
        if {$register ni $ring_registers} {
            lappend core_registers $register
        }
    }
    set ring_data [get_pins -of_objects $ring_registers -filter "name == D"]
    set ring_scan [get_pins -of_objects $ring_registers -filter "name == SCD"]
    set core_data [get_pins -of_objects $core_registers -filter "name == D"]
    set core_scan [get_pins -of_objects $core_registers -filter "name == SCD"]

    # The clocks are asynchronous. Every functional path from clk into the
    # ring domain ends on a synchronizer's first stage or on data held until a
    # synchronized toggle qualifies it, so its delay is bounded to one core
    # period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_data

    # Functional paths from the ring domain into clk are bounded the same way,
    # because they end on the bridge's synchronizers and on its held request
    # data.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_data

    # A hold check between asynchronous clocks has no fixed edge to compare,
    # so it is dropped on the synchronized crossings from clk.
    set_false_path -hold -from [get_clocks clk] -to $ring_data

    # Hold is dropped on the functional crossings from ring_clk for the same
    # reason.
    set_false_path -hold -from [get_clocks ring_clk] -to $core_data

    # In function mode scan_en holds every scan flop on its functional input,
    # so a scan link from clk into the ring domain carries no data. It keeps
    # the crossings' bound of one core period, and is timed in shift mode,
    # where clk drives both domains.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_scan

    # Scan links from the ring domain into clk are bounded the same way.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_scan

    # The scan links from clk have no hold check in function mode.
    set_false_path -hold -from [get_clocks clk] -to $ring_scan

    # The scan links from ring_clk have no hold check in function mode.
    set_false_path -hold -from [get_clocks ring_clk] -to $core_scan

} else {

    # Before the scan flops, as in synthesis, every path between the clocks
    # is a functional crossing, bounded to one core period as above.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

    # Functional crossings from ring_clk, bounded as above before the scan flops
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

    # No hold check on the crossings from clk, as above
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

    # No hold check on the crossings from ring_clk, as above
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n assert asynchronously and reach only the clear pins of
# reset synchronizers, which release them on their own clock. They are bounded
# to one core period instead of being timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Reset release is asynchronous to both clocks, and the second synchronizer
# stage resolves a first stage that misses removal, so hold and removal checks
# are dropped on the reset inputs.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
