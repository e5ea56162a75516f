# Five-lane layout, the derivative's own outline

# Outline
# Release 4.0's outline, kept from release 5.0 on as a drop-in for the chip
# that holds release 4.1: 326 rows of 4,116 sites, a core of 1975.68 x
# 1232.28 um and a die of 1988.16 x 1239.84 um. Release 4.0 sized it from
# its scan-inserted netlist, its 77 planned spare groups and its eight SRAMs
# at 52% and a ratio of 1.6, so the starting utilization of a new netlist
# counts the planned spares too.
set outline fixed
set core_rows 326
set core_sites 4116
set core_margin_rows 1
set outline_counts_spares 1

# Pins from release 4.0's routed block. Release 4.0 placed them by the edge
# rules (the bus in the middle third of the north and south edges in bit
# order, the receive stream on the west edge and the output stream on the
# east edge, at the pitch and clearance below), which stay as the way they
# were first derived.
set pin_source drop_in
set drop_in_reference release40_drop_in.json
set stream_pin_pitch 2.52
set stream_pin_clearance 2.0

# Tap banks
# Five banks cannot all face a partner, so lanes 0 to 3 keep the four-lane
# pairs at the east strip and lane 4 stands alone west of them, back to back
# with lane 0 and facing its own logic in the middle third.
set bank_arrangement [list 3 R270 $bank_channel 2 R90 $bank_pair_gap 1 R270 $bank_channel 0 R90 $bank_pair_gap 4 R270 0]

# Spare groups planned for the area, and kept: release 4.0 handed off 77
# groups, and the layout that replaces it keeps as many, the redundant row
# groups of the reach rules kept in the order that the rules picked them
set spare_groups_planned 77
set spare_groups_minimum 77

# At five lanes the second group of u_config_regs.reply_word[12] was placed
# 3.9 um further out than planned and its AND2 gates ran 17 um away from the
# register, which left 15 in reach where the rule needs 16, so the register
# groups are planned 10 um further inside the reach here.
set spare_register_margin 35.0
# The folded netlist of release 5.0 placed one group of 74 so that a row
# point 5.6 um past the planner's 195 um was 200.4 um from its group, where
# the rule allows 200: the planner samples every few rows and the check reads
# every row, so the row groups are planned 10 um inside the reach here.
set spare_row_margin 10.0

# Repair margins
# The ECO round on the routed block repairs to the 160 MHz goal of +0.10 ns
# at sign-off with 0.05 ns for the flow's parasitics against sign-off's
set eco_setup_margin 0.15

# Root trim of core_clk
# This layout's register tree reaches the flops 132 ps late at the slow corner
# and 34 ps late at the fast one against release 4.0's 2.121 and 0.937 ns
# with the default six stages (2.253 and 0.971 ns). One stage less of the
# chain, about 0.108 and 0.046 ns, brings it within the bounds.
set register_tree_delay_stages 5
