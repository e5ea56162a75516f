Grundy-XPIC runs
================

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with the functional constraints. Before the clock tree the
clocks are ideal, so the hold figure shows the SRAM inputs that the clock
advance is meant to fix. Synthesis rows give the synthesis tool's own timing,
with wires by fan-out and before any repair. Area is the placed standard
cells and macros, and at the grid stage and after synthesis the netlist's own.
From the clock tree on, hold is the worst of the slow and fast corners, and
the routed row gives sign-off's own figures on the final layout.

=================================  ============================  =========  ==================  =========  =============================================  ==========  =============
run                                netlist                       reached    setup WNS / TNS     hold WNS   overflow                                       DRC         area
=================================  ============================  =========  ==================  =========  =============================================  ==========  =============
`synth-01 <synthesis_lanes.rst>`_  LANES = 3, 40,202 cells       synthesis  -1.13 / -241 ns     not timed  not placed                                     not routed  893,820 um2
`synth-02 <synthesis_lanes.rst>`_  LANES = 4, 41,260 cells       synthesis  -1.07 / -233 ns     not timed  not placed                                     not routed  971,989 um2
`synth-03 <synthesis_lanes.rst>`_  LANES = 5, 57,938 cells       synthesis  -1.03 / -228 ns     not timed  not placed                                     not routed  1,229,122 um2
`pnr-01 <pnr-01-power-grid.rst>`_  integrated top, 41,260 cells  grid       not timed           not timed  not routed                                     not routed  1,047,033 um2
`pnr-02 <pnr-02-scan-order.rst>`_  same                          placement  +0.112 / 0 ns       -0.691 ns  0 (169 gcell edges over the derated capacity)  not routed  1,079,008 um2
`pnr-03 <pnr-02-scan-order.rst>`_  same                          placement  +0.210 / 0 ns       -0.694 ns  0 (137 gcell edges over the derated capacity)  not routed  1,078,487 um2
`pnr-04 <pnr-04-metal5.rst>`_      LANES = 3, 40,202 cells       grid       not timed           not timed  not routed                                     not routed  963,638 um2
`pnr-05 <pnr-05-lanes3.rst>`_      same                          placement  +0.501 / 0 ns       -0.695 ns  0 (3 gcell edges over the derated capacity)    not routed  995,067 um2
`pnr-06 <pnr-06-clocks.rst>`_      same                          tree       +0.560 / 0 ns       +0.059 ns  not routed                                     not routed  1,014,122 um2
`pnr-07 <pnr-07-routing.rst>`_     same                          sign-off   +0.651 / 0 ns       +0.059 ns  0 (4 gcell edges over the derated capacity)    0           1,015,060 um2
`pnr-08 <pnr-08-lanes4.rst>`_      LANES = 4, 44,840 cells       sign-off   +0.406 / 0 ns       +0.062 ns  0 (85 gcell edges over the derated capacity)   0           1,190,017 um2
`pnr-09 <pnr-09-metal5.rst>`_      same                          grid       not timed           not timed  not routed                                     not routed  1,127,035 um2
`pnr-10 <pnr-10-timing.rst>`_      same                          sign-off   +0.551 / 0 ns       +0.046 ns  0 (85 gcell edges over the derated capacity)   0           1,192,635 um2
`pnr-11 <pnr-11-slew.rst>`_        LANES = 4, 44,730 cells       sign-off   +0.484 / 0 ns       +0.059 ns  0 (169 gcell edges over the derated capacity)  0           1,193,689 um2
`signoff-02 <signoff-02.rst>`_     LANES = 4, 44,730 cells       sign-off   +0.193 / 0 ns       +0.066 ns  0 (159 gcell edges over the derated capacity)  0           1,187,578 um2
`signoff-03 <signoff-03.rst>`_     same                          release    +0.484 / 0 ns       +0.059 ns  0 (169 gcell edges over the derated capacity)  0           1,193,689 um2
`area-01 <area-01-report.rst>`_    release 1.0, 44,730 cells     synthesis  -1.08 / -255 ns     not timed  not placed                                     not routed  1,038,906 um2
`area-02 <area-02-recovery.rst>`_  recovered, 38,110 cells       sign-off   +0.339 / 0 ns       +0.043 ns  0 (93 gcell edges over the derated capacity)   0           1,083,365 um2
`signoff-04 <signoff-04.rst>`_     same, RTL 6c8cc52             release    +0.488 / 0 ns       +0.034 ns  0 (95 gcell edges over the derated capacity)   0           1,080,267 um2
`compare-01 <compare-01.rst>`_     RTL 1.0, 1.1 and ECO          compare    -0.99 / -269 ns     not timed  not placed                                     not routed  944,710 um2 (ECO, floor tied low)
`eco1-01 <eco1-01.rst>`_           ECO on 1.1, 38,709 cells      sign-off   +0.120 / 0 ns       +0.041 ns  0 (incremental route of 2,014 nets)            0           1,090,259 um2
`signoff-05 <signoff-05.rst>`_     1.1 and ECO, commit 641e272   release    +0.120 / 0 ns       +0.041 ns  0                                              0           1,090,259 um2
`compare-02 <compare-02.rst>`_     RTL 1.2 and fold 642aef1      compare    not timed           not timed  not placed                                     not routed  not synthesized
`fold-01 <fold-01.rst>`_           fold 642aef1, commit c3ca37e  RTL        not timed           not timed  not placed                                     not routed  not synthesized
`pnr-12 <pnr-12-spares.rst>`_      release 2.0, 38,716 cells     sign-off   +0.389 / 0 ns       +0.066 ns  0                                              0           1,107,861 um2
`signoff-06 <signoff-06.rst>`_     release 2.0, commit 91f4064   release    +0.389 / 0 ns       +0.066 ns  0                                              0           1,107,861 um2
`compare-03 <compare-03.rst>`_     RTL 2.0 and 2.1's copy        compare    not timed           not timed  not placed                                     not routed  not synthesized
`eco2-01 <eco2-01.rst>`_           ECO on 2.0, 42 nets rerouted  sign-off   +0.389 / 0 ns       +0.066 ns  0 (scratch route of 40 nets and a branch)      0           1,107,861 um2
`signoff-07 <signoff-07.rst>`_     release 2.1, commit 0024903   release    +0.389 / 0 ns       +0.066 ns  0                                              0           1,107,861 um2
`reset-pulse-01`_                  RTL of 6f79fc6, assertion     RTL        not timed           not timed  not placed                                     not routed  not synthesized
`probes-01 <probes-01.rst>`_       patched copies of 6f79fc6     RTL        not timed           not timed  not placed                                     not routed  not synthesized
`pnr-13 <pnr-13-160mhz.rst>`_ 1    3.0 at 6.25 ns, 39,972 cells  routed     +0.300 / 0 ns       +0.078 ns  0 (flow)                                       0           1,132,625 um2
`pnr-13 <pnr-13-160mhz.rst>`_ 2    same, inverters in the trees  routed     +0.386 / 0 ns       +0.053 ns  0 (flow)                                       0           1,130,018 um2
`pnr-13 <pnr-13-160mhz.rst>`_ 3    same, 8 root stages, 472311c  sign-off   +0.222 / 0 ns       +0.040 ns  0 (104 gcell edges over the derated capacity)  0           1,132,651 um2
`signoff-08 <signoff-08.rst>`_     release 3.0, commit ab4df8a   release    +0.222 / 0 ns       +0.043 ns  0                                              0           1,132,651 um2
`power-01 <power-01.rst>`_ base    3.0 rebuilt from ab4df8a      sign-off   +0.222 / 0 ns       +0.043 ns  0                                              0           1,132,651 um2
`power-01 <power-01.rst>`_ drift   3.0, 3.1's extraction         sign-off   +0.217 / 0 ns       +0.072 ns  0                                              0           1,130,675 um2
`power-01 <power-01.rst>`_ gated   read-data gates, 40,463       sign-off   +0.267 / 0 ns       +0.067 ns  0                                              0           1,139,603 um2
`power-01 <power-01.rst>`_ slew    same, 0.2 ns tree slew        sign-off   +0.309 / 0 ns       +0.061 ns  0                                              0           1,138,419 um2
`power-01 <power-01.rst>`_ trim    all gates, 7 root stages      routed     +0.177 / 0 ns       +0.078 ns  0                                              0           1,138,293 um2
`power-01 <power-01.rst>`_ rel     same, 6 stages, tx buf_8      sign-off   +0.195 / 0 ns       +0.038 ns  0                                              0           1,138,681 um2
`signoff-09 <signoff-09.rst>`_     release 3.1, commit 7fa2424   release    +0.195 / 0 ns       +0.038 ns  0                                              0           1,138,681 um2
`synth-04`_                        LANES = 5, 52,814 cells       synthesis  -2.28 / -368 ns     not timed  not placed                                     not routed  1,159,654 um2
`pnr-14`_ A                        5 lanes, 75 spares planned    routed     +0.0395 / 0 ns      +0.071 ns  0 (201 gcell edges over the derated capacity)  not run     1,344,990 um2
`pnr-14`_ C                        same, 77 planned, 0ec9e74     sign-off   +0.183 / 0 ns       +0.083 ns  0 (250 gcell edges over the derated capacity)  0           1,342,081 um2
`ci-01`_ 4                         CI of 0ec9e74, four lanes     placement  -0.002 / -0.002 ns  -0.659 ns  0 (102 gcell edges over the derated capacity)  not routed  1,109,613 um2
`ci-01`_ 5                         CI of 0ec9e74, five lanes     placement  +0.142 / 0 ns       -0.675 ns  0 (161 gcell edges over the derated capacity)  not routed  1,327,911 um2
`acquisition-01`_                  five-lane cases, 1384a8a      model      not timed           not timed  not placed                                     not routed  not synthesized
`signoff-10`_ 4                    release 4.0, four lanes       release    +0.195 / 0 ns       +0.038 ns  0                                              0           1,138,681 um2
`signoff-10`_ 5                    release 4.0, five lanes       release    +0.183 / 0 ns       +0.083 ns  0 (250 gcell edges over the derated capacity)  0           1,342,081 um2
`eco-5lane-01`_                    ECO on 4.0, 30 nets rerouted  routed     +0.104 / 0 ns       +0.095 ns  0 (scratch route of 18 nets and 10 branches)   0 new       1,342,081 um2
`signoff-11`_                      release 4.1, five lanes       release    +0.105 / 0 ns       +0.083 ns  0 (scratch route of 18 nets and 10 branches)   0           1,342,081 um2
`compare-04 <compare-04.rst>`_     RTL 4.0 and 4.1's copy        compare    not timed           not timed  not placed                                     not routed  not synthesized
`pnr-15`_ 1                        5 lanes, 6.25 ns, 73 spares   routed     -0.052 / -0.052 ns  +0.089 ns  0 (647 gcell edges over the derated capacity)  0           1,397,257 um2
`pnr-15`_ 2                        same, 77 spares, ECO round    sign-off   +0.065 / 0 ns       +0.086 ns  0 (644 gcell edges over the derated capacity)  0           1,416,112 um2
`signoff-12`_ 4                    release 3.2, four lanes       release    +0.190 / 0 ns       +0.069 ns  0 (146 gcell edges over the derated capacity)  0           1,134,265 um2
`signoff-12`_ 5                    5 lanes, 6.25 ns, the rule    sign-off   +0.154 / 0 ns       +0.080 ns  0 (567 gcell edges over the derated capacity)  0           1,416,136 um2
`signoff-13`_ 4                    make signoff, d1f7605         sign-off   +0.190 / 0 ns       +0.069 ns  0 (146 gcell edges over the derated capacity)  0           1,134,265 um2
`signoff-13`_ 5                    same, goals listed, open      sign-off   +0.154 / 0 ns       +0.080 ns  0 (567 gcell edges over the derated capacity)  0           1,416,136 um2
=================================  ============================  =========  ==================  =========  =============================================  ==========  =============

.. _reset-pulse-01: reset-pulse-01.rst
.. _synth-04: synth-04-five-lane.rst
.. _pnr-14: pnr-14-five-lane.rst
.. _pnr-15: pnr-15-five-lane-160mhz.rst
.. _ci-01: ci-01-two-layouts.rst
.. _acquisition-01: acquisition-01-five-lane.rst
.. _signoff-10: signoff-10.rst
.. _eco-5lane-01: eco-5lane-01.rst
.. _signoff-11: signoff-11.rst
.. _signoff-12: signoff-12.rst
.. _signoff-13: signoff-13.rst
