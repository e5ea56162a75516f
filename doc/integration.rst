Grundy-XPIC integration notes
=============================

Grundy-XPIC is handed to the chip as one hard block, ``grundy_xpic``, with
four lanes and seven SRAMs (release 3.2, section "Release 3.2: correlation
writes"), and from release 4.0 also as a five-lane derivative with eight SRAMs in an outline of its own (section "Release
4.0: the five-lane derivative"), which ships as release 4.1 (section
"Release 4.1: the derivative's centre tap on tap 5"). Each is routed on Metal1 to Metal5, its
supply pins are TopMetal1 straps, and TopMetal2 is left to the chip. The
receive stream enters on the west edge, the separated symbols leave on the
east edge, and the transmit framer's 128-bit bus crosses the middle third
from the framer on the north side to the modulator on the south side. This page gives what the chip
needs to place, feed, clock, test and time the block. The ports and registers
are described in the interface document, the floorplan and clock tree in the
floorplan document.

Apart from its first section, the page describes the four-lane block as
of release 3.0, a 160 MHz grade of release 2.1 laid out anew as a drop-in
for release 2.0 (section "Release 3.0"). Release 3.1 and the four-lane
block of release 4.0 keep that outline, those pins and those feed points.
Figures of release 3.0 come from the release build of commit ab4df8a (run record signoff-08)
and will be renewed from the release run. Other layout figures come from
signoff-06, the whole sign-off run on a clean checkout of the release 2.0
commit 91f4064, and from the project's checks and the views of the same
build. They hold for release 2.1 as well, whose ECO keeps every cell, the
clock tree, the pins and every mask from Via3 up. Figures of what release
2.1 changes come from signoff-07, the whole sign-off run on a clean checkout
of the release 2.1 commit 0024903, and the checks and views of its build.
Release 1.1's figures, where they are still given, come from signoff-04, the
whole sign-off run on a clean checkout of the release 1.1 commit 719eafb.

Release 3.2: correlation writes
-------------------------------

Release 3.2 is the four-lane block with the correlation write rule of the
interface description ("Registers"): a written value stands for the window
that it replaced, and 256 symbols after the write the register is again the
sum over the last 256 pairs. Release 3.1 left the written value less the
replaced sum in the register until the next core reset, so firmware for
release 3.1 or for the five-lane release 4.1 must not write correlation
registers.

The ports, the register map, the ports' cycle timing, the latency of 20
clocks, ``VERSION`` (0x5850040A) and the outline, pins, SRAMs, straps and
feed points are release 3.1's (``make check-drop-in-routed``: die, 386 pins,
7 SRAMs and 94 straps unchanged). The cells, the scan chains (9 chains,
5,392 flops, where release 3.1 had 5,304), the clock trees and the wiring
are new. A chip that holds release 3.1 therefore takes release 3.2's GDS,
netlists, parasitics and timing models, times its paths to the block again
with them, and makes its test patterns again from release 3.2's netlist.

Power on the workload, typical corner, and insertion delays against release
2.0's, from the release build (run record signoff-12):

==============================================  ==============  ==============  ==============
figure                                          release 3.2     release 3.2     release 3.1
                                                160 MHz         140 MHz         160 MHz
==============================================  ==============  ==============  ==============
power on the workload                           80.28 mW        70.79 mW        80.7 mW
static IR drop on VDD                           0.183%                          0.126%
``core_clk`` insertion, slow / fast             2.176 / 0.953                   2.208 / 0.947
                                                ns                              ns
``tx_clk`` insertion, slow / fast               0.670 / 0.320                   0.668 / 0.319
                                                ns                              ns
clock skew at the flops, slow / fast            0.263 / 0.126                   0.387 / 0.163
                                                ns                              ns
==============================================  ==============  ==============  ==============

Release 2.0's insertion delays, which the chip's clock advance was built
around, are 2.180 and 0.954 ns on ``core_clk`` and 0.656 and 0.304 ns on
``tx_clk``. Release 3.2 is within 4 ps of them on ``core_clk``, so a chip
that keeps its clock advance sees the block's registers take ``tx_clk`` up
to 16 ps later at the fast corner, as with release 3.1. The timing models
state release 3.2's own figures.

Release 4.1: the derivative's centre tap on tap 5
-------------------------------------------------

Release 4.1 is the five-lane derivative with its reset centre tap on tap 5
(interface document, "Taps"). Nothing else changes at the ports or in the
register map, and the four-lane block is not touched. The change is a
metal-only ECO on release 4.0's routed derivative, made with its spare
cells (ECO notes).

The chip takes release 4.1's GDS, netlists, parasitics and timing models,
which ``make eco-views`` writes to ``build/eco1/views``. The outline, the
pins, the feed points, the abstract, the clock trees and every base layer
are release 4.0's, so the block's place, the chip's pin routing, its supply
mesh and its clock budget stay as they are. The scan chains are release
4.0's too, but the lanes' bank registers now capture through the new gates,
so the test patterns must be generated again from release 4.1's netlist.

``VERSION`` reads 0x5850050C on both releases of the derivative. Firmware
that must tell them apart reads tap 5 of HH (``TAP`` 0x45) before the first
sample: 8192 on release 4.1 and 0 on release 4.0. On release 4.1 the start
taps that release 4.0's firmware writes before the first sample (tap 5 of
HH and VV to 8192, tap 6 of both to 0) are the reset values, so the writes
are not needed and do no harm, and firmware that must run on both keeps
them.

Four masks differ from release 4.0, as ``checks/mask_diff.py`` found them
(``make eco-masks``, comparing the two GDS files layer by layer):

======  ========  ============  ================  ==========================================
mask    datatype  xor shapes    xor area (um2)    differences within (um)
======  ========  ============  ================  ==========================================
Via1    19/0      32            0.95              (1099.585, 602.605) to (1206.310, 727.955)
Metal2  10/0      129           318.08            (1069.815, 581.135) to (1206.320, 729.265)
Via2    29/0      164           5.82              (1069.825, 581.185) to (1206.310, 729.215)
Metal3  30/0      71            193.55            (1069.775, 581.180) to (1206.360, 729.220)
======  ========  ============  ================  ==========================================

Only the drawing datatypes differ. Metal1, every mask from Via3 up, and
every base layer are unchanged. A chip already on release 4.0's masks needs
new Via1, Metal2, Via2 and Metal3 masks alone, with its fill on Metal2 and
Metal3 made again over the block.

The ECO uses 10 of the 1,463 spare gates and flops, all in group g46, and
1,453 are left:

=======  ========================================================  ====  =======
group    used cells                                                used  free
=======  ========================================================  ====  =======
g46      ``or2``, ``nor2``, ``nand2``, ``a21oi``, ``o21ai``,       10    9
         ``mux2``, ``inv_0``, ``inv_1``, ``and2_6``, ``and2_7``
others   none                                                      0     19 each
=======  ========================================================  ====  =======

No AND2 within 100 um of a configuration register was taken, so the fewest
free spare AND2 in reach of one stays 16 (at ``u_config_regs.modulus[13]``),
and every spare pin can still be reached (0 of 4,697 shut in). Group g46
has no free OR2, NOR2, NAND2, A21OI, O21AI, MUX2 or inverter left, but its
six AND2, its XOR2, its buffer and its flop remain, and every other group
is whole.

