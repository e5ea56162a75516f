# Four-lane layout, kept as a drop-in for release 2.0's outline and pins

# Outline
# Release 2.0's outline, kept from release 3.0 on: 296 rows of 3,730 sites,
# a core of 1790.40 x 1118.88 um and a die of 1802.88 x 1126.44 um, which 52%
# starting utilization and a ratio of 1.6 sized from release 2.0's
# scan-inserted netlist
set outline fixed
set core_rows 296
set core_sites 3730
# One row of margin keeps the four-lane die under its 2,200,000 um2 goal,
# which two rows missed by 1.2%.
set core_margin_rows 1

# Pins from release 2.0's routed block
set pin_source drop_in

# Tap banks
# Lane, orientation and gap to the next bank, running west from the east
# strip. Lanes 0 and 1 face each other across one channel and lanes 2 and 3
# across another, the pairs back to back.
set bank_arrangement [list 3 R270 $bank_channel 2 R90 $bank_pair_gap 1 R270 $bank_channel 0 R90 0]

# Spare groups planned for the area
set spare_groups_planned 57

# Root trim of core_clk
# This layout's register tree reaches the flops 0.211 ns early at the slow
# corner and 89 ps early at the fast one against release 2.0's 2.180 and
# 0.954 ns with the default six stages (1.969 and 0.865 ns). Two more stages
# of the chain, about 0.108 and 0.046 ns each, bring it within the bounds.
set register_tree_delay_stages 8
