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

The floorplan is drawn for four lanes (``LANES = 4``). The five-lane
derivative of release 4.0 has an outline, pins and bank arrangement of its
own, and the same stages, grid, bands, spare rules and clock plan (section
"Release 4.0: the five-lane derivative"). The floorplan stage takes the
outline, the pin source, the bank arrangement and the planned spares from
the layout's settings file, and stops on a netlist whose tap banks that
arrangement does not place.

The flow is one script per stage in ``flow/``, each reading the previous
checkpoint from ``build/pnr`` (``build/5lane/pnr`` for the derivative), with
every size and margin in ``settings.tcl`` and what belongs to one layout in
``layout_four_lane.tcl`` or ``layout_five_lane.tcl``:

============  ========================  ==================================================
target        script                    result
============  ========================  ==================================================
floorplan     ``1_floorplan.tcl``       die, macros, pins, bus bands, scan flops swapped
pdn           ``2_pdn.tcl``             power grid
global-place  ``3_global_place.tcl``    timing-driven global placement (``3_1_global_place``)
spares        ``3_spares.tcl``,         spare groups (``3_2_spares``)
              ``spare_plan.py``
place         ``3_place.tcl``           scan chains by location (``scan_stitch.tcl``),
                                        port buffers, repair, legalization (``3_place``)
cts           ``4_cts.tcl``             clock trees, SRAM clock branch, setup and hold
                                        repair
route         ``5_route.tcl``           global route, antennas, fill, detailed route
recover       ``5_3_recover.tcl``,      power recovery and hold repair on the routed block,
              ``extract.tcl``           timed with corner parasitics; touched nets rerouted
finish        ``6_finish.tcl``,         ``6_final.odb``, ``.def``, ``.v``, the router's own
              ``extract.tcl``           ``.spef`` and the corner SPEF files
gds           ``gds_merge.py``          ``6_final.gds``
eco           ``7_eco.tcl``             timing ECO with sign-off's parasitics
============  ========================  ==================================================

A stage reruns only when the content of one of its inputs changes.
``make check-place`` holds the grid, the placement and the spare cells to the
targets below, ``make cts-report`` gives the routed clock figures, and
``tools/README.rst`` names the tools behind each step. The figures in this
document come from signoff-06, the whole sign-off run on a clean checkout of
the release 2.0 commit 91f4064, whose netlist has 38,716 cells and 5,236
flops, and from the project's checks on that build. Figures of earlier runs are named with their run. The scripts compute
every size again from the netlist they are given.

Release 2.1 keeps this floorplan, grid and clock tree as they are. Its ECO
started from ``6_final`` and changed only shapes on Via1, Metal2, Via2 and
Metal3, with stages of its own in ``eco/flow`` at its commit 0024903
(integration notes, "Spare cells").