==========================================  ==============  ==============
figure                                      release 4.0     release 4.1
==========================================  ==============  ==============
setup, slow corner, 140 MHz                 +0.183 ns       +0.105 ns
hold, every corner and mode                 +0.083 ns       +0.083 ns
power on the workload, 140 MHz              89.735 mW       89.023 mW
static IR drop, VDD                         0.080%          0.080%
routed standard cells                       940,169 um2     940,169 um2
clock insertion ``core_clk``, slow / fast   2.121 / 0.937   2.121 / 0.937
skew ``core_clk``, slow / fast              0.334 / 0.122   0.334 / 0.122
hold buffers                                932, 0.91%      932, 0.91%
==========================================  ==============  ==============

Figures of release 4.1 come from signoff-11, the whole sign-off run on a
clean checkout of the release 4.1 commit c7138a0, and the checks and views
of its build. The two power figures come from different workloads: release
4.1's five-lane workload case starts from the reset taps and runs 14,336
symbols, release 4.0's started from firmware start taps and ran 13,000.

Release 4.0: the five-lane derivative
-------------------------------------

Release 4.0 adds ``grundy_xpic`` at five lanes, a hard block of its own for
hops with more delay spread, at 140 MHz only. Its ports, beat formats,
register map, firmware rules, resets, scan scheme and port budgets are the
four-lane block's (interface document, "Five-lane derivative"), and so are
the layers it uses and leaves to the chip. Its outline, pin places, SRAMs,
straps, feed points and clock trees are new, so the chip takes it as a new
block with its own views. The four-lane block of release 3.1 is unchanged
and stays the drop-in for release 2.0. The figures below come from the
released five-lane layout (commit 0ec9e74, rebuilt byte for byte by the
release run of 3535668), the project's checks and views of that build,
and a development run of the five-lane sign-off on it, whose figures the
release run (run record signoff-10) repeats.

Outline, pins and macros
~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 1988.16 x 1239.84 um (2,465,000 um2, 1.6036:1
along west-east), placed unrotated. It keeps its cells one row (3.78 um)
inside its north and south edges and 13 sites (6.24 um) inside its west
and east edges, as the four-lane block does, so it needs no halo outside
the outline.

Every port keeps its edge and layer, and the bus keeps bit 0 at the west
end on both edges. The places are new (pin positions in block coordinates,
from the routed DEF):

==================================  =====  ================================
pins                                edge   five lanes
==================================  =====  ================================
``core_clk``                        west   y = 619.92
``core_rst_n``, ``scan_en``,        west   y = 624.12, 615.72, 611.94
``test_mode``
``s_axis_*``                        west   y = 630.00 to 766.08, port order
``scan_in[0]`` to ``scan_in[7]``    west   y = 191.94 to 1051.68
``scan_out[0]`` to ``scan_out[7]``  west   y = 188.16 to 1047.90
``m_axis_*``                        east   x = 1987.80, y = 554.40 to
                                           682.92, port order
``tx_bus_in[0]`` to ``[127]``       north  x = 677.28 to 1310.88,
                                           y = 1239.48
``tx_clk``                          north  x = 994.08
``tx_rst_n``, ``scan_tx_in``        north  x = 669.60, 672.96
``tx_bus_out[0]`` to ``[127]``      south  x = 677.28 to 1310.88, y = 0.36
``scan_tx_out``                     south  x = 672.96
==================================  =====  ================================

The bus takes the middle third of the core less 10 um at each end, 4.99 um
a bit, and snapped to the Metal4 tracks the pins stand 4.80 or 5.28 um
apart. Each ``tx_bus_out`` bit lies straight below the same bit of
``tx_bus_in``. The stream pins are in port order, ``tdata`` bit 0 first,
then ``tuser``, ``tvalid`` and ``tready``. The abstract holds 384 signal
pins and every one of their places.

The block holds eight SRAMs: five 64x64 tap banks standing upright in the
east third (lane 4 at x = 1440.00 um, then lanes 0 to 3 up to x =
1877.28 um), the 64x64 correlation bank upright at x = 588.00 um, and the
two 256x32 history banks in the north-west and south-west corners
(floorplan document, "Release 4.0: the five-lane derivative"). Their
blockages are inside the block's Metal1 to TopMetal1 blockage, so the chip
sees none of them.

Power and drop
~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are TopMetal1 straps across the whole core, laid by the
same rules as at four lanes, and the abstract has 64 of them as pins. The
chip feeds them from the same TopMetal2 mesh, VDD and VSS lines each every
100 um with the pairs 50 um apart (VDD at y = 50, 150, 250 um and on, VSS
at y = 100, 200, 300 um and on, in block coordinates). That gives 420 VDD
and 348 VSS feed points (``make five-lane-feed-points``), and the scratch
chip of the views check joined every one of them with a via.

=========================================  ==================================================
figure                                     five lanes, 140 MHz
=========================================  ==================================================
power on the workload, typical corner      89.7 mW (89.735 mW)
worst static drop in the block             0.080% (0.96 mV) on VDD, 0.069% (0.83 mV) on VSS
left to the chip's grid                    2.92%, 3% less the block's drop
=========================================  ==================================================

The power is the development sign-off run's total on the bench's workload
at 7.1428 ns, against 71.2 mW for the four-lane block at 140 MHz. By group
(``make five-lane-power-report`` on that run, whose instance table it
matches to the microwatt):

