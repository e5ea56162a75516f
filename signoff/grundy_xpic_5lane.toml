# Sign-off of the five-lane derivative of grundy_xpic at 160 MHz, on release
# 5.0's layout in release 4.0's outline
include = ["signoff/grundy_xpic_5lane.limits.toml", "signoff/grundy_xpic_common.toml",
    "signoff/grundy_xpic_5lane_power.toml"]
design = "design_5lane.json"

[files]
synth = "build/5lane/synth/grundy_xpic.v"
# The routed block after the timing ECO round, which the five-lane flow
# always runs
def = "build/5lane/pnr/7_eco.def"
gds = "build/5lane/pnr/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Core clock of the 160 MHz grade
[[goal]]
figure = "period_ns"
max = 6.25

# The hand-off views read the slow corner 0.071 to 0.075 ns below sign-off
# (releases 4.0 and 4.1), so the chip's own timing of the views stays positive
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# Power on the workload at 160 MHz: one allowance of 5% over release 4.1's
# 89.023 mW at 140 MHz on one layout, scaled by the grades' ratio of 1.134
# (design review V2)
[[goal]]
figure = "power_mw"
max = 106.0

# Routed standard cells at most 5% over release 4.0's 940,169 um2
[[goal]]
figure = "cell_area_um2"
max = 987000

# Acquisition from the reset taps at least as quick as release 4.1's slowest
# of eight seeds (design review V3)
[[goal]]
figure = "bench_dd_entry_symbols"
max = 16384
