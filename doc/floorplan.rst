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

The floorplan is drawn for four lanes (``LANES = 4``), and keeps the
three-lane arrangement of the east third as well. The floorplan stage stops on
a netlist with any other number of tap banks, since five lanes would need an
arrangement of their own.

The flow is one script per stage in ``flow/``, each reading the previous
checkpoint from ``build/pnr``, with every size and margin in
``settings.tcl``:

==========  ====================  ================================================
target      script                result
==========  ====================  ================================================
floorplan   ``1_floorplan.tcl``   die, macros, pins, bus bands, scan flops swapped
pdn         ``2_pdn.tcl``         power grid
place       ``3_place.tcl``       placement, scan chains (``scan_stitch.tcl``),
                                  port buffers
cts         ``4_cts.tcl``         clock trees, SRAM clock branch, setup and hold
                                  repair
route       ``5_route.tcl``       global route, antennas, fill, detailed route
finish      ``6_finish.tcl``      ``6_final.odb``, ``.def``, ``.v`` and ``.spef``
gds         ``gds_merge.py``      ``6_final.gds``
eco         ``7_eco.tcl``         timing ECO with sign-off's parasitics
==========  ====================  ================================================

A stage reruns only when the content of one of its inputs changes.
``make check-place`` holds the grid and the placement to the targets below, ``make
cts-report`` gives the routed clock figures, and ``tools/README.rst`` names
the tools behind each step. The figures in this document come from
signoff-04, the whole sign-off run on a clean checkout of the release 1.1
commit 719eafb, whose netlist has 38,110 cells and 5,178 flops. Figures of
earlier runs are named with their run. The scripts compute every size again
from the netlist they are given.

Die and core
------------

Utilization counts standard cells and macros over the core, and the core is
sized so that the scan-inserted netlist fills 52% of it. Every flop is swapped
to its scan twin before the core is sized (``sg13g2_dfrbpq_1`` at 49.0 um2
becomes ``sg13g2_sdfrbpq_1`` at 63.5 um2), so the scan flops are counted.

===============================  ==============================================
quantity                         value
===============================  ==============================================
standard cells, scan twins in    663,610 um2
macros                           5 x 784.48 x 64.36 + 2 x 416.64 x 118.78
                                 = 351,423 um2
core area needed                 (663,610 + 351,423) / 0.52 = 1,951,987 um2
core height                      sqrt(1,951,987 / 1.6) = 1104.5, rounded to
                                 292 rows of 3.78 = 1103.76 um
core width                       1.6 x 1103.76 = 1766.02, which is
                                 3679 sites of 0.48 um = 1765.92 um
utilization at the floorplan     1,015,033 / 1,949,152 = 52.1%
margins                          1 row (3.78 um) north and south,
                                 1.6 x 3.78 = 6.05, rounded to 13 sites
                                 (6.24 um) west and east
die                              1778.40 x 1111.32 um (1.6003:1),
                                 1,976,371 um2
===============================  ==============================================

The die must stay within the specification's 2,200,000 um2. On the release
1.0 netlist, margins of two rows, as at three lanes, gave 2,225,311 um2, so
the margins were cut to one row, which left only 0.1% in hand. The margins
stay at one row. The release 1.1 netlist is smaller, and its die has
223,629 um2 (10.2%) in hand. The core is still fixed by the 52% starting
utilization, so the die grows and shrinks with the netlist.

The margins are whole rows and whole sites, so the core starts on the cells'
own grid and the routing tracks (0.48 um in x, 0.42 um in y on Metal1 to
Metal5) line up with every cell pin without an offset.

Each third of the core is 588.64 um wide. In die coordinates the west third
runs from x = 6.24 to 594.88 um, the middle third to 1183.52 um and the east
third to 1772.16 um.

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
``gen_lane[0].u_mac_lane.u_bank.u_macro``           R90    1324.32, 162.54          east
``gen_lane[1].u_mac_lane.u_bank.u_macro``           R270   1448.64, 162.54          west
``gen_lane[2].u_mac_lane.u_bank.u_macro``           R90    1543.20, 162.54          east
``gen_lane[3].u_mac_lane.u_bank.u_macro``           R270   1667.52, 162.54          west
``u_decorrelator.u_correlation_bank.u_macro``       R270   518.40, 162.54           west
``u_decorrelator.u_history1.u_macro``               R0     6.24, 986.58             south
``u_decorrelator.u_history2.u_macro``               MX     6.24, 3.78               north
=================================================  ======  =======================  ==========