Release 3.0 is laid out anew at 160 MHz in release 2.0's outline, with its
pins taken from release 2.0's layout, keep-outs over the spare outputs while
it is routed and a longer root chain in the clock tree (section "Release
3.0").

Release 3.1 keeps that outline and those pins. Its flow extracts the routed
block as sign-off does, recovers power on the routed block, builds the
trees to a slower clock slew and trims both clocks at their roots again
(section "Release 3.1").

Release 4.0 built the four-lane layout byte for byte as release 3.1's and
added the five-lane derivative in an outline of its own (section "Release
4.0: the five-lane derivative"). Release 4.1 changed that routed derivative
by a metal-only ECO on Via1, Metal2, Via2 and Metal3, with stages of its own
in ``eco/flow`` at its release commit c7138a0. Release 5.0, in progress,
folds its RTL change into main's sources.

Die and core
------------

Utilization counts standard cells and macros over the core, and the core is
sized so that the scan-inserted netlist and the planned spare cells fill 52%
of it. Every flop is swapped to its scan twin before the core is sized
(``sg13g2_dfrbpq_1`` at 49.0 um2 becomes ``sg13g2_sdfrbpq_1`` at 63.5 um2),
so the scan flops are counted. The spares are placed only after global
placement, so the floorplan adds their area from ``spare_groups_planned``
in the layout's settings, the count that the reach rules gave on the last
layout (section "Spare cells").

===============================  ==============================================
quantity                         value
===============================  ==============================================
standard cells, scan twins in    674,743 um2
planned spares                   57 groups x 283.0 um2 = 16,134 um2
macros                           5 x 784.48 x 64.36 + 2 x 416.64 x 118.78
                                 = 351,423 um2
core area needed                 (674,743 + 16,134 + 351,423) / 0.52
                                 = 2,004,423 um2
core height                      sqrt(2,004,423 / 1.6) = 1119.3, rounded to
                                 296 rows of 3.78 = 1118.88 um
core width                       1.6 x 1118.88 = 1790.21, which is
                                 3730 sites of 0.48 um = 1790.40 um
utilization at the floorplan     1,026,166 / 2,003,243 = 51.2%, and 52.0%
                                 with the planned spares
margins                          1 row (3.78 um) north and south,
                                 1.6 x 3.78 = 6.05, rounded to 13 sites
                                 (6.24 um) west and east
die                              1802.88 x 1126.44 um (1.6005:1),
                                 2,030,836 um2
===============================  ==============================================

The die must stay within the specification's 2,200,000 um2, which is the only
bound on the outline among the locked sign-off limits (goal ``die_area_um2``).
On the release 1.0 netlist, margins of two rows, as at three lanes, gave
2,225,311 um2, so the margins were cut to one row, which left only 0.1% in
hand. The margins stay at one row. The core is fixed by the 52% starting
utilization, so the die grows and shrinks with the netlist. Release 1.1 and
1.2 had a die of 1778.40 x 1111.32 um (1,976,371 um2). Release 2.0 adds the
floor logic of release 1.2 (11,133 um2 more cells) and the spares, so its die
is 2.8% larger and has 169,164 um2 (7.7%) in hand. The plan expected about
2,015,000 um2 from its smaller spare estimate (section "Spare cells").

The margins are whole rows and whole sites, so the core starts on the cells'
own grid and the routing tracks (0.48 um in x, 0.42 um in y on Metal1 to
Metal5) line up with every cell pin without an offset.

Each third of the core is 596.80 um wide. In die coordinates the west third
runs from x = 6.24 to 603.04 um, the middle third to 1199.84 um and the east
third to 1796.64 um.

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
``gen_lane[0].u_mac_lane.u_bank.u_macro``           R90    1348.80, 170.10          east
``gen_lane[1].u_mac_lane.u_bank.u_macro``           R270   1473.12, 170.10          west
``gen_lane[2].u_mac_lane.u_bank.u_macro``           R90    1567.68, 170.10          east
``gen_lane[3].u_mac_lane.u_bank.u_macro``           R270   1692.00, 170.10          west
``u_decorrelator.u_correlation_bank.u_macro``       R270   526.56, 170.10           west
``u_decorrelator.u_history1.u_macro``               R0     6.24, 1001.70            south
``u_decorrelator.u_history2.u_macro``               MX     6.24, 3.78               north
=================================================  ======  =======================  ==========

The tap banks stand upright (64.36 um wide, 784.48 um tall), centred in height
with about 167 um of core above and below. They are packed from the east edge
of the core: a 40 um strip for the combiner and the output slice, lane 3, a
60 um channel, lane 2, a 30 um gap, lane 1, a 60 um channel and lane 0.
Lanes 0 and 1 face each other across their channel, as do lanes 2 and 3, and
each channel holds both lanes' bank registers. The four banks take 448 um of
the east third and leave 149 um west of lane 0 for lane arithmetic, which
also spreads into the east half of the middle third.

The placer pulled one of lane 0's read registers to the west of its bank,
towards the lane's multipliers, so its SRAM output ran round the bank and
broke the pin's capacitance limit (pnr-08). Each bank's 64 read data flops are
therefore held to the strip in front of its pins, over the bank's height.
The strips of a facing pair are one inclusive region, 48 um wide between the
halos, which takes both lanes' 128 read flops (8,130 um2 in 37,700 um2) and
leaves the rest of the channel to other cells.

The three-lane layout of run record pnr-05 had lanes 1 and 2 facing each
other across one channel at the east end, and lane 0 back to back with lane
1, facing west with its strip in front of it among its own logic. No layout
settings file holds that arrangement now, and the five-lane derivative
stands lane 4 alone in the same way.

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
planned, west third                252,066 / 497,506 um2                   50.7%
planned, middle and east thirds    406,275 / 1,053,223 um2                 38.6%
placed, west third                 214,591 / 497,506 um2                   43.1%
placed, middle third               367,634 / 667,748 um2                   55.1%
placed, east third                 159,720 / 421,570 um2                   37.9%
=================================  ======================================  =======

Every region stays under the 62% that the placement check allows. The placed
figures include the spare cells.

.. image:: placement.png
   :alt: Placed layout

The placed release 3.0 layout of the release build (``make
place-picture``), with the SRAMs hatched.

Pins
----

Signal pins sit on Metal3 on the west and east edges and on Metal4 on the
north and south edges. TopMetal2 is never used. Every port meets a buffer of
its own, which placement inserts.

============================================  =====  ===================================================
ports                                         edge   position
============================================  =====  ===================================================
``core_clk``                                  west   middle of the core height (y = 563.22 um)
``core_rst_n``, ``scan_en``, ``test_mode``    west   within 8 um of ``core_clk``
``s_axis_*``                                  west   within 150 um of the middle, placed for wire length
``scan_in[i]``, ``scan_out[i]``               west   spread between the history banks, chain 0 southmost
``m_axis_*``                                  east   within 150 um of the middle
``tx_bus_in[127:0]``                          north  middle third, bit 0 west, pitch 4.51 um
``tx_clk``                                    north  between bits 63 and 64 (x = 901.44 um)
``scan_tx_in``, ``tx_rst_n``                  north  just west of bit 0
``tx_bus_out[127:0]``                         south  middle third, bit 0 west, pitch 4.51 um
``scan_tx_out``                               south  just west of bit 0
============================================  =====  ===================================================

The bus pitch is the middle third less 10 um at each end, over 128 bits:
(596.80 - 20) / 128 = 4.51 um. The pins are then snapped to the Metal4
tracks, so they stand 4.32 or 4.80 um apart (78 and 49 of the 127 gaps).
Pins keep their edges and their order from one outline to the next, and
their positions move with the outline (integration notes, "Release 2.0").

Bus bands
---------

A bus stage does not fit in a row: 128 scan flops need 2,150 um of row
against a 597 um third. Each stage is fenced into a band of 8 rows (30.24 um)
across the middle third, stage 1 under the north pins and stage 2 above the
south pins. A band holds 596.80 x 30.24 = 18,047 um2 of rows for
128 x 63.5 = 8,129 um2 of flops, 45% full, which leaves room for the hold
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
                                (85.72 um in the west column, 82.88 um in the middle one),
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
Metal5 to TopMetal1 vias. On the release 2.0 layout the stage drew 33
straps, 13 of them moved off their nominal row, and the placement check
found all 872 crossings with a TopMetal1 strap joined, a via on each of the
1,352 rail pieces, and the same 1,356 rows before and after the grid.

The static drop is small at this size. The Metal1 rails (0.135 ohm/sq, so
0.31 ohm/um at 0.44 um) are fed from both ends of spans of at most 85.7 um.
Sign-off measured 72.4 mW on the workload of release 2.0, which is 60 mA over
about 210,000 um of VDD rail (half of the 1,586,824 um2 of placeable rows of
release 2.0 over 3.78 um), or 0.29 uA a micron. The rail drop is then
0.29e-6 x 0.31 x 85.7^2 / 8 = 0.08 mV. A TopMetal1 strap (0.021 ohm/sq, so
0.0066 ohm/um) fed only at the north and south ends carries a nineteenth of
the current, one share for each of the 19 pairs, which is about 3.2 mA over
1119 um, and drops 2.82e-6 x 0.0066 x 1119^2 / 8 = 2.9 mV, against 36 mV for
3% at 1.2 V.

Sign-off measures the drop with the supplies fed only where the chip's
TopMetal2 mesh crosses our straps. The chip runs VDD and VSS straps every
100 um, the pairs 50 um apart, so ``flow/feed_points.py`` (``make
feed-points``) places a VDD feed every 100 um along each VDD strap from
y = 50 um and a VSS feed every 100 um along each VSS strap from y = 100 um.
On the release 2.0 outline that gives 319 VDD and 264 VSS points, as on
release 1.1's, at new x positions. The points follow the straps, so they
are derived again whenever the floorplan moves a strap, and the sign-off
configuration must take the table for the final layout. Its ``[power]``
table now holds the points of the release 2.0 layout. On the release 1.0
outline, sign-off in pnr-09 found:

=================  ===================  ===================
net                Metal5 straps        without them
=================  ===================  ===================
VDD                1.82 mV (0.152%)     1.81 mV (0.150%)
VSS                1.87 mV (0.156%)     1.85 mV (0.154%)
=================  ===================  ===================

The drop sat in the rails and vias near the north edge, between two
TopMetal1 straps. The Metal5 straps run along the rails and shorten none of
them, so they left the drop where it was. In signoff-04 (release 1.1) the
worst drop was 1.34 mV (0.112%) on VSS, at the first delay buffer of the
register tree beside the clock pin on the west edge, and 1.22 mV (0.101%) on
VDD, at the third buffer of the same chain. In signoff-06 (release 2.0) the
worst drop was 1.42 mV (0.119%) on VDD, at a leaf buffer of the core clock
tree in the east third (1339.6, 302.9), and 1.36 mV (0.114%) on VSS, in
lane 2.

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
from the nearest repeater to its west. The far tap banks lie about 1,700 um
from the clock pin, and when the branch was planned (pnr-06) even this direct
path reached them only about 0.5 ns before the balanced registers. A chain
of ``sg13g2_buf_2`` at the root of the register tree makes up the rest, six
stages in release 2.0 (each layout sets its own count, section "Layout
settings"). The chain is common to every register path, so it adds no skew,
and the port budgets count from the mean arrival at the port registers, so
the port timing does not move either. Both parts
are marked dont-touch, so that repair leaves them alone.

``tx_clk`` enters at the middle of the bus on the north edge, and its tree
runs down the middle third to the two bands. ``scan_en`` gets its own buffer
tree from placement repair, behind its port buffer.

The routed figures of the release 2.0 layout, from the flow's own
extraction, one timer session a corner (the project's clock report, ``make
check-clocks``), over the 5,035 core flops and the 258 transmit flops:

====================================  ===========  ===========
figure                                slow         fast
====================================  ===========  ===========
``core_clk`` latency at the flops     2.098 to     0.917 to
                                      2.259 ns     0.987 ns
``core_clk`` skew                     0.161 ns     0.070 ns
``tx_clk`` mean latency / skew        0.656 /      0.304 /
                                      0.017 ns     0.007 ns
SRAM clock advance, least             1.117 ns     0.466 ns
(tap banks of lanes 2 and 3)
SRAM clock advance, west SRAMs        1.42 to      0.62 to
                                      1.56 ns      0.67 ns
SRAM hold slack, least                +0.545 ns    +0.228 ns
(tap bank of lane 2)
====================================  ===========  ===========

The advance is the flops' mean early arrival less the SRAM pin's late
arrival, so OCV is counted. It meets the planned 0.85 ns with about 267 ps
to spare on the two banks that hang from the last repeater (lanes 2 and 3).
The remaining hold misses were mended with ``sg13g2_buf_2`` and a few
``sg13g2_buf_4``: 464 hold buffers of 4,269 um2 in the routed block (``make
check-hold``), 0.56% of the cell area against the 8% budget, 378 of them at
input ports, 63 at SRAM inputs and 23 between registers. The clock trees hold
16,286 um2 of buffers.

Spare cells
-----------

A later fix in the metal layers alone needs gates that are already placed
near the logic it changes. The spare stage places groups of spare cells
after global placement, so that legalization moves the logic round them and
the spare flops join the scan chains by location like any other flop. Every
group holds the same cells:

=====================================================  =====  =========================================
cell                                                   count  use
=====================================================  =====  =========================================
``sg13g2_and2_1``                                      8      one bit each of a register clear
``sg13g2_nand2_1``, ``sg13g2_nor2_1``,                 1      small decodes
``sg13g2_or2_1``, ``sg13g2_xor2_1``,                   each
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``
``sg13g2_inv_2``                                       2
``sg13g2_buf_2``                                       1
``sg13g2_sdfrbp_1``                                    1      spare flop, a new register
``sg13g2_tielo``                                       5      the 37 low inputs, at most 8 on a tie
``sg13g2_tiehi``                                       1      the flop's ``RESET_B``
group                                                  25     283.0 um2
=====================================================  =====  =========================================

No tie drives more than 8 inputs, the fanout limit of the kit's Liberty. The
cells are named ``spare_gNN_<kind>``, with ``_k`` where a group has several
of a kind (``spare_g07_and2_3``, ``spare_g07_flop``, ``spare_g07_tielo_2``,
``spare_g07_tiehi``), and the tie nets ``spare_gNN_low_k`` and
``spare_gNN_high``, so that the checks and a later fix find them by name.
The eight AND gates come from the case that the groups are sized for, the
clear of the 16-bit ``PENALTY_FLOOR`` on a command write, which needs one AND
per bit and one or two gates for the clear. Release 2.1 makes that clear
(integration notes, "Spare cells").

Every gate input is on one of its group's tie-low nets and every gate output
is open. Gates, ties and tie nets are dont-touch. Gates and ties are placed
FIRM on legal sites round the group's planned point, widest first, in rows
of 26 um, so the group keeps its place through legalization and repair. The
flop is left PLACED and free, because a spare flop with a tied clock is an
unclocked register to the timer and fails timing in both modes, and a
dont-touch flop stops the tree builder. Its ``CLK`` is on ``core_clk`` and
takes a leaf of the tree, ``SCE`` is on ``scan_en``, ``D`` on the group's
tie-low and ``RESET_B`` on its tie-high. It is not dont-touch, and the
normal stitching puts it in the core chain of its band (section "Scan").

Reach
~~~~~

Distances are taken as x plus y, since wires run that way, from the centre
of the bounding box of a group's gates. The planner (``flow/spare_plan.py``)
works inside both rules, because legalization and repair still move the
registers and the row rule is checked on samples:

==============================================  ======  =========  ====================================
rule                                            reach   planned    reason for the margin
==============================================  ======  =========  ====================================
two groups near every configuration register    100 um  88 um      registers move later, and a group's
(the 127 flops of ``u_config_regs``)                               AND gates stand up to about 13 um
                                                                   from its centre
one group near every point of every row, bus    200 um  195 um     the check samples the rows at 5 um
bands included
==============================================  ======  =========  ====================================

The planner takes the configuration registers first. Greedy picks on a
5 um grid of sites, each taking the site that meets the most open demand,
give 10 groups. For the rows, diamonds of radius r tile the plane from
centres r apart in x and y with x + y on a 2r grid. Of 18 shifts of that
lattice the planner keeps the one that needs the fewest groups: each lattice
point takes the nearest site (on a row piece at least 26 um long, outside
the bus-band fences), greedy picks close what the macros and edges leave
open, and groups that the others make redundant are dropped.

For the rows alone, a lattice of radius r over a W x H core needs about
W H / (2 r^2) groups for the interior, (W + H) / r more for the part
diamonds along the edges, and one for the corner. At r = 200 um,
W = 1790.40 um and H = 1118.88 um that is 25.04 + 14.55 + 1 = 40.6. The
planner, at 195 um and with the macros and edges, found 43 to 47 groups for
the rows alone. The double reach over the configuration registers, which
global placement spreads over about 280 by 250 um, adds about 10, so the
release 2.0 layout has 57 groups: 1,425 cells and 16,134 um2, 2.1% of the
routed standard-cell area of 756,438 um2 that sign-off counts.

This is more than the plan's estimate of about 40 groups and 1.5% of the
area, which left out the edges and the double cover of the configuration
registers. The area goal of 758,000 um2 for the routed standard cells is
still met, with 1,562 um2 to spare.

===============================================  ===========  ================  ================
figure                                           spare stage  placement check   spare report
                                                              (``3_place``)     (``6_final``)
===============================================  ===========  ================  ================
configuration register to its second group,      90.2 um      91.2 um           91.7 um
worst (rule 100 um)
spare AND2 within 100 um of a configuration                   16                16
register, fewest (rule 16)
row point to the nearest group, worst            196.6 um     196.5 um          196.5 um
(rule 200 um)                                    (5 um        (10 um            (10 um
                                                 samples)     samples)          samples)
===============================================  ===========  ================  ================

The spare stage checks the reach of the groups as placed and stops when
either rule fails. ``make check-place``, which CI runs, holds every group to
its cell list, its ties and their fanout, its gate inputs and outputs, the
flop's connections and chain, and both rules, and it counts the spare AND
gates round each configuration register. Its self test, part of every run,
takes every spare out of the placed layout and must then fail, as it did on
a trial layout of 58 groups. ``make check-spares`` (checks document,
"Spare cells") reports the same on the routed layout, and the hand-off views
carry the list of every spare cell (integration notes, "Spare cells").

.. image:: spares.png
   :alt: Spare groups over the placed layout

The spare groups over the placed release 3.0 layout of the development
build (``make spares-picture``): gates in
red, spare flops in yellow, configuration registers in green, each group's
200 um diamond in dark red and the SRAMs in blue.

Spares used by release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 uses 18 spares for the floor clear. Sixteen AND2 take one floor
bit each, and both inverters of group 02 drive the AND gates' second inputs
from the existing ``RESTART`` decode, so no spare is needed for the decode
itself. The AND gates come from four groups, not the two nearest, because
release 2.0's router ran other nets' Metal2 over open spare outputs: 22 of
the 85 free AND2 near the floor register had a pin that no via could reach.
Seven bits sit on groups 00 and 01, with their gates 94 to 144 um (x plus y)
from their flops.

=====  ===================  ==============  ====
group  AND2 used            inverters used  free
=====  ===================  ==============  ====
g00    5                    0               14
g01    2                    0               17
g02    2                    2               15
g03    7                    0               12
=====  ===================  ==============  ====

The other 53 groups are untouched, and 1,065 of the 1,083 spare gates and
flops are free. The reach of the groups stays at 91.7 um and 196.5 um, since
every group keeps free gates. Near the floor the AND gates run short: the
fewest free spare AND2 within 100 um of a configuration register is 7 (at
``conv_threshold[15]``), against 16 in release 2.0. The figures come from the
spare report on the build of signoff-07 (``make eco-checks`` at commit
0024903).

Scan
----

Every flop is a scan flop and every clock gate takes ``scan_en`` on its test
input. Once global placement has given the flops their places and the spare
stage has placed the spare flops, they are stitched by location into eight
core chains on ``core_clk`` and one transmit chain on ``tx_clk``, since the
library has no lockup latch. Every chain keeps one clock. Stitched before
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

=====================  ==========  ======================================
chain                  flops       clock
=====================  ==========  ======================================
``scan_in[0..7]``      629 or 630  ``core_clk``, 5,035 flops in all, the
                                   57 spare flops among them (630 in
                                   chains 1, 3 and 6)
``scan_tx_in``         258         ``tx_clk``, both bus stages and the
                                   transmit reset synchronizer
=====================  ==========  ======================================

Placement, routing and finish
-----------------------------

The design is placed timing-driven, given its spare groups, stitched, given
its port buffers, then repaired for slew, capacitance and fanout, and
legalized. The repair holds every net to a 0.5 ns transition, well under the
library's own limit, so that no one-drive gate is left pulling a long wire
between a lane's adder and its bank registers (pnr-11). Placed timing is
read at the slow corner with ideal clocks. Global routing uses Metal2 to
Metal5 with capacity cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
and a route that overflows stops the stage. The gaps are filled with plain
fill cells before detailed routing. Decap cells are barred, because they
break the Metal1 spacing rule M1.b, and the router would otherwise use them
to refill gaps it opens for antenna diodes.

From the clock tree on, every stage loads the slow and the fast corner,
setup is repaired at the slow corner to a margin of 0.15 ns and hold at both
corners to 0.05 ns. Release 1.1 repaired setup to 0.25 ns, because sign-off
had read the routed release 1.0 block 0.07 to 0.16 ns below the flow, and a
repair to 0.05 ns had left weak gates driving 50 to 115 fF on the lanes'
tap write-back wires (pnr-10). The slew limit of placement repair now keeps
those gates strong. With the spares inside the area goal, a margin of
0.25 ns cost 5,000 um2 of repair buffers for a routed slack of +0.54 ns,
where 0.15 ns gives +0.50 ns, which still leaves room for sign-off to read
the block 0.16 ns lower.

Timing-driven global placement buffers long nets for ideal clocks, about
4,400 buffers and 38,000 um2 on this layout. Setup repair on the built tree
took most of them out again on some placements and not on others, which
swung the routed area by 6,000 um2. The clock tree stage therefore takes out
every placement buffer (the ``rebuffer`` cells that are not dont-touch,
4,364 here) before its setup repair, which then buffers what the propagated
clocks need.

A repair can also take out an input port's buffer and hang logic on the port
itself. On a trial layout setup repair after the tree put the reset
synchronizer's first stage on ``core_rst_n``, and sign-off's port-buffer
check failed. Every repair in the clock tree, routing and ECO stages is
therefore followed by ``mend_port_buffers`` (``settings.tcl``), which gives
each input port a buffer of its own again and stops the stage if an output
port has lost its buffer. On this layout it gave two input ports their
buffer back after the clock tree repair and none after routing.

===============================  ===============  ===============  ===============
figure                           placement        clock tree       routed
===============================  ===============  ===============  ===============
``core_clk`` setup WNS / TNS     +0.084 / 0 ns    +0.456 / 0 ns    +0.499 / 0 ns
``tx_clk`` setup WNS             +2.856 ns        +2.632 ns        +2.656 ns
hold WNS, ``core_clk`` /         ideal clocks     +0.053 /         +0.082 /
``tx_clk``                                        +0.059 ns        +0.077 ns
standard cells                   741,944 um2      755,219 um2      756,438 um2
global route                     83 gcell edges   not routed       89 gcell edges
                                 over the                          over the
                                 derated                           derated
                                 capacity                          capacity
detailed route                   not routed       not routed       0 violations
===============================  ===============  ===============  ===============

The routed column is the flow's own timing of the release 2.0 layout on
``6_final``, with the flow's extraction. Sign-off, with its own extraction,
reads +0.389 ns of setup at the slow corner and +0.066 ns of hold, the worst
over every corner and mode, and 756,438 um2 of routed standard cells
(signoff-06). The standard
cells include the 16,134 um2 of spares, and the routed figure is within the
goal of 758,000 um2. Placement meets setup with ideal clocks, and its
tightest path runs from the decorrelator's ``symbol_select`` into the penalty
multiplier's ``imag_part`` register. Once the block is routed, the worst
setup path runs from lane 0's ``tap_operand`` into its ``product_k2``
register. The worst hold paths run from ``tx_bus_in`` into the first bus
stage and, on ``core_clk``, from a rounded correlation sum of the
decorrelator to ``scan_out[3]``.

.. image:: layout.png
   :alt: Routed layout

The routed release 3.0 layout of the release build (``make
layout-picture``).

Every stage fails on a warning while the constraints are read, such as a name
that matches nothing. The floorplan fails on a macro off the grid, outside the
core or on another macro, or on tap banks that the layout's arrangement does
not place. The grid stage fails on a supply pin without a net, a grid that
is not connected, a Metal5 strap with no clear line or a row lost to the
grid, the spare stage
on a group it cannot place or a reach rule that the placed groups miss, the
placement on an illegal placement, a supply pin left open by repair or an
unconstrained endpoint, the routing on global overflow, and the finish on an
antenna violation. The endpoints reached only from the reset inputs, which a
set_max_delay bounds, are left to that bound. Each stage writes its database,
a DEF and a Verilog netlist, and the placed netlist (``build/pnr/3_place.v``)
is the one that the equivalence check takes.

Release 3.0
-----------

Release 3.0 is laid out anew at a core period of 6.25 ns (160 MHz) inside
release 2.0's outline, and the chip takes it in release 2.0's place
(integration notes, "Release 3.0"). The stages, regions, bands and grid
above stay as they are. The netlist, synthesized at 6.25 ns, has
39,972 cells. The figures in this section come from the release build
of commit ab4df8a (run record signoff-08), whose routed DEF is byte-identical
to run 3 of run record pnr-13.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is no longer sized from the netlist. The four-lane layout's
settings (``layout_four_lane.tcl`` from release 4.0 on) fix the core at
release 2.0's 296 rows of 3,730 sites (1790.40 x 1118.88 um), so the
die stays 1802.88 x 1126.44 um, and the macros and straps, which the scripts
place from the core, land where release 2.0's did. The starting utilization
becomes a result:

===============================  ==============================================
quantity                         value
===============================  ==============================================
standard cells, scan twins in    683,945 um2
planned spares                   57 groups x 283.0 um2 = 16,134 um2
macros                           351,423 um2
utilization at the floorplan     (683,945 + 16,134 + 351,423) / 2,003,243
                                 = 52.5%, against the 52% that sized the
                                 outline
routed                           56.54%
===============================  ==============================================

The pins came out in the wrong places on the first 160 MHz placement. The
pin placer chooses the stream pins within their stretch of edge from the
netlist, so 102 of them moved, and ``core_clk``, placed at the middle of the
core and snapped, sat one Metal3 track off. The floorplan stage now places
every signal pin from the drop-in reference
(``checks/reference/release20_drop_in.json``), which was written from
release 2.0's routed DEF, and stops when the reference holds another number
of signal pins than the block has signal ports. ``make check-drop-in`` holds
the placed DEF to the same reference in CI, and ``make
check-drop-in-routed`` the routed one in ``make checks``. The die, the 386
pins, the 7 SRAMs and the 94 straps (41 on Metal5, 53 on TopMetal1) are
release 2.0's exactly (checks document, "Drop-in").

Spare cells
~~~~~~~~~~~

The groups and reach rules are those of "Spare cells". The register margin
of the plan goes from 12 to 25 um, so the planner puts two groups within
75 um of each configuration register, not 88 um. The reach is planned to a
group's centre, while the checks count each AND2 gate, which can stand half
a group's width (13 um) from that centre. The margin must therefore hold
that half width on top of the 12 um by which legalization and repair move a
register. At 12 um the placement of the folded RTL had a register with only
13 AND2 in reach. The release build has 60 groups, 1,500 cells and
16,983 um2, 2.17% of the routed standard-cell area.

Every open spare output also keeps a Via1 site clear of other nets while the
block is routed. After global routing, fill and the last placement change,
``spare_keepout_add`` (``flow/spare_keepout.tcl``) lays a Metal2 keep-out
over one Via1 landing on each open output, 1,140 of them. Detailed routing
runs around them, and ``spare_keepout_remove`` takes them out before the
stage is saved, so the routed block carries none. Inputs get no keep-out,
because their tie nets must still route, and a later fix reuses the tie's
Via1. The landing, its spacing and the choice of site are in the checks
document ("Spare pin access"). On the routed block ``make
check-spare-access`` finds 0 of 3,660 spare pins shut in and at least 16
free AND2 with every pin reachable within 100 um of every configuration
register. At the worst register, ``u_config_regs.penalty_shift[2]``, there
are exactly 16, so the rule still has no gate to spare there.

Clock trees
~~~~~~~~~~~

The chip takes each clock early by the block's insertion delay, so the
trees must keep release 2.0's (integration notes, "Release 3.0"). Left to
itself the tree builder keeps to the ``sg13g2_buf_16`` family and warns that
this adds about 20% of latency. On the first 160 MHz build ``tx_clk`` came
out 109 ps later than release 2.0's at the slow corner (0.765 ns), and 38 ps
at the fast one (0.342 ns). Release 2.0's tree had inverters in it, so the
flow now gives the tree builder ``sg13g2_buf_16``, ``buf_8``, ``buf_4``,
``inv_16``, ``inv_8`` and ``inv_4``. That brought ``tx_clk`` to within
8.7 ps (slow) and 2.8 ps (fast) of release 2.0, but ``core_clk`` then
arrived 179 ps (slow) and 73 ps (fast) early, at 2.001 and 0.881 ns.

The ``sg13g2_buf_2`` chain at the root of the register tree is the trim for
``core_clk``. A stage adds 0.090 ns at the slow corner and 0.039 ns at the
fast one to every register alike, so it moves the insertion delay without
adding skew. The chain goes from six stages to eight
(``register_tree_delay_stages``), which gives 2.208 and 0.970 ns.

===================================  ===============  ===============
figure                               release 3.0      release 2.0
===================================  ===============  ===============
``core_clk`` skew, slow / fast       0.226 / 0.090    0.161 / 0.070
                                     ns               ns
``tx_clk`` skew, slow / fast         0.019 / 0.010    0.017 / 0.007
                                     ns               ns
SRAM clock advance, least, slow      1.133 ns         1.117 ns
SRAM hold slack, least, slow / fast  +0.555 /         +0.545 /
                                     +0.238 ns        +0.228 ns
hold buffers                         326, 2,957 um2,  464, 4,269 um2,
                                     0.38%            0.56%
===================================  ===============  ===============

Timing
~~~~~~

Release 2.0's repair stopped at its margin over 7.1428 ns, so its routed
block, read at 6.25 ns, misses in six classes by 0.1 to 0.4 ns. The flow
now repairs setup with the same 0.15 ns margin over 6.25 ns, and placement
and repair close every class with no change to the RTL:

==================================  ===========================  ============
class of endpoint, slow corner      release 2.0 read at 6.25 ns  release 3.0
==================================  ===========================  ============
tap write-back into ``bank_data``   -0.322 ns                    +0.534 ns
lane multipliers                    -0.394 ns                    +0.366 ns
correlation multiplier              -0.328 ns                    +0.445 ns
correlation write-back              -0.105 ns                    +0.585 ns
penalty multiplier                  -0.321 ns                    +0.389 ns
update products                     -0.319 ns                    +0.445 ns
SRAM read into its register         +1.346 ns                    +1.405 ns
==================================  ===========================  ============

Both columns are timed on the flow's extraction of the routed block. Setup
of ``core_clk`` is +0.100 ns after placement with ideal clocks, +0.355 ns
after the clock tree, +0.227 ns after global routing and +0.361 ns after its
repair, and +0.366 ns routed, with hold at +0.054 ns. Sign-off's own
extraction reads the release build at +0.222 ns of setup and +0.043 ns
of hold (run record pnr-13). The plan's regions beside the bank channels for
the tap write-back were not needed, with that class at +0.534 ns, and they
were not tried.

Area
~~~~

``make area-classes`` with ``AREA_REFERENCE`` set to release 2.0's routed
DEF splits the growth by class (checks document, "Area by class"):

========================  ===========  ==========
class                     release 3.0  growth
========================  ===========  ==========
flops                     336,207      +862
synthesized logic         308,698      -12,743
logic rebuilt by repair   37,926       +34,597
repair buffers            50,424       +1,408
port buffers              3,647        +165
hold buffers              2,957        -1,312
clock tree                17,636       +949
ties                      6,750        +15
spares                    16,983       +849
total                     781,228      +24,790
========================  ===========  ==========

Areas are in um2. No pipeline flop is added. Sizing and restructuring by
setup repair at 6.25 ns take 21,854 um2 of the growth, and buffering
1,573 um2. The routed standard cells are 3.3% over release 2.0's
756,438 um2 and within the goal of 794,000 um2. The clock tree class counts
cells by name, the root chain and the SRAM branch included, so it differs
from the cell-usage figure under "Clock plan".

Release 3.1
-----------

Release 3.1 recovers power at 160 MHz (run record power-01). Its RTL adds
18 clock gates, and the flow changes in four places. The figures are from
the release build of commit 7fa2424 (run record signoff-09).

Extraction
~~~~~~~~~~

The routed block is timed as sign-off times it. ``flow/extract.tcl`` runs
OpenROAD's extraction on the routed DEF with the technology LEF's cut
resistances, and ``extract_corner_parasitics`` in ``settings.tcl`` writes
that nominal SPEF with its capacitance unit scaled by 1.12 for the slow
corner and 0.88 for the fast one, as sign-off's maximum and minimum RC
files are. The router's own extraction had every cut at the 2 ohm that
``setRC.tcl`` writes into the database (the LEF has 20 ohm on Via1 to Via4),
read 2% more capacitance with the same rules, and read the nominal SPEF at
both corners. On release 3.0's routed block it read +0.366 ns against
sign-off's +0.222 ns, and the tap write-back class 0.31 ns better; the
corner SPEF files now give +0.222 ns at each of the worst endpoints. The
router's own nominal extraction is still written as ``6_final.spef`` for
the clock check, because release 2.0's insertion delays were read from
that extraction; with the LEF's cuts the same tree reads 49 to 82 ps
later.

Power recovery
~~~~~~~~~~~~~~

``5_3_recover.tcl`` reads the routed block with those corner parasitics,
sizes cells down and takes buffers out where setup keeps 0.20 ns
(``recover_setup_margin``), repairs hold at the fast corner with its
margin, legalizes with every other cell locked, clears the wires of every
net whose cell changed and routes them again with the spare keep-outs in.
The margin is the 0.15 ns setup goal plus the 0.03 to 0.05 ns that the
rerouted nets lost in the trial runs. Most cells that repair made larger
sit on paths within 0.2 ns, so the stage recovered little (1,976 um2 and
0.32 mW on release 3.0's netlist). Hold is now repaired on the correlated
fast corner, whose smaller capacitance the flow did not see before, and
the hold buffers rise from 326 to 835.

Clock trees
~~~~~~~~~~~

The tree builder aimed at 92.5 ps of slew at the register clock pins, from
the libraries' pace, and built ``core_clk`` with 1,097 cells on release
3.1's placement. With ``-max_slew 0.2`` (``clock_max_slew``) it builds
1,022, and the tree's cells and nets draw about 1.1 mW less (run record
power-01). Sign-off's clock check allows 150 ps at the typical corner and
passes. Skew grows, because the slower edges and the gated leaves spread
the arrivals:

===================================  ===============  ===============
figure                               release 3.1      release 3.0
===================================  ===============  ===============
``core_clk`` skew, slow / fast       0.387 / 0.163    0.226 / 0.090
                                     ns               ns
SRAM clock advance, least, slow      1.115 ns         1.133 ns
SRAM hold slack, least, slow / fast  +0.478 /         +0.555 /
                                     +0.186 ns        +0.238 ns
hold buffers                         835, 7,657 um2,  326, 2,957 um2,
                                     0.97%            0.38%
===================================  ===============  ===============

The gated leaves and the slower edges moved both insertion delays. A stage
of the ``core_clk`` root chain is now 0.108 ns slow and 0.046 ns fast;
seven stages gave 2.314 and 0.993 ns, so release 3.1 kept six
(``register_tree_delay_stages``, still the default in ``settings.tcl``).
``tx_clk`` came out 70 ps early at the slow corner with no trim; a
``sg13g2_buf_2`` at its root added 124 ps and
a ``sg13g2_buf_8`` (``tx_tree_delay_buffer``) brings it to +11.9 ps slow
and +15.3 ps fast of release 2.0 (integration notes, "Release 3.1").

Timing
~~~~~~

Routed, with the corner parasitics (``make class-timing``):

==================================  ============  ============
class of endpoint, slow corner      release 3.1   release 3.0
==================================  ============  ============
tap write-back into ``bank_data``   +0.250 ns     +0.222 ns
lane multipliers                    +0.204 ns     +0.321 ns
correlation multiplier              +0.237 ns     +0.407 ns
penalty multiplier                  +0.195 ns     +0.315 ns
update products                     +0.218 ns     +0.386 ns
SRAM read into its register         +1.536 ns     +1.430 ns
clock-gate enables, 101 gates       +0.784 ns
==================================  ============  ============

The release 3.0 column is release 3.0's routed block read with sign-off's
parasitics (run record power-01). Setup repair and recovery aim at the
same 0.15 and 0.20 ns as before, now on parasitics that read as sign-off's,
so the classes sit nearer their margin.

Release 4.0: the five-lane derivative
-------------------------------------

The five-lane derivative is laid out at 140 MHz in an outline of its own,
sized from its own netlist at 52% starting utilization and 1.6:1, as the
four-lane outline was first sized. The stages, the bus bands, the grid
rules, the spare rules, the clock plan and the placement check are the
four-lane ones. The figures in this section come from the released layout
(run C of run record pnr-14, commit 0ec9e74), the project's checks on it
and a development run of the five-lane sign-off on that layout.

Layout settings
~~~~~~~~~~~~~~~

Four things differ between the layouts, and each layout keeps them in its
own settings file, which ``settings.tcl`` sources by ``LAYOUT``:

=============================  =============================  ===============================
setting                        ``layout_four_lane.tcl``       ``layout_five_lane.tcl``
=============================  =============================  ===============================
``outline``                    ``fixed``: 296 rows of 3,730   ``derived`` from the netlist at
                               sites, release 2.0's           52% and 1.6:1
``core_margin_rows``           1                              1
``pin_source``                 ``drop_in``: every pin from    ``edge_rules``: the rules of
                               release 2.0's routed block     section "Pins" for the bus, the
                                                              streams on the west and east
                                                              edges at 2.52 um
``bank_arrangement``           3 R270, channel, 2 R90, gap,   the same, then gap, 4 R270
                               1 R270, channel, 0 R90
``spare_groups_planned``       57                             77
``spare_register_margin``      25 um (``settings.tcl``)       35 um
=============================  =============================  ===============================

The four-lane values are release 3.1's, moved out of ``settings.tcl``
unchanged. Up to commit fb4c988 the four-lane netlist and routed DEF rebuilt
byte for byte as release 3.1's (``make check-release31``, now out of the
build). The placement check reads the same file, and the die bound from the
configuration's ``die_area_um2`` goal (checks document, "Two layouts").
Each layout also sets its own root trim of ``core_clk``
(``register_tree_delay_stages``), 8 stages at four lanes and 5 at five
against the 6 of ``settings.tcl``, to keep its insertion delays within
their bounds (checks document, "Clocks").

The register margin is 10 um wider at five lanes. On the first five-lane
layout the second group of ``u_config_regs.reply_word[12]`` was placed 3.9
um further from the register than planned and its row of AND2 ran 17 um
east, to 107 um, which left 15 spare AND2 within reach where the rule needs
16 (run record pnr-14, run A). At 35 um the planner puts both groups within
65 um of every configuration register, and the placed layout keeps 16 at the
worst one.

Outline
~~~~~~~

===============================  ==============================================
quantity                         value
===============================  ==============================================
standard cells, scan twins in    842,352 um2
planned spares                   77 groups x 283.0 um2 = 21,795 um2
macros                           6 x 784.48 x 64.36 + 2 x 416.64 x 118.78
                                 = 401,912 um2
core area needed                 (842,352 + 21,795 + 401,912) / 0.52
                                 = 2,434,729 um2
core height                      sqrt(2,434,729 / 1.6) = 1233.6, rounded to
                                 326 rows of 3.78 = 1232.28 um
core width                       2,434,729 / 1232.28 = 1975.8, which is
                                 4,116 sites of 0.48 um = 1975.68 um
utilization at the floorplan     1,244,264 / 2,434,591 = 51.1%, and 52.0%
                                 with the planned spares
margins                          1 row (3.78 um) north and south, 13 sites
                                 (6.24 um) west and east
die                              1988.16 x 1239.84 um (1.6036:1),
                                 2,465,000 um2
===============================  ==============================================

The die is 7.0% under the specification's 2,650,000 um2 for five lanes
and 21% larger than the four-lane die. Each third of the core is
658.56 um wide: the west third runs from x = 6.24 to 664.80 um, the middle
third to 1323.36 um and the east third to 1981.92 um.

Macros
~~~~~~

=================================================  ======  =======================  ==========
instance                                           orient  lower-left (um)          pins face
=================================================  ======  =======================  ==========
``gen_lane[4].u_mac_lane.u_bank.u_macro``           R270   1440.00, 226.80          west
``gen_lane[0].u_mac_lane.u_bank.u_macro``           R90    1534.08, 226.80          east
``gen_lane[1].u_mac_lane.u_bank.u_macro``           R270   1658.40, 226.80          west
``gen_lane[2].u_mac_lane.u_bank.u_macro``           R90    1752.96, 226.80          east
``gen_lane[3].u_mac_lane.u_bank.u_macro``           R270   1877.28, 226.80          west
``u_decorrelator.u_correlation_bank.u_macro``       R270   588.00, 226.80           west
``u_decorrelator.u_history1.u_macro``               R0     6.24, 1115.10            south
``u_decorrelator.u_history2.u_macro``               MX     6.24, 3.78               north
=================================================  ======  =======================  ==========

Five banks cannot all face a partner. Lanes 0 to 3 keep the four-lane
packing from the east edge: a 40 um strip, lane 3, a 60 um channel, lane 2,
a 30 um gap, lane 1, a 60 um channel and lane 0. Lane 4 stands alone west of
them, back to back with lane 0 across another 30 um gap, its pins facing
the middle third where its logic is. The read-data strips are 48 um wide:
lanes 2 and 3 share x = 1823.28 to 1871.32 um, lanes 0 and 1 share 1604.40
to 1652.44 um, and lane 4 has 1386.00 to 1434.00 um to itself, in front of
its pins. The banks stand centred in height with about 223 um of core above
and below.

The five banks and their strips take the east third from x = 1386.00 um,
which leaves 62.6 um of it west of lane 4's strip for lane logic, against
149 um west of lane 0 at four lanes. The lanes' arithmetic therefore sits
in the middle third and in the rows under the banks. From the placement of
run C, by cell count:

============================  ==========  ==========  ==========  =============================
unit                          west        middle      east        where
============================  ==========  ==========  ==========  =============================
``u_delay_line``              0%          100%        0%          x = 700 to 1,250 um
``gen_lane[4]``               0%          93%         7%          middle, west of its bank
``gen_lane[0]``, ``[1]``,     0%          72 to 80%   20 to 28%   middle, and under the banks
``[3]``
``gen_lane[2]``               0%          4%          96%         east third, round its bank
``u_tap_update``              7%          10%         83%         mostly above the banks, x =
                                                                  1,300 to 1,800 um
``u_combiner``                1%          99%         0%          x = 600 to 1,100 um
``u_stream_out``              9%          91%         0%          x = 670 to 760 um
``u_decorrelator``            100%        0%          0%
============================  ==========  ==========  ==========  =============================

The delay line, whose broadcast registers feed all five lanes and the
update unit, sits in the middle third among lanes 0, 1, 3 and 4. The update
unit, which reads and writes all five banks, spreads over the rows above
the banks. No region holds either: the timing-driven placer put them there,
and their nets were repaired like any other. The combiner and the output
slice sit at the west end of the middle third (at four lanes the placer put
them between x = 780 and 1,190 um), and the output stream runs from there
to the east edge. The correlation bank stands at the east side of the west
third, its east edge 12.4 um inside the boundary, and the history banks lie
in the north-west and south-west corners, as at four lanes.

The placement check weighs the placed cells of each third against its rows:
39.9% in the west third, 56.8% in the middle third and 41.5% in the east
third, all under 62%.

.. image:: placement_5lane.png
   :alt: Placed five-lane layout

The placed five-lane layout of run C (``make five-lane-place-picture``).

Pins
~~~~

The pins follow the rules of section "Pins", and the edge rules in the
floorplan stage place them from the outline:

============================================  =====  ===================================================
ports                                         edge   position
============================================  =====  ===================================================
``core_clk``                                  west   middle of the core height (y = 619.92 um)
``core_rst_n``, ``scan_en``, ``test_mode``    west   within 8 um of ``core_clk``
``s_axis_*``                                  west   from 10 um above the middle upward, port order,
                                                     2.52 um pitch (y = 630.00 to 766.08 um)
``scan_in[i]``, ``scan_out[i]``               west   spread between the history banks, chain 0
                                                     southmost (y = 188.16 to 1051.68 um)
``m_axis_*``                                  east   about the middle, port order (y = 554.40 to
                                                     682.92 um)
``tx_bus_in[127:0]``                          north  middle third, bit 0 west (x = 677.28 to
                                                     1310.88 um)
``tx_clk``                                    north  between bits 63 and 64 (x = 994.08 um)
``tx_rst_n``, ``scan_tx_in``                  north  just west of bit 0 (x = 669.60, 672.96 um)
``tx_bus_out[127:0]``                         south  straight below the same bit of ``tx_bus_in``
``scan_tx_out``                               south  just west of bit 0 (x = 672.96 um)
============================================  =====  ===================================================

The bus pitch is (658.56 - 20) / 128 = 4.99 um, snapped to the Metal4
tracks at 4.80 or 5.28 um (77 and 50 of the 127 gaps). The stream pins run
in port order, and the receive stream steps over any scan pin closer than
2 um. The west edge holds 72 pins in the 990 um between the history banks.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The grid follows the rules of section "Power grid" on the new outline:
TopMetal1 pairs of 3.2 um at about 80.64 um in every column free of tap
banks, one pair in every channel and gap, one 6 um strap over each supply
window of every upright bank, and the banks' own grids. The grid stage drew
36 Metal5 straps across the core, 12 of them moved off their nominal row,
and the placement check found all 1,152 crossings with a TopMetal1 strap
joined and a via on every one of the 1,593 rail pieces. The abstract has 64
TopMetal1 straps as pins. ``make five-lane-feed-points`` gives 420 VDD and
348 VSS feed points on the chip's 100 um mesh, and they stand in the
derivative's own power file of sign-off (``grundy_xpic_5lane_power.toml``).
The development sign-off run measured 0.080% (0.96 mV) on VDD and 0.069%
(0.83 mV) on VSS.

Three layout runs
~~~~~~~~~~~~~~~~~

================  ===================================  ==========================================
run               settings                             result
================  ===================================  ==========================================
A                 75 groups planned (70 at first),     spare AND2 near
                  register margin 25 um                ``u_config_regs.reply_word[12]``: 15, the
                                                       rule needs 16; the spare checks fail
B                 75 planned, register margin 35 um    the spare stage places 77 groups, 24 of
                                                       them for the configuration registers;
                                                       fewest AND2 16
C (released)      77 planned, margin 35 um             77 placed; every project check passes
================  ===================================  ==========================================

Run A decided the margin and run B the planned count, which the floorplan
needs because it sizes the core from it. With 70 groups planned the spare
stage asked for 75, and with 75 planned it placed 71 (18 for the
configuration registers), since every plan moves the outline and the
placement. Run record pnr-14 gives the figures of each run.

Timing at placement
~~~~~~~~~~~~~~~~~~~

Placement with ideal clocks, at the slow corner with OCV and uncertainty,
scan flops and clock gates in (``make five-lane-class-timing
CLASS_STAGE=place``). The five-lane column is run A, which has the same
netlist as run C with 75 groups planned. The four-lane column is the
release 3.1 placement at 6.25 ns:

==================================  ====================  ====================
class of endpoint, slow corner      five lanes, 7.1428    four lanes, 6.25 ns
                                    ns (run A)
==================================  ====================  ====================
tap write-back into ``bank_data``   +0.546 ns             +0.366 ns
lane multipliers                    -0.120 ns             +0.208 ns
lane tap operands                   +3.862 ns             +3.542 ns
correlation multiplier              +0.357 ns             +0.016 ns
correlation word                    +0.726 ns             +0.508 ns
penalty multiplier                  +0.076 ns             +0.100 ns
update products                     +0.406 ns             +0.184 ns
SRAM read into its register         +0.554 ns             +0.170 ns
clock-gate enables                  +2.622 ns (105)       +1.212 ns (101)
all                                 -0.120 ns             -0.002 ns
==================================  ====================  ====================

Only the lane multipliers came within 0.1 ns of the period at placement.
Their path starts at the delay line's ``mac_cycle``, which selects each
lane's sample by MAC cycle, and runs through that choice into the product
registers. Placement of run C read +0.142 ns (2.0% of the period), and the
tree's repair closed the class in both runs. The five-lane combiner sum,
which design review R39 estimated at -1.18 ns after synthesis, is not among
the worst endpoints after placement repair. No RTL change was needed, so
the latency stays 20 clocks and the top level's penalty time checks stay
at 28 and 29 clocks.

Clock trees
~~~~~~~~~~~

The trees are built as in section "Release 3.1", with the ``sg13g2_buf_8``
at the root of ``tx_clk``. Run C had six root delay stages on ``core_clk``,
and the layout now sets five (section "Layout settings"). The tree builder
put 1,102 buffers on ``core_clk`` for 5,648 sinks and 42 on ``tx_clk`` for
258. The derivative has no earlier tree that the chip was built around, so
its insertion delays are recorded and not bounded
(``make five-lane-check-clocks``, the router's own extraction):

===================================  ===============  ===============
figure                               slow             fast
===================================  ===============  ===============
``core_clk`` insertion delay         2.121 ns         0.937 ns
``core_clk`` skew                    0.334 ns         0.122 ns
``tx_clk`` insertion delay           0.718 ns         0.350 ns
``tx_clk`` skew                      0.011 ns         0.007 ns
SRAM clock advance, least            1.004 ns         0.423 ns
(tap bank of lane 2)
SRAM clock advance, lane 4's bank    1.181 ns         0.507 ns
SRAM hold slack, least               +0.559 ns        +0.251 ns
===================================  ===============  ===============

The advance meets the planned 0.85 ns with 154 ps to spare. Lane 4's bank,
the westmost, gets its clock about 0.17 ns before those of lanes 0 to 3.
Hold was repaired with 932 buffers (8,509.5 um2, 0.91% of the cell area):
478 at input ports, 237 at SRAM inputs and 217 between registers.

Routed
~~~~~~

===============================  ===============  ===============  ===============
figure                           placement        clock tree       routed
===============================  ===============  ===============  ===============
``core_clk`` setup WNS / TNS     +0.142 / 0 ns    +0.481 / 0 ns    +0.183 / 0 ns
``tx_clk`` setup WNS             +2.848 ns        +2.496 ns        +2.506 ns
hold WNS, ``core_clk`` /         ideal clocks     +0.050 /         +0.095 /
``tx_clk``                                        +0.050 ns        +0.083 ns
utilization                      54.54%           55.13%           55.13%
global route                     161 gcell edges  not routed       250 gcell edges
                                 over the                          over the
                                 derated                           derated
                                 capacity                          capacity, all
                                                                   with free tracks
detailed route                   not routed       not routed       0 violations
===============================  ===============  ===============  ===============

Global routing after the tree read +0.083 ns and its repair +0.563 ns.
It left 346 tracks over the derated capacity on 295 gcell edges, and 268
on 250 after the repair's incremental route. The router's own extraction
read the routed block at +0.561 ns, and the corner parasitics that read as
sign-off's at +0.431 ns. The recovery stage
then sized down above 0.20 ns and took the block to +0.183 ns and
4,389 um2 less area. The routed standard cells come to 940,170 um2 without
fill and decap, 2.32% of it in 77 spare groups. Detailed routing cleared
the global router's overflow, as at four lanes.

The development sign-off run on this layout read +0.183 ns of setup at
the slow corner, where the worst path runs from the delay line's
``mac_cycle[1]`` into ``gen_lane[3]``'s ``product_k1``, and +0.083 ns of
hold, into the first bus stage at the fast corner.

.. image:: layout_5lane.png
   :alt: Routed five-lane layout

The routed five-lane layout of run C (``make five-lane-layout-picture``).

ECO
---

``6_final`` is the hand-off. The ECO stage reads it with the parasitics of
the last sign-off timing run (``build/signoff_timing/parasitics``), repairs
setup and hold only where they fail, gives the input ports their buffers
back, legalizes the new cells with every other cell locked, routes the
touched nets and fills again. Its output
``7_eco`` then takes the place of ``6_final``. On the three-lane layout of
pnr-07 it found setup and hold met (+0.650 and +0.059 ns with sign-off's
parasitics) and changed nothing. It has not been run at four lanes.
