pnr-01: power grid over the split SRAM supplies
===============================================

The first grid was the obvious one: Metal1 rails, TopMetal1 straps at one
pitch across the core, horizontal Metal5 straps, and a macro grid of
TopMetal1 straps on each upright bank. It did not build. The rails in the
channels between the tap banks, in the 40 um strip east of lane 3 and in the
sliver of rows beside the history banks reached no TopMetal1 strap, and the
grid generator could not repair them, because with Metal5 in the grid it
repairs with Metal5, which runs along the rails. The bank grids also stood
alone: their TopMetal1 straps crossed nothing that led back to the core grid.

We then tried three ways to keep a core Metal5 mesh, none of which built a
connected grid:

====================================================  ===========================================
attempt                                               result
====================================================  ===========================================
Metal5 straps midway between two rails                VSS rails within about 8 um of every VDD
                                                      strap left without a via, repair stopped
Metal5 straps centred on a rail of their own net      the same, now for VDD and VSS
Metal5 straps laid in a second pass over the          the new straps were dropped as floating,
finished grid                                         with no via to the TopMetal1 straps
====================================================  ===========================================

The grid that passes lays the TopMetal1 straps from the floorplan. Close VDD
and VSS pairs (3.2 um straps, 2 um apart) go at about 80.64 um in every
column free of tap banks, one pair in every channel and gap, and one in the
gap beside the history banks. Each upright bank gets one 6 um strap per
supply window, running the full core height, so the same strap joins the
bank's Metal4 stripes by via stacks and the rails above and below the bank.
Metal5 is kept for the history banks, whose stripes run north-south. Two
smaller faults turned up on the way. Two separate straps 2 um apart kept only
the first, so a pair is one strap set of two nets. The history banks had first
sat 15 um from the west edge, which left 9 um of rows whose straps could not
land a via, so the banks now sit flush with the core corners.

============================  ===================================  ======================================
check                         first grid                           grid in the flow
============================  ===================================  ======================================
grid built                    no, channels left unrepaired         yes
VDD and VSS connected         not reached                          every shape connected, at the grid
                                                                   stage and again after placement
SRAM supply pins on the grid  bank straps cut off from the core    all 21 pins of the 7 macros
Metal5 in the core            yes                                  only over the history banks
============================  ===================================  ======================================

Not checked yet: the static IR drop, which sign-off measures with the chip's
feed points and the real power, and the via rules of the stacks, which the
DRC run on the routed block checks. The estimate in the floorplan document
puts the drop under 2 mV for an assumed 50 mW.
