Grundy-XPIC floorplan, power grid and clock plan
================================================

The block is one flat level, a rectangle of 1.6:1 along west-east. Samples
enter on the west edge, separated symbols leave on the east edge, and the
transmit framer's 128-bit bus crosses the middle third from north to south on
its own clock. The floorplan follows that data flow: the decorrelation cluster
and its three SRAMs fill the west third, the delay line, the update unit and
the lanes' arithmetic the middle third, and the four tap banks with the
combiner and the output slice the east third. No SRAM sits in the middle
third, because the SRAMs block Metal1 to Metal4 and the bus needs Metal2 and
Metal4 tracks from edge to edge.

The flow is one script per stage in ``flow/``, each reading the previous
checkpoint from ``build/pnr``: ``1_floorplan.tcl``, ``2_pdn.tcl`` and
``3_place.tcl``, with the scan steps in ``scan_swap.tcl`` and
``scan_stitch.tcl`` and every size and margin in ``settings.tcl``. ``make
place`` runs them, ``make check-place`` holds the result to the targets below,
and ``tools/README.rst`` names the tools behind each step. The figures in this
document come from the first netlist that held every unit (41,260 cells,
5,170 flops). The scripts compute every size again from the netlist they are
given.

Die and core
------------

Utilization counts standard cells and macros over the core, and the core is
sized so that the scan-inserted netlist fills 52% of it. Every flop is swapped
to its scan twin before the core is sized (``sg13g2_dfrbpq_1`` at 49.0 um2
becomes ``sg13g2_sdfrbpq_1`` at 63.5 um2), so the scan flops are counted.

===============================  ==============================================
quantity                         value
===============================  ==============================================
standard cells, scan twins in    695,610 um2
macros                           5 x 784.48 x 64.36 + 2 x 416.64 x 118.78
                                 = 351,423 um2
core area needed                 (695,610 + 351,423) / 0.52 = 2,013,525 um2
core height                      sqrt(2,013,525 / 1.6) = 1121.8, rounded to
                                 297 rows of 3.78 = 1122.66 um
core width                       1.6 x 1122.66 = 1796.26, rounded to
                                 3742 sites of 0.48 = 1796.16 um
utilization at the floorplan     1,047,033 / 2,016,477 = 51.9%
margins                          2 rows (7.56 um) north and south,
                                 1.6 x 7.56 = 12.10, rounded to 25 sites
                                 (12.00 um) west and east
die                              1820.16 x 1137.78 um (1.5998:1)
===============================  ==============================================

The margins are whole rows and whole sites, so the core starts on the cells'
own grid and the routing tracks (0.48 um in x, 0.42 um in y on Metal1 to
Metal5) line up with every cell pin without an offset. With these margins the
die keeps its 1.6:1 ratio within 0.02%.

Each third of the core is 598.72 um wide. In die coordinates the west third
runs from x = 12.00 to 610.72 um, the middle third to 1209.44 um and the east
third to 1808.16 um.

Macros
------

The SRAMs are found by master name and instance path, never by a typed
position. Every signal pin of both SRAMs lies on the bottom edge of its LEF
view, and the three supplies run as Metal4 stripes from that edge. Turning a
64x64 bank by R90 puts its pins on the east side and R270 on the west side.
Each macro is snapped down to the site and row grid, so rows end cleanly at its
edges, and rows are cut back by a 6 um halo all round, which keeps cells off
the pins.

=================================================  ======  =======================  ==========
instance                                           orient  lower-left (um)          pins face
=================================================  ======  =======================  ==========
``gen_lane[0].u_mac_lane.u_bank.u_macro``           R90    1360.32, 173.88          east
``gen_lane[1].u_mac_lane.u_bank.u_macro``           R270   1484.64, 173.88          west
``gen_lane[2].u_mac_lane.u_bank.u_macro``           R90    1579.20, 173.88          east
``gen_lane[3].u_mac_lane.u_bank.u_macro``           R270   1703.52, 173.88          west
``u_decorrelator.u_correlation_bank.u_macro``       R270   534.24, 173.88           west
``u_decorrelator.u_history1.u_macro``               R0     12.00, 1009.26           south
``u_decorrelator.u_history2.u_macro``               MX     12.00, 7.56              north
=================================================  ======  =======================  ==========

