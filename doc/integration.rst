Grundy-XPIC integration notes
=============================

Grundy-XPIC is handed to chip integration as one hard block, ``grundy_xpic``,
routed on Metal1 to Metal5 with its supply pins on TopMetal1. TopMetal2 is
left free for the chip. This page gives what the chip needs to place, feed,
clock and time the block. The ports and registers are in the interface
description, the floorplan and clock tree in the floorplan document.

Views
-----

``make views`` writes the hand-off set to ``build/views`` from the routed
database, which is ``7_eco`` once the ECO stage has made one and ``6_final``
before that. The target reruns only when the content of one of its inputs
changes.

=====================================  ==================================================
file                                   contents
=====================================  ==================================================
``grundy_xpic.gds``                    layout, merged with the kit's cell and SRAM layouts
``grundy_xpic.lef``                    abstract: outline, pins, blockages on Metal1 to
                                       Metal5, supply straps on TopMetal1 as pins
``grundy_xpic_CORNER.lib``             timing model at each corner (slow_1p08V_125C,
                                       typ_1p20V_25C, fast_1p32V_m40C)
``grundy_xpic.v``                      routed netlist, scan chains stitched
``grundy_xpic_CORNER.spef``            parasitics at each corner
``grundy_xpic_func.sdc``,              constraints of both modes, written out flat
``grundy_xpic_shift.sdc``
``cell_usage.rpt``                     cells by master, with no cell removed from the
                                       restricted list
=====================================  ==================================================

Each corner gets a timer session of its own, with only that corner's cell and
SRAM Liberty loaded (the SRAMs' fast view is ``fast_1p32V_m55C``), because a
model written with several corners loaded can take the slow clock-to-output
at every corner. The parasitics are extracted with the platform's IHP rules
and every via takes the technology LEF's resistance per cut (20 ohm on Via1
to Via4). The database itself still holds the 2 ohm of the platform's
``setRC.tcl``, which would put a tenth of the via resistance into the SPEF.
Max and min RC are made the way sign-off makes them, from the nominal
extraction with every capacitance scaled by 1.12 (slow) or 0.88 (fast) and
the resistance unchanged. The SPEF at the typical corner comes within 0.4% of
sign-off's own extraction in total resistance and 2.4% in total capacitance.

The models are written from the functional constraints without their
``set_driving_cell`` line, which would add the slow library's input buffer to
every arc. Note that a model holds the block's clock tree in separate clock
tree arcs, so the chip must time it with propagated clocks. With an ideal
clock the clock-to-output comes out short by the tree's insertion delay
(2.0 ns at the slow corner). The delay arcs carry no OCV derate, while the
setup and hold arcs include the block's own 5%.

The constraint files are the committed ones read on the routed block and
written out flat, so they need no helper script. Each port budget names the
register nearest the mean clock arrival at the slow corner as its reference
pin.

Checks
~~~~~~

Every view is read back before the target passes:

- The abstract is read with the technology LEF in OpenROAD. It must be a
  block with a pin for every port of the netlist, VDD and VSS on TopMetal1
  alone, Metal1 to Metal5 blocked over the whole block and no TopMetal1
  blockage.
- Each model is read in OpenROAD under a wrapper that holds one instance of
  the block, with the functional clocks and output loads. Every output's late
  and early arrival must lie within 30 ps of the flat layout's at the same
  corner, taken from the session that wrote the model.
- The netlist is read in OpenSTA with each corner's SPEF and each mode's
  constraints. Every driver with a load must have parasitics, and the
  constraints must read without a warning.

On the present layout (``7_eco``):

================  ===============  ================  ============  ============
corner            clock-to-output  model less        func setup /  shift setup /
                  latest           flat, worst       hold          hold
================  ===============  ================  ============  ============
slow_1p08V_125C   3.688 ns         +0.002 ns         +0.590 /      +33.447 /
                                                     +0.229 ns     +0.229 ns
typ_1p20V_25C     2.269 ns         0.000 ns          +2.593 /      +34.916 /
                                                     +0.115 ns     +0.115 ns
fast_1p32V_m40C   1.474 ns         0.000 ns          +3.067 /      +35.067 /
                                                     +0.043 ns     +0.043 ns
================  ===============  ================  ============  ============

The slack columns only show that the views time together. They are not the
sign-off figures, which sign-off takes with its own extraction and picks each
reference pin at every corner.

