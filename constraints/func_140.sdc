# Functional mode of the 140 MHz grade: the same constraints at a core
# period of 7.1428 ns, the longest that the specification allows
set ::core_clk_period 7.1428
source [file join [file dirname [info script]] func.sdc]
