signoff-05: release 1.2, both configurations from a clean checkout
===================================================================

Commit 641e272 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` rebuilt release
1.1 from its frozen scripts, applied the ECO, ran the project's checks on
both builds, wrote both sets of views and ran both whole sign-offs, one after
the other. It took 2,931 s (49 minutes) on 12 cores. The release runs of both
configurations followed on the same build. The commits after 641e272 change
documents, pictures and the picture targets only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_eco1.toml --release
   SIGNOFF PASS grundy_xpic_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's figures are those of signoff-04 to the last digit, so make
rebuilt the same routed block.

Figures
-------

==============================  ==============  ==============
figure                          release 1.1     release 1.2
==============================  ==============  ==============
setup slack, slow corner        +0.488 ns       +0.120 ns
hold slack, fast corner         +0.034 ns       +0.041 ns
routed standard-cell area       728,844 um2     738,836 um2
cells added / removed                           836 / 197
cells resized / moved                           0 / 0
nets rerouted                                   2,014
power on the workload, typical  71.6 mW         72.4 mW
static drop, worst rail         0.112%          0.117% (1.40 mV)
wire length                     2,939,194 um    3,067,969 um
synthesized cells (sign-off)    38,103          38,709
==============================  ==============  ==============

The frozen check of the ECO passed all seven of its items, keeping ports,
pins, pin order, outline, placement and clock tree, with 197 placement
exceptions (the removed gates) and 58 clock-tree exceptions (the new
flops). ``cells_added`` is within its goal of 1,000.

Project checks
--------------

=============================  =================================  =================================
check                          release 1.1                        release 1.2
=============================  =================================  =================================
cells                          0 removed-cell instances, 5,178    0 removed-cell instances, 5,236
                               scan flops                         scan flops
hold buffers                   300, 0.37% of cell area            300, 0.37% (the ECO added none)
clocks, slow / fast skew       0.241 / 0.084 ns                   0.237 / 0.081 ns
SRAM clock advance, slow       1.237 ns                           1.264 ns
utilization, floorplan / end   52.08% / 55.42%                    52.08% / 55.94%
scan shift                     9 chains, 8 x 615 + 258            9 chains, 615 615 618 626 659
                                                                  615 615 615 258
reset check                    pass, RTL and netlist              pass, patched RTL and netlist
=============================  =================================  =================================

The ECO's views passed every read-back check that release 1.1's pass,
including the GDS check against the ECO's configuration.

Not checked
-----------

DRC ran without the density rules in both configurations, as in every
release. No proof holds the patched RTL at floor 0 equal to release 1.1's
(run record compare-01); the side-by-side runs of both versions are the
evidence.
