pnr-08: the four-lane floorplan, routed
=======================================

The block moves to four lanes, so the east third holds four tap banks again.
This run takes the netlist with the five-lag decorrelation penalty (44,840
cells, 5,963 flops, seven SRAMs) from the floorplan through routing, GDS and
sign-off's timing and electrical groups. The grid is the one of pnr-09, with
Metal5 straps across the core.

Floorplan
---------

The east third is drawn as in pnr-01 to pnr-03: lanes 0 and 1 face each
other across one 60 um channel and lanes 2 and 3 across another, the two
pairs back to back 30 um apart and pushed east against the 40 um strip for
the combiner and the output slice. The floorplan script now keeps one
arrangement for three banks and one for four, and stops on any other count.
The three-lane arrangement was built again on the same netlist at
``LANES = 3`` and came out as in pnr-05.

The core is sized as before, at 52% of cells and macros with every flop
counted as its scan twin. The penalty logic and the longer delay line added
80,000 um2 of cells over pnr-03, and with the old margins of two rows the die
missed its 2,200,000 um2 goal. The margins are now one row north and south
and 13 sites west and east, which keeps the 1.6:1 ratio of the die:

==============================  =======================  =======================
figure                          two-row margins          one-row margins
==============================  =======================  =======================
cells, scan twins in / macros   775,612 / 351,423 um2    same
core                            1862.88 x 1164.24 um     same
                                (308 rows, 3881 sites)
margins                         12.00 / 7.56 um          6.24 / 3.78 um
die                             1886.88 x 1179.36 um     1875.36 x 1171.80 um
die area                        2,225,311 um2            2,197,547 um2
==============================  =======================  =======================

The die now has 0.1% in hand against the goal, so any further growth of the
netlist will need a smaller core, which the 52% starting utilization does not
allow.

Read registers behind the bank
------------------------------

The first route of this floorplan passed sign-off's slack group at
+0.188 ns but failed the electrical group on one pin::

    FAIL  electrical   13 of 19 items passed, 83 s

The six failed items were the capacitance of one pin in both modes at every
corner: ``gen_lane[0].u_mac_lane.u_bank.u_macro/A_DOUT[38]`` drove 80.33 fF
at the slow corner against a limit of 64 fF.

Lane 0's bank faces east into its channel, while the lane's multipliers lie
to the west of it. The placer had pulled the read register of bit 38 to
(1327.20, 680.40), behind the bank, so the SRAM output ran round it. The
three-lane floorplan never showed this, because there lane 0 faced west into
its own logic. The floorplan now holds every tap bank's read data flops to
the strip in front of its pins over the bank's height. The strips of a
facing pair are one region, 48 um wide between the halos, which takes both
lanes' 128 read flops (8,130 um2 in 37,700 um2). The region is inclusive, so
other cells still use the rest of the channel.

==================================  ====================  ====================
figure                              without the strips    with the strips
==================================  ====================  ====================
placement, ``core_clk`` setup WNS   +0.371 ns             -0.205 ns (one
                                                          endpoint)
clock tree, setup / hold            +0.498 / +0.050 ns    +0.250 / +0.052 ns
routed (flow), setup / hold         +0.287 / +0.046 ns    +0.570 / +0.060 ns
sign-off setup / hold               +0.188 / +0.068 ns    +0.406 / +0.062 ns
sign-off electrical                 1 pin over its        pass, 19 of 19
                                    capacitance limit
==================================  ====================  ====================

The one placed miss is repaired at the clock tree stage. The worst paths at
sign-off are read in pnr-10.

Result
------

Placed use over the free area was 40.2% in the west third, 52.0% in the
middle third and 39.2% in the east third. The placed design routed globally
with 85 gcell edges over the derated capacity by 90 tracks, none over the
real capacity, the tightest gcell at 108% of what detailed routing can fill,
over lane 0's bank. Detailed routing ended with no violation. The placement
check passed all 65 items, among them the die area and the margins, and
caught both of its bad inputs. The clock report on the routed block
(``make cts-report``) read:

====================================  ===========  ===========
figure                                slow         fast
====================================  ===========  ===========
``core_clk`` latency at the flops     1.887 to     0.825 to
                                      2.103 ns     0.912 ns
``core_clk`` skew                     0.216 ns     0.087 ns
SRAM clock advance, least (lane 1)    0.868 ns     0.353 ns
SRAM hold slack, least                +0.539 ns    +0.217 ns
====================================  ===========  ===========

The advance meets the planned 0.85 ns at the slow corner with 18 ps to spare,
on the three banks beyond 1,500 um from the clock pin. Skew at the slow
corner rose from 0.133 ns at three lanes to 0.216 ns.

Stage times
-----------

Wall times of the stages at four lanes, with 4 threads and 8 for detailed
routing, over the runs of this record and pnr-09 and pnr-10:

=========  ==========
stage      wall time
=========  ==========
synthesis  5 to 12 s
floorplan  1 to 2 s
pdn        1 to 2 s
place      7 to 8 s
cts        9 to 14 s
route      19 to 39 s
finish     3 to 5 s
gds        11 to 14 s
=========  ==========

Sign-off's slack and electrical groups took 58 to 83 s and its power and ir
groups about 6 minutes. On the layout of pnr-10, which differs from this one
only in the repair margin, the equivalence checks of the synthesized and the
placed netlist passed (21 s for both), and the scan shift check passed all
nine chains on the routed netlist (7 s). Not run: the reset check, DRC, LVS
and the whole sign-off run.