The tap banks stand upright (64.36 um wide, 784.48 um tall), centred in height
with about 160 um of core above and below. They are packed from the east edge
of the core: a 40 um strip for the combiner and the output slice, lane 3, a
60 um channel, lane 2, a 30 um gap, lane 1, a 60 um channel and lane 0.
Lanes 0 and 1 face each other across their channel, as do lanes 2 and 3, and
each channel holds both lanes' bank registers. The four banks take 448 um of
the east third and leave 141 um west of lane 0 for lane arithmetic, which
also spreads into the east half of the middle third.

The placer pulled one of lane 0's read registers to the west of its bank,
towards the lane's multipliers, so its SRAM output ran round the bank and
broke the pin's capacitance limit (pnr-08). Each bank's 64 read data flops are
therefore held to the strip in front of its pins, over the bank's height.
The strips of a facing pair are one inclusive region, 48 um wide between the
halos, which takes both lanes' 128 read flops (8,130 um2 in 37,700 um2) and
leaves the rest of the channel to other cells.

At three lanes (``LANES = 3``) lanes 1 and 2 face each other across one
channel at the east end, and lane 0 stands back to back with lane 1 and faces
west, its strip in front of it among its own logic.

The correlation bank stands upright at the east side of the west third, its
east edge 12 um inside the boundary, with its pins facing the decorrelator to
the west. The history banks lie in the north-west and south-west corners,
flush with the core edges so that no sliver of rows is left beside them, with
their pins facing each other across the decorrelation cluster.

Region use
----------

The floorplan stage weighs each region's units against its rows. The input
side, the configuration registers, the decorrelator and the error unit belong
to the west third. The lanes spread over the east half of the middle third and
the east third, so the rest is weighed against both together. The placement
check measures the placed cells of each third against its rows, with the
halos already cut out.

=================================  ======================================  =======
region                             cells over rows                         use
=================================  ======================================  =======
planned, west third                241,620 / 479,476 um2                   50.4%
planned, middle and east thirds    405,587 / 1,017,656 um2                 39.9%
placed, west third                 201,740 / 500,251 um2                   40.3%
placed, middle third               348,367 / 649,717 um2                   53.6%
placed, east third                 166,125 / 447,761 um2                   37.1%
=================================  ======================================  =======

Every region stays under the 62% that the placement check allows.

Pins
----

Signal pins sit on Metal3 on the west and east edges and on Metal4 on the
north and south edges. TopMetal2 is never used. Every port meets a buffer of
its own, which placement inserts.

============================================  =====  ===================================================
ports                                         edge   position
============================================  =====  ===================================================
``core_clk``                                  west   middle of the core height (y = 555.66 um)
``core_rst_n``, ``scan_en``, ``test_mode``    west   within 8 um of ``core_clk``
``s_axis_*``                                  west   within 150 um of the middle, placed for wire length
``scan_in[i]``, ``scan_out[i]``               west   spread between the history banks, chain 0 southmost
``m_axis_*``                                  east   within 150 um of the middle
``tx_bus_in[127:0]``                          north  middle third, bit 0 west, pitch 4.44 um
``tx_clk``                                    north  between bits 63 and 64 (x = 889.44 um)
``scan_tx_in``, ``tx_rst_n``                  north  just west of bit 0
``tx_bus_out[127:0]``                         south  middle third, bit 0 west, pitch 4.44 um
``scan_tx_out``                               south  just west of bit 0
============================================  =====  ===================================================

The bus pitch is the middle third less 10 um at each end, over 128 bits:
(588.64 - 20) / 128 = 4.44 um. The pins are then snapped to the Metal4
tracks, so they stand 4.32 um apart with every fourth gap 4.80 um.

Bus bands
---------

