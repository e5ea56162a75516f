# Sign-off of the grundy_xpic block at 140 MHz, on the same layout as the
# 160 MHz configuration
include = ["signoff/grundy_xpic.limits.toml", "signoff/grundy_xpic_common.toml", "signoff/grundy_xpic_4lane_power.toml"]
design = "design_140.json"

[files]
synth = "build/synth/grundy_xpic.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Routed standard cells at most about 5% over release 2.0's 756,438 um2
[[goal]]
figure = "cell_area_um2"
max = 794000
