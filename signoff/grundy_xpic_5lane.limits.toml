# Grundy-XPIC five-lane derivative sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
# A ceiling for the size check, twice the estimate of about 50,000 cells at
# five lanes; the planned size itself is in the specification
cells = 100000

[limits]
ir_drop_pct = 3.0

# Signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Receive stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

# Output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

# Transmit bus
[[timing.port]]
name = "tx_bus_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 3.6]

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_cycles_per_symbol"
max = 12.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline: a 1.6:1 rectangle at 52% starting utilization of the five-lane
# scan netlist and its eight SRAMs. About 860,000 um2 of scan-inserted cells,
# 18,000 um2 of spares and 401,910 um2 of macros give a core of about
# 2,460,000 um2 and a die of about 2,500,000 um2; the bound leaves about 6%
# for the estimate.
[[goal]]
figure = "die_area_um2"
max = 2650000
