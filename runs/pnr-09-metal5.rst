pnr-09: Metal5 straps across the core, third attempt
====================================================

The grid is to use Metal5 and TopMetal1. Until now the core had Metal1 rails
and TopMetal1 straps, with Metal5 only over the history banks, because every
try at core Metal5 straps in pnr-01 and pnr-04 ended with rails that the grid
generator could not reach. We tried again on the four-lane floorplan of
pnr-08, first with the old netlist (41,260 cells) and then with the
five-lag one, in three different ways.

The grid is accepted when Metal5 straps cover the core at a stated pitch and
join every TopMetal1 strap they cross, every rail has a via, and the grid
stage removes no row or row piece. The placement check (``make
check-place``) now measures all four on the grid stage's DEF, and the grid
stage itself stops if the rows or their total length change.

Approach 1: Metal5 in the core grid, as in pnr-04
-------------------------------------------------

We first rebuilt the pnr-04 grids on the four-lane floorplan, with 2 um
horizontal Metal5 straps in the core grid and a Metal5 to TopMetal1
connection. None of the tries built:

======================================================  ================================================
try                                                     result
======================================================  ================================================
straps 8 rows apart, pitch 16 rows, VSS straps on VDD   168 channels left, stage stopped
rails (the first pnr-04 try)
straps 9 rows apart on rails of their own net, pitch    148 channels left, stage stopped
18 rows (the pnr-04 parity fix)
the same at 1.0 um and 0.44 um                          148 channels left, stage stopped
straps midway between two rails                         148 channels left, stage stopped
======================================================  ================================================

A channel here is a stretch of rail of a strap's own net, two rows above or
below the strap, that has no via to TopMetal1. They lay in every column: the
west third (x = 12 to 528 um), the middle column between the correlation
bank and lane 0, every channel between tap banks, the east strip, and along
the ten straps above and below the banks, three of which run the full width
of the core. So the fault does not come from the banks, and straps stopped
short of the halos, with the rows beside the banks fed from TopMetal1 alone,
would meet it too. We did not run that variant for this reason. The open placer's grid generator, given the same
floorplan as DEF, left the same 148 channels.

Note that the pnr-04 record saw the first try end with 287 row pieces
removed and both nets reported as connected. On this floorplan and with the
tools as installed, the same settings stop the stage instead, so that grid
can no longer be rebuilt. The placement check is shown to fail on a grid
stage DEF with its 848 row pieces shorter than 100 um taken out, which is
the kind of loss pnr-04 saw::

    self test: 848 row pieces under 100 um taken out of the grid stage's layout
    FAIL  rows_kept after the grid: 1368 rows of 463603.20 um at the floorplan, 520 of 432464.64 um after the grid
    self test: the removed rows were caught

It also fails the grid of the first four-lane build on the old netlist,
which had no core straps::

    FAIL  metal5_straps: 0 straps across the core, [], mean pitch -1122.66 um, widest gap 1122.66 um against 56.70

Approach 2: the straps also in the upright banks' own grids
-----------------------------------------------------------

Each upright bank has a grid of its own for its TopMetal1 straps. We drew the
same Metal5 straps in those grids, at the core grid's offsets shifted to each
bank's origin, so that no core strap would end beside a bank. The stage
stopped with the same 148 channels, which confirms that the strap ends at
the banks are not the cause.

Approach 3: straps over the finished grid
-----------------------------------------

The grid generator builds the rails' via stacks cleanly as long as Metal5
holds no core strap, so the straps now go in after it. The grid stage first
builds the pnr-01 grid, then places one strap every 9 rows, VSS and VDD in
turn, each midway between two rails and drawn across the whole core. A strap
takes the first line within three rows of its nominal place that keeps every
Metal5 shape of the other net at least 0.24 um away, the kit's Metal5
spacing for wires over 0.39 um wide, and every shape of its own net either
that far away or overlapping it. The shapes include the rails' via stacks
and the bank and history grids, so a strap that crosses an upright bank sits
over one of the bank's own supply stripes of its net. A second pass of the
grid generator, over the wires now in place, then adds the vias between
Metal5 and TopMetal1.

The strap must keep its spacing from its own net as well. In the first build
the straps were checked against the other net only, and 15 crossings over
the banks were left without a via. There each strap ran 0.06 to 0.15 um from
a via pad of its own net on the bank, under the 0.21 um Metal5 spacing, and
the second pass put no via in. With the rule above every crossing is joined.

The grid is now:

==============================  ===============================================
part                            design
==============================  ===============================================
core straps                     Metal5, 2 um, across the whole core, VSS and
                                VDD in turn every 9 rows (34.02 um), which
                                puts each net every 68.04 um, and a strap
                                moves by up to 3 rows to clear the shapes
                                already there
joins                           a via array at every crossing with a TopMetal1
                                strap of its net, or the overlap with a via
                                stack of its net that already reaches TopMetal1
==============================  ===============================================

On the five-lag netlist the stage printed::

    pdn: 34 Metal5 straps, 10 of them moved off their nominal row

and the placement check read:

=================================  ====================================================
item                               result
=================================  ====================================================
rows kept after the grid           1368 rows of 463,603.20 um before and after
rows kept after placement          the same
Metal5 straps                      34 across the core, VDD and VSS, mean pitch
                                   34.02 um, widest gap 41.58 um against 56.70
joins                              1,003 of 1,003 crossings with a TopMetal1 strap
rails with a via                   1,364 of 1,364 rail pieces
=================================  ====================================================

Sign-off's grid group passed all 7 items on the routed block with these
straps, on the old netlist and on the five-lag one (pnr-10). Global routing
over the straps, which take 2.4 um of every 34 um of Metal5, left 85 gcell
edges over the derated capacity on the five-lag netlist (pnr-08), and
detailed routing ended with no violation. Sign-off's DRC and LVS groups
passed on the routed block of pnr-10, straps and joins included.

Static drop
-----------

Sign-off's power and ir groups ran on the routed block of pnr-08, fed only
where the chip's TopMetal2 mesh crosses our TopMetal1 straps. The four-lane
straps lie elsewhere than the three-lane ones, so the feed points were
derived again with ``flow/feed_points.py`` (384 VDD and 297 VSS points) and
given to a copy of the sign-off configuration outside the repository. The
case without straps is the same DEF with the 34 straps and all 878 vias
that join them taken out.

=================  ===================  ===================
net                with the straps      without them
=================  ===================  ===================
VDD                0.152% (1.82 mV)     0.150% (1.81 mV)
VSS                0.156% (1.87 mV)     0.154% (1.85 mV)
workload power     81.64 mW             81.56 mW
=================  ===================  ===================

The straps change the drop by 0.01 to 0.02 mV, and in both cases the worst
point is the same cell near the north edge (VDD at (940.87, 1141.28) um).
The drop sits in the Metal1 rails and their vias between two TopMetal1
straps, and a Metal5 strap, which runs along the rails, shortens no rail.
The power read 0.08 mW higher with the straps in, which fits the slightly
higher drop. The straps are kept because the grid is specified on Metal5 and
TopMetal1, and they tie the TopMetal1 straps together, which counts for more
where the chip feeds the block from fewer points.

The sign-off configuration takes the table that ``make feed-points`` prints
for the final four-lane layout.