=============================================  =========
group                                          mW
=============================================  =========
clock-tree cells                               2.826
clock nets, wires and sink pins                4.969
register and clock-gate clock pins             15.517
register internal power beyond the clock pin   7.844
register output nets                           3.625
combinational logic                            30.243
SRAM macros (the kit's typical Liberty)        24.698
leakage                                        0.013
=============================================  =========

The lanes take 39.3 mW of it (18.8 mW in their tap banks), the top level's
tree, repair and port cells 17.1 mW and the decorrelator 15.8 mW. The
fifth tap bank and lane account for most of the rise over the four-lane
block.
The worst drop on both nets lies in the 30 um gap between the tap banks of
lanes 1 and 2 (x = 1743 to 1745 um), in cells of lanes 2 and 3.

The total rests on the kit's typical SRAM Liberty and on a workload run
without cell delays, so glitch power is not in it. The drop was taken with
an ideal mesh at the feed points, and current density was not judged.

Clocks
~~~~~~

The derivative runs ``core_clk`` at 7.1428 ns (140 MHz) only, ``tx_clk``
at 8.0 ns and both at 40 ns in shift, with the four-lane block's
uncertainties and port budgets. The views carry these 140 MHz constraints.

The chip delivers each clock early by the block's insertion delay, and the
port budgets count from it. The four-lane block keeps release 2.0's
insertion delays within 25 ps (fast) and 60 ps (slow). The derivative has
no earlier tree to keep, so its delays are recorded and not bounded, and
the chip must take these figures (``make five-lane-check-clocks``, the
block's own extraction, mean late arrival at the flops):

=============================  ===========  ===========  ========================
figure                         slow         fast         four lanes, release 3.1
=============================  ===========  ===========  ========================
``core_clk`` insertion delay   2.121 ns     0.937 ns     2.208 / 0.947 ns
``tx_clk`` insertion delay     0.718 ns     0.350 ns     0.668 / 0.319 ns
``core_clk`` skew at the       0.334 ns     0.122 ns     0.387 / 0.163 ns
flops
``tx_clk`` skew at the flops   0.011 ns     0.007 ns     0.017 / 0.013 ns
SRAM clock advance, least      1.004 ns     0.423 ns     1.115 / 0.442 ns
(planned at least 0.85 slow)
=============================  ===========  ===========  ========================

The timing models state their own reference in their comments, with the
views' extraction and each corner in a session of its own: the ``core_clk``
budgets count from 2.043 ns (slow), 1.311 ns (typical) and 0.900 ns (fast)
after the pin, and the ``tx_clk`` budgets from 0.705, 0.480 and 0.354 ns.
Their clock-tree arcs span 0.306 to 2.283 ns on ``core_clk`` and 0.670 to
0.734 ns on ``tx_clk`` at the slow corner. As at four lanes, the chip must
time the models with propagated clocks.

Test and spares
~~~~~~~~~~~~~~~

The eight core chains hold 706 flops each and the transmit chain 258, 5,906
flops in all with the 77 spare flops (``make five-lane-check-scan``). The
chip generates the derivative's test patterns from its own netlist.

The block carries 77 spare groups of the four-lane kind (1,925 cells,
21,794.6 um2, 2.32% of the standard-cell area), none used. Two groups lie
within 100 um of every configuration register and one within 200 um of
every point of the rows (69.7 and 194.8 um at the worst). ``make
five-lane-check-spare-access`` found none of the 4,697 spare pins shut in,
and at least 16 free AND2 with every pin reachable within 100 um of every
configuration register, exactly 16 at ``u_config_regs.modulus[13]``, so
the rule has no gate to spare there. ``grundy_xpic_spares.rpt`` lists every
spare cell.

Views
~~~~~

``make five-lane-views`` writes the same set as ``make views`` to
``build/5lane/views``, from the derivative's ``6_final`` and with
``func_140.sdc`` as its functional constraints. Every read-back check of
section "What was checked" passed on it: the GDS (1988.16 x 1239.84 um,
164,347 instances, 384 pin labels), the abstract, the 420 and 348 feed
crossings in the scratch chip, the three timing models within 2 ps of the
flat layout at every port and on both clock trees, the netlist with and
without supplies, the SPEF (601.1 pF at the typical corner, 529.0 pF fast,
673.2 pF slow) and the cell-usage report. The netlist view with the views'
SPEF and the flat constraints gave:

==============  ================  ==============
corner          setup, ``func``   hold, ``func``
==============  ================  ==============
slow            +0.108 ns         +0.292 ns
typical         +2.267 ns         +0.174 ns
fast            +2.864 ns         +0.083 ns
==============  ================  ==============

where the development sign-off run gave +0.183 ns of setup at the slow
corner and +0.083 ns of hold over every corner and mode. The views read
the slow corner 0.075 ns lower than sign-off, because each port budget
names one reference register and the views' extraction is not sign-off's
(section "Views").

What differs from the four-lane block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================  ===============================
item                              four lanes, release 3.1          five lanes, release 4.0
================================  ===============================  ===============================
die                               1802.88 x 1126.44 um             1988.16 x 1239.84 um
pin places                        release 2.0's (drop-in)          by the edge rules
SRAMs                             7 (4 tap banks)                  8 (5 tap banks)
TopMetal1 straps as pins          53                               64
feed points, VDD / VSS            319 / 264                        420 / 348
core clock                        160 MHz, or 140 MHz              140 MHz
insertion delays                  within bounds of release 2.0's   recorded, not bounded
scan chains                       8 x 630 or 631 + 258             8 x 706 + 258
spare groups                      61                               77
``VERSION``                       0x5850040A                       0x5850050C
views                             ``build/views``                  ``build/5lane/views``
================================  ===============================  ===============================

A chip that has room for the four-lane block does not have room for the
derivative, which is 185.28 um wider and 113.40 um taller, and its pin
places move with it. Nothing of the four-lane hand-off serves the
derivative.

Release 3.1
-----------

Release 3.1 is release 3.0 with less power at 160 MHz: the same function,
register map and firmware rules, the same ports' cycle timing and latency
of 20 clocks, the same outline, pins, SRAMs, straps and feed points (``make
check-drop-in-routed``: die, 386 pins, 7 SRAMs and 94 straps unchanged).
The cells, the clock trees and the wiring are new, so the chip takes
release 3.1's GDS, netlists, parasitics and timing models, and generates
its test patterns again from its netlist.

Power on the workload, typical corner, from the release build (run record
signoff-09; by group from ``make power-report``, run record power-01):

==============================================  ==============  ==============  ==============
figure                                          release 3.1     release 3.1     release 3.0
                                                160 MHz         140 MHz         160 MHz
==============================================  ==============  ==============  ==============
total                                           80.7 mW         71.2 mW         84.7 mW
clock tree cells and clock nets                 7.29 mW                         9.34 mW
register and clock-gate clock pins              14.72 mW                        17.37 mW
registers' data and output nets                 10.54 mW                        10.23 mW
combinational logic                             26.71 mW                        26.36 mW
SRAM macros                                     21.41 mW                        21.41 mW
leakage                                         0.01 mW                         0.01 mW
static IR drop on VDD                           0.126% (1.51    0.110% (1.32    0.097% (1.16
                                                mV)             mV)             mV)
==============================================  ==============  ==============  ==============

The 140 MHz figure is the same layout at 7.1428 ns; its split was not
made. The SRAM figure rests on the kit's typical Liberty, and the totals on
a workload run without cell delays, so glitch power is not in them. The
saving of the gates holds for any traffic in which the registers load as
rarely as in the workload (run record power-01).

Insertion delays against release 2.0's, the block's own extraction as in
section "Release 3.0" (``make check-clocks``):

============  ======  ===========  ===========  ==========  =======
clock         corner  release 2.0  release 3.1  difference  bound
============  ======  ===========  ===========  ==========  =======
``core_clk``  slow    2.180 ns     2.208 ns     +28.1 ps    60 ps
``core_clk``  fast    0.954 ns     0.947 ns     -6.7 ps     25 ps
``tx_clk``    slow    0.656 ns     0.668 ns     +11.9 ps    60 ps
``tx_clk``    fast    0.304 ns     0.319 ns     +15.3 ps    25 ps
============  ======  ===========  ===========  ==========  =======

A chip that keeps release 2.0's clock advance sees the block's registers
take ``tx_clk`` up to 15.3 ps later at the fast corner, out of hold at the
transmit bus inputs, and ``core_clk`` up to 28.1 ps later at the slow
corner, out of setup at the chip's registers that the block's outputs
feed. The timing models state release 3.1's own figures. Clock skew inside
the block rose to 0.387 ns at the slow corner (0.226 ns in release 3.0);
the port registers stay within sign-off's bound of their mean arrival
(sign-off ``clocks``).

Release 3.0
-----------

Release 3.0 runs the core at 160 MHz (6.25 ns). The function, the register
map and the firmware rules are release 2.1's, cycle for cycle, with the
same latency of 20 clocks. The same layout is signed off at 140 MHz as
well, each grade by its own sign-off configuration and design file, and the
views carry the 160 MHz constraints (section "Clocks").

Nothing changes at the chip's side of the block. The outline, every signal
pin's shape and place, the SRAMs' places and orientations and the TopMetal1
and Metal5 straps are release 2.0's exactly, and ``make
check-drop-in-routed`` compares them with release 2.0's routed DEF (checks
document, "Drop-in"). On the release build it found the die, 386 pins,
7 SRAMs and 94 straps unchanged. The feed points follow the straps, so they
are release 2.0's too, and so are the outline, pin and strap figures in the
sections below. The cells, the clock trees and the wiring are new, so the
chip takes release 3.0's GDS, netlists, parasitics and timing models, and
generates its test patterns again from its netlist.

The chip delivers each clock early by the block's insertion delay, so the
trees were built to keep release 2.0's, within the bounds of ``make
check-clocks`` (section "Clocks"):

============  ======  ===========  ===========  ==========  =======
clock         corner  release 2.0  release 3.0  difference  bound
============  ======  ===========  ===========  ==========  =======
``core_clk``  slow    2.180 ns     2.208 ns     +27.7 ps    60 ps
``core_clk``  fast    0.954 ns     0.970 ns     +16.2 ps    25 ps
``tx_clk``    slow    0.656 ns     0.664 ns     +7.7 ps     60 ps
``tx_clk``    fast    0.304 ns     0.306 ns     +1.7 ps     25 ps
============  ======  ===========  ===========  ==========  =======

A chip that keeps release 2.0's clock advance sees the block's registers
take each edge later by the difference. That comes out of hold at the
block's inputs and out of setup at the chip's registers that the block's
outputs feed, at most 16.2 ps at the fast corner and 27.7 ps at the slow
one. The timing models state release 3.0's own figures.

Power on the workload rises with the clock, to 84.7 mW at 160 MHz and 74.7
mW at 140 MHz on the release build, against release 2.0's 72.4 mW at 140
MHz (run record signoff-08). The static drop in section "Power" is release
2.0's; release 3.0's is 0.097% (1.16 mV) on VDD at 160 MHz, with the same
feed points.

The block carries 60 groups of spare cells, each as in section "Spare
cells", and none is used. Every open spare output keeps a Via1 site that no
other net's Metal2 covers. The layout flow holds that site with a Metal2
keep-out while the block is routed and takes the keep-out away before the
database is saved, so the routed block and its DEF carry no obstruction. A
later metal-only fix lands a Via1 on the held site and leaves on Metal2. A
spare input is reached through the Via1 of its tie net, which the fix takes
over. ``make check-spare-access`` names any spare pin that has no reachable
site left. On the release build it found none of the 3,660 spare pins
shut in, and at least 16 free AND2 with every pin reachable within 100 um of
every configuration register, exactly 16 at
``u_config_regs.penalty_shift[2]``. To route its new nets, the fix holds
every other net in a scratch session, as release 2.1's did (section "Spare
cells", steps 3 and 4).

Release 2.1
-----------

In release 2.1 a ``COMMAND`` beat with ``RESTART`` set clears
``PENALTY_FLOOR`` exactly as a write of 0 in its place in the input stream
would (interface document, "Where requests meet"). Nothing else changes at
the ports or in the register map. The change is a metal-only ECO on release
2.0's routed block, made with its spare cells (section "Spare cells").

The chip takes release 2.1's GDS, netlists, parasitics and timing models,
which ``make eco-views`` writes to ``build/eco2/views``. The outline, the
pins, the feed points and the abstract are release 2.0's, so the block's
place, the chip's pin routing and its supply mesh stay as they are. The scan
chains are release 2.0's too, but the sixteen floor flops now capture through
the new gates, so the test patterns must be generated again from release
2.1's netlist.

The firmware writes ``PENALTY_FLOOR`` as 265 once ``STATUS`` shows both
outputs in DD after a window end, and as 0 once it shows either in CMA. A
``RESTART`` clears the floor by itself, so no write is needed ahead of it. The
write of 0 ahead of every ``RESTART`` that release 2.0 needs does no harm on
release 2.1, and firmware that must run on both releases keeps it.

Four masks differ from release 2.0. They were taken by
``checks/mask_diff.py`` (``make eco-masks``), which compares the two GDS
files layer by layer (checks document, "Mask comparison"):

======  ========  ============  ================  ==========================================
mask    datatype  xor shapes    xor area (um2)    differences within (um)
======  ========  ============  ================  ==========================================
Via1    19/0      57            1.73              (601.345, 576.565) to (745.055, 656.975)
Metal2  10/0      141           144.23            (599.415, 576.515) to (748.425, 662.905)
Via2    29/0      179           6.39              (599.425, 576.565) to (748.415, 662.855)
Metal3  30/0      82            434.43            (599.375, 576.560) to (763.300, 662.860)
======  ========  ============  ================  ==========================================

Only the drawing datatypes differ. The pin, text and resistor datatypes of
Metal2 and Metal3, Metal1, every mask from Via3 up and every base layer are
unchanged. A chip already on release 2.0's masks needs new Via1, Metal2,
Via2 and Metal3 masks alone, with its fill on Metal2 and Metal3 made again
over the block (section "Fill and density").

The ECO uses 18 of the 1,083 spare gates and flops, and 1,065 are left:

=======  ======================================  ====  ====
group    used cells                              used  free
=======  ======================================  ====  ====
g00      ``and2_0``, ``and2_2`` to ``and2_5``    5     14
g01      ``and2_0``, ``and2_1``                  2     17
g02      ``and2_0``, ``and2_3``, ``inv_0``,      4     15
         ``inv_1``
g03      ``and2_0``, ``and2_2`` to ``and2_7``    7     12
g04-g56  none                                    0     19 each
=======  ======================================  ====  ====

After the ECO the fewest free spare AND2 within 100 um of a configuration
register is 7 (at ``conv_threshold[15]``), against 16 before. The groups'
reach does not change, because every group still has free gates: 91.7 um
from a configuration register to its second group and 196.5 um from a point
of the rows to the nearest group.

Release 2.0
-----------

Release 2.0 has release 1.2's penalty floor in its RTL and adds 57 groups of
spare cells for later fixes in the metal layers (section "Spare cells"). Release
1.2 made the floor as an ECO on release 1.1's routed block. Release 2.0 is laid
out anew, so the chip must take its abstract, netlists, timing models,
parasitics and GDS in place of release 1.2's. The register map and the firmware
rule are release 1.2's: ``PENALTY_FLOOR`` (0x0C, reset 0) is written as 265
once ``STATUS`` shows both outputs in DD after a window end, as 0 once it
shows either in CMA, and as 0 ahead of every ``RESTART``. At 0, the reset
value, the block behaves as release 1.1.

The outline is derived again from the new netlist and the planned spares at
52% starting utilization, so the block grows from 1778.40 x 1111.32 um to
1802.88 x 1126.44 um. The pins keep their edges, layers and order, and the
SRAMs keep their arrangement and orientation. The positions move with the
outline (pin positions in block coordinates, from the routed DEF):

==================================  =====  ===========================  ===========================
pins                                edge   release 1.2                  release 2.0
==================================  =====  ===========================  ===========================
``core_clk``                        west   y = 555.66                   y = 563.22
``core_rst_n``, ``scan_en``,        west   y = 559.86, 551.46, 547.68   y = 567.42, 559.02, 555.24
``test_mode``
``s_axis_*``                        west   y = 446.88 to 705.18         y = 562.38 to 711.48
``scan_in[0]`` to ``scan_in[7]``    west   y = 183.96 to 931.56         y = 184.80 to 945.42
``scan_out[0]`` to ``scan_out[7]``  west   y = 179.76 to 927.36         y = 181.02 to 941.64
``m_axis_*``                        east   x = 1778.04,                 x = 1802.52,
                                           y = 406.98 to 514.08         y = 413.28 to 566.58
``tx_bus_in[0]`` to ``[127]``       north  x = 607.20 to 1171.20,       x = 615.36 to 1187.52,
                                           y = 1110.96                  y = 1126.08
``tx_clk``                          north  x = 889.44                   x = 901.44
``tx_rst_n``, ``scan_tx_in``        north  x = 600.00, 602.88           x = 608.16, 611.04
``tx_bus_out[0]`` to ``[127]``      south  x = 607.20 to 1171.20,       x = 615.36 to 1187.52,
                                           y = 0.36                     y = 0.36
``scan_tx_out``                     south  x = 602.88                   x = 611.04
==================================  =====  ===========================  ===========================

The stream pins are placed for wire length within 150 um of the middle of
their edge, so their order within the bus changes from one layout to the
next. The bus bits keep bit 0 at the west end on both edges, each
``tx_bus_out`` bit straight below the same bit of ``tx_bus_in``, at a pitch
that grows from 4.44 to 4.51 um with the middle third. The tap banks move
24.48 um east and 7.56 um north, the correlation bank 8.16 um east and
7.56 um north, and the north-west history bank 15.12 um north with the edge,
while the south-west one stays (floorplan document, "Macros"). The supply
straps follow the new columns, so the feed points are new as well (section
"Power").

Placement and pins
------------------

The block is a rectangle of 1.6:1 along west-east, 1802.88 x 1126.44 um. It is
placed unrotated. A mirror about the north-south axis is possible only if the
framer and the modulator mirror their bus order with it.

Every signal pin is a Metal3 shape on the west and east edges or a Metal4
shape on the north and south edges, on the outline.

=====  ======  ==========================================  ==============================================  ======================
edge   layer   ports                                       order                                           faces
=====  ======  ==========================================  ==============================================  ======================
north  Metal4  ``tx_rst_n``, ``scan_tx_in``,               west to east: ``tx_rst_n``, ``scan_tx_in``,     transmit framer
               ``tx_bus_in[127:0]``, ``tx_clk``            bit 0 to bit 127, in the middle third;
                                                           ``tx_clk`` between bits 63 and 64
south  Metal4  ``scan_tx_out``, ``tx_bus_out[127:0]``      west to east: ``scan_tx_out``, bit 0 to         modulator
                                                           bit 127, each bit straight below the same
                                                           bit of ``tx_bus_in``
west   Metal3  ``core_clk``, ``core_rst_n``, ``scan_en``,  around the middle of the edge; the stream       receive stream source
               ``test_mode``, ``s_axis_*``                 bits are placed for wire length, not in bit
                                                           order
west   Metal3  ``scan_in[7:0]``, ``scan_out[7:0]``         spread along the edge, chain 0 southmost,       chip's scan access
                                                           ``scan_out[i]`` just south of ``scan_in[i]``
east   Metal3  ``m_axis_*``                                around the middle of the edge, placed for       output stream sink
                                                           wire length
=====  ======  ==========================================  ==============================================  ======================

The bus takes the middle third less 10 um at each end, so its pitch is a third
of the core width less 20 um over 128 bits, (596.80 - 20) / 128 = 4.51 um.
Snapped to the routing grid, the pins stand 4.32 or 4.80 um apart. Both bus
edges keep bit 0 at the west end, which is the framer's and the modulator's
own order, so the bus needs no crossing in the chip's routing. The exact place
of every pin is in the abstract.

Every pin carries its antenna figures in the abstract (gate area on inputs,
diffusion area on outputs, and the partial metal area inside the block), so
the chip's antenna check sees the gates and drivers behind the pins.

Layers and keep-outs
--------------------

==============  ================================================================
layer           over the block
==============  ================================================================
Metal1-Metal5   the block's own, blocked over the whole outline
TopMetal1       the block's supply straps, as pins under a blockage over the
                whole outline. The chip reaches them only by vias from
                TopMetal2.
TopMetal2       free for the chip, which runs its supply mesh here
==============  ================================================================

Nothing of the chip may be placed inside the outline. The block keeps its own
cells one row (3.78 um) inside its north and south edges and 13 sites
(6.24 um) inside its west and east edges, so it needs no halo outside the
outline.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps running north-south across the whole
core: 19 pairs of 3.2 um straps, 83 to 86 um apart where no SRAM is in the
way, plus one 6 um strap over each supply window of every upright SRAM. The
abstract check counts all 53 of them as pins, 29 on ``VDD`` and 24 on
``VSS``.

The chip feeds the straps from a TopMetal2 mesh that runs west-east over the
block, VDD and VSS straps each every 100 um with the pairs 50 um apart, and a
via wherever a chip strap crosses a block strap of its own net. In block
coordinates the VDD lines lie at y = 50, 150, 250 um and on, and the VSS lines
at y = 100, 200, 300 um and on. The block's drop was measured with the supply
fed only at these crossings, so the chip must provide this mesh or a finer
one. The feed points are derived from the routed DEF by
``flow/feed_points.py`` (``make feed-points``), which gives
319 feed points on VDD and 264 on VSS, as at release 1.1 but at the new x
positions of the straps.

The specification allows 3% static drop per rail. The chip's and the block's
drops add, so the 3% is shared between them:

=========================================  ====================================================================
figure                                     value
=========================================  ====================================================================
power on the workload, typical corner      72.4 mW (72.4 mW at release 1.2)
worst static drop in the block             0.119% (1.42 mV) on VDD, 0.114% (1.36 mV) on VSS
left to the chip's grid                    2.88%, 3% less the block's drop
=========================================  ====================================================================

Current density is not judged at block level, and the drop was taken with an
ideal mesh at the crossings, so the chip's own grid resistance comes out of
its share.

Clocks
------

==============  =======================  ===========  ==========  =============  ============  ==============================
clock           pin                      functional   shift       setup          hold          reaches
                                                                  uncertainty    uncertainty
==============  =======================  ===========  ==========  =============  ============  ==============================
``core_clk``    west, middle of the      6.25 ns      40 ns       0.2 ns         0.05 ns       the equalizer and all seven
                edge                     (160 MHz),   (25 MHz)                                 SRAMs
                                         7.1428 ns
                                         (140 MHz)
``tx_clk``      north, between bus bits  8.0 ns       40 ns       0.25 ns        0.05 ns       the two bus stages and their
                63 and 64                (125 MHz)    (25 MHz)                                 reset synchronizer
==============  =======================  ===========  ==========  =============  ============  ==============================

``tx_clk`` is asynchronous to ``core_clk``, and no signal crosses between
them inside the block, so the chip needs no relation between the two. Either
clock may stop between edges while its domain is out of reset. The other
domain is not affected, and the stopped one resumes where it stood.

The same layout is signed off at both core periods, each grade with its own
sign-off configuration and design file. The hand-off views carry the 160 MHz
constraints. A chip that runs the core at 140 MHz times the block with them
too, since the slower clock only adds slack.

The port budgets (receive inputs 2.9 ns, stream outputs 3.2 ns, bus input
4.4 ns and output 3.6 ns, all with a minimum of 0) count from the mean clock
arrival at the block's registers, which lies the block's insertion delay
after its clock pin. The chip must deliver the clock to the block pin early
by that delay, so that the block's registers see the same edge as the chip's
registers they talk to. Any difference comes out of the port budgets. At
release 1.1 the registers at the ports lay within 0.063 ns of the mean at
every corner.

====================================  =========  =========  =========  ===============================================
figure                                slow       typical    fast       from
====================================  =========  =========  =========  ===============================================
``core_clk`` insertion delay, pin     2.180 ns              0.954 ns   ``build/checks/clock_report.rpt``
to mean register arrival                                               (``make check-clocks``), mean arrival
``tx_clk`` insertion delay            0.656 ns              0.304 ns   ``build/checks/clock_report.rpt``, mean arrival
``core_clk`` skew at the flops        0.161 ns              0.070 ns   ``build/checks/clock_report.rpt``
``tx_clk`` skew at the flops          0.017 ns              0.007 ns   ``build/checks/clock_report.rpt``
====================================  =========  =========  =========  ===============================================

The clock report gives the slow and fast corners from the flow's
extraction, with the same SPEF at both. Its insertion delay is the mean late
arrival of the rising edge at the flops' clock pins, with the SDC's 5% late
derate and the SRAM clock pins left out. ``make check-clocks`` fails when
either clock's insertion delay lies more than 60 ps (slow) or 25 ps (fast)
from the release 2.0 figures above, because the chip delivers its clocks
early by them.

The timing models give the tree in two ways. The comment of each
``grundy_xpic_CORNER.lib`` states the mean arrival that the budgets count
from, and the clock-tree arcs of the clock pins give the earliest arrival at
any register clock pin, SRAMs included, and the latest, both without
derate. On the release 2.0 layout ``make views`` gave:

==========================  ===============  ===============  ===============
figure                      slow             typical          fast
==========================  ===============  ===============  ===============
``core_clk`` mean arrival   2.102 ns         1.331 ns         0.903 ns
``core_clk`` tree arcs      0.299-2.219 ns   0.197-1.409 ns   0.138-0.960 ns
``tx_clk`` mean arrival     0.602 ns         0.404 ns         0.292 ns
``tx_clk`` tree arcs        0.574-0.628 ns   0.382-0.424 ns   0.273-0.311 ns
==========================  ===============  ===============  ===============

The arcs are tables over the input slew at the block's clock pin, and these
are their values at zero slew. The earliest ``core_clk`` arrival is an SRAM
clock pin on the branch of its own (floorplan document, "Clock plan"). At
release 1.1 the comments gave 2.203, 1.368 and 0.903 ns for ``core_clk`` and
0.666, 0.434 and 0.305 ns for ``tx_clk``.

For example, with a core insertion delay of 2.180 ns at the slow corner,
the chip's register that drives ``s_axis_tdata`` should take its edge
2.180 ns after the edge reaches the block's ``core_clk`` pin, as the block's
registers do. Its data must then reach the block pin within 2.9 ns of that
edge.

The timing models carry the block's tree in their clock arcs, so the chip must
time them with propagated clocks. With an ideal clock the block's
clock-to-output comes out short by the insertion delay.

Resets
------

Both resets are active low and asynchronous at the pins. In functional mode
each passes a two-flop synchronizer in its own domain, so a reset takes effect
on the second rising clock edge after the pin falls and ends on the second
edge after it rises. The clock must run while a reset is asserted, and a
reset acts only if its pin stays low across at least two rising edges of its
clock. A shorter pulse may be ignored.

==============  ===================================================  ===================================================
reset           while asserted                                       after release
==============  ===================================================  ===================================================
``core_rst_n``  symbols in flight and unsent replies are dropped,    start-up writes the initial taps and clears the
                every core register takes its reset value,           correlation and history words (260 clocks);
                ``s_axis_tready`` and ``m_axis_tvalid`` are low.     both handshake outputs stay low until it ends.
                The transmit bus keeps running.
``tx_rst_n``    both bus stages are cleared and ``tx_bus_out`` is    ``tx_bus_out`` stays low for two more ``tx_clk``
                low. The core keeps running.                         cycles, then follows ``tx_bus_in`` two cycles late.
==============  ===================================================  ===================================================

No port accepts a transfer while the logic behind it is in reset. The receive
port holds ``s_axis_tready`` low through a core reset and the start-up that
follows it, and the output port holds ``m_axis_tvalid`` low, so
``m_axis_tready`` is ignored. The bus has no handshake; while the transmit
domain is in reset its stages hold zero, so nothing on ``tx_bus_in`` is passed
on.

Test
----

Every flop is a scan flop. There are eight core chains on ``core_clk`` and one
transmit chain on ``tx_clk``, and no chain mixes clocks, because the library
has no lockup latch.

============  ================  =================  ============  ==============================================
chain         scan input        scan output        clock         flops
============  ================  =================  ============  ==============================================
core 0 to 7   ``scan_in[i]``    ``scan_out[i]``    ``core_clk``  629, or 630 in chains 1, 3 and 6, with the 57
                                                                 spare flops among them
transmit      ``scan_tx_in``    ``scan_tx_out``    ``tx_clk``    258: both bus stages and the two flops of the
                                                                 transmit reset synchronizer
============  ================  =================  ============  ==============================================

``scan_en`` high selects shift and opens every clock gate through its test
input. ``test_mode`` high takes both reset synchronizers out of the path, so
the reset pins act on the flops directly. Both clocks shift at 25 MHz (40 ns)
and may shift together. The scan ports have the budgets of the ports beside
them (``scan_in`` 2.9 ns and ``scan_out`` 3.2 ns on ``core_clk``,
``scan_tx_in`` 4.4 ns and ``scan_tx_out`` 3.6 ns on ``tx_clk``), since a
chain's last flop is an ordinary flop of the block. In functional mode the
chip must hold ``scan_en`` and ``test_mode`` low.

A spare flop shifts like any other and captures 0 from its tie-low data
input. The chains of release 2.0 differ from release 1.2's (615 to 659
flops), so the chip's test patterns must be generated again from the
release 2.0 netlist.