A bus stage does not fit in a row: 128 scan flops need 2,150 um of row
against a 589 um third. Each stage is fenced into a band of 8 rows (30.24 um)
across the middle third, stage 1 under the north pins and stage 2 above the
south pins. A band holds 588.64 x 30.24 = 17,800 um2 of rows for
128 x 63.5 = 8,129 um2 of flops, 46% full, which leaves room for the hold
buffers that the bus inputs need. The fences are exclusive, so no other
cell takes their rows. The pins are in bit order and the placer puts each flop
under its own pin, so the bit order is kept without a fence a bit.

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 straps across
the whole core and vertical TopMetal1 straps, which are the block's supply
pins. TopMetal2 is left to the chip.

==============================  ===========================================================
part                            design
==============================  ===========================================================
rails                           Metal1, 0.44 um, on every row
core straps, TopMetal1          VDD and VSS pairs of 3.2 um straps 2 um apart, spread
                                evenly at about 80.64 um in every column free of tap banks
                                (84.36 um in the west column, 81.06 um in the middle one),
                                and one pair in every channel and gap
core straps, Metal5             2 um, across the whole core, VSS and VDD in turn every
                                9 rows (34.02 um), each midway between two rails and joined
                                to every TopMetal1 strap of its net that it crosses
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

We lay the TopMetal1 straps column by column rather than at one pitch across
the core. A pair lands in every channel and gap between tap banks, and in the
gap beside the history banks, so every stretch of rail reaches a strap. A
strap set of two nets is one command, because two separate straps 2 um apart
lose the second one in the grid generator.

The Metal5 straps go in after the rest of the grid is built. With Metal5
straps in the core grid itself, the grid generator left the rails of a
strap's own net two rows either side of it without a via, in every column,
and stopped (pnr-04, pnr-09). Each strap is drawn across the whole core on
the first line, midway between two rails and within three rows of its
nominal place, that keeps every Metal5 shape already there, rail via stacks
and bank grids included, at least 0.24 um away, the kit's Metal5 spacing for
wide wires. A shape of the strap's own net may overlap it instead. Over an
upright bank a strap thus runs unbroken above the bank, whose blockages stop
at Metal4, and lies over one of the bank's supply stripes of its own net. A
second pass of the grid generator over the wires in place then adds the
Metal5 to TopMetal1 vias. In signoff-04 the stage drew 33 straps, 12 of them
moved off their nominal row. On the release 1.0 outline (pnr-10) the
placement check found all 1,003 crossings with a TopMetal1 strap joined, a
via on each of the 1,364 rail pieces, and the same 1,368 rows before and
after the grid.

The static drop is small at this size. The Metal1 rails (0.135 ohm/sq, so
0.31 ohm/um at 0.44 um) are fed from both ends of spans of at most 84.4 um.
Sign-off measured 71.6 mW on the workload, which is 60 mA over about
211,000 um of VDD rail (half of the 1,597,729 um2 of placeable rows over
3.78 um), or 0.28 uA a micron. The rail drop is then
0.28e-6 x 0.31 x 84.4^2 / 8 = 0.08 mV. A TopMetal1 strap (0.021 ohm/sq, so
0.0066 ohm/um) fed only at the north and south ends carries a nineteenth of
the current, one share for each of the 19 pairs, which is about 3.1 mA over
1104 um, and drops 2.84e-6 x 0.0066 x 1104^2 / 8 = 2.9 mV, against 36 mV for
3% at 1.2 V.

Sign-off measures the drop with the supplies fed only where the chip's
TopMetal2 mesh crosses our straps. The chip runs VDD and VSS straps every
100 um, the pairs 50 um apart, so ``flow/feed_points.py`` (``make
feed-points``) places a VDD feed every 100 um along each VDD strap from
y = 50 um and a VSS feed every 100 um along each VSS strap from y = 100 um.
On the release 1.1 outline that gives 319 VDD and 264 VSS points. The
points follow the straps, so they are derived again whenever the floorplan
moves a strap, and the sign-off configuration must take the table for the
final layout. On the release 1.0 outline, sign-off in pnr-09 found:

=================  ===================  ===================
net                Metal5 straps        without them
=================  ===================  ===================
VDD                1.82 mV (0.152%)     1.81 mV (0.150%)
VSS                1.87 mV (0.156%)     1.85 mV (0.154%)
=================  ===================  ===================

The drop sat in the rails and vias near the north edge, between two
TopMetal1 straps. The Metal5 straps run along the rails and shorten none of
them, so they left the drop where it was. In signoff-04 the worst drop is
1.34 mV (0.112%) on VSS, at the first delay buffer of the register tree
beside the clock pin on the west edge, and 1.22 mV (0.101%) on VDD, at the
third buffer of the same chain.

