# Sign-off of the grundy_xpic block
include = "signoff/grundy_xpic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/grundy_xpic.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Routed standard cells 10% under release 1.0 (842,266 um2)
[[goal]]
figure = "cell_area_um2"
max = 758000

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
    ["TopMetal1", 40.49, 50.00], ["TopMetal1", 40.49, 150.00], ["TopMetal1", 40.49, 250.00], ["TopMetal1", 40.49, 350.00],
    ["TopMetal1", 40.49, 450.00], ["TopMetal1", 40.49, 550.00], ["TopMetal1", 40.49, 650.00], ["TopMetal1", 40.49, 750.00],
    ["TopMetal1", 40.49, 850.00], ["TopMetal1", 40.49, 950.00], ["TopMetal1", 40.49, 1050.00], ["TopMetal1", 40.49, 1150.00],
    ["TopMetal1", 117.39, 50.00], ["TopMetal1", 117.39, 150.00], ["TopMetal1", 117.39, 250.00], ["TopMetal1", 117.39, 350.00],
    ["TopMetal1", 117.39, 450.00], ["TopMetal1", 117.39, 550.00], ["TopMetal1", 117.39, 650.00], ["TopMetal1", 117.39, 750.00],
    ["TopMetal1", 117.39, 850.00], ["TopMetal1", 117.39, 950.00], ["TopMetal1", 117.39, 1050.00], ["TopMetal1", 117.39, 1150.00],
    ["TopMetal1", 194.30, 50.00], ["TopMetal1", 194.30, 150.00], ["TopMetal1", 194.30, 250.00], ["TopMetal1", 194.30, 350.00],
    ["TopMetal1", 194.30, 450.00], ["TopMetal1", 194.30, 550.00], ["TopMetal1", 194.30, 650.00], ["TopMetal1", 194.30, 750.00],
    ["TopMetal1", 194.30, 850.00], ["TopMetal1", 194.30, 950.00], ["TopMetal1", 194.30, 1050.00], ["TopMetal1", 194.30, 1150.00],
    ["TopMetal1", 271.20, 50.00], ["TopMetal1", 271.20, 150.00], ["TopMetal1", 271.20, 250.00], ["TopMetal1", 271.20, 350.00],
    ["TopMetal1", 271.20, 450.00], ["TopMetal1", 271.20, 550.00], ["TopMetal1", 271.20, 650.00], ["TopMetal1", 271.20, 750.00],
    ["TopMetal1", 271.20, 850.00], ["TopMetal1", 271.20, 950.00], ["TopMetal1", 271.20, 1050.00], ["TopMetal1", 271.20, 1150.00],
    ["TopMetal1", 348.10, 50.00], ["TopMetal1", 348.10, 150.00], ["TopMetal1", 348.10, 250.00], ["TopMetal1", 348.10, 350.00],
    ["TopMetal1", 348.10, 450.00], ["TopMetal1", 348.10, 550.00], ["TopMetal1", 348.10, 650.00], ["TopMetal1", 348.10, 750.00],
    ["TopMetal1", 348.10, 850.00], ["TopMetal1", 348.10, 950.00], ["TopMetal1", 348.10, 1050.00], ["TopMetal1", 348.10, 1150.00],
    ["TopMetal1", 425.01, 50.00], ["TopMetal1", 425.01, 150.00], ["TopMetal1", 425.01, 250.00], ["TopMetal1", 425.01, 350.00],
    ["TopMetal1", 425.01, 450.00], ["TopMetal1", 425.01, 550.00], ["TopMetal1", 425.01, 650.00], ["TopMetal1", 425.01, 750.00],
    ["TopMetal1", 425.01, 850.00], ["TopMetal1", 425.01, 950.00], ["TopMetal1", 425.01, 1050.00], ["TopMetal1", 425.01, 1150.00],
    ["TopMetal1", 482.52, 50.00], ["TopMetal1", 482.52, 150.00], ["TopMetal1", 482.52, 250.00], ["TopMetal1", 482.52, 350.00],
    ["TopMetal1", 482.52, 450.00], ["TopMetal1", 482.52, 550.00], ["TopMetal1", 482.52, 650.00], ["TopMetal1", 482.52, 750.00],
    ["TopMetal1", 482.52, 850.00], ["TopMetal1", 482.52, 950.00], ["TopMetal1", 482.52, 1050.00], ["TopMetal1", 482.52, 1150.00],
    ["TopMetal1", 501.91, 50.00], ["TopMetal1", 501.91, 150.00], ["TopMetal1", 501.91, 250.00], ["TopMetal1", 501.91, 350.00],
    ["TopMetal1", 501.91, 450.00], ["TopMetal1", 501.91, 550.00], ["TopMetal1", 501.91, 650.00], ["TopMetal1", 501.91, 750.00],
    ["TopMetal1", 501.91, 850.00], ["TopMetal1", 501.91, 950.00], ["TopMetal1", 501.91, 1050.00], ["TopMetal1", 501.91, 1150.00],
    ["TopMetal1", 557.27, 50.00], ["TopMetal1", 557.27, 150.00], ["TopMetal1", 557.27, 250.00], ["TopMetal1", 557.27, 350.00],
    ["TopMetal1", 557.27, 450.00], ["TopMetal1", 557.27, 550.00], ["TopMetal1", 557.27, 650.00], ["TopMetal1", 557.27, 750.00],
    ["TopMetal1", 557.27, 850.00], ["TopMetal1", 557.27, 950.00], ["TopMetal1", 557.27, 1050.00], ["TopMetal1", 557.27, 1150.00],
    ["TopMetal1", 602.47, 50.00], ["TopMetal1", 602.47, 150.00], ["TopMetal1", 602.47, 250.00], ["TopMetal1", 602.47, 350.00],
    ["TopMetal1", 602.47, 450.00], ["TopMetal1", 602.47, 550.00], ["TopMetal1", 602.47, 650.00], ["TopMetal1", 602.47, 750.00],
    ["TopMetal1", 602.47, 850.00], ["TopMetal1", 602.47, 950.00], ["TopMetal1", 602.47, 1050.00], ["TopMetal1", 602.47, 1150.00],
    ["TopMetal1", 656.44, 50.00], ["TopMetal1", 656.44, 150.00], ["TopMetal1", 656.44, 250.00], ["TopMetal1", 656.44, 350.00],
    ["TopMetal1", 656.44, 450.00], ["TopMetal1", 656.44, 550.00], ["TopMetal1", 656.44, 650.00], ["TopMetal1", 656.44, 750.00],
    ["TopMetal1", 656.44, 850.00], ["TopMetal1", 656.44, 950.00], ["TopMetal1", 656.44, 1050.00], ["TopMetal1", 656.44, 1150.00],
    ["TopMetal1", 735.87, 50.00], ["TopMetal1", 735.87, 150.00], ["TopMetal1", 735.87, 250.00], ["TopMetal1", 735.87, 350.00],
    ["TopMetal1", 735.87, 450.00], ["TopMetal1", 735.87, 550.00], ["TopMetal1", 735.87, 650.00], ["TopMetal1", 735.87, 750.00],
    ["TopMetal1", 735.87, 850.00], ["TopMetal1", 735.87, 950.00], ["TopMetal1", 735.87, 1050.00], ["TopMetal1", 735.87, 1150.00],
    ["TopMetal1", 815.31, 50.00], ["TopMetal1", 815.31, 150.00], ["TopMetal1", 815.31, 250.00], ["TopMetal1", 815.31, 350.00],
    ["TopMetal1", 815.31, 450.00], ["TopMetal1", 815.31, 550.00], ["TopMetal1", 815.31, 650.00], ["TopMetal1", 815.31, 750.00],
    ["TopMetal1", 815.31, 850.00], ["TopMetal1", 815.31, 950.00], ["TopMetal1", 815.31, 1050.00], ["TopMetal1", 815.31, 1150.00],
    ["TopMetal1", 894.75, 50.00], ["TopMetal1", 894.75, 150.00], ["TopMetal1", 894.75, 250.00], ["TopMetal1", 894.75, 350.00],
    ["TopMetal1", 894.75, 450.00], ["TopMetal1", 894.75, 550.00], ["TopMetal1", 894.75, 650.00], ["TopMetal1", 894.75, 750.00],
    ["TopMetal1", 894.75, 850.00], ["TopMetal1", 894.75, 950.00], ["TopMetal1", 894.75, 1050.00], ["TopMetal1", 894.75, 1150.00],
    ["TopMetal1", 974.18, 50.00], ["TopMetal1", 974.18, 150.00], ["TopMetal1", 974.18, 250.00], ["TopMetal1", 974.18, 350.00],
    ["TopMetal1", 974.18, 450.00], ["TopMetal1", 974.18, 550.00], ["TopMetal1", 974.18, 650.00], ["TopMetal1", 974.18, 750.00],
    ["TopMetal1", 974.18, 850.00], ["TopMetal1", 974.18, 950.00], ["TopMetal1", 974.18, 1050.00], ["TopMetal1", 974.18, 1150.00],
    ["TopMetal1", 1053.62, 50.00], ["TopMetal1", 1053.62, 150.00], ["TopMetal1", 1053.62, 250.00], ["TopMetal1", 1053.62, 350.00],
    ["TopMetal1", 1053.62, 450.00], ["TopMetal1", 1053.62, 550.00], ["TopMetal1", 1053.62, 650.00], ["TopMetal1", 1053.62, 750.00],
    ["TopMetal1", 1053.62, 850.00], ["TopMetal1", 1053.62, 950.00], ["TopMetal1", 1053.62, 1050.00], ["TopMetal1", 1053.62, 1150.00],
    ["TopMetal1", 1133.05, 50.00], ["TopMetal1", 1133.05, 150.00], ["TopMetal1", 1133.05, 250.00], ["TopMetal1", 1133.05, 350.00],
    ["TopMetal1", 1133.05, 450.00], ["TopMetal1", 1133.05, 550.00], ["TopMetal1", 1133.05, 650.00], ["TopMetal1", 1133.05, 750.00],
    ["TopMetal1", 1133.05, 850.00], ["TopMetal1", 1133.05, 950.00], ["TopMetal1", 1133.05, 1050.00], ["TopMetal1", 1133.05, 1150.00],
    ["TopMetal1", 1212.49, 50.00], ["TopMetal1", 1212.49, 150.00], ["TopMetal1", 1212.49, 250.00], ["TopMetal1", 1212.49, 350.00],
    ["TopMetal1", 1212.49, 450.00], ["TopMetal1", 1212.49, 550.00], ["TopMetal1", 1212.49, 650.00], ["TopMetal1", 1212.49, 750.00],
    ["TopMetal1", 1212.49, 850.00], ["TopMetal1", 1212.49, 950.00], ["TopMetal1", 1212.49, 1050.00], ["TopMetal1", 1212.49, 1150.00],
    ["TopMetal1", 1291.93, 50.00], ["TopMetal1", 1291.93, 150.00], ["TopMetal1", 1291.93, 250.00], ["TopMetal1", 1291.93, 350.00],
    ["TopMetal1", 1291.93, 450.00], ["TopMetal1", 1291.93, 550.00], ["TopMetal1", 1291.93, 650.00], ["TopMetal1", 1291.93, 750.00],
    ["TopMetal1", 1291.93, 850.00], ["TopMetal1", 1291.93, 950.00], ["TopMetal1", 1291.93, 1050.00], ["TopMetal1", 1291.93, 1150.00],
    ["TopMetal1", 1371.36, 50.00], ["TopMetal1", 1371.36, 150.00], ["TopMetal1", 1371.36, 250.00], ["TopMetal1", 1371.36, 350.00],
    ["TopMetal1", 1371.36, 450.00], ["TopMetal1", 1371.36, 550.00], ["TopMetal1", 1371.36, 650.00], ["TopMetal1", 1371.36, 750.00],
    ["TopMetal1", 1371.36, 850.00], ["TopMetal1", 1371.36, 950.00], ["TopMetal1", 1371.36, 1050.00], ["TopMetal1", 1371.36, 1150.00],
    ["TopMetal1", 1427.73, 50.00], ["TopMetal1", 1427.73, 150.00], ["TopMetal1", 1427.73, 250.00], ["TopMetal1", 1427.73, 350.00],
    ["TopMetal1", 1427.73, 450.00], ["TopMetal1", 1427.73, 550.00], ["TopMetal1", 1427.73, 650.00], ["TopMetal1", 1427.73, 750.00],
    ["TopMetal1", 1427.73, 850.00], ["TopMetal1", 1427.73, 950.00], ["TopMetal1", 1427.73, 1050.00], ["TopMetal1", 1427.73, 1150.00],
    ["TopMetal1", 1472.93, 50.00], ["TopMetal1", 1472.93, 150.00], ["TopMetal1", 1472.93, 250.00], ["TopMetal1", 1472.93, 350.00],
    ["TopMetal1", 1472.93, 450.00], ["TopMetal1", 1472.93, 550.00], ["TopMetal1", 1472.93, 650.00], ["TopMetal1", 1472.93, 750.00],
    ["TopMetal1", 1472.93, 850.00], ["TopMetal1", 1472.93, 950.00], ["TopMetal1", 1472.93, 1050.00], ["TopMetal1", 1472.93, 1150.00],
    ["TopMetal1", 1511.42, 50.00], ["TopMetal1", 1511.42, 150.00], ["TopMetal1", 1511.42, 250.00], ["TopMetal1", 1511.42, 350.00],
    ["TopMetal1", 1511.42, 450.00], ["TopMetal1", 1511.42, 550.00], ["TopMetal1", 1511.42, 650.00], ["TopMetal1", 1511.42, 750.00],
    ["TopMetal1", 1511.42, 850.00], ["TopMetal1", 1511.42, 950.00], ["TopMetal1", 1511.42, 1050.00], ["TopMetal1", 1511.42, 1150.00],
    ["TopMetal1", 1552.31, 50.00], ["TopMetal1", 1552.31, 150.00], ["TopMetal1", 1552.31, 250.00], ["TopMetal1", 1552.31, 350.00],
    ["TopMetal1", 1552.31, 450.00], ["TopMetal1", 1552.31, 550.00], ["TopMetal1", 1552.31, 650.00], ["TopMetal1", 1552.31, 750.00],
    ["TopMetal1", 1552.31, 850.00], ["TopMetal1", 1552.31, 950.00], ["TopMetal1", 1552.31, 1050.00], ["TopMetal1", 1552.31, 1150.00],
    ["TopMetal1", 1597.51, 50.00], ["TopMetal1", 1597.51, 150.00], ["TopMetal1", 1597.51, 250.00], ["TopMetal1", 1597.51, 350.00],
    ["TopMetal1", 1597.51, 450.00], ["TopMetal1", 1597.51, 550.00], ["TopMetal1", 1597.51, 650.00], ["TopMetal1", 1597.51, 750.00],
    ["TopMetal1", 1597.51, 850.00], ["TopMetal1", 1597.51, 950.00], ["TopMetal1", 1597.51, 1050.00], ["TopMetal1", 1597.51, 1150.00],
    ["TopMetal1", 1620.86, 50.00], ["TopMetal1", 1620.86, 150.00], ["TopMetal1", 1620.86, 250.00], ["TopMetal1", 1620.86, 350.00],
    ["TopMetal1", 1620.86, 450.00], ["TopMetal1", 1620.86, 550.00], ["TopMetal1", 1620.86, 650.00], ["TopMetal1", 1620.86, 750.00],
    ["TopMetal1", 1620.86, 850.00], ["TopMetal1", 1620.86, 950.00], ["TopMetal1", 1620.86, 1050.00], ["TopMetal1", 1620.86, 1150.00],
    ["TopMetal1", 1646.61, 50.00], ["TopMetal1", 1646.61, 150.00], ["TopMetal1", 1646.61, 250.00], ["TopMetal1", 1646.61, 350.00],
    ["TopMetal1", 1646.61, 450.00], ["TopMetal1", 1646.61, 550.00], ["TopMetal1", 1646.61, 650.00], ["TopMetal1", 1646.61, 750.00],
    ["TopMetal1", 1646.61, 850.00], ["TopMetal1", 1646.61, 950.00], ["TopMetal1", 1646.61, 1050.00], ["TopMetal1", 1646.61, 1150.00],
    ["TopMetal1", 1691.81, 50.00], ["TopMetal1", 1691.81, 150.00], ["TopMetal1", 1691.81, 250.00], ["TopMetal1", 1691.81, 350.00],
    ["TopMetal1", 1691.81, 450.00], ["TopMetal1", 1691.81, 550.00], ["TopMetal1", 1691.81, 650.00], ["TopMetal1", 1691.81, 750.00],
    ["TopMetal1", 1691.81, 850.00], ["TopMetal1", 1691.81, 950.00], ["TopMetal1", 1691.81, 1050.00], ["TopMetal1", 1691.81, 1150.00],
    ["TopMetal1", 1730.30, 50.00], ["TopMetal1", 1730.30, 150.00], ["TopMetal1", 1730.30, 250.00], ["TopMetal1", 1730.30, 350.00],
    ["TopMetal1", 1730.30, 450.00], ["TopMetal1", 1730.30, 550.00], ["TopMetal1", 1730.30, 650.00], ["TopMetal1", 1730.30, 750.00],
    ["TopMetal1", 1730.30, 850.00], ["TopMetal1", 1730.30, 950.00], ["TopMetal1", 1730.30, 1050.00], ["TopMetal1", 1730.30, 1150.00],
    ["TopMetal1", 1771.19, 50.00], ["TopMetal1", 1771.19, 150.00], ["TopMetal1", 1771.19, 250.00], ["TopMetal1", 1771.19, 350.00],
    ["TopMetal1", 1771.19, 450.00], ["TopMetal1", 1771.19, 550.00], ["TopMetal1", 1771.19, 650.00], ["TopMetal1", 1771.19, 750.00],
    ["TopMetal1", 1771.19, 850.00], ["TopMetal1", 1771.19, 950.00], ["TopMetal1", 1771.19, 1050.00], ["TopMetal1", 1771.19, 1150.00],
    ["TopMetal1", 1816.39, 50.00], ["TopMetal1", 1816.39, 150.00], ["TopMetal1", 1816.39, 250.00], ["TopMetal1", 1816.39, 350.00],
    ["TopMetal1", 1816.39, 450.00], ["TopMetal1", 1816.39, 550.00], ["TopMetal1", 1816.39, 650.00], ["TopMetal1", 1816.39, 750.00],
    ["TopMetal1", 1816.39, 850.00], ["TopMetal1", 1816.39, 950.00], ["TopMetal1", 1816.39, 1050.00], ["TopMetal1", 1816.39, 1150.00],
    ["TopMetal1", 1847.78, 50.00], ["TopMetal1", 1847.78, 150.00], ["TopMetal1", 1847.78, 250.00], ["TopMetal1", 1847.78, 350.00],
    ["TopMetal1", 1847.78, 450.00], ["TopMetal1", 1847.78, 550.00], ["TopMetal1", 1847.78, 650.00], ["TopMetal1", 1847.78, 750.00],
    ["TopMetal1", 1847.78, 850.00], ["TopMetal1", 1847.78, 950.00], ["TopMetal1", 1847.78, 1050.00], ["TopMetal1", 1847.78, 1150.00],
]
sources.VSS = [
    ["TopMetal1", 45.69, 100.00], ["TopMetal1", 45.69, 200.00], ["TopMetal1", 45.69, 300.00], ["TopMetal1", 45.69, 400.00],
    ["TopMetal1", 45.69, 500.00], ["TopMetal1", 45.69, 600.00], ["TopMetal1", 45.69, 700.00], ["TopMetal1", 45.69, 800.00],
    ["TopMetal1", 45.69, 900.00], ["TopMetal1", 45.69, 1000.00], ["TopMetal1", 45.69, 1100.00], ["TopMetal1", 122.59, 100.00],
    ["TopMetal1", 122.59, 200.00], ["TopMetal1", 122.59, 300.00], ["TopMetal1", 122.59, 400.00], ["TopMetal1", 122.59, 500.00],
    ["TopMetal1", 122.59, 600.00], ["TopMetal1", 122.59, 700.00], ["TopMetal1", 122.59, 800.00], ["TopMetal1", 122.59, 900.00],
    ["TopMetal1", 122.59, 1000.00], ["TopMetal1", 122.59, 1100.00], ["TopMetal1", 199.50, 100.00], ["TopMetal1", 199.50, 200.00],
    ["TopMetal1", 199.50, 300.00], ["TopMetal1", 199.50, 400.00], ["TopMetal1", 199.50, 500.00], ["TopMetal1", 199.50, 600.00],
    ["TopMetal1", 199.50, 700.00], ["TopMetal1", 199.50, 800.00], ["TopMetal1", 199.50, 900.00], ["TopMetal1", 199.50, 1000.00],
    ["TopMetal1", 199.50, 1100.00], ["TopMetal1", 276.40, 100.00], ["TopMetal1", 276.40, 200.00], ["TopMetal1", 276.40, 300.00],
    ["TopMetal1", 276.40, 400.00], ["TopMetal1", 276.40, 500.00], ["TopMetal1", 276.40, 600.00], ["TopMetal1", 276.40, 700.00],
    ["TopMetal1", 276.40, 800.00], ["TopMetal1", 276.40, 900.00], ["TopMetal1", 276.40, 1000.00], ["TopMetal1", 276.40, 1100.00],
    ["TopMetal1", 353.30, 100.00], ["TopMetal1", 353.30, 200.00], ["TopMetal1", 353.30, 300.00], ["TopMetal1", 353.30, 400.00],
    ["TopMetal1", 353.30, 500.00], ["TopMetal1", 353.30, 600.00], ["TopMetal1", 353.30, 700.00], ["TopMetal1", 353.30, 800.00],
    ["TopMetal1", 353.30, 900.00], ["TopMetal1", 353.30, 1000.00], ["TopMetal1", 353.30, 1100.00], ["TopMetal1", 430.21, 100.00],
    ["TopMetal1", 430.21, 200.00], ["TopMetal1", 430.21, 300.00], ["TopMetal1", 430.21, 400.00], ["TopMetal1", 430.21, 500.00],
    ["TopMetal1", 430.21, 600.00], ["TopMetal1", 430.21, 700.00], ["TopMetal1", 430.21, 800.00], ["TopMetal1", 430.21, 900.00],
    ["TopMetal1", 430.21, 1000.00], ["TopMetal1", 430.21, 1100.00], ["TopMetal1", 487.72, 100.00], ["TopMetal1", 487.72, 200.00],
    ["TopMetal1", 487.72, 300.00], ["TopMetal1", 487.72, 400.00], ["TopMetal1", 487.72, 500.00], ["TopMetal1", 487.72, 600.00],
    ["TopMetal1", 487.72, 700.00], ["TopMetal1", 487.72, 800.00], ["TopMetal1", 487.72, 900.00], ["TopMetal1", 487.72, 1000.00],
    ["TopMetal1", 487.72, 1100.00], ["TopMetal1", 507.11, 100.00], ["TopMetal1", 507.11, 200.00], ["TopMetal1", 507.11, 300.00],
    ["TopMetal1", 507.11, 400.00], ["TopMetal1", 507.11, 500.00], ["TopMetal1", 507.11, 600.00], ["TopMetal1", 507.11, 700.00],
    ["TopMetal1", 507.11, 800.00], ["TopMetal1", 507.11, 900.00], ["TopMetal1", 507.11, 1000.00], ["TopMetal1", 507.11, 1100.00],
    ["TopMetal1", 576.68, 100.00], ["TopMetal1", 576.68, 200.00], ["TopMetal1", 576.68, 300.00], ["TopMetal1", 576.68, 400.00],
    ["TopMetal1", 576.68, 500.00], ["TopMetal1", 576.68, 600.00], ["TopMetal1", 576.68, 700.00], ["TopMetal1", 576.68, 800.00],
    ["TopMetal1", 576.68, 900.00], ["TopMetal1", 576.68, 1000.00], ["TopMetal1", 576.68, 1100.00], ["TopMetal1", 661.64, 100.00],
    ["TopMetal1", 661.64, 200.00], ["TopMetal1", 661.64, 300.00], ["TopMetal1", 661.64, 400.00], ["TopMetal1", 661.64, 500.00],
    ["TopMetal1", 661.64, 600.00], ["TopMetal1", 661.64, 700.00], ["TopMetal1", 661.64, 800.00], ["TopMetal1", 661.64, 900.00],
    ["TopMetal1", 661.64, 1000.00], ["TopMetal1", 661.64, 1100.00], ["TopMetal1", 741.07, 100.00], ["TopMetal1", 741.07, 200.00],
    ["TopMetal1", 741.07, 300.00], ["TopMetal1", 741.07, 400.00], ["TopMetal1", 741.07, 500.00], ["TopMetal1", 741.07, 600.00],
    ["TopMetal1", 741.07, 700.00], ["TopMetal1", 741.07, 800.00], ["TopMetal1", 741.07, 900.00], ["TopMetal1", 741.07, 1000.00],
    ["TopMetal1", 741.07, 1100.00], ["TopMetal1", 820.51, 100.00], ["TopMetal1", 820.51, 200.00], ["TopMetal1", 820.51, 300.00],
    ["TopMetal1", 820.51, 400.00], ["TopMetal1", 820.51, 500.00], ["TopMetal1", 820.51, 600.00], ["TopMetal1", 820.51, 700.00],
    ["TopMetal1", 820.51, 800.00], ["TopMetal1", 820.51, 900.00], ["TopMetal1", 820.51, 1000.00], ["TopMetal1", 820.51, 1100.00],
    ["TopMetal1", 899.95, 100.00], ["TopMetal1", 899.95, 200.00], ["TopMetal1", 899.95, 300.00], ["TopMetal1", 899.95, 400.00],
    ["TopMetal1", 899.95, 500.00], ["TopMetal1", 899.95, 600.00], ["TopMetal1", 899.95, 700.00], ["TopMetal1", 899.95, 800.00],
    ["TopMetal1", 899.95, 900.00], ["TopMetal1", 899.95, 1000.00], ["TopMetal1", 899.95, 1100.00], ["TopMetal1", 979.38, 100.00],
    ["TopMetal1", 979.38, 200.00], ["TopMetal1", 979.38, 300.00], ["TopMetal1", 979.38, 400.00], ["TopMetal1", 979.38, 500.00],
    ["TopMetal1", 979.38, 600.00], ["TopMetal1", 979.38, 700.00], ["TopMetal1", 979.38, 800.00], ["TopMetal1", 979.38, 900.00],
    ["TopMetal1", 979.38, 1000.00], ["TopMetal1", 979.38, 1100.00], ["TopMetal1", 1058.82, 100.00], ["TopMetal1", 1058.82, 200.00],
    ["TopMetal1", 1058.82, 300.00], ["TopMetal1", 1058.82, 400.00], ["TopMetal1", 1058.82, 500.00], ["TopMetal1", 1058.82, 600.00],
    ["TopMetal1", 1058.82, 700.00], ["TopMetal1", 1058.82, 800.00], ["TopMetal1", 1058.82, 900.00], ["TopMetal1", 1058.82, 1000.00],
    ["TopMetal1", 1058.82, 1100.00], ["TopMetal1", 1138.25, 100.00], ["TopMetal1", 1138.25, 200.00], ["TopMetal1", 1138.25, 300.00],
    ["TopMetal1", 1138.25, 400.00], ["TopMetal1", 1138.25, 500.00], ["TopMetal1", 1138.25, 600.00], ["TopMetal1", 1138.25, 700.00],
    ["TopMetal1", 1138.25, 800.00], ["TopMetal1", 1138.25, 900.00], ["TopMetal1", 1138.25, 1000.00], ["TopMetal1", 1138.25, 1100.00],
    ["TopMetal1", 1217.69, 100.00], ["TopMetal1", 1217.69, 200.00], ["TopMetal1", 1217.69, 300.00], ["TopMetal1", 1217.69, 400.00],
    ["TopMetal1", 1217.69, 500.00], ["TopMetal1", 1217.69, 600.00], ["TopMetal1", 1217.69, 700.00], ["TopMetal1", 1217.69, 800.00],
    ["TopMetal1", 1217.69, 900.00], ["TopMetal1", 1217.69, 1000.00], ["TopMetal1", 1217.69, 1100.00], ["TopMetal1", 1297.13, 100.00],
    ["TopMetal1", 1297.13, 200.00], ["TopMetal1", 1297.13, 300.00], ["TopMetal1", 1297.13, 400.00], ["TopMetal1", 1297.13, 500.00],
    ["TopMetal1", 1297.13, 600.00], ["TopMetal1", 1297.13, 700.00], ["TopMetal1", 1297.13, 800.00], ["TopMetal1", 1297.13, 900.00],
    ["TopMetal1", 1297.13, 1000.00], ["TopMetal1", 1297.13, 1100.00], ["TopMetal1", 1376.56, 100.00], ["TopMetal1", 1376.56, 200.00],
    ["TopMetal1", 1376.56, 300.00], ["TopMetal1", 1376.56, 400.00], ["TopMetal1", 1376.56, 500.00], ["TopMetal1", 1376.56, 600.00],
    ["TopMetal1", 1376.56, 700.00], ["TopMetal1", 1376.56, 800.00], ["TopMetal1", 1376.56, 900.00], ["TopMetal1", 1376.56, 1000.00],
    ["TopMetal1", 1376.56, 1100.00], ["TopMetal1", 1453.52, 100.00], ["TopMetal1", 1453.52, 200.00], ["TopMetal1", 1453.52, 300.00],
    ["TopMetal1", 1453.52, 400.00], ["TopMetal1", 1453.52, 500.00], ["TopMetal1", 1453.52, 600.00], ["TopMetal1", 1453.52, 700.00],
    ["TopMetal1", 1453.52, 800.00], ["TopMetal1", 1453.52, 900.00], ["TopMetal1", 1453.52, 1000.00], ["TopMetal1", 1453.52, 1100.00],
    ["TopMetal1", 1516.62, 100.00], ["TopMetal1", 1516.62, 200.00], ["TopMetal1", 1516.62, 300.00], ["TopMetal1", 1516.62, 400.00],
    ["TopMetal1", 1516.62, 500.00], ["TopMetal1", 1516.62, 600.00], ["TopMetal1", 1516.62, 700.00], ["TopMetal1", 1516.62, 800.00],
    ["TopMetal1", 1516.62, 900.00], ["TopMetal1", 1516.62, 1000.00], ["TopMetal1", 1516.62, 1100.00], ["TopMetal1", 1571.72, 100.00],
    ["TopMetal1", 1571.72, 200.00], ["TopMetal1", 1571.72, 300.00], ["TopMetal1", 1571.72, 400.00], ["TopMetal1", 1571.72, 500.00],
    ["TopMetal1", 1571.72, 600.00], ["TopMetal1", 1571.72, 700.00], ["TopMetal1", 1571.72, 800.00], ["TopMetal1", 1571.72, 900.00],
    ["TopMetal1", 1571.72, 1000.00], ["TopMetal1", 1571.72, 1100.00], ["TopMetal1", 1626.06, 100.00], ["TopMetal1", 1626.06, 200.00],
    ["TopMetal1", 1626.06, 300.00], ["TopMetal1", 1626.06, 400.00], ["TopMetal1", 1626.06, 500.00], ["TopMetal1", 1626.06, 600.00],
    ["TopMetal1", 1626.06, 700.00], ["TopMetal1", 1626.06, 800.00], ["TopMetal1", 1626.06, 900.00], ["TopMetal1", 1626.06, 1000.00],
    ["TopMetal1", 1626.06, 1100.00], ["TopMetal1", 1672.40, 100.00], ["TopMetal1", 1672.40, 200.00], ["TopMetal1", 1672.40, 300.00],
    ["TopMetal1", 1672.40, 400.00], ["TopMetal1", 1672.40, 500.00], ["TopMetal1", 1672.40, 600.00], ["TopMetal1", 1672.40, 700.00],
    ["TopMetal1", 1672.40, 800.00], ["TopMetal1", 1672.40, 900.00], ["TopMetal1", 1672.40, 1000.00], ["TopMetal1", 1672.40, 1100.00],
    ["TopMetal1", 1735.50, 100.00], ["TopMetal1", 1735.50, 200.00], ["TopMetal1", 1735.50, 300.00], ["TopMetal1", 1735.50, 400.00],
    ["TopMetal1", 1735.50, 500.00], ["TopMetal1", 1735.50, 600.00], ["TopMetal1", 1735.50, 700.00], ["TopMetal1", 1735.50, 800.00],
    ["TopMetal1", 1735.50, 900.00], ["TopMetal1", 1735.50, 1000.00], ["TopMetal1", 1735.50, 1100.00], ["TopMetal1", 1790.60, 100.00],
    ["TopMetal1", 1790.60, 200.00], ["TopMetal1", 1790.60, 300.00], ["TopMetal1", 1790.60, 400.00], ["TopMetal1", 1790.60, 500.00],
    ["TopMetal1", 1790.60, 600.00], ["TopMetal1", 1790.60, 700.00], ["TopMetal1", 1790.60, 800.00], ["TopMetal1", 1790.60, 900.00],
    ["TopMetal1", 1790.60, 1000.00], ["TopMetal1", 1790.60, 1100.00], ["TopMetal1", 1852.98, 100.00], ["TopMetal1", 1852.98, 200.00],
    ["TopMetal1", 1852.98, 300.00], ["TopMetal1", 1852.98, 400.00], ["TopMetal1", 1852.98, 500.00], ["TopMetal1", 1852.98, 600.00],
    ["TopMetal1", 1852.98, 700.00], ["TopMetal1", 1852.98, 800.00], ["TopMetal1", 1852.98, 900.00], ["TopMetal1", 1852.98, 1000.00],
    ["TopMetal1", 1852.98, 1100.00],
]