Spare cells
-----------

The block carries 57 groups of spare cells for fixes in the metal layers
alone. Each group holds eight ``sg13g2_and2_1``, one each of ``nand2_1``,
``nor2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1`` and ``o21ai_1``, two
``inv_2``, one ``buf_2`` and one reset scan flop ``sg13g2_sdfrbp_1``, with
five tie-low cells and one tie-high cell. Every free gate has its inputs tied
low within its group and its output open. Two groups lie within 100 um (x plus
y) of every configuration register and one within 200 um of every point of
the rows (floorplan document, "Spare cells"). ``grundy_xpic_spares.rpt`` in
the views lists every spare cell with its master, the lower-left corner of
its place in um, its orientation and its group, and which spares are used.
Release 2.1 uses 18 of them (section "Release 2.1").

Release 2.1's floor clear is the worked example of a fix. It needs an AND
gate on each floor bit's data input, after the bit's load-enable multiplexer,
with the inverted ``RESTART`` decode on the other input. The decode already
exists: it is ``u_config_regs._0425_``, the output of a NOR3 and the data
input of ``restart_req``, true only in the cycle of ``cfg_go``. The stages
start from release 2.0's routed database as make rebuilds it:

1. ``eco/flow/1_connect.tcl`` checks that the sixteen floor flops are clocked
   straight from leaves of the core tree, since a clock gate would hold the
   register through a ``RESTART``, and finds the decode. A spare gate is free
   while its output has no net. Release 2.0's router ran other nets' Metal2
   over the open spare outputs, so a pin counts as reachable only where a
   Via1 fits on it under a free Metal2 track. Of 85 free AND2 near the floor,
   63 had every pin reachable and 22 were shut in. The stage takes the
   nearest reachable AND2 to each bit, closest pairs first, and both
   inverters of the free group nearest to them, eight AND gates on each
   inverter to stay within the kit's fanout limit of 8.
