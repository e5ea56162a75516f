pnr-12: spare groups, the new outline and the area goal
=======================================================

Release 2.0 is the folded RTL (commit 642aef1, 38,716 cells and 5,236
registers from synthesis) laid out again with spare groups for later
metal-only fixes. The spare stage sits between global placement and the rest
of placement (``3_global_place``, ``3_spares``, ``3_place``), so that the
spare flops are stitched by location like any other flop and legalization
works round the groups, which are held on their sites. The floorplan sizes
the core from the scan-inserted netlist plus the planned spare area.

The plan put the spares at about 40 groups and 1.5% of the cell area. The
reach rules asked for more. Rows alone need about 43 groups at 195 um (the
rule's 200 um less 5 um for the sampling of the check), because a diamond
lattice over a 1790 x 1119 um core loses a third of its diamonds at the
edges, and the double reach over the 127 configuration registers, which the
placer spreads over about 280 x 255 um, adds ten. The stage placed 58 groups
with the registers planned 8 um inside their reach, which left the fewest
spare AND gates within 100 um of a register at exactly 16, so the register
margin went to 12 um. That gave 57 groups, 1,425 cells and 16,134 um2, 2.1%
of the routed cell area.

Area
----

The first layouts came out on either side of the 758,000 um2 goal, with
almost the same netlist. The cause was the 4,400 buffers (38,000 um2) that
timing-driven global placement inserts on ideal clocks: setup repair on the
built tree took 1,558 of them out on the first trial and none on the second,
and the routed area moved by 6,000 um2 with it. The tree stage now takes
every placement buffer out before setup repair, which buffers anew what the
real clocks need. The rest of the spread came from the repair margin. Each
trial below ran the tree, route and finish stages from the same placed
database of 57 groups.

==============================================  ============  ============  ===========
trial                                           routed cells  setup, flow   hold, flow
==============================================  ============  ============  ===========
58 groups, first flow                           757,020 um2   +0.641 ns     +0.069 ns
57 groups, same flow                            762,890 um2   +0.547 ns     +0.078 ns
placement buffers taken out at the tree         761,623 um2   +0.540 ns     +0.070 ns
and power recovery after setup repair on route  759,071 um2   +0.143 ns     +0.066 ns
and hold margin 0.03 ns                         759,640 um2   +0.380 ns     +0.072 ns
and setup margin 0.15 ns                        756,438 um2   +0.499 ns     +0.082 ns
and both margins                                758,125 um2   +0.529 ns     +0.076 ns
==============================================  ============  ============  ===========

The flow keeps the setup margin of 0.15 ns. Release 1.1 repaired to
0.25 ns because sign-off read up to 0.16 ns less than the flow and a repair
to 0.05 ns had left weak gates on long tap write wires; placement's slew
limit now keeps those gates strong. Power recovery was dropped, since it
gave away 0.4 ns of setup for 2,500 um2. Area figures are the routed
standard cells with spares and without fill, as sign-off counts them (the
first row is sign-off's own ``placement`` figure, the others are summed from
the DEF). The figures vary by about 0.5% between placements of the same
netlist, so the goal holds with 1,562 um2 to spare on this layout only.

Port buffers
------------

A whole sign-off run on the first trial failed ``electrical``:
``port_buffers: 1 ports meet logic with no buffer or pad between:
core_rst_n``. Setup repair on the tree had taken out the reset port's
buffer and put the first stage of the reset synchronizer on the port. Holding
every port net with ``dont_touch`` kept the buffers but made the repair keep
every other buffer too, so each stage now gives an input port its own buffer
again after every repair (``mend_port_buffers``), and stops on an output
port without one.

The layout
----------

The worst setup paths before routing were the multiplier paths of the tap
update, the lanes and the decorrelator's penalty multiplier, as in release
1.1, at +0.55 ns on the tree. Global route used 32% of the derated capacity
with no overflow, and detailed routing ended with no violations.

==============================  =================================
figure                          release 2.0 layout
==============================  =================================
die                             1802.88 x 1126.44 um, 2,030,836 um2
core                            1790.40 x 1118.88 um, 296 rows
spare groups                    57, 1,425 cells, 16,134 um2
worst register to second group  90.2 um (rule 100 um)
worst row point to a group      196.6 um (rule 200 um)
scan chains                     629 or 630 flops x 8, 258
hold buffers                    464, 4,269 um2, 0.56%
skew at the flops, slow / fast  0.161 / 0.070 ns
utilization, floorplan / final  51.23% / 55.30%
==============================  =================================

A whole sign-off run on this layout (uncommitted scripts equal to commit
66c9add) passed every group but ``record``, which compares with the figures
of release 1.1 and fails on the new outline as it must (``cell_area_um2:
7.5644e+05, recorded as 7.2884e+05``, and the core, die and excepted
endpoints). Its figures: setup +0.389 ns, hold +0.066 ns, routed cell area
756,438 um2, die 2,030,800 um2, power 72.4 mW, static drop 0.119% (1.42 mV).
The record is written by the release run on a clean checkout (signoff-06).
