# Functional mode

# Clocks
create_clock -name core_clk -period 7.1428 [get_ports core_clk]
create_clock -name tx_clk -period 8.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk tx_clk}]

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in the reset path in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