Clock plan
----------

``core_clk`` enters at the middle of the west edge, where its tree is rooted.
The tree builder balances the registers in clusters of at most 8, the
fanout limit of the kit's Liberty, which binds clock nets too. We give it no
buffer distance: with 200 um the tree went from 9 to 17 levels and from 1.3
to 2.4 ns of latency.

The SRAMs hold ``A_DIN`` and ``A_BM`` up to 1.05 ns and the address up to
0.97 ns after their clock at the slow corner, while a scan flop's
clock-to-output is about 0.34 ns. Their clock pins therefore come off the
register tree before it is built and hang on a branch of their own: a trunk
of ``sg13g2_buf_16`` repeaters every 500 um east from the clock pin along the
middle of the core, and one ``sg13g2_buf_8`` beside each SRAM clock pin, fed
from the nearest repeater to its west. The far tap banks lie about 1,670 um
from the clock pin, and when the branch was planned (pnr-06) even this direct
path reached them only about 0.5 ns before the balanced registers. Six
``sg13g2_buf_2`` in series at the root of the register tree make up the rest.
They are common to every register path, so they add no skew, and the port
budgets count from the mean arrival at the port registers, so the port timing
does not move either. Both parts
are marked dont-touch, so that repair leaves them alone.

``tx_clk`` enters at the middle of the bus on the north edge, and its tree
runs down the middle third to the two bands. ``scan_en`` gets its own buffer
tree from placement repair, behind its port buffer.

