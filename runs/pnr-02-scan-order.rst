pnr-02 and pnr-03: scan stitch before or after placement
========================================================

Both runs place the integrated top (41,260 cells, 5,170 flops, 7 SRAMs) with
the same floorplan and grid. In pnr-02 the chains were stitched after a plain
global placement, and a timing-driven placement followed with the chains in.
The worst ``core_clk`` path then started at a lane's operand register, whose
Q net carried 0.139 pF and gave a 0.80 ns clock-to-output. The register sat
under lane 0's bank, 730 um from the multiplier it feeds. Its chain neighbour,
the same register of lane 3, shares its D input, and the timing-driven pass
pulled the pair together along the new scan net, towards lane 3's logic.

In pnr-03 the timing-driven placement comes first, the chains are stitched by
location on the placed flops, and only repair and legalization follow. The
chain wires then go where the flops already are and pull nothing.

================================  ===================  ===================
figure                            pnr-02               pnr-03
================================  ===================  ===================
``core_clk`` setup WNS / TNS      +0.112 / 0 ns        +0.210 / 0 ns
``tx_clk`` setup WNS / TNS        +2.982 / 0 ns        +2.982 / 0 ns
worst path                        lane 1 operand to    slot phase counter
                                  product register     to delay line update
                                                       samples
gcell edges over the derated      169 (222 tracks)     137 (151 tracks)
capacity, none over the real
utilization west / middle / east  37.7 / 49.4 / 42.3%  34.4 / 52.7 / 41.1%
chains                            8 x 614 and 258      8 x 614 and 258
================================  ===================  ===================

The lines the flow printed for pnr-03::

    scan: 9 chains stitched, lengths 614 614 614 614 614 614 614 614 258
    place: core_clk setup WNS 0.210 ns, TNS 0.000 ns over 10695 endpoints
    place: core_clk hold WNS -0.694 ns, ideal clocks
    place: tx_clk setup WNS 2.982 ns, TNS 0.000 ns over 644 endpoints

The placement check passed all 54 items on pnr-03 and caught the copy with
``tx_bus_in[5]`` moved to the east edge (pin sides and bus order failed). The
early sign-off run on ``build/pnr/3_place.def`` passed lock, sdc, constrained
and exceptions. We also fed the stages four bad inputs, and each stopped the
flow: a constraint naming a missing port (at the floorplan), constraints with
no port delays (189 unconstrained endpoints, at placement), a tap bank pushed
out of the core (at the floorplan) and a grid without the ``VDDARRAY!``
connection (at the grid stage).

The hold figure is the SRAM data inputs under ideal clocks, which the clock
advance of the tree stage is meant to fix. Not run yet: the clock tree, hold
repair, routing, extraction and every sign-off check beyond the early ones.
The congestion sits over the tap banks, where Metal5 is the only layer left
for the lanes' signals into the channels. It is within the real capacity now
and should be watched when the hold buffers arrive.
