# kse 125 MHz grade, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls are tied off by the chip in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Keeps the reset synchronizers in the reset path and the clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The sky130 reference synthesis sets port_driver to a buffer of its own kit.
if {![info exists port_driver]} {
  set port_driver sg13g2_buf_2
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.025 [all_outputs]

# k-space input stream
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 3.6 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 4.5 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Output stream to the FFT
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast irq}]
set_output_delay {*}$core -max 4.5 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out
set_input_delay {*}$core -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# Control ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 18.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_frame}]

# Scan ports idle at functional budgets. Chain 15 starts in the ring domain.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en test_mode}]
set_input_delay {*}$core -max 3.6 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_input_delay {*}$ring -max 3.6 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max 4.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Clock domain crossings
# The handshake between ring node and core goes through two-flop synchronizers, with address and data
# held stable meanwhile, so only the wire and logic delay is bounded and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asserted asynchronously and released through their own synchronizers.
set_max_delay 8.0 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
