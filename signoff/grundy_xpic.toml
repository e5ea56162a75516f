# Sign-off of the grundy_xpic block
include = "signoff/grundy_xpic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/grundy_xpic.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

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
    ["TopMetal1", 48.78, 50.00], ["TopMetal1", 48.78, 150.00], ["TopMetal1", 48.78, 250.00], ["TopMetal1", 48.78, 350.00],
    ["TopMetal1", 48.78, 450.00], ["TopMetal1", 48.78, 550.00], ["TopMetal1", 48.78, 650.00], ["TopMetal1", 48.78, 750.00],
    ["TopMetal1", 48.78, 850.00], ["TopMetal1", 48.78, 950.00], ["TopMetal1", 48.78, 1050.00], ["TopMetal1", 130.74, 50.00],
    ["TopMetal1", 130.74, 150.00], ["TopMetal1", 130.74, 250.00], ["TopMetal1", 130.74, 350.00], ["TopMetal1", 130.74, 450.00],
    ["TopMetal1", 130.74, 550.00], ["TopMetal1", 130.74, 650.00], ["TopMetal1", 130.74, 750.00], ["TopMetal1", 130.74, 850.00],
    ["TopMetal1", 130.74, 950.00], ["TopMetal1", 130.74, 1050.00], ["TopMetal1", 212.70, 50.00], ["TopMetal1", 212.70, 150.00],
    ["TopMetal1", 212.70, 250.00], ["TopMetal1", 212.70, 350.00], ["TopMetal1", 212.70, 450.00], ["TopMetal1", 212.70, 550.00],
    ["TopMetal1", 212.70, 650.00], ["TopMetal1", 212.70, 750.00], ["TopMetal1", 212.70, 850.00], ["TopMetal1", 212.70, 950.00],
    ["TopMetal1", 212.70, 1050.00], ["TopMetal1", 294.66, 50.00], ["TopMetal1", 294.66, 150.00], ["TopMetal1", 294.66, 250.00],
    ["TopMetal1", 294.66, 350.00], ["TopMetal1", 294.66, 450.00], ["TopMetal1", 294.66, 550.00], ["TopMetal1", 294.66, 650.00],
    ["TopMetal1", 294.66, 750.00], ["TopMetal1", 294.66, 850.00], ["TopMetal1", 294.66, 950.00], ["TopMetal1", 294.66, 1050.00],
    ["TopMetal1", 376.62, 50.00], ["TopMetal1", 376.62, 150.00], ["TopMetal1", 376.62, 250.00], ["TopMetal1", 376.62, 350.00],
    ["TopMetal1", 376.62, 450.00], ["TopMetal1", 376.62, 550.00], ["TopMetal1", 376.62, 650.00], ["TopMetal1", 376.62, 750.00],
    ["TopMetal1", 376.62, 850.00], ["TopMetal1", 376.62, 950.00], ["TopMetal1", 376.62, 1050.00], ["TopMetal1", 458.58, 50.00],
    ["TopMetal1", 458.58, 150.00], ["TopMetal1", 458.58, 250.00], ["TopMetal1", 458.58, 350.00], ["TopMetal1", 458.58, 450.00],
    ["TopMetal1", 458.58, 550.00], ["TopMetal1", 458.58, 650.00], ["TopMetal1", 458.58, 750.00], ["TopMetal1", 458.58, 850.00],
    ["TopMetal1", 458.58, 950.00], ["TopMetal1", 458.58, 1050.00], ["TopMetal1", 516.47, 50.00], ["TopMetal1", 516.47, 150.00],
    ["TopMetal1", 516.47, 250.00], ["TopMetal1", 516.47, 350.00], ["TopMetal1", 516.47, 450.00], ["TopMetal1", 516.47, 550.00],
    ["TopMetal1", 516.47, 650.00], ["TopMetal1", 516.47, 750.00], ["TopMetal1", 516.47, 850.00], ["TopMetal1", 516.47, 950.00],
    ["TopMetal1", 516.47, 1050.00], ["TopMetal1", 561.67, 50.00], ["TopMetal1", 561.67, 150.00], ["TopMetal1", 561.67, 250.00],
    ["TopMetal1", 561.67, 350.00], ["TopMetal1", 561.67, 450.00], ["TopMetal1", 561.67, 550.00], ["TopMetal1", 561.67, 650.00],
    ["TopMetal1", 561.67, 750.00], ["TopMetal1", 561.67, 850.00], ["TopMetal1", 561.67, 950.00], ["TopMetal1", 561.67, 1050.00],
    ["TopMetal1", 617.22, 50.00], ["TopMetal1", 617.22, 150.00], ["TopMetal1", 617.22, 250.00], ["TopMetal1", 617.22, 350.00],
    ["TopMetal1", 617.22, 450.00], ["TopMetal1", 617.22, 550.00], ["TopMetal1", 617.22, 650.00], ["TopMetal1", 617.22, 750.00],
    ["TopMetal1", 617.22, 850.00], ["TopMetal1", 617.22, 950.00], ["TopMetal1", 617.22, 1050.00], ["TopMetal1", 699.83, 50.00],
    ["TopMetal1", 699.83, 150.00], ["TopMetal1", 699.83, 250.00], ["TopMetal1", 699.83, 350.00], ["TopMetal1", 699.83, 450.00],
    ["TopMetal1", 699.83, 550.00], ["TopMetal1", 699.83, 650.00], ["TopMetal1", 699.83, 750.00], ["TopMetal1", 699.83, 850.00],
    ["TopMetal1", 699.83, 950.00], ["TopMetal1", 699.83, 1050.00], ["TopMetal1", 782.43, 50.00], ["TopMetal1", 782.43, 150.00],
    ["TopMetal1", 782.43, 250.00], ["TopMetal1", 782.43, 350.00], ["TopMetal1", 782.43, 450.00], ["TopMetal1", 782.43, 550.00],
    ["TopMetal1", 782.43, 650.00], ["TopMetal1", 782.43, 750.00], ["TopMetal1", 782.43, 850.00], ["TopMetal1", 782.43, 950.00],
    ["TopMetal1", 782.43, 1050.00], ["TopMetal1", 865.03, 50.00], ["TopMetal1", 865.03, 150.00], ["TopMetal1", 865.03, 250.00],
    ["TopMetal1", 865.03, 350.00], ["TopMetal1", 865.03, 450.00], ["TopMetal1", 865.03, 550.00], ["TopMetal1", 865.03, 650.00],
    ["TopMetal1", 865.03, 750.00], ["TopMetal1", 865.03, 850.00], ["TopMetal1", 865.03, 950.00], ["TopMetal1", 865.03, 1050.00],
    ["TopMetal1", 947.64, 50.00], ["TopMetal1", 947.64, 150.00], ["TopMetal1", 947.64, 250.00], ["TopMetal1", 947.64, 350.00],
    ["TopMetal1", 947.64, 450.00], ["TopMetal1", 947.64, 550.00], ["TopMetal1", 947.64, 650.00], ["TopMetal1", 947.64, 750.00],
    ["TopMetal1", 947.64, 850.00], ["TopMetal1", 947.64, 950.00], ["TopMetal1", 947.64, 1050.00], ["TopMetal1", 1030.24, 50.00],
    ["TopMetal1", 1030.24, 150.00], ["TopMetal1", 1030.24, 250.00], ["TopMetal1", 1030.24, 350.00], ["TopMetal1", 1030.24, 450.00],
    ["TopMetal1", 1030.24, 550.00], ["TopMetal1", 1030.24, 650.00], ["TopMetal1", 1030.24, 750.00], ["TopMetal1", 1030.24, 850.00],
    ["TopMetal1", 1030.24, 950.00], ["TopMetal1", 1030.24, 1050.00], ["TopMetal1", 1112.85, 50.00], ["TopMetal1", 1112.85, 150.00],
    ["TopMetal1", 1112.85, 250.00], ["TopMetal1", 1112.85, 350.00], ["TopMetal1", 1112.85, 450.00], ["TopMetal1", 1112.85, 550.00],
    ["TopMetal1", 1112.85, 650.00], ["TopMetal1", 1112.85, 750.00], ["TopMetal1", 1112.85, 850.00], ["TopMetal1", 1112.85, 950.00],
    ["TopMetal1", 1112.85, 1050.00], ["TopMetal1", 1195.45, 50.00], ["TopMetal1", 1195.45, 150.00], ["TopMetal1", 1195.45, 250.00],
    ["TopMetal1", 1195.45, 350.00], ["TopMetal1", 1195.45, 450.00], ["TopMetal1", 1195.45, 550.00], ["TopMetal1", 1195.45, 650.00],
    ["TopMetal1", 1195.45, 750.00], ["TopMetal1", 1195.45, 850.00], ["TopMetal1", 1195.45, 950.00], ["TopMetal1", 1195.45, 1050.00],
    ["TopMetal1", 1278.05, 50.00], ["TopMetal1", 1278.05, 150.00], ["TopMetal1", 1278.05, 250.00], ["TopMetal1", 1278.05, 350.00],
    ["TopMetal1", 1278.05, 450.00], ["TopMetal1", 1278.05, 550.00], ["TopMetal1", 1278.05, 650.00], ["TopMetal1", 1278.05, 750.00],
    ["TopMetal1", 1278.05, 850.00], ["TopMetal1", 1278.05, 950.00], ["TopMetal1", 1278.05, 1050.00], ["TopMetal1", 1360.66, 50.00],
    ["TopMetal1", 1360.66, 150.00], ["TopMetal1", 1360.66, 250.00], ["TopMetal1", 1360.66, 350.00], ["TopMetal1", 1360.66, 450.00],
    ["TopMetal1", 1360.66, 550.00], ["TopMetal1", 1360.66, 650.00], ["TopMetal1", 1360.66, 750.00], ["TopMetal1", 1360.66, 850.00],
    ["TopMetal1", 1360.66, 950.00], ["TopMetal1", 1360.66, 1050.00], ["TopMetal1", 1418.87, 50.00], ["TopMetal1", 1418.87, 150.00],
    ["TopMetal1", 1418.87, 250.00], ["TopMetal1", 1418.87, 350.00], ["TopMetal1", 1418.87, 450.00], ["TopMetal1", 1418.87, 550.00],
    ["TopMetal1", 1418.87, 650.00], ["TopMetal1", 1418.87, 750.00], ["TopMetal1", 1418.87, 850.00], ["TopMetal1", 1418.87, 950.00],
    ["TopMetal1", 1418.87, 1050.00], ["TopMetal1", 1464.07, 50.00], ["TopMetal1", 1464.07, 150.00], ["TopMetal1", 1464.07, 250.00],
    ["TopMetal1", 1464.07, 350.00], ["TopMetal1", 1464.07, 450.00], ["TopMetal1", 1464.07, 550.00], ["TopMetal1", 1464.07, 650.00],
    ["TopMetal1", 1464.07, 750.00], ["TopMetal1", 1464.07, 850.00], ["TopMetal1", 1464.07, 950.00], ["TopMetal1", 1464.07, 1050.00],
    ["TopMetal1", 1487.42, 50.00], ["TopMetal1", 1487.42, 150.00], ["TopMetal1", 1487.42, 250.00], ["TopMetal1", 1487.42, 350.00],
    ["TopMetal1", 1487.42, 450.00], ["TopMetal1", 1487.42, 550.00], ["TopMetal1", 1487.42, 650.00], ["TopMetal1", 1487.42, 750.00],
    ["TopMetal1", 1487.42, 850.00], ["TopMetal1", 1487.42, 950.00], ["TopMetal1", 1487.42, 1050.00], ["TopMetal1", 1513.17, 50.00],
    ["TopMetal1", 1513.17, 150.00], ["TopMetal1", 1513.17, 250.00], ["TopMetal1", 1513.17, 350.00], ["TopMetal1", 1513.17, 450.00],
    ["TopMetal1", 1513.17, 550.00], ["TopMetal1", 1513.17, 650.00], ["TopMetal1", 1513.17, 750.00], ["TopMetal1", 1513.17, 850.00],
    ["TopMetal1", 1513.17, 950.00], ["TopMetal1", 1513.17, 1050.00], ["TopMetal1", 1558.37, 50.00], ["TopMetal1", 1558.37, 150.00],
    ["TopMetal1", 1558.37, 250.00], ["TopMetal1", 1558.37, 350.00], ["TopMetal1", 1558.37, 450.00], ["TopMetal1", 1558.37, 550.00],
    ["TopMetal1", 1558.37, 650.00], ["TopMetal1", 1558.37, 750.00], ["TopMetal1", 1558.37, 850.00], ["TopMetal1", 1558.37, 950.00],
    ["TopMetal1", 1558.37, 1050.00], ["TopMetal1", 1596.86, 50.00], ["TopMetal1", 1596.86, 150.00], ["TopMetal1", 1596.86, 250.00],
    ["TopMetal1", 1596.86, 350.00], ["TopMetal1", 1596.86, 450.00], ["TopMetal1", 1596.86, 550.00], ["TopMetal1", 1596.86, 650.00],
    ["TopMetal1", 1596.86, 750.00], ["TopMetal1", 1596.86, 850.00], ["TopMetal1", 1596.86, 950.00], ["TopMetal1", 1596.86, 1050.00],
    ["TopMetal1", 1637.75, 50.00], ["TopMetal1", 1637.75, 150.00], ["TopMetal1", 1637.75, 250.00], ["TopMetal1", 1637.75, 350.00],
    ["TopMetal1", 1637.75, 450.00], ["TopMetal1", 1637.75, 550.00], ["TopMetal1", 1637.75, 650.00], ["TopMetal1", 1637.75, 750.00],
    ["TopMetal1", 1637.75, 850.00], ["TopMetal1", 1637.75, 950.00], ["TopMetal1", 1637.75, 1050.00], ["TopMetal1", 1682.95, 50.00],
    ["TopMetal1", 1682.95, 150.00], ["TopMetal1", 1682.95, 250.00], ["TopMetal1", 1682.95, 350.00], ["TopMetal1", 1682.95, 450.00],
    ["TopMetal1", 1682.95, 550.00], ["TopMetal1", 1682.95, 650.00], ["TopMetal1", 1682.95, 750.00], ["TopMetal1", 1682.95, 850.00],
    ["TopMetal1", 1682.95, 950.00], ["TopMetal1", 1682.95, 1050.00], ["TopMetal1", 1714.34, 50.00], ["TopMetal1", 1714.34, 150.00],
    ["TopMetal1", 1714.34, 250.00], ["TopMetal1", 1714.34, 350.00], ["TopMetal1", 1714.34, 450.00], ["TopMetal1", 1714.34, 550.00],
    ["TopMetal1", 1714.34, 650.00], ["TopMetal1", 1714.34, 750.00], ["TopMetal1", 1714.34, 850.00], ["TopMetal1", 1714.34, 950.00],
    ["TopMetal1", 1714.34, 1050.00],
]
sources.VSS = [
    ["TopMetal1", 53.98, 100.00], ["TopMetal1", 53.98, 200.00], ["TopMetal1", 53.98, 300.00], ["TopMetal1", 53.98, 400.00],
    ["TopMetal1", 53.98, 500.00], ["TopMetal1", 53.98, 600.00], ["TopMetal1", 53.98, 700.00], ["TopMetal1", 53.98, 800.00],
    ["TopMetal1", 53.98, 900.00], ["TopMetal1", 53.98, 1000.00], ["TopMetal1", 135.94, 100.00], ["TopMetal1", 135.94, 200.00],
    ["TopMetal1", 135.94, 300.00], ["TopMetal1", 135.94, 400.00], ["TopMetal1", 135.94, 500.00], ["TopMetal1", 135.94, 600.00],
    ["TopMetal1", 135.94, 700.00], ["TopMetal1", 135.94, 800.00], ["TopMetal1", 135.94, 900.00], ["TopMetal1", 135.94, 1000.00],
    ["TopMetal1", 217.90, 100.00], ["TopMetal1", 217.90, 200.00], ["TopMetal1", 217.90, 300.00], ["TopMetal1", 217.90, 400.00],
    ["TopMetal1", 217.90, 500.00], ["TopMetal1", 217.90, 600.00], ["TopMetal1", 217.90, 700.00], ["TopMetal1", 217.90, 800.00],
    ["TopMetal1", 217.90, 900.00], ["TopMetal1", 217.90, 1000.00], ["TopMetal1", 299.86, 100.00], ["TopMetal1", 299.86, 200.00],
    ["TopMetal1", 299.86, 300.00], ["TopMetal1", 299.86, 400.00], ["TopMetal1", 299.86, 500.00], ["TopMetal1", 299.86, 600.00],
    ["TopMetal1", 299.86, 700.00], ["TopMetal1", 299.86, 800.00], ["TopMetal1", 299.86, 900.00], ["TopMetal1", 299.86, 1000.00],
    ["TopMetal1", 381.82, 100.00], ["TopMetal1", 381.82, 200.00], ["TopMetal1", 381.82, 300.00], ["TopMetal1", 381.82, 400.00],
    ["TopMetal1", 381.82, 500.00], ["TopMetal1", 381.82, 600.00], ["TopMetal1", 381.82, 700.00], ["TopMetal1", 381.82, 800.00],
    ["TopMetal1", 381.82, 900.00], ["TopMetal1", 381.82, 1000.00], ["TopMetal1", 463.78, 100.00], ["TopMetal1", 463.78, 200.00],
    ["TopMetal1", 463.78, 300.00], ["TopMetal1", 463.78, 400.00], ["TopMetal1", 463.78, 500.00], ["TopMetal1", 463.78, 600.00],
    ["TopMetal1", 463.78, 700.00], ["TopMetal1", 463.78, 800.00], ["TopMetal1", 463.78, 900.00], ["TopMetal1", 463.78, 1000.00],
    ["TopMetal1", 535.88, 100.00], ["TopMetal1", 535.88, 200.00], ["TopMetal1", 535.88, 300.00], ["TopMetal1", 535.88, 400.00],
    ["TopMetal1", 535.88, 500.00], ["TopMetal1", 535.88, 600.00], ["TopMetal1", 535.88, 700.00], ["TopMetal1", 535.88, 800.00],
    ["TopMetal1", 535.88, 900.00], ["TopMetal1", 535.88, 1000.00], ["TopMetal1", 622.42, 100.00], ["TopMetal1", 622.42, 200.00],
    ["TopMetal1", 622.42, 300.00], ["TopMetal1", 622.42, 400.00], ["TopMetal1", 622.42, 500.00], ["TopMetal1", 622.42, 600.00],
    ["TopMetal1", 622.42, 700.00], ["TopMetal1", 622.42, 800.00], ["TopMetal1", 622.42, 900.00], ["TopMetal1", 622.42, 1000.00],
    ["TopMetal1", 705.03, 100.00], ["TopMetal1", 705.03, 200.00], ["TopMetal1", 705.03, 300.00], ["TopMetal1", 705.03, 400.00],
    ["TopMetal1", 705.03, 500.00], ["TopMetal1", 705.03, 600.00], ["TopMetal1", 705.03, 700.00], ["TopMetal1", 705.03, 800.00],
    ["TopMetal1", 705.03, 900.00], ["TopMetal1", 705.03, 1000.00], ["TopMetal1", 787.63, 100.00], ["TopMetal1", 787.63, 200.00],
    ["TopMetal1", 787.63, 300.00], ["TopMetal1", 787.63, 400.00], ["TopMetal1", 787.63, 500.00], ["TopMetal1", 787.63, 600.00],
    ["TopMetal1", 787.63, 700.00], ["TopMetal1", 787.63, 800.00], ["TopMetal1", 787.63, 900.00], ["TopMetal1", 787.63, 1000.00],
    ["TopMetal1", 870.23, 100.00], ["TopMetal1", 870.23, 200.00], ["TopMetal1", 870.23, 300.00], ["TopMetal1", 870.23, 400.00],
    ["TopMetal1", 870.23, 500.00], ["TopMetal1", 870.23, 600.00], ["TopMetal1", 870.23, 700.00], ["TopMetal1", 870.23, 800.00],
    ["TopMetal1", 870.23, 900.00], ["TopMetal1", 870.23, 1000.00], ["TopMetal1", 952.84, 100.00], ["TopMetal1", 952.84, 200.00],
    ["TopMetal1", 952.84, 300.00], ["TopMetal1", 952.84, 400.00], ["TopMetal1", 952.84, 500.00], ["TopMetal1", 952.84, 600.00],
    ["TopMetal1", 952.84, 700.00], ["TopMetal1", 952.84, 800.00], ["TopMetal1", 952.84, 900.00], ["TopMetal1", 952.84, 1000.00],
    ["TopMetal1", 1035.44, 100.00], ["TopMetal1", 1035.44, 200.00], ["TopMetal1", 1035.44, 300.00], ["TopMetal1", 1035.44, 400.00],
    ["TopMetal1", 1035.44, 500.00], ["TopMetal1", 1035.44, 600.00], ["TopMetal1", 1035.44, 700.00], ["TopMetal1", 1035.44, 800.00],
    ["TopMetal1", 1035.44, 900.00], ["TopMetal1", 1035.44, 1000.00], ["TopMetal1", 1118.05, 100.00], ["TopMetal1", 1118.05, 200.00],
    ["TopMetal1", 1118.05, 300.00], ["TopMetal1", 1118.05, 400.00], ["TopMetal1", 1118.05, 500.00], ["TopMetal1", 1118.05, 600.00],
    ["TopMetal1", 1118.05, 700.00], ["TopMetal1", 1118.05, 800.00], ["TopMetal1", 1118.05, 900.00], ["TopMetal1", 1118.05, 1000.00],
    ["TopMetal1", 1200.65, 100.00], ["TopMetal1", 1200.65, 200.00], ["TopMetal1", 1200.65, 300.00], ["TopMetal1", 1200.65, 400.00],
    ["TopMetal1", 1200.65, 500.00], ["TopMetal1", 1200.65, 600.00], ["TopMetal1", 1200.65, 700.00], ["TopMetal1", 1200.65, 800.00],
    ["TopMetal1", 1200.65, 900.00], ["TopMetal1", 1200.65, 1000.00], ["TopMetal1", 1283.25, 100.00], ["TopMetal1", 1283.25, 200.00],
    ["TopMetal1", 1283.25, 300.00], ["TopMetal1", 1283.25, 400.00], ["TopMetal1", 1283.25, 500.00], ["TopMetal1", 1283.25, 600.00],
    ["TopMetal1", 1283.25, 700.00], ["TopMetal1", 1283.25, 800.00], ["TopMetal1", 1283.25, 900.00], ["TopMetal1", 1283.25, 1000.00],
    ["TopMetal1", 1365.86, 100.00], ["TopMetal1", 1365.86, 200.00], ["TopMetal1", 1365.86, 300.00], ["TopMetal1", 1365.86, 400.00],
    ["TopMetal1", 1365.86, 500.00], ["TopMetal1", 1365.86, 600.00], ["TopMetal1", 1365.86, 700.00], ["TopMetal1", 1365.86, 800.00],
    ["TopMetal1", 1365.86, 900.00], ["TopMetal1", 1365.86, 1000.00], ["TopMetal1", 1438.28, 100.00], ["TopMetal1", 1438.28, 200.00],
    ["TopMetal1", 1438.28, 300.00], ["TopMetal1", 1438.28, 400.00], ["TopMetal1", 1438.28, 500.00], ["TopMetal1", 1438.28, 600.00],
    ["TopMetal1", 1438.28, 700.00], ["TopMetal1", 1438.28, 800.00], ["TopMetal1", 1438.28, 900.00], ["TopMetal1", 1438.28, 1000.00],
    ["TopMetal1", 1492.62, 100.00], ["TopMetal1", 1492.62, 200.00], ["TopMetal1", 1492.62, 300.00], ["TopMetal1", 1492.62, 400.00],
    ["TopMetal1", 1492.62, 500.00], ["TopMetal1", 1492.62, 600.00], ["TopMetal1", 1492.62, 700.00], ["TopMetal1", 1492.62, 800.00],
    ["TopMetal1", 1492.62, 900.00], ["TopMetal1", 1492.62, 1000.00], ["TopMetal1", 1538.96, 100.00], ["TopMetal1", 1538.96, 200.00],
    ["TopMetal1", 1538.96, 300.00], ["TopMetal1", 1538.96, 400.00], ["TopMetal1", 1538.96, 500.00], ["TopMetal1", 1538.96, 600.00],
    ["TopMetal1", 1538.96, 700.00], ["TopMetal1", 1538.96, 800.00], ["TopMetal1", 1538.96, 900.00], ["TopMetal1", 1538.96, 1000.00],
    ["TopMetal1", 1602.06, 100.00], ["TopMetal1", 1602.06, 200.00], ["TopMetal1", 1602.06, 300.00], ["TopMetal1", 1602.06, 400.00],
    ["TopMetal1", 1602.06, 500.00], ["TopMetal1", 1602.06, 600.00], ["TopMetal1", 1602.06, 700.00], ["TopMetal1", 1602.06, 800.00],
    ["TopMetal1", 1602.06, 900.00], ["TopMetal1", 1602.06, 1000.00], ["TopMetal1", 1657.16, 100.00], ["TopMetal1", 1657.16, 200.00],
    ["TopMetal1", 1657.16, 300.00], ["TopMetal1", 1657.16, 400.00], ["TopMetal1", 1657.16, 500.00], ["TopMetal1", 1657.16, 600.00],
    ["TopMetal1", 1657.16, 700.00], ["TopMetal1", 1657.16, 800.00], ["TopMetal1", 1657.16, 900.00], ["TopMetal1", 1657.16, 1000.00],
    ["TopMetal1", 1719.54, 100.00], ["TopMetal1", 1719.54, 200.00], ["TopMetal1", 1719.54, 300.00], ["TopMetal1", 1719.54, 400.00],
    ["TopMetal1", 1719.54, 500.00], ["TopMetal1", 1719.54, 600.00], ["TopMetal1", 1719.54, 700.00], ["TopMetal1", 1719.54, 800.00],
    ["TopMetal1", 1719.54, 900.00], ["TopMetal1", 1719.54, 1000.00],
]
