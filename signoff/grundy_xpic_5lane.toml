# Sign-off of the five-lane derivative of grundy_xpic at 140 MHz, on its own
# layout
include = ["signoff/grundy_xpic_5lane.limits.toml", "signoff/grundy_xpic_common.toml",
    "signoff/grundy_xpic_5lane_power.toml"]
design = "design_5lane.json"

[files]
synth = "build/5lane/synth/grundy_xpic.v"
def = "build/5lane/pnr/6_final.def"
gds = "build/5lane/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
