# Five-lane layout, the derivative's own outline

# Outline
# Sized from the scan-inserted five-lane netlist, its planned spares and its
# eight SRAMs at the starting utilization and ratio above, with one row of
# margin as at four lanes
set outline derived
set core_margin_rows 1

# Pins by the edge rules: the bus in the middle third of the north and south
# edges in bit order, the receive stream on the west edge and the output
# stream on the east edge
set pin_source edge_rules
set stream_pin_pitch 2.52
set stream_pin_clearance 2.0

# Tap banks
# Five banks cannot all face a partner, so lanes 0 to 3 keep the four-lane
# pairs at the east strip and lane 4 stands alone west of them, back to back
# with lane 0 and facing its own logic in the middle third.
set bank_arrangement [list 3 R270 $bank_channel 2 R90 $bank_pair_gap 1 R270 $bank_channel 0 R90 $bank_pair_gap 4 R270 0]

# Spare groups planned for the area
set spare_groups_planned 77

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