2. The same stage releases ``dont_touch`` on the gates it uses and on the
   tie nets that their inputs leave, moves the inputs, makes the new nets and
   stops on any fanout over 8. It removes the wiring of every changed net and
   lists them: 40 nets and a branch of the decode net.
3. ``eco/flow/2_route.tcl`` reads the DEF into a scratch session and holds
   every other signal net as a special net with its own wires, so the router
   cannot move them. The two inverter inputs go on a branch net that starts
   on the decode net's own Metal2 or Metal3 piece nearest to the inverters.
   The changed nets and the branch are routed on Metal2 and Metal3 alone
   (2,865 um of wire), and any violation other than between the decode net
   and its branch stops the stage.
4. ``eco/splice_routes.py`` puts the new routes into the patched DEF, after
   checking that each net connects the same pins in both files, and adds the
   branch to the decode net, which keeps its own wires and its Metal4.
5. ``eco/flow/3_final.tcl`` runs the placement check and the router's own
   check on the joined wiring, which the scratch session saw as two nets,
   then antennas, supply pins and the grid. It writes the database, DEF and
   netlist, extracts the whole block and times it. On the ECO's build of
   0024903 the checks found no violation, setup and hold of ``core_clk``
   stayed at release 2.0's +0.499 ns and +0.082 ns, and the floor paths have
   +1.97 ns of setup slack, all at the router's extraction.
