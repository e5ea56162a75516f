# Functional mode

# Clocks
# The core period of the speed grade: 6.25 ns (160 MHz). The 140 MHz grade's
# constraints set the variable to 7.1428 ns before they read this file.
if {![info exists ::core_clk_period]} {
    set ::core_clk_period 6.25
}
create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
create_clock -name tx_clk -period 8.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk tx_clk}]

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in the reset path in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
