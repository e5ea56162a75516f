# Scan shift mode, both chains clocked from the tester at 25 MHz

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk tx_clk}]

# Every flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]
# The reset pins drive the flops directly in test, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
