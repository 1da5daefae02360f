# kse 125 MHz grade, scan shift

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks in phase at 28 MHz, so paths between them are timed as synchronous.
create_clock -name clk -period 35.714 [get_ports clk]
create_clock -name ring_clk -period 35.714 [get_ports ring_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every flop shifts while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# Bypasses the reset synchronizers and opens every clock gate for the shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# The sky130 reference synthesis sets port_driver to a buffer of its own kit.
if {![info exists port_driver]} {
  set port_driver sg13g2_buf_2
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Core ports
set core [at_mean_arrival clk]
set core_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast irq scan_out*}]
set_input_delay {*}$core -max 12.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 12.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Ring ports. Chain 15 starts in the ring domain.
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_data* ring_in_frame scan_in[15]}]
set_input_delay {*}$ring -max 12.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 12.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_frame}]

# Asynchronous resets
# The tester holds both resets released during the shift. With test_mode high they reach the
# flops without synchronizers, so the wire is bounded as in functional mode and hold is not checked.
set_max_delay 8.0 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
