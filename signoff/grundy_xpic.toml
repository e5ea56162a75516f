# Sign-off of the grundy_xpic block at 160 MHz
include = ["signoff/grundy_xpic.limits.toml", "signoff/grundy_xpic_common.toml", "signoff/grundy_xpic_4lane_power.toml"]
design = "design.json"

[files]
synth = "build/synth/grundy_xpic.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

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

# Routed standard cells at most about 5% over release 2.0's 756,438 um2
[[goal]]
figure = "cell_area_um2"
max = 794000

# Power on the workload at 160 MHz, at least 3.7 mW under release 3.0's
# 84.7 mW
[[goal]]
figure = "power_mw"
max = 81.0

# No power saving out of the timing margin: release 3.0 had +0.222 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.15