The routed figures of signoff-04, from the flow's own extraction, one timer
session a corner (the project's clock report, ``make check-clocks``):

====================================  ===========  ===========
figure                                slow         fast
====================================  ===========  ===========
``core_clk`` latency at the flops     2.167 to     0.935 to
                                      2.409 ns     1.019 ns
``core_clk`` skew                     0.241 ns     0.084 ns
``tx_clk`` mean latency / skew        0.725 /      0.324 /
                                      0.019 ns     0.009 ns
SRAM clock advance, least             1.237 ns     0.495 ns
(tap banks of lanes 2 and 3)
SRAM clock advance, west SRAMs        1.54 to      0.64 to
                                      1.67 ns      0.70 ns
SRAM hold slack, least                +0.637 ns    +0.237 ns
====================================  ===========  ===========

The advance is the flops' mean early arrival less the SRAM pin's late
arrival, so OCV is counted. It meets the planned 0.85 ns with about 390 ps
to spare on the two banks that hang from the last repeater (lanes 2 and 3).
The remaining hold misses were mended with ``sg13g2_buf_2``: 300 hold buffers
of 2,722 um2 in the routed block (``make check-hold``), 0.37% of the cell area
against the 8% budget, 297 of them at input ports, 3 between registers and
none at SRAM inputs.

Scan
----

Every flop is a scan flop and every clock gate takes ``scan_en`` on its test
input. Once global placement has given the flops their places, they are
stitched by location into eight core chains on ``core_clk`` and one transmit
chain on ``tx_clk``, since the library has no lockup latch. Stitched before
placement, the chain nets pulled flops towards their chain neighbours and away
from their logic (one lane's operand register landed 730 um from its
multiplier), so the stitch comes after it. The core flops are sorted by height
and cut into eight bands of equal count, chain 0 the southmost. A chain enters
from the west edge, runs east through the upper half of its band and comes
back west through the lower half. The transmit chain enters beside bit 0 on
the north edge, runs east through stage 1, through the transmit reset
synchronizer and west through stage 2 to the south edge.

Each reset synchronizer is one unit in its chain, its first stage feeding the
second stage's scan input, so no chain ends on a first stage and the first
stage drives nothing new. The scan outputs are tied low in the RTL, and the
stitch moves each onto the last flop of its chain. The chain list is written to
``build/pnr/scan_chains.txt``.

=====================  ======  ======================================
chain                  flops   clock
=====================  ======  ======================================
``scan_in[0..7]``      615     ``core_clk``, 4,920 flops in all
``scan_tx_in``         258     ``tx_clk``, both bus stages and the
                               transmit reset synchronizer
=====================  ======  ======================================

Placement, routing and finish
-----------------------------

The design is placed timing-driven, stitched, given its port buffers, then
repaired for slew, capacitance and fanout, and legalized. The repair holds
every net to a 0.5 ns transition, well under the library's own limit, so
that no one-drive gate is left pulling a long wire between a lane's adder
and its bank registers (pnr-11). Placed timing is
read at the slow corner with ideal clocks. From the clock tree on, every
stage loads the slow and the fast corner, so setup is repaired at the slow
corner to a margin of 0.25 ns and hold at both to 0.05 ns. The setup margin
covers the 0.07 to 0.16 ns by which sign-off read the routed release 1.0
block below the flow, and lets repair size the weak gates on the lanes' long
tap write-back wires (pnr-10). Global routing uses
Metal2 to Metal5 with capacity cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, and a route that overflows stops the stage. The gaps are filled with
plain fill cells before detailed routing. Decap cells are barred, because
they break the Metal1 spacing rule M1.b, and the router would otherwise use
them to refill gaps it opens for antenna diodes.

===============================  ===============  ===============  ===============
figure                           placement        clock tree       routed (sign-off)
===============================  ===============  ===============  ===============
``core_clk`` setup WNS / TNS     +0.146 / 0 ns    +0.523 / 0 ns    +0.488 / 0 ns
``tx_clk`` setup WNS             +2.857 ns        +2.665 ns        +2.680 ns
hold WNS                         ideal clocks     +0.056 ns        +0.034 ns
standard cells                   716,231 um2      728,119 um2      728,844 um2
global route                     100 gcell edges  not routed       95 gcell edges
                                 over the                          over the
                                 derated                           derated
                                 capacity                          capacity
detailed route                   not routed       not routed       0 violations
===============================  ===============  ===============  ===============

The routed column is sign-off's timing run in signoff-04 on ``6_final.def``
with its own extraction. Placement meets setup with ideal clocks, and its
tightest path runs from the delay line's ``update_sample`` to the update
product's ``rounded_real``. Once the block is routed, the worst paths run
through the decorrelator's penalty multiplier into its ``shared`` register,
in the flow's own timing (+0.536 ns) as in sign-off, which reads the block
0.048 ns lower, well inside the setup margin. Sign-off's worst path starts at
the decorrelator's ``symbol_select`` and is plain logic depth, with no slow
transition on it. The slowest transition that sign-off finds anywhere is
2.42 ns, against the library's 2.51 ns, on lane 3's tap write-back. An
``sg13g2_xor2_1`` west of lane 0's bank drives an ``sg13g2_o21ai_1`` in the
east strip about 500 um away. That is well over the 0.5 ns that placement
repair holds nets to, but the gate feeds only two of lane 3's ``bank_data``
flops, whose worst setup slack is still +0.965 ns. The worst hold path
runs from the stream input ``s_axis_tuser[0]`` into the input slice. No gcell
edge overflows the real capacity, and the tightest spot, at 105% of what
detailed routing can fill, lies in the lane arithmetic at the east edge of
the middle third, about 145 um west of lane 0's bank and 100 um above the
middle of the core.

Every stage fails on a warning while the constraints are read, such as a name
that matches nothing. The floorplan fails on a macro off the grid, outside the
core or on another macro, or on a lane count it was not drawn for. The grid
stage fails on a supply pin without a net, a grid that is not connected, a
Metal5 strap with no clear line or a row lost to the grid, the
placement on an illegal placement, a supply pin left open by repair or an
unconstrained endpoint, the routing on global overflow, and the finish on an
antenna violation. The endpoints reached only from the reset inputs, which a
set_max_delay bounds, are left to that bound. Each stage writes its database,
a DEF and a Verilog netlist, and the placed netlist (``build/pnr/3_place.v``)
is the one that the equivalence check takes.

ECO
---

``6_final`` is the hand-off. The ECO stage reads it with the parasitics of
the last sign-off timing run (``build/signoff_timing/parasitics``), repairs
setup and hold only where they fail, legalizes the new cells with every other
cell locked, routes the touched nets and fills again. Its output
``7_eco`` then takes the place of ``6_final``. On the three-lane layout of
pnr-07 it found setup and hold met (+0.650 and +0.059 ns with sign-off's
parasitics) and changed nothing. It has not been run at four lanes.
