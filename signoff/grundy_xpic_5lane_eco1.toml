# Sign-off of release 4.1: the five-lane derivative's reset centre tap on
# tap 5, as a metal-only ECO with the spare cells of release 4.0's routed
# derivative. The design is the patched copy that make eco-sources writes, and
# the layout is the ECO's.
include = ["signoff/grundy_xpic_5lane.limits.toml", "signoff/grundy_xpic_common.toml",
    "signoff/grundy_xpic_5lane_power.toml"]
design = "build/eco1/src/design_5lane.json"

[files]
synth = "build/eco1/synth/grundy_xpic.v"
def = "build/eco1/pnr/9_final.def"
gds = "build/eco1/pnr/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO's own goals: metal and vias only, and acquisition from the reset
# taps at least as quick as release 4.0's derivative with its start taps
# written by firmware
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "bench_dd_entry_symbols"
max = 16384

# Release 4.0's routed derivative as make rebuilds it from the released
# scripts; its DEF is held to release 4.0's by hash (make check-release40)
[frozen]
start = "build/5lane/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Metal-only fix: the spare gates are connected by Metal1 to Metal3 and Via1 and Via2"
except = []
