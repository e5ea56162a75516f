signoff-07: release 2.1 from a clean checkout
=============================================

Commit 0024903 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` rebuilt release
2.0 (restricted views, synthesis, both proofs, the flow through the spare
stage to GDS), applied the ECO (patches, synthesis and proof of the patched
RTL, the connect, scratch route, splice and final stages, GDS, mask
comparison), ran the project's checks and wrote the hand-off views of both
layouts, and ran the whole sign-off of release 2.0 and then of release 2.1.
It took 2,900 s (48 minutes) on 10 cores, with a CI run of the same commit
on the machine for its first eleven minutes. The ECO's own stages took under
a minute of it. The release runs of both configurations followed on the same
build, from a second checkout of 0024903 beside the lock, since the first
clone's folder had none and sign-off's lock check was not applicable there.
The commits after 0024903 change documents, run records and the record of
figures only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record (record written)

The release runs on the same build:

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/grundy_xpic_eco2.toml --release
   SIGNOFF PASS grundy_xpic_eco2: 31 passed; not applicable: rebuilt, levels, faults

Each took about 8 minutes on 10 cores.

Release 2.0's figures are signoff-06's to the last digit, so make rebuilt the
same routed block, and the ECO started from it.

Frozen check and masks
----------------------

.. code-block:: text

   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 42
   MASKS CHANGED: Via1 Metal2 Via2 Metal3

The 42 rerouted nets are the 40 that the scratch session routed anew (16
floor data nets, 16 nets from the multiplexers to the AND gates, the two
inverter outputs and six tie nets that keep loads), the decode net with its
new branch, and one tie net left with no load, whose wiring went. Every
layer from Via3 up is unchanged (the configuration's ``layers``), and so are
Metal1 and every base layer, by the comparison of the two GDS files.

Figures
-------

==============================  ==================  ==================
figure                          release 2.0         release 2.1
==============================  ==================  ==================
setup slack, slow corner        +0.389 ns           +0.389 ns
hold slack, every corner        +0.066 ns           +0.066 ns
routed standard-cell area       756,438 um2         756,438 um2
(goal 758,000)
wire length                     2,942,256 um        2,944,820 um
Metal2 / Metal3 wire            643,899 / 712,383   644,412 / 714,433
Metal4 / Metal5 wire            901,762 / 684,212   the same
power on the workload, typical  72.40 mW            72.40 mW
static drop, worst rail         0.119% (1.42 mV)    0.119% (1.42 mV)
timed / excepted endpoints      28,510 / 5,410      28,510 / 5,410
synthesized cells (sign-off)    38,709              38,724
==============================  ==================  ==================

Release 2.1's synthesized netlist is the patched RTL's, which sign-off's
``equiv`` and ``rtl`` hold the ECO's layout to. The layout itself keeps
release 2.0's cells.

Project checks
--------------

=============================  ============================  ============================
check                          release 2.0                   release 2.1
=============================  ============================  ============================
cells                          0 removed-cell instances,     the same
                               5,293 scan flops, 126,421
                               instances
spares                         1,425 cells, 0 used           18 used, 1,065 free; fewest
                                                             free AND2 within 100 um of a
                                                             configuration register 7
hold buffers                   464, 0.56% of cell area       the same
clocks, skew slow / fast       0.161 / 0.070 ns              the same
utilization                    51.23% floorplan, 55.30%      55.30% at start and final
                               final
scan shift                     9 chains, 629 or 630 x 8 +    the same
                               258
reset, four-state              rtl and netlist pass          patched RTL and netlist pass
views                          every read-back passes        every read-back passes
=============================  ============================  ============================

Not run here: the side-by-side runs (compare-03, on the source commit of the
patches), and gate-level runs beyond sign-off's ``gatesim``.