6. ``flow/gds_merge.py`` writes the GDS, and ``make eco-masks`` compares it
   with release 2.0's and fails on a changed mask outside the metal and via
   layers. Sign-off's frozen check then holds every cell, the clock tree and
   every layer from Via3 up to release 2.0's routed block.

An incremental detailed route of the changed nets in the full database, the
method that this section gave up to release 2.0, is not used. It moved
neighbouring wires and clock trunks and left hold at +0.066 ns with no cell
allowed to repair it (design review, "Eighth review: RESTART clears the
floor", M5).

A new register takes a spare flop in the same way: its ``D`` comes off the
tie, and its ``RESET_B`` stays on the tie-high or moves to a reset net. The
flop is already clocked from the tree and stands in a scan chain, so the
chains and the clock tree stay as they are.

Fill and density
----------------

The block carries filler cells in its rows but no metal fill. Fill is the
chip's step: the chip fills Metal1 to TopMetal2 over the block against the
block's GDS, and the kit's density rules are judged on the filled chip. The
block's DRC ran without the density rules.

Views
-----

``make views`` writes the hand-off set to ``build/views`` from the routed
database, ``6_final``, or ``7_eco`` once the ECO stage has made one. ``make
signoff`` builds the views as well, before its sign-off run. Either target
reruns a view only when the content of one of its inputs changes. Once the
timing ECO stage has run, the sign-off configuration must name ``7_eco`` in
its ``[files]`` as well, or the GDS check fails, since the GDS view must be
the file that sign-off judged. ``make eco-views`` writes release 2.1's set to
``build/eco2/views`` from the ECO's ``9_final``, and for the same reason its
GDS check reads the ECO's sign-off configuration.

=================================  ===========================================================
file                               contents
=================================  ===========================================================
``grundy_xpic.gds``                the merged layout that sign-off's DRC and LVS read
``grundy_xpic.lef``                abstract: outline, signal pins on their layers and edges,
                                   ``VDD`` and ``VSS`` pins on TopMetal1, blockages over
                                   Metal1 to TopMetal1 across the whole outline, nothing on
                                   TopMetal2
``grundy_xpic_CORNER.lib``         timing model at slow_1p08V_125C, typ_1p20V_25C and
                                   fast_1p32V_m40C
``grundy_xpic.v``                  routed netlist, scan chains stitched, filler cells included
``grundy_xpic_supplies.v``         the same netlist with every cell's supply pins connected
``grundy_xpic_CORNER.spef``        parasitics at each corner
``grundy_xpic_func.sdc``,          constraints of each mode, flat
``grundy_xpic_shift.sdc``
``cell_usage.rpt``                 every cell type with its count and area, the clock-tree
                                   and hold buffers of each, and every removed cell at zero
``grundy_xpic_spares.rpt``         every spare cell with its master, lower-left corner in um,
                                   orientation and group, and both reach figures
=================================  ===========================================================

The GDS also holds the unused cells of the kit's SRAM layouts as top cells of
their own, beside ``grundy_xpic``, so the chip must name ``grundy_xpic`` when
it reads the file.

Each timing model is written in a timer session of its own with only its
corner's cell and SRAM Liberty loaded. With several corners in one session the
fast model takes the slow clock-to-output, which would hide hold misses at
the chip. The models are written from the functional constraints without
their ``set_driving_cell`` line, which would put the slow library's buffer
into every arc at every corner. Their delay arcs carry no OCV derate, while
their setup and hold arcs include the block's own 5%. The comment of each
model states the insertion delay that the port budgets count from and the
SRAM Liberty it rests on.

The SRAM models are the kit's characterized views at all three corners (the
64x64 at revision 1.0.4, the 256x32 at revision 1.0.0), not a typical-only or
abstract model. The kit's fast SRAM view is characterized at -55 C, against
-40 C for the cells, so fast-corner figures on SRAM paths are estimates.