The tap banks stand upright (64.36 um wide, 784.48 um tall), centred in height
with about 170 um of core above and below. They form two facing pairs, lanes 0
and 1 and lanes 2 and 3, pushed east and packed from the east edge: a 40 um
strip for the combiner and the output slice, lane 3, a 60 um channel, lane 2,
a 30 um gap, lane 1, a 60 um channel and lane 0. The pairs take 407 um of the
east third, which leaves 151 um west of lane 0 for lane arithmetic. Each
channel holds both lanes' bank registers, about 140 scan flops a lane or
17,800 um2, in 48 um of rows between the halos (37,600 um2 over the bank
height), so a channel is about half full.

The correlation bank stands upright at the east side of the west third, its
east edge 12 um inside the boundary, with its pins facing the decorrelator to
the west. The history banks lie in the north-west and south-west corners,
flush with the core edges so that no sliver of rows is left beside them, with
their pins facing each other across the decorrelation cluster. The gap between
them and the correlation bank is 106 um wide.

Pins
----

Signal pins sit on Metal3 on the west and east edges and on Metal4 on the
north and south edges. TopMetal2 is never used.

============================================  =====  ===================================================
ports                                         edge   position
============================================  =====  ===================================================
``core_clk``                                  west   middle of the edge (y = 569.1 um)
``core_rst_n``, ``scan_en``, ``test_mode``    west   within 8 um of ``core_clk``
``s_axis_*``                                  west   within 150 um of the middle, placed for wire length
``scan_in[i]``, ``scan_out[i]``               west   spread between the history banks, chain 0 southmost
``m_axis_*``                                  east   within 150 um of the middle
``tx_bus_in[127:0]``                          north  middle third, bit 0 west, pitch 4.52 um
``tx_clk``                                    north  between bits 63 and 64 (x = 910.08 um)
``scan_tx_in``, ``tx_rst_n``                  north  just west of bit 0
``tx_bus_out[127:0]``                         south  middle third, bit 0 west, pitch 4.52 um
``scan_tx_out``                               south  just west of bit 0
============================================  =====  ===================================================

The bus pitch is the middle third less 10 um at each end, over 128 bits:
(598.72 - 20) / 128 = 4.52 um.

Bus bands
---------

A bus stage does not fit in a row: 128 scan flops need 2,150 um of row
against a 599 um third. Each stage is fenced into a band of 8 rows (30.24 um)
across the middle third, stage 1 under the north pins and stage 2 above the
south pins. A band holds 598.72 x 30.24 = 18,105 um2 of rows for
128 x 63.5 = 8,129 um2 of flops, 45% full, which leaves room for the hold
buffers that the bus inputs will need. The fences are exclusive, so no other
cell takes their rows. The pins are in bit order and the placer puts each flop
under its own pin, so the bit order is kept without a fence a bit.

Power grid
----------

The grid has Metal1 rails along the rows and vertical TopMetal1 straps, which
are the block's supply pins. Metal5 carries supply only over the history
banks.

==============================  ===========================================================
part                            design
==============================  ===========================================================
rails                           Metal1, 0.44 um, on every row
core straps                     TopMetal1, VDD and VSS pairs of 3.2 um straps 2 um apart,
                                about 80.64 um between pairs in every column free of tap
                                banks, and one pair in every channel and gap
tap and correlation banks       one 6 um TopMetal1 strap over each supply window, with via
                                stacks down to the Metal4 stripes
history banks                   four 6 um Metal5 straps crossing the Metal4 stripes, joined
                                to the TopMetal1 straps above
``VDDARRAY!``                   joined to VDD
==============================  ===========================================================

On an upright bank the Metal4 supply stripes run west-east. ``VSS!`` runs the
full bank width, ``VDD!`` only the 38.8 um on the pin side and ``VDDARRAY!``
only the far 18.9 um (45.5 to 64.4 um from the pin edge). A regular strap
pattern would miss some windows, so the grid script places the straps from
each bank's own position and orientation, at a quarter and three quarters of
the ``VDD!`` window (VDD 9.7 um from the pin edge, VSS at 29.1 um) and in the
middle of the ``VDDARRAY!`` window (54.9 um). On a history bank the stripes
run north-south, so Metal5 straps cross them at a quarter and three quarters
of each band: 9.7 um (VDD) and 29.1 um (VSS) from the pin edge in the
``VDD!`` band, 63.8 um (VDDARRAY) and 100.5 um (VSS) in the ``VDDARRAY!``
band.

We lay the core straps column by column rather than at one pitch across the
core. A pair lands in every channel and gap between tap banks, and in the gap
beside the history banks, so every stretch of rail reaches a strap. A strap set
of two nets is one command, because two separate straps 2 um apart lose the
second one in the grid generator.

