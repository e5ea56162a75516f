# Sign-off settings shared by every configuration of grundy_xpic, whatever
# its layout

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