The parasitics are extracted with the platform's IHP rules, with every via at
the technology LEF's resistance per cut. The database holds the ten times
lower via resistance of the platform's ``setRC.tcl``, which the views do not
use. Max and min RC are made as sign-off makes them, with every capacitance of
the nominal extraction scaled by 1.12 at the slow corner and 0.88 at the fast
one, and resistance unchanged.

The constraint files are the committed ones of the 160 MHz grade, read on
the routed block and written flat, so they source no other script. Each port
budget names one register near the mean clock arrival at the slow corner as
its reference pin. Sign-off picks that register at every corner and extracts
its own parasitics, so timing on the views differs a little from sign-off's
(figures at the end of the next section).

What was checked
----------------

Every view is read back by an open tool and held to the routed database
before ``make views`` passes. A view that does not read fails the target.

==================  =====================  =================================================================
view                read by                held to
==================  =====================  =================================================================
GDS                 KLayout                byte for byte the file in sign-off's ``files.gds``; outline equal
                                           to the DEF's die; every DEF instance placed, with a layout; a pin
                                           label for every port; nothing on TopMetal2
abstract            OpenROAD               size equal to the die; every pin shape on the layout's layer and
                                           place; supply pins on TopMetal1 alone; every strap a pin;
                                           Metal1 to TopMetal1 blocked over the whole block; nothing on
                                           TopMetal2
