pnr-05: floorplan and placement at three lanes
==============================================

Synthesis settled on three lanes (40,202 cells), so the east third that had
held four tap banks in two facing pairs was drawn again for three. Lanes 1
and 2 now face each other across one 60 um channel at the east end, behind a
40 um strip for the combiner and the output slice. Lane 0 stands back to back
with lane 1, 30 um away, and faces west into its own multipliers and
accumulators. The core was sized again from the scan-inserted netlist at 52%,
and the floorplan now prints the planned use of each region and stops on any
other number of tap banks.

===================================  =======================  =======================
figure                               pnr-03 (four lanes)      pnr-05 (three lanes)
===================================  =======================  =======================
cells, scan twins in / macros        695,610 / 351,423 um2    662,704 / 300,934 um2
core                                 1796.16 x 1122.66 um     1723.68 x 1077.30 um
utilization at the floorplan         51.9%                    51.9%
east third west of the banks         151 um                   251 um
planned use, west / middle and east  not printed              49.1 / 41.8%
placed use over free area, west /    34.4 / 52.7 / 41.1%      37.6 / 52.7 / 40.9%
middle / east
``core_clk`` setup WNS / TNS         +0.210 / 0 ns            +0.501 / 0 ns
``tx_clk`` setup WNS                 +2.982 ns                +2.853 ns
gcell edges over the derated         137 (151 tracks)         3 (3 tracks)
capacity, none over the real
chains                               8 x 614 and 258          8 x 569 and 258
===================================  =======================  =======================

The lines the flow printed::

    floorplan: cells 662704 um2, macros 300934 um2, core 1723.68 x 1077.30 um (285 rows of 3591 sites)
    floorplan: west third 220141 um2 of cells on 448732 um2 of rows, 49.1%
    floorplan: middle and east thirds 426161 um2 of cells on 1018564 um2 of rows, 41.8%
    place: core_clk setup WNS 0.501 ns, TNS 0.000 ns over 9836 endpoints

With one bank fewer, the lanes' logic has 100 um more room west of lane 0,
and the congestion over the tap banks that pnr-03 showed is nearly gone. The
tightest gcell is now at 100% of what detailed routing can fill, just west
of lane 0's bank, where the lanes' signals enter the east third.

This run also puts a buffer on every port (190 inputs, 189 outputs, and
``scan_en`` and ``test_mode`` one by one, since case analysis hides them from
the port buffering command), after the first sign-off timing run failed its
port check on 240 ports (pnr-07). The figures above include them.

The placement check was updated for the three banks and now also holds each
third's placed cells to 62% of its rows, which the halos make stricter than
the free area above (39.4, 52.7 and 44.1%). It passed all 54 items and caught
the copy with ``tx_bus_in[5]`` moved to the east edge. Not run on this
placement: the equivalence check of ``3_place.v`` and the early sign-off run,
which belong to the CI flow.