The checks were seen to fail on three bad inputs:

====================================================  ==============================================
bad input                                             result
====================================================  ==============================================
slow model given as the fast one                      FAIL, 378 arrivals about 2 ns off (3.457 ns in
                                                      the model against 1.396 ns at
                                                      ``m_axis_tdata[0]``)
abstract written without taking out the TopMetal1     FAIL, blockage on TopMetal1
blockage
``m_axis_tready`` misspelt in the functional SDC      FAIL, 3 warnings while reading it
====================================================  ==============================================

Placement and pins
------------------

The block is a rectangle of 1.6:1 along west-east (the die size is in the
floorplan document). It is placed unrotated, or mirrored about the
north-south axis only if the transmit bus order is mirrored with it. The
receive stream and the core clock and reset enter on the west edge, the
output stream leaves on the east edge, and the transmit bus crosses the
middle third from the north edge to the south edge with bit 0 at the west end
of each. The framer's pins must keep that order, so the bus needs no
crossing in the chip's routing.

The chip may route over the block on TopMetal2 only. The abstract blocks
Metal1 to Metal5 over the whole block. On TopMetal1 it holds only the supply
straps, as pins, and no blockage, so that the chip's vias can land on them.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps running north-south across the whole
core. The core straps come in VDD and VSS pairs about 80 um apart, and every
upright SRAM gets one strap over each of its supply windows, so there are 27
VDD and 23 VSS straps. The chip feeds them from its TopMetal2 straps, which
run west-east over the block and join each TopMetal1 strap of the same net
where they cross.

The specification allows 3% static drop per rail. In a hierarchy the drops
add, so the 3% is shared between the chip's grid and the block's. The block's
share is measured with the block fed only at the crossings of a TopMetal2 mesh
of VDD and VSS straps every 100 um (pairs 50 um apart), which the chip must
provide at that pitch or finer. We place the VDD lines at y = 50, 150, ...,
1050 um and the VSS lines at y = 100, 200, ..., 1000 um in block
coordinates, which gives 297 VDD and 230 VSS feed points. They are derived
from the routed DEF and stand in the ``[power]`` table of the sign-off
configuration.

Sign-off's power and drop groups (``signoff run signoff/grundy_xpic.toml
--only power,ir``) gave these figures on ``6_final`` at the typical corner,
with 71.9 mW from the workload:

=====================================  ========================================
feed points                            worst static drop
=====================================  ========================================
every TopMetal1 pin shape              1.75 mV (0.15%)
TopMetal2 crossings, 100 um pitch      1.85 mV (0.15%) on VSS, 1.70 mV on VDD
=====================================  ========================================

The first row is the earlier sign-off run, which fed the straps over their
whole length. The worst point lies near the north edge of the middle third (x = 830 um,
y = 1058 um), in the 85 um of strap above the last VSS line. The block takes
0.15% of the 3%, and the remaining 2.85% is the chip's.

Clocks and resets
-----------------

======================  ==========  ===========  ==================================
clock                   functional  scan shift   reaches
======================  ==========  ===========  ==================================
``core_clk``            140 MHz     25 MHz       the equalizer and all six SRAMs
``tx_clk``              125 MHz     25 MHz       the two transmit bus stages
======================  ==========  ===========  ==================================

The clocks are asynchronous to each other, and no signal crosses between
them inside the block. Both resets are active low and asynchronous at the
pins. Each is synchronized in its own domain, so the block asserts and
releases it on a clock edge, and the clock must run while a reset is
asserted for the block to enter reset. A core reset never disturbs the
transmit bus and a transmit reset never disturbs the core.

The port budgets count from the mean clock arrival at the block's port
registers, so the chip's clock tree must deliver ``core_clk`` and ``tx_clk``
to the block pins with the insertion delay of the block's own tree taken
into account. The Liberty views include it as clock tree arcs.

Test
----

``scan_en`` selects shift and opens every clock gate through its test input.
``test_mode`` takes both reset synchronizers out of the path, so the reset
pins act on the flops directly while testing. There are eight core chains
(``scan_in[i]`` to ``scan_out[i]``) on ``core_clk`` and one transmit chain
(``scan_tx_in`` to ``scan_tx_out``) on ``tx_clk``. The chains never mix
clocks, because the library keeps no lockup latch. The chain lengths are in
the floorplan document. In functional mode ``scan_en`` and ``test_mode``
must be held low.