A core mesh of Metal5 straps was tried, midway between rails and also centred
on rails of its own net. Both times the grid generator left the rails within
about 8 um of each Metal5 strap of the other net without a via to TopMetal1,
could not repair them and stopped. Metal5 runs parallel to the rails, so a
core mesh on it would only tie neighbouring TopMetal1 straps together, and we
left it out.

The static drop is small at this size. The Metal1 rails (0.135 ohm/sq, so
0.31 ohm/um at 0.44 um) are fed from both ends of 80 um spans. At an assumed
50 mW, about 0.2 uA a micron of VDD rail, the rail drop is
0.2e-6 x 0.31 x 80.6^2 / 8 = 0.05 mV. A TopMetal1 strap (0.021 ohm/sq, so
0.0066 ohm/um) fed only at the north and south ends carries 1.9 mA over
1123 um and drops 1.7e-6 x 0.0066 x 1123^2 / 8 = 1.8 mV, against 36 mV for
3% at 1.2 V. These are estimates from an assumed power, and the sign-off IR
run with the chip's feed points gives the real figure.

Clock plan
----------

``core_clk`` enters at the middle of the west edge, where its tree is rooted.
The SRAM clock pins lie on the pin edges, at mid-height for the upright banks,
537 um (correlation bank) to 1,706 um (lane 3) from the root by Manhattan
distance, while the farthest registers are about 2,300 um away. The SRAMs must
see the clock at least 0.85 ns ahead of the registers at the slow corner, so
the clock-tree stage gives the seven SRAM clock pins their own short branch and
balances the register tree to that advance. ``tx_clk`` enters at the middle of
the bus on the north edge and runs down the middle third to the two bands,
1,100 um apart.

Scan
----

Every flop is a scan flop and every clock gate takes ``scan_en`` on its test
input. Once global placement has given the flops their places, they are
stitched by location into eight core chains on ``core_clk`` and one transmit
chain on ``tx_clk``, since the library has no lockup latch. Stitched before
placement, the chain nets pulled flops towards their chain neighbours and away
from their logic (one lane's operand register landed 730 um from its
multiplier), so the stitch comes after it. The core flops are sorted by height and cut
into eight bands of equal count, chain 0 the southmost. A chain enters from the
west edge, runs east through the upper half of its band and comes back west
through the lower half. The transmit chain enters beside bit 0 on the north
edge, runs east through stage 1, through the transmit reset synchronizer and
west through stage 2 to the south edge.

Each reset synchronizer is one unit in its chain, its first stage feeding the
second stage's scan input, so no chain ends on a first stage and the first
stage drives nothing new. The scan outputs are tied low in the RTL, and the
stitch moves each onto the last flop of its chain. The chain list is written to
``build/pnr/scan_chains.txt``.

=====================  ======  ======================================
chain                  flops   clock
=====================  ======  ======================================
``scan_in[0..7]``      614     ``core_clk``, 4,912 flops in all
``scan_tx_in``         258     ``tx_clk``, both bus stages and the
                               transmit reset synchronizer
=====================  ======  ======================================

Placement
---------

The design is placed timing-driven, stitched, then repaired for slew,
capacitance and fanout, and legalized. Timing is read at the slow corner
(1.08 V, 125 C) with ideal clocks, wires estimated from the kit's per-layer
values, the functional constraints with 5% derates and the clock
uncertainties. Utilization by third counts the cells placed in it over its rows
outside the macros.

=================================  ===========================================
figure                             value
=================================  ===========================================
``core_clk`` setup WNS / TNS       +0.210 ns / 0 ns (limit -0.36 ns, 5%)
``tx_clk`` setup WNS / TNS         +2.982 ns / 0 ns
utilization after repair           west 34.4%, middle 52.7%, east 41.1%
global route                       no overflow of the real capacity, and
                                   137 gcell edges over the derated
                                   capacity by 151 tracks in all, the
                                   tightest over lane 0's bank at 103% of
                                   what detailed routing can fill
=================================  ===========================================

The worst ``core_clk`` path runs from the frame phase counter in slot control
to the update sample registers of the delay line. The tightest routing sits
over the tap banks, where Metal5 is the only layer left for the lanes' signals
into the channels.

Every stage fails on a warning while the constraints are read, such as a name
that matches nothing. The floorplan fails on a macro off the grid, outside the
core or on another macro, the grid stage on a supply pin without a net or a
grid that is not connected, and the placement on an illegal placement, a
supply pin left open by repair or an unconstrained endpoint. The endpoints
reached only from the reset inputs, which a set_max_delay bounds, are left to
that bound. Each stage writes its database, a DEF and a Verilog netlist, and
the placed netlist (``build/pnr/3_place.v``) is the one that the equivalence
check takes.