abstract in a       OpenROAD's grid        under a TopMetal2 mesh of VDD and VSS lines every 100 um, a via
scratch chip        generator              at every crossing of a strap with a line of its net
timing models       OpenROAD               a pin for every port and no other; the comment's reference and
                                           SRAM models; in a wrapper of one instance, every output's late
                                           and early arrival and every clocked input's late and early
                                           required time within 30 ps of the flat layout's at that corner;
                                           the clock-tree arcs' earliest and latest arrival within 30 ps
                                           of the flat tree's
netlist             OpenSTA                instance count equal to the layout's; linked with each corner's
                                           Liberty; in the functional mode, each clock's period equal to
                                           ``design.json``'s
netlist with        OpenROAD               instance count equal to the layout's; every supply pin on ``VDD``
supplies                                   or ``VSS``
SPEF                OpenSTA, and a parser  every driver with a load annotated; the slow and fast capacitance
                                           1.12 and 0.88 times the typical, with equal resistance and nets
SDC                 OpenSTA                no ``source`` line or sign-off procedure; read without a warning on the
                                           netlist with each corner's SPEF
cell usage          parser                 each master's count equal to the netlist view's; every removed
                                           cell listed at zero
==================  =====================  =================================================================

Each check was seen to fail on a bad input, on the three-lane development
layout (``make views`` on commit a1c673e, ``6_final``):

====================================================  ==================================================================
bad input                                             result
====================================================  ==================================================================
GDS copy with one TopMetal2 box                       FAIL, differs from the judged file, 1 shape on TopMetal2
abstract without its TopMetal1 blockage               FAIL, TopMetal1 is not blocked over the whole block
abstract without its ``VSS`` pin, in the scratch      FAIL, no ``VSS`` strap joined to the mesh
chip
slow model given as the fast one                      FAIL, 378 output arrivals about 2 ns off (3.457 ns in the model
                                                      against 1.396 ns at ``m_axis_tdata[0]``) and 376 input required
                                                      times off (late 6.985 ns against 7.152 ns at ``m_axis_tready``)
plain netlist given as the one with supplies          FAIL, 247,366 supply pins off their nets, no ``VDD`` or ``VSS``
                                                      port
typical SPEF given as the slow one                    FAIL, capacitance 1.0000 of the typical, not 1.12
committed ``func.sdc`` given as the flat file         FAIL, sources another script (``interfaces.sdc``)
netlist with one ``buf_2`` made ``buf_1``             FAIL, ``sg13g2_buf_1`` 0 in the report and 1 in the netlist
DEF with one clock-tree ``buf_2`` made ``buf_1``      cell-usage report FAIL, ``sg13g2_buf_1`` listed with 1 instance
====================================================  ==================================================================

The clock-tree and period checks came later and were seen to fail on a copy
of the release 2.0 layout (``make views`` with ``PNR_DIR`` and
``VIEWS_SIGNOFF`` pointing at the copy):

====================================================  ==================================================================
bad input                                             result
====================================================  ==================================================================
slow model given as the fast one                      FAIL, ``core_clk`` latest clock arrival 2.219 ns in the model
                                                      against 0.960 ns in the layout, and the same for the earliest
                                                      arrival and for ``tx_clk``
fast model with its ``max_clock_tree_path`` arcs      FAIL, no clock-tree arc at zero slew for ``core_clk`` and
renamed                                               ``tx_clk``
``VIEWS_DESIGN=design_140.json``                      FAIL, ``core_clk`` period 6.2500 ns, the design file gives
                                                      7.1428 ns
====================================================  ==================================================================

On the three-lane development layout the scratch chip joined all 270
``VDD`` and 253 ``VSS`` crossings with a via, with the TopMetal1 blockage
over the whole outline as well as with one cut back to the straps, and the
views' SPEF differed from sign-off's own extraction (``signoff run --only slack``) by +2.40% in total
capacitance and -0.39% in total resistance at each of the three corners.

On the build of signoff-07 (release 2.1), ``make eco-views`` passed every
read-back check. The scratch chip joined all 319 ``VDD`` and 264 ``VSS``
crossings, the timing models came within 1 ps of the flat layout, and the
views' SPEF holds 451.4 pF at the typical corner (397.3 pF fast, 505.6 pF
slow). The netlist view gave +0.347 ns of setup slack at the slow corner and
+0.064 ns of hold slack at the fast one, where sign-off's slack check on the
same build gave +0.389 ns and +0.066 ns.

On the signoff-06 build (release 2.0) every read-back check passed. The
scratch chip joined all 319 ``VDD`` and 264 ``VSS`` crossings, the timing
models came within 1 ps of the flat layout at every port and corner, and the
views' SPEF holds 450.7 pF in total at the typical corner (396.6 pF fast,
504.8 pF slow). The netlist view with the views' SPEF and the flat functional
constraints gave +0.347 ns of setup slack at the slow corner and +0.064 ns of
hold slack at the fast one, where sign-off gave +0.389 ns and +0.066 ns.
On the signoff-04 build (release 1.1) the same checks gave +0.413 ns and
+0.039 ns against sign-off's +0.488 ns and +0.034 ns.

Not checked at block level
--------------------------

- Timing of the block inside the chip. The models were compared with the flat
  layout at the block's own ports only.
- The two reset inputs of the models. The block's constraints bound each by a
  maximum delay of one period with hold cut, while the model holds a setup arc
  to the first synchronizer flop, so the two are not comparable.
- Antennas on nets that cross the block's edge, which only the chip's check
  can see.
- Static drop with the chip's real grid. The figure above assumes an ideal
  TopMetal2 mesh at the stated pitch, and current density was not judged.
- Signal routing of a chip over the block. Only the grid generator's vias to
  the straps were tried in a scratch chip.
- Density, which is the chip's after fill.
- Crosstalk, which no limit of the specification asks for.
- Release 2.1's masks against the chip's own copy of release 2.0. The mask
  comparison reads release 2.0's GDS as make rebuilds it, so the chip should
  compare its copy with release 2.1's in the same way.
