# Sign-off of the five-lane derivative of grundy_xpic at 140 MHz, on the same
# layout as the 160 MHz configuration
include = ["signoff/grundy_xpic_5lane.limits.toml", "signoff/grundy_xpic_common.toml",
    "signoff/grundy_xpic_5lane_power.toml"]
design = "design_5lane_140.json"

[files]
synth = "build/5lane/synth/grundy_xpic.v"
# The routed block after the timing ECO round, which the five-lane flow
# always runs
def = "build/5lane/pnr/7_eco.def"
gds = "build/5lane/pnr/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the workload at 140 MHz: one allowance of 5% over release 4.1's
# 89.023 mW on one layout (design review V2)
[[goal]]
figure = "power_mw"
max = 93.5

# Routed standard cells at most 5% over release 4.0's 940,169 um2
[[goal]]
figure = "cell_area_um2"
max = 987000

# Acquisition from the reset taps at least as quick as release 4.1's slowest
# of eight seeds (design review V3)
[[goal]]
figure = "bench_dd_entry_symbols"
max = 16384
