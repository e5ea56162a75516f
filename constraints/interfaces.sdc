# Port budgets, drivers, loads and derates shared by both modes

# After clock tree synthesis the flow sets clock_tree_built and reads this again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tx_outside [at_mean_arrival tx_clk]

# Receive stream
set receive_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_outside -max 2.9 $receive_inputs
set_input_delay {*}$core_outside -min 0.0 $receive_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Output stream
set output_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$core_outside -max 3.2 $output_outputs
set_output_delay {*}$core_outside -min 0.0 $output_outputs
set_input_delay {*}$core_outside -max 2.9 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# Transmit bus
set_input_delay {*}$tx_outside -max 4.4 [get_ports tx_bus_in*]
set_input_delay {*}$tx_outside -min 0.0 [get_ports tx_bus_in*]
set_output_delay {*}$tx_outside -max 3.6 [get_ports tx_bus_out*]
set_output_delay {*}$tx_outside -min 0.0 [get_ports tx_bus_out*]

# Scan chains, with the budgets of the stream and bus ports beside them so that
# the stitched chains also meet them at the functional clocks
set_input_delay {*}$core_outside -max 2.9 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3.2 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_input_delay {*}$tx_outside -max 4.4 [get_ports scan_tx_in]
set_input_delay {*}$tx_outside -min 0.0 [get_ports scan_tx_in]
set_output_delay {*}$tx_outside -max 3.6 [get_ports scan_tx_out]
set_output_delay {*}$tx_outside -min 0.0 [get_ports scan_tx_out]

# Resets
# Each reset is asynchronous to its clock and meets only the first flop of its
# synchronizer, or in test mode the reset pins, so it is bounded to one period
# of its clock instead of timed against it.
set_max_delay -ignore_clock_latency [get_property [get_clocks core_clk] period] -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to the clock it is synchronized to
set_false_path -hold -from [get_ports core_rst_n]
# Bounded to one tx_clk period for the same reason as core_rst_n
set_max_delay -ignore_clock_latency [get_property [get_clocks tx_clk] period] -from [get_ports tx_rst_n]
# No hold relation to tx_clk, as for core_rst_n
set_false_path -hold -from [get_ports tx_rst_n]
