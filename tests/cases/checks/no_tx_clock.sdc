# Functional constraints that lost the transmit clock
create_clock -name core_clk -period 7.1428 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
