signoff-06: release 2.0 from a clean checkout
=============================================

Commit 91f4064 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` built the
restricted views, synthesized the folded RTL, proved the netlist and the
placed netlist equal to the RTL, ran the layout flow through the spare stage
to GDS, ran the project's checks, wrote and read back the hand-off views and
ran the whole sign-off. It took 1,571 s (26 minutes) on 10 cores, while a CI
run of the same commit shared the machine for its first nine minutes. The
release run followed on the same build (7 minutes). The commits after 91f4064 change
documents, run records and the record of figures only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of the sign-off run on the same layout in pnr-12 to the
last digit, so make rebuilt the same routed block from the committed files.

Figures
-------

==============================  ==================  ==================
figure                          release 1.2         release 2.0
==============================  ==================  ==================
setup slack, slow corner        +0.120 ns           +0.389 ns
hold slack, every corner        +0.041 ns           +0.066 ns
routed standard-cell area       738,836 um2         756,438 um2
(goal 758,000)                                      with the spares
die                             1,976,371 um2       2,030,836 um2
core                            1,949,150 um2       2,003,240 um2
power on the workload, typical  72.4 mW             72.4 mW
static drop, worst rail         0.117% (1.40 mV)    0.119% (1.42 mV)
wire length                     3,067,969 um        2,942,260 um
timed / excepted endpoints                          28,510 / 5,410
synthesized cells (sign-off)    38,709              38,709
==============================  ==================  ==================

Release 1.2's figures are signoff-05's for its ECO configuration.

Project checks
--------------

=============================  =====================================================
check                          release 2.0
=============================  =====================================================
cells                          0 removed-cell instances, 5,293 scan flops (5,236 and
                               57 spare), 126,421 instances
spares                         57 groups, 1,425 cells, 16,133.6 um2, 2.13% of the
                               standard-cell area; configuration register to its
                               second group at worst 91.7 um, at least 16 spare AND2
                               within 100 um of each; row point to a group at worst
                               196.5 um
hold buffers                   464, 4,269.3 um2, 0.56% of the cell area
clocks, slow / fast skew       0.161 / 0.070 ns (``core_clk``), 0.017 / 0.007 ns
                               (``tx_clk``)
SRAM clock advance, slow/fast  1.117 / 0.466 ns, SRAM hold 0.545 / 0.228 ns
utilization                    51.23% at floorplan (52% with the planned spares),
                               55.30% routed
scan shift                     9 chains, 629 630 629 630 629 629 630 629 258
reset check                    pass, RTL and netlist
=============================  =====================================================

The views passed every read-back check: 319 and 264 feed crossings joined,
timing models within 1 ps of the flat layout, the netlist view at +0.347 ns
of setup (slow) and +0.064 ns of hold (fast) on the views' SPEF. The spare
report in the views lists every spare cell with its position and group.

Not checked
-----------

DRC ran without the density rules, as in every release. No proof holds the
folded RTL equal to release 1.2's patched copy; the side-by-side runs are the
evidence (compare-02). The fewest spare AND2 within 100 um of a
configuration register is exactly the 16 that the design case needs, with
nothing to spare. No metal-only fix has been made with the spares.
