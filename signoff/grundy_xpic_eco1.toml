# Sign-off of release 1.2: the penalty floor, applied as an ECO to the routed
# release 1.1 block. The design is the patched copy that make eco-sources
# writes, and the layout is the ECO's.
include = ["signoff/grundy_xpic.limits.toml", "signoff/grundy_xpic_eco1.frozen.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/grundy_xpic.v"
def = "build/eco1/pnr/8_final.def"
gds = "build/eco1/pnr/8_final.gds"

# Release 1.1's goal on the routed standard cells
[[goal]]
figure = "cell_area_um2"
max = 758000

# The ECO's own goals
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"

# The [frozen] table, with its start (release 1.1's routed block as make
# rebuilds it from the frozen scripts) and its exceptions, is generated with
# the ECO into signoff/grundy_xpic_eco1.frozen.toml.

# Restricted views, built by make lib
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/lib/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets beyond the locked ones. The scan ports share the budgets of the
# stream and bus ports beside them, and while shifting every functional port
# keeps its functional budget, so the same constraints serve both modes.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_tx_*"
input_ns = [0.0, 4.4]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "tx_bus_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 3.6]

# Tap banks, history banks and the correlation bank
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_tx_in", "scan_tx_out"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous to core_clk, taken through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
modes = ["func"]
reason = "transmit reset pin, asynchronous to tx_clk, taken through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the flops, and the tester holds them inactive while it shifts"

# Feed points where the chip's TopMetal2 mesh crosses the block's straps,
# each net's straps every 100 um, from flow/feed_points.py
[power]
sources.VDD = [
    ["TopMetal1", 44.22, 50.00], ["TopMetal1", 44.22, 150.00], ["TopMetal1", 44.22, 250.00], ["TopMetal1", 44.22, 350.00],
    ["TopMetal1", 44.22, 450.00], ["TopMetal1", 44.22, 550.00], ["TopMetal1", 44.22, 650.00], ["TopMetal1", 44.22, 750.00],
    ["TopMetal1", 44.22, 850.00], ["TopMetal1", 44.22, 950.00], ["TopMetal1", 44.22, 1050.00], ["TopMetal1", 128.58, 50.00],
    ["TopMetal1", 128.58, 150.00], ["TopMetal1", 128.58, 250.00], ["TopMetal1", 128.58, 350.00], ["TopMetal1", 128.58, 450.00],
    ["TopMetal1", 128.58, 550.00], ["TopMetal1", 128.58, 650.00], ["TopMetal1", 128.58, 750.00], ["TopMetal1", 128.58, 850.00],
    ["TopMetal1", 128.58, 950.00], ["TopMetal1", 128.58, 1050.00], ["TopMetal1", 212.94, 50.00], ["TopMetal1", 212.94, 150.00],
    ["TopMetal1", 212.94, 250.00], ["TopMetal1", 212.94, 350.00], ["TopMetal1", 212.94, 450.00], ["TopMetal1", 212.94, 550.00],
    ["TopMetal1", 212.94, 650.00], ["TopMetal1", 212.94, 750.00], ["TopMetal1", 212.94, 850.00], ["TopMetal1", 212.94, 950.00],
    ["TopMetal1", 212.94, 1050.00], ["TopMetal1", 297.30, 50.00], ["TopMetal1", 297.30, 150.00], ["TopMetal1", 297.30, 250.00],
    ["TopMetal1", 297.30, 350.00], ["TopMetal1", 297.30, 450.00], ["TopMetal1", 297.30, 550.00], ["TopMetal1", 297.30, 650.00],
    ["TopMetal1", 297.30, 750.00], ["TopMetal1", 297.30, 850.00], ["TopMetal1", 297.30, 950.00], ["TopMetal1", 297.30, 1050.00],
    ["TopMetal1", 381.66, 50.00], ["TopMetal1", 381.66, 150.00], ["TopMetal1", 381.66, 250.00], ["TopMetal1", 381.66, 350.00],
    ["TopMetal1", 381.66, 450.00], ["TopMetal1", 381.66, 550.00], ["TopMetal1", 381.66, 650.00], ["TopMetal1", 381.66, 750.00],
    ["TopMetal1", 381.66, 850.00], ["TopMetal1", 381.66, 950.00], ["TopMetal1", 381.66, 1050.00], ["TopMetal1", 466.02, 50.00],
    ["TopMetal1", 466.02, 150.00], ["TopMetal1", 466.02, 250.00], ["TopMetal1", 466.02, 350.00], ["TopMetal1", 466.02, 450.00],
    ["TopMetal1", 466.02, 550.00], ["TopMetal1", 466.02, 650.00], ["TopMetal1", 466.02, 750.00], ["TopMetal1", 466.02, 850.00],
    ["TopMetal1", 466.02, 950.00], ["TopMetal1", 466.02, 1050.00], ["TopMetal1", 525.11, 50.00], ["TopMetal1", 525.11, 150.00],
    ["TopMetal1", 525.11, 250.00], ["TopMetal1", 525.11, 350.00], ["TopMetal1", 525.11, 450.00], ["TopMetal1", 525.11, 550.00],
    ["TopMetal1", 525.11, 650.00], ["TopMetal1", 525.11, 750.00], ["TopMetal1", 525.11, 850.00], ["TopMetal1", 525.11, 950.00],
    ["TopMetal1", 525.11, 1050.00], ["TopMetal1", 570.31, 50.00], ["TopMetal1", 570.31, 150.00], ["TopMetal1", 570.31, 250.00],
    ["TopMetal1", 570.31, 350.00], ["TopMetal1", 570.31, 450.00], ["TopMetal1", 570.31, 550.00], ["TopMetal1", 570.31, 650.00],
    ["TopMetal1", 570.31, 750.00], ["TopMetal1", 570.31, 850.00], ["TopMetal1", 570.31, 950.00], ["TopMetal1", 570.31, 1050.00],
    ["TopMetal1", 625.09, 50.00], ["TopMetal1", 625.09, 150.00], ["TopMetal1", 625.09, 250.00], ["TopMetal1", 625.09, 350.00],
    ["TopMetal1", 625.09, 450.00], ["TopMetal1", 625.09, 550.00], ["TopMetal1", 625.09, 650.00], ["TopMetal1", 625.09, 750.00],
    ["TopMetal1", 625.09, 850.00], ["TopMetal1", 625.09, 950.00], ["TopMetal1", 625.09, 1050.00], ["TopMetal1", 706.15, 50.00],
    ["TopMetal1", 706.15, 150.00], ["TopMetal1", 706.15, 250.00], ["TopMetal1", 706.15, 350.00], ["TopMetal1", 706.15, 450.00],
    ["TopMetal1", 706.15, 550.00], ["TopMetal1", 706.15, 650.00], ["TopMetal1", 706.15, 750.00], ["TopMetal1", 706.15, 850.00],
    ["TopMetal1", 706.15, 950.00], ["TopMetal1", 706.15, 1050.00], ["TopMetal1", 787.22, 50.00], ["TopMetal1", 787.22, 150.00],
    ["TopMetal1", 787.22, 250.00], ["TopMetal1", 787.22, 350.00], ["TopMetal1", 787.22, 450.00], ["TopMetal1", 787.22, 550.00],
    ["TopMetal1", 787.22, 650.00], ["TopMetal1", 787.22, 750.00], ["TopMetal1", 787.22, 850.00], ["TopMetal1", 787.22, 950.00],
    ["TopMetal1", 787.22, 1050.00], ["TopMetal1", 868.28, 50.00], ["TopMetal1", 868.28, 150.00], ["TopMetal1", 868.28, 250.00],
    ["TopMetal1", 868.28, 350.00], ["TopMetal1", 868.28, 450.00], ["TopMetal1", 868.28, 550.00], ["TopMetal1", 868.28, 650.00],
    ["TopMetal1", 868.28, 750.00], ["TopMetal1", 868.28, 850.00], ["TopMetal1", 868.28, 950.00], ["TopMetal1", 868.28, 1050.00],
    ["TopMetal1", 949.34, 50.00], ["TopMetal1", 949.34, 150.00], ["TopMetal1", 949.34, 250.00], ["TopMetal1", 949.34, 350.00],
    ["TopMetal1", 949.34, 450.00], ["TopMetal1", 949.34, 550.00], ["TopMetal1", 949.34, 650.00], ["TopMetal1", 949.34, 750.00],
    ["TopMetal1", 949.34, 850.00], ["TopMetal1", 949.34, 950.00], ["TopMetal1", 949.34, 1050.00], ["TopMetal1", 1030.40, 50.00],
    ["TopMetal1", 1030.40, 150.00], ["TopMetal1", 1030.40, 250.00], ["TopMetal1", 1030.40, 350.00], ["TopMetal1", 1030.40, 450.00],
    ["TopMetal1", 1030.40, 550.00], ["TopMetal1", 1030.40, 650.00], ["TopMetal1", 1030.40, 750.00], ["TopMetal1", 1030.40, 850.00],
    ["TopMetal1", 1030.40, 950.00], ["TopMetal1", 1030.40, 1050.00], ["TopMetal1", 1111.46, 50.00], ["TopMetal1", 1111.46, 150.00],
    ["TopMetal1", 1111.46, 250.00], ["TopMetal1", 1111.46, 350.00], ["TopMetal1", 1111.46, 450.00], ["TopMetal1", 1111.46, 550.00],
    ["TopMetal1", 1111.46, 650.00], ["TopMetal1", 1111.46, 750.00], ["TopMetal1", 1111.46, 850.00], ["TopMetal1", 1111.46, 950.00],
    ["TopMetal1", 1111.46, 1050.00], ["TopMetal1", 1192.53, 50.00], ["TopMetal1", 1192.53, 150.00], ["TopMetal1", 1192.53, 250.00],
    ["TopMetal1", 1192.53, 350.00], ["TopMetal1", 1192.53, 450.00], ["TopMetal1", 1192.53, 550.00], ["TopMetal1", 1192.53, 650.00],
    ["TopMetal1", 1192.53, 750.00], ["TopMetal1", 1192.53, 850.00], ["TopMetal1", 1192.53, 950.00], ["TopMetal1", 1192.53, 1050.00],
    ["TopMetal1", 1273.59, 50.00], ["TopMetal1", 1273.59, 150.00], ["TopMetal1", 1273.59, 250.00], ["TopMetal1", 1273.59, 350.00],
    ["TopMetal1", 1273.59, 450.00], ["TopMetal1", 1273.59, 550.00], ["TopMetal1", 1273.59, 650.00], ["TopMetal1", 1273.59, 750.00],
    ["TopMetal1", 1273.59, 850.00], ["TopMetal1", 1273.59, 950.00], ["TopMetal1", 1273.59, 1050.00], ["TopMetal1", 1330.77, 50.00],
    ["TopMetal1", 1330.77, 150.00], ["TopMetal1", 1330.77, 250.00], ["TopMetal1", 1330.77, 350.00], ["TopMetal1", 1330.77, 450.00],
    ["TopMetal1", 1330.77, 550.00], ["TopMetal1", 1330.77, 650.00], ["TopMetal1", 1330.77, 750.00], ["TopMetal1", 1330.77, 850.00],
    ["TopMetal1", 1330.77, 950.00], ["TopMetal1", 1330.77, 1050.00], ["TopMetal1", 1375.97, 50.00], ["TopMetal1", 1375.97, 150.00],
    ["TopMetal1", 1375.97, 250.00], ["TopMetal1", 1375.97, 350.00], ["TopMetal1", 1375.97, 450.00], ["TopMetal1", 1375.97, 550.00],
    ["TopMetal1", 1375.97, 650.00], ["TopMetal1", 1375.97, 750.00], ["TopMetal1", 1375.97, 850.00], ["TopMetal1", 1375.97, 950.00],
    ["TopMetal1", 1375.97, 1050.00], ["TopMetal1", 1414.46, 50.00], ["TopMetal1", 1414.46, 150.00], ["TopMetal1", 1414.46, 250.00],
    ["TopMetal1", 1414.46, 350.00], ["TopMetal1", 1414.46, 450.00], ["TopMetal1", 1414.46, 550.00], ["TopMetal1", 1414.46, 650.00],
    ["TopMetal1", 1414.46, 750.00], ["TopMetal1", 1414.46, 850.00], ["TopMetal1", 1414.46, 950.00], ["TopMetal1", 1414.46, 1050.00],
    ["TopMetal1", 1455.35, 50.00], ["TopMetal1", 1455.35, 150.00], ["TopMetal1", 1455.35, 250.00], ["TopMetal1", 1455.35, 350.00],
    ["TopMetal1", 1455.35, 450.00], ["TopMetal1", 1455.35, 550.00], ["TopMetal1", 1455.35, 650.00], ["TopMetal1", 1455.35, 750.00],
    ["TopMetal1", 1455.35, 850.00], ["TopMetal1", 1455.35, 950.00], ["TopMetal1", 1455.35, 1050.00], ["TopMetal1", 1500.55, 50.00],
    ["TopMetal1", 1500.55, 150.00], ["TopMetal1", 1500.55, 250.00], ["TopMetal1", 1500.55, 350.00], ["TopMetal1", 1500.55, 450.00],
    ["TopMetal1", 1500.55, 550.00], ["TopMetal1", 1500.55, 650.00], ["TopMetal1", 1500.55, 750.00], ["TopMetal1", 1500.55, 850.00],
    ["TopMetal1", 1500.55, 950.00], ["TopMetal1", 1500.55, 1050.00], ["TopMetal1", 1523.90, 50.00], ["TopMetal1", 1523.90, 150.00],
    ["TopMetal1", 1523.90, 250.00], ["TopMetal1", 1523.90, 350.00], ["TopMetal1", 1523.90, 450.00], ["TopMetal1", 1523.90, 550.00],
    ["TopMetal1", 1523.90, 650.00], ["TopMetal1", 1523.90, 750.00], ["TopMetal1", 1523.90, 850.00], ["TopMetal1", 1523.90, 950.00],
    ["TopMetal1", 1523.90, 1050.00], ["TopMetal1", 1549.65, 50.00], ["TopMetal1", 1549.65, 150.00], ["TopMetal1", 1549.65, 250.00],
    ["TopMetal1", 1549.65, 350.00], ["TopMetal1", 1549.65, 450.00], ["TopMetal1", 1549.65, 550.00], ["TopMetal1", 1549.65, 650.00],
    ["TopMetal1", 1549.65, 750.00], ["TopMetal1", 1549.65, 850.00], ["TopMetal1", 1549.65, 950.00], ["TopMetal1", 1549.65, 1050.00],
    ["TopMetal1", 1594.85, 50.00], ["TopMetal1", 1594.85, 150.00], ["TopMetal1", 1594.85, 250.00], ["TopMetal1", 1594.85, 350.00],
    ["TopMetal1", 1594.85, 450.00], ["TopMetal1", 1594.85, 550.00], ["TopMetal1", 1594.85, 650.00], ["TopMetal1", 1594.85, 750.00],
    ["TopMetal1", 1594.85, 850.00], ["TopMetal1", 1594.85, 950.00], ["TopMetal1", 1594.85, 1050.00], ["TopMetal1", 1633.34, 50.00],
    ["TopMetal1", 1633.34, 150.00], ["TopMetal1", 1633.34, 250.00], ["TopMetal1", 1633.34, 350.00], ["TopMetal1", 1633.34, 450.00],
    ["TopMetal1", 1633.34, 550.00], ["TopMetal1", 1633.34, 650.00], ["TopMetal1", 1633.34, 750.00], ["TopMetal1", 1633.34, 850.00],
    ["TopMetal1", 1633.34, 950.00], ["TopMetal1", 1633.34, 1050.00], ["TopMetal1", 1674.23, 50.00], ["TopMetal1", 1674.23, 150.00],
    ["TopMetal1", 1674.23, 250.00], ["TopMetal1", 1674.23, 350.00], ["TopMetal1", 1674.23, 450.00], ["TopMetal1", 1674.23, 550.00],
    ["TopMetal1", 1674.23, 650.00], ["TopMetal1", 1674.23, 750.00], ["TopMetal1", 1674.23, 850.00], ["TopMetal1", 1674.23, 950.00],
    ["TopMetal1", 1674.23, 1050.00], ["TopMetal1", 1719.43, 50.00], ["TopMetal1", 1719.43, 150.00], ["TopMetal1", 1719.43, 250.00],
    ["TopMetal1", 1719.43, 350.00], ["TopMetal1", 1719.43, 450.00], ["TopMetal1", 1719.43, 550.00], ["TopMetal1", 1719.43, 650.00],
    ["TopMetal1", 1719.43, 750.00], ["TopMetal1", 1719.43, 850.00], ["TopMetal1", 1719.43, 950.00], ["TopMetal1", 1719.43, 1050.00],
    ["TopMetal1", 1750.82, 50.00], ["TopMetal1", 1750.82, 150.00], ["TopMetal1", 1750.82, 250.00], ["TopMetal1", 1750.82, 350.00],
    ["TopMetal1", 1750.82, 450.00], ["TopMetal1", 1750.82, 550.00], ["TopMetal1", 1750.82, 650.00], ["TopMetal1", 1750.82, 750.00],
    ["TopMetal1", 1750.82, 850.00], ["TopMetal1", 1750.82, 950.00], ["TopMetal1", 1750.82, 1050.00],
]
sources.VSS = [
    ["TopMetal1", 49.42, 100.00], ["TopMetal1", 49.42, 200.00], ["TopMetal1", 49.42, 300.00], ["TopMetal1", 49.42, 400.00],
    ["TopMetal1", 49.42, 500.00], ["TopMetal1", 49.42, 600.00], ["TopMetal1", 49.42, 700.00], ["TopMetal1", 49.42, 800.00],
    ["TopMetal1", 49.42, 900.00], ["TopMetal1", 49.42, 1000.00], ["TopMetal1", 49.42, 1100.00], ["TopMetal1", 133.78, 100.00],
    ["TopMetal1", 133.78, 200.00], ["TopMetal1", 133.78, 300.00], ["TopMetal1", 133.78, 400.00], ["TopMetal1", 133.78, 500.00],
    ["TopMetal1", 133.78, 600.00], ["TopMetal1", 133.78, 700.00], ["TopMetal1", 133.78, 800.00], ["TopMetal1", 133.78, 900.00],
    ["TopMetal1", 133.78, 1000.00], ["TopMetal1", 133.78, 1100.00], ["TopMetal1", 218.14, 100.00], ["TopMetal1", 218.14, 200.00],
    ["TopMetal1", 218.14, 300.00], ["TopMetal1", 218.14, 400.00], ["TopMetal1", 218.14, 500.00], ["TopMetal1", 218.14, 600.00],
    ["TopMetal1", 218.14, 700.00], ["TopMetal1", 218.14, 800.00], ["TopMetal1", 218.14, 900.00], ["TopMetal1", 218.14, 1000.00],
    ["TopMetal1", 218.14, 1100.00], ["TopMetal1", 302.50, 100.00], ["TopMetal1", 302.50, 200.00], ["TopMetal1", 302.50, 300.00],
    ["TopMetal1", 302.50, 400.00], ["TopMetal1", 302.50, 500.00], ["TopMetal1", 302.50, 600.00], ["TopMetal1", 302.50, 700.00],
    ["TopMetal1", 302.50, 800.00], ["TopMetal1", 302.50, 900.00], ["TopMetal1", 302.50, 1000.00], ["TopMetal1", 302.50, 1100.00],
    ["TopMetal1", 386.86, 100.00], ["TopMetal1", 386.86, 200.00], ["TopMetal1", 386.86, 300.00], ["TopMetal1", 386.86, 400.00],
    ["TopMetal1", 386.86, 500.00], ["TopMetal1", 386.86, 600.00], ["TopMetal1", 386.86, 700.00], ["TopMetal1", 386.86, 800.00],
    ["TopMetal1", 386.86, 900.00], ["TopMetal1", 386.86, 1000.00], ["TopMetal1", 386.86, 1100.00], ["TopMetal1", 471.22, 100.00],
    ["TopMetal1", 471.22, 200.00], ["TopMetal1", 471.22, 300.00], ["TopMetal1", 471.22, 400.00], ["TopMetal1", 471.22, 500.00],
    ["TopMetal1", 471.22, 600.00], ["TopMetal1", 471.22, 700.00], ["TopMetal1", 471.22, 800.00], ["TopMetal1", 471.22, 900.00],
    ["TopMetal1", 471.22, 1000.00], ["TopMetal1", 471.22, 1100.00], ["TopMetal1", 544.52, 100.00], ["TopMetal1", 544.52, 200.00],
    ["TopMetal1", 544.52, 300.00], ["TopMetal1", 544.52, 400.00], ["TopMetal1", 544.52, 500.00], ["TopMetal1", 544.52, 600.00],
    ["TopMetal1", 544.52, 700.00], ["TopMetal1", 544.52, 800.00], ["TopMetal1", 544.52, 900.00], ["TopMetal1", 544.52, 1000.00],
    ["TopMetal1", 544.52, 1100.00], ["TopMetal1", 630.29, 100.00], ["TopMetal1", 630.29, 200.00], ["TopMetal1", 630.29, 300.00],
    ["TopMetal1", 630.29, 400.00], ["TopMetal1", 630.29, 500.00], ["TopMetal1", 630.29, 600.00], ["TopMetal1", 630.29, 700.00],
    ["TopMetal1", 630.29, 800.00], ["TopMetal1", 630.29, 900.00], ["TopMetal1", 630.29, 1000.00], ["TopMetal1", 630.29, 1100.00],
    ["TopMetal1", 711.35, 100.00], ["TopMetal1", 711.35, 200.00], ["TopMetal1", 711.35, 300.00], ["TopMetal1", 711.35, 400.00],
    ["TopMetal1", 711.35, 500.00], ["TopMetal1", 711.35, 600.00], ["TopMetal1", 711.35, 700.00], ["TopMetal1", 711.35, 800.00],
    ["TopMetal1", 711.35, 900.00], ["TopMetal1", 711.35, 1000.00], ["TopMetal1", 711.35, 1100.00], ["TopMetal1", 792.42, 100.00],
    ["TopMetal1", 792.42, 200.00], ["TopMetal1", 792.42, 300.00], ["TopMetal1", 792.42, 400.00], ["TopMetal1", 792.42, 500.00],
    ["TopMetal1", 792.42, 600.00], ["TopMetal1", 792.42, 700.00], ["TopMetal1", 792.42, 800.00], ["TopMetal1", 792.42, 900.00],
    ["TopMetal1", 792.42, 1000.00], ["TopMetal1", 792.42, 1100.00], ["TopMetal1", 873.48, 100.00], ["TopMetal1", 873.48, 200.00],
    ["TopMetal1", 873.48, 300.00], ["TopMetal1", 873.48, 400.00], ["TopMetal1", 873.48, 500.00], ["TopMetal1", 873.48, 600.00],
    ["TopMetal1", 873.48, 700.00], ["TopMetal1", 873.48, 800.00], ["TopMetal1", 873.48, 900.00], ["TopMetal1", 873.48, 1000.00],
    ["TopMetal1", 873.48, 1100.00], ["TopMetal1", 954.54, 100.00], ["TopMetal1", 954.54, 200.00], ["TopMetal1", 954.54, 300.00],
    ["TopMetal1", 954.54, 400.00], ["TopMetal1", 954.54, 500.00], ["TopMetal1", 954.54, 600.00], ["TopMetal1", 954.54, 700.00],
    ["TopMetal1", 954.54, 800.00], ["TopMetal1", 954.54, 900.00], ["TopMetal1", 954.54, 1000.00], ["TopMetal1", 954.54, 1100.00],
    ["TopMetal1", 1035.60, 100.00], ["TopMetal1", 1035.60, 200.00], ["TopMetal1", 1035.60, 300.00], ["TopMetal1", 1035.60, 400.00],
    ["TopMetal1", 1035.60, 500.00], ["TopMetal1", 1035.60, 600.00], ["TopMetal1", 1035.60, 700.00], ["TopMetal1", 1035.60, 800.00],
    ["TopMetal1", 1035.60, 900.00], ["TopMetal1", 1035.60, 1000.00], ["TopMetal1", 1035.60, 1100.00], ["TopMetal1", 1116.66, 100.00],
    ["TopMetal1", 1116.66, 200.00], ["TopMetal1", 1116.66, 300.00], ["TopMetal1", 1116.66, 400.00], ["TopMetal1", 1116.66, 500.00],
    ["TopMetal1", 1116.66, 600.00], ["TopMetal1", 1116.66, 700.00], ["TopMetal1", 1116.66, 800.00], ["TopMetal1", 1116.66, 900.00],
    ["TopMetal1", 1116.66, 1000.00], ["TopMetal1", 1116.66, 1100.00], ["TopMetal1", 1197.73, 100.00], ["TopMetal1", 1197.73, 200.00],
    ["TopMetal1", 1197.73, 300.00], ["TopMetal1", 1197.73, 400.00], ["TopMetal1", 1197.73, 500.00], ["TopMetal1", 1197.73, 600.00],
    ["TopMetal1", 1197.73, 700.00], ["TopMetal1", 1197.73, 800.00], ["TopMetal1", 1197.73, 900.00], ["TopMetal1", 1197.73, 1000.00],
    ["TopMetal1", 1197.73, 1100.00], ["TopMetal1", 1278.79, 100.00], ["TopMetal1", 1278.79, 200.00], ["TopMetal1", 1278.79, 300.00],
    ["TopMetal1", 1278.79, 400.00], ["TopMetal1", 1278.79, 500.00], ["TopMetal1", 1278.79, 600.00], ["TopMetal1", 1278.79, 700.00],
    ["TopMetal1", 1278.79, 800.00], ["TopMetal1", 1278.79, 900.00], ["TopMetal1", 1278.79, 1000.00], ["TopMetal1", 1278.79, 1100.00],
    ["TopMetal1", 1356.56, 100.00], ["TopMetal1", 1356.56, 200.00], ["TopMetal1", 1356.56, 300.00], ["TopMetal1", 1356.56, 400.00],
    ["TopMetal1", 1356.56, 500.00], ["TopMetal1", 1356.56, 600.00], ["TopMetal1", 1356.56, 700.00], ["TopMetal1", 1356.56, 800.00],
    ["TopMetal1", 1356.56, 900.00], ["TopMetal1", 1356.56, 1000.00], ["TopMetal1", 1356.56, 1100.00], ["TopMetal1", 1419.66, 100.00],
    ["TopMetal1", 1419.66, 200.00], ["TopMetal1", 1419.66, 300.00], ["TopMetal1", 1419.66, 400.00], ["TopMetal1", 1419.66, 500.00],
    ["TopMetal1", 1419.66, 600.00], ["TopMetal1", 1419.66, 700.00], ["TopMetal1", 1419.66, 800.00], ["TopMetal1", 1419.66, 900.00],
    ["TopMetal1", 1419.66, 1000.00], ["TopMetal1", 1419.66, 1100.00], ["TopMetal1", 1474.76, 100.00], ["TopMetal1", 1474.76, 200.00],
    ["TopMetal1", 1474.76, 300.00], ["TopMetal1", 1474.76, 400.00], ["TopMetal1", 1474.76, 500.00], ["TopMetal1", 1474.76, 600.00],
    ["TopMetal1", 1474.76, 700.00], ["TopMetal1", 1474.76, 800.00], ["TopMetal1", 1474.76, 900.00], ["TopMetal1", 1474.76, 1000.00],
    ["TopMetal1", 1474.76, 1100.00], ["TopMetal1", 1529.10, 100.00], ["TopMetal1", 1529.10, 200.00], ["TopMetal1", 1529.10, 300.00],
    ["TopMetal1", 1529.10, 400.00], ["TopMetal1", 1529.10, 500.00], ["TopMetal1", 1529.10, 600.00], ["TopMetal1", 1529.10, 700.00],
    ["TopMetal1", 1529.10, 800.00], ["TopMetal1", 1529.10, 900.00], ["TopMetal1", 1529.10, 1000.00], ["TopMetal1", 1529.10, 1100.00],
    ["TopMetal1", 1575.44, 100.00], ["TopMetal1", 1575.44, 200.00], ["TopMetal1", 1575.44, 300.00], ["TopMetal1", 1575.44, 400.00],
    ["TopMetal1", 1575.44, 500.00], ["TopMetal1", 1575.44, 600.00], ["TopMetal1", 1575.44, 700.00], ["TopMetal1", 1575.44, 800.00],
    ["TopMetal1", 1575.44, 900.00], ["TopMetal1", 1575.44, 1000.00], ["TopMetal1", 1575.44, 1100.00], ["TopMetal1", 1638.54, 100.00],
    ["TopMetal1", 1638.54, 200.00], ["TopMetal1", 1638.54, 300.00], ["TopMetal1", 1638.54, 400.00], ["TopMetal1", 1638.54, 500.00],
    ["TopMetal1", 1638.54, 600.00], ["TopMetal1", 1638.54, 700.00], ["TopMetal1", 1638.54, 800.00], ["TopMetal1", 1638.54, 900.00],
    ["TopMetal1", 1638.54, 1000.00], ["TopMetal1", 1638.54, 1100.00], ["TopMetal1", 1693.64, 100.00], ["TopMetal1", 1693.64, 200.00],
    ["TopMetal1", 1693.64, 300.00], ["TopMetal1", 1693.64, 400.00], ["TopMetal1", 1693.64, 500.00], ["TopMetal1", 1693.64, 600.00],
    ["TopMetal1", 1693.64, 700.00], ["TopMetal1", 1693.64, 800.00], ["TopMetal1", 1693.64, 900.00], ["TopMetal1", 1693.64, 1000.00],
    ["TopMetal1", 1693.64, 1100.00], ["TopMetal1", 1756.02, 100.00], ["TopMetal1", 1756.02, 200.00], ["TopMetal1", 1756.02, 300.00],
    ["TopMetal1", 1756.02, 400.00], ["TopMetal1", 1756.02, 500.00], ["TopMetal1", 1756.02, 600.00], ["TopMetal1", 1756.02, 700.00],
    ["TopMetal1", 1756.02, 800.00], ["TopMetal1", 1756.02, 900.00], ["TopMetal1", 1756.02, 1000.00], ["TopMetal1", 1756.02, 1100.00],
]
