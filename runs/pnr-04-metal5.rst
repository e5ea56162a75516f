pnr-04: Metal5 straps across the core, second attempt
=====================================================

The plan's grid has horizontal Metal5 straps as well as the Metal1 rails and
the vertical TopMetal1 straps. pnr-01 had left them out after the grid
generator failed to make their vias. We tried once more on the three-lane
floorplan, with the rest of the grid script unchanged. Metal1 rails and Metal5
straps are parallel and never cross, so each was joined only to TopMetal1
(connections Metal1 to TopMetal1 and Metal5 to TopMetal1), and each Metal5
strap was laid over a rail of its own net so that no via stack of the other
net has to pass through it.

The first try put the VDD and VSS straps 8 rows apart at a pitch of 16 rows.
The rails alternate VSS, VDD from the bottom row, so 8 rows apart puts both
straps over rails of the same parity, and every VSS strap sat on a VDD rail.
The VDD stacks under those straps could not be built, which the generator
reported as 144 remaining channels on Metal1 for VDD, the first from
(12.00, 139.64) to (503.52, 155.20) um, and it then removed 287 slivers of
rows that it took to be unreachable.

Note that this try still ended with both nets reported as connected, because
the rows that had lost their vias were gone. A grid check alone would have
passed it, with 287 pieces of row missing from the floorplan.

====================================================  ==============================================
try                                                   result
====================================================  ==============================================
2.0 um straps 8 rows apart, pitch 16 rows             144 channels left, 287 row slivers removed
same at 1.0 um and 0.5 um                             the same; at 0.5 um the straps were dropped
Metal5 connection declared before Metal1's            the same
9 rows apart, so each strap lies on a rail of its     124 channels left, PDN-0179, stage stopped
own net, pitch 18 rows (68.04 um)
as above, with a Metal1 to Metal5 connection for      60 channels left, PDN-0179, stage stopped
the rail under each strap
====================================================  ==============================================

With the parity mended, only the rails of a strap's own net within two rows
of it (about 7.8 um either side) lost their via to TopMetal1, and only in the
height of the upright banks, where the Metal5 straps are cut into pieces
between banks. Full-width straps above and below the banks built cleanly.
Adding a Metal1 to Metal5 connection halved the channels but did not clear
them, and the generator stopped because it could not repair every channel.

We stopped there and kept the pnr-01 grid: Metal1 rails, TopMetal1 straps
laid from the floorplan, and Metal5 only over the history banks. The core
Metal5 straps would only have tied neighbouring TopMetal1 straps together, so
their absence costs little drop. Not checked: whether straps stopped short of
the bank halos, or laid only above and below the banks, would build. The
sign-off grid check passes on the routed block without them.
