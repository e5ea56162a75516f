signoff-12: release 3.2 and the five-lane layout with the correlation write rule
================================================================================

Commit a46ed2d was cloned beside the lock into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` built both layouts: the four-lane block (synthesis at
6.25 ns, both proofs, the flow to GDS, the project's checks, the hand-off
views and the grade check) and then the five-lane layout in ``build/5lane``
(synthesis and layout at 6.25 ns with ``GRUNDY_XPIC_LANES=5``, both proofs,
the flow to GDS with the timing ECO round, the project's checks, the grade
check and the views). It then ran the whole sign-off of the four-lane
configurations at 160 MHz and 140 MHz and of the five-lane one at
160 MHz, one after the other. The five-lane sign-off failed on its goals,
which ends ``make signoff``, after 98 minutes (5,906 s) on 12 cores. The
sign-off of ``grundy_xpic_5lane_140`` on the same build followed by hand,
with ``signoff run signoff/grundy_xpic_5lane_140.toml -j 12 --record``
(28 minutes).

An earlier run of the same command on a clean checkout of db327de, whose
sources and flow are those of a46ed2d, gave the same four-lane verdicts
and figures; the machine stopped during its five-lane sign-offs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL grundy_xpic_5lane (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL grundy_xpic_5lane_140 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The five-lane goals that failed, with every other goal passing:

.. code-block:: text

   grundy_xpic_5lane       fail power_mw | 107.07 (at most 106)
   grundy_xpic_5lane       fail cell_area_um2 | 1.0142e+06 (at most 9.87e+05)
   grundy_xpic_5lane_140   fail power_mw | 94.267 (at most 93.5)
   grundy_xpic_5lane_140   fail cell_area_um2 | 1.0142e+06 (at most 9.87e+05)

Each run rewrote its rows of ``runs/signoff.csv``. The five-lane rows are
now those of this layout, which is not signed off; release 4.0's and
release 4.1's figures are in run records signoff-10 and signoff-11. The
release runs follow in section "Release runs".

The routed DEFs are byte for byte the development build's: four lanes
``6_final.def`` ``2cd835b8...``, five lanes ``7_eco.def`` ``949057e1...``.
The synthesized netlists hash to ``94d2f474...`` and ``f1a460b3...``.

Figures
-------

===============================  ==================  ==================  ==================  ==================
figure                           four lanes,         four lanes,         five lanes,         five lanes,
                                 160 MHz             140 MHz             160 MHz             140 MHz
===============================  ==================  ==================  ==================  ==================
power on the workload, typical   80.28 mW            70.79 mW            107.07 mW           94.27 mW
energy of the workload           78,554 nJ           79,150 nJ           116,824 nJ          117,530 nJ
setup, slow corner               +0.190 ns           +1.083 ns           +0.154 ns           +1.046 ns
setup, typical / fast            +1.643 / +2.111 ns  +2.536 / +3.004 ns  +1.580 / +2.091 ns  +2.473 / +2.984 ns
hold, every corner and mode      +0.069 ns           +0.069 ns           +0.080 ns           +0.080 ns
scan shift setup, slow           +33.940 ns          +33.940 ns          +33.904 ns          +33.904 ns
routed standard cells            782,843 um2         782,843 um2         1,014,224 um2       1,014,224 um2
utilization, routed              56.62%              56.62%              58.17%              58.17%
static IR drop                   0.183% (2.20 mV)    0.160% (1.92 mV)    0.118% (1.42 mV)    0.103% (1.24 mV)
wire length                      3,057,300 um        3,057,300 um        4,167,510 um        4,167,510 um
synthesized cells / registers    40,690 / 5,333      40,690 / 5,333      54,846 / 5,919      54,846 / 5,919
mutants caught, all / control    93.3 / 95%          93.3 / 95%          93.3 / 95%          93.3 / 95%
code coverage, lines / branches  99.8 / 98.9%        99.8 / 98.9%        100.0 / 99.3%       100.0 / 99.3%
throughput, latency, DD entry    12.00, 20, -        12.00, 20, -        12.00, 20, 13,056   12.00, 20, 13,056
===============================  ==================  ==================  ==================  ==================

The worst setup path at 160 MHz runs from the decorrelator's symbol select
to the shared penalty multiplier at four lanes
(``u_decorrelator.symbol_select[4]`` to
``u_decorrelator.u_penalty_multiplier.shared[27]``, +0.190 ns), and
from the delay line's multiply cycle register to lane 3's multiplier
product (``u_delay_line.mac_cycle[3]`` to
``gen_lane[3].u_mac_lane.product_k1[23]``, +0.154 ns) at five lanes. The worst hold is the transmit bus input stage at
the fast corner (``tx_bus_in[37]`` to ``u_tx_bus_pipe.stage1[37]``,
+0.069 ns at four lanes), and at five lanes a scan input between two
lanes' bank read registers (+0.080 ns).

Power of the four-lane block at 160 MHz by group (``make power-report`` on
the same build): clock tree cells 2.831, clock nets 4.711, register and gate
clock pins 14.757, register internal power beyond the clock pin 7.475,
register outputs 2.913, logic 26.174, SRAMs 21.410, leakage 0.011 mW.

The project's checks
--------------------

.. code-block:: text

   four lanes
   CELL USAGE PASS: 0 removed-cell instances, 5392 scan flops, 129254 instances
   HOLD BUFFERS PASS: 605 buffers, 5499.4 um2, 0.70% of cell area (limit 8.0%)
   CLOCK REPORT PASS: slow skew core_clk 0.263, tx_clk 0.007, SRAM advance 1.102, SRAM hold 0.588; fast skew core_clk 0.126, ...
     ... fast core_clk insertion 0.953, slow core_clk insertion 2.176, fast tx_clk insertion 0.320, slow tx_clk insertion 0.670 (ns)
   UTILIZATION PASS: 52.35% at floorplan, target 52% +/- 1; place 55.89%, cts 56.65%, route 56.71%, final 56.62%
   SCAN SHIFT PASS: 9 chains, 5392 flops, lengths 642 642 641 642 642 642 641 642 258
   RESET CHECK PASS: rtl pass, grundy_xpic pass
   SPARES PASS: 59 groups, 1475 cells, 16699.7 um2, 2.13% of the standard-cell area, 0 used
   SPARE ACCESS PASS: 3599 spare pins, 0 shut in, fewest free reachable AND2 near a configuration register 16
   DROP IN PASS: die, 386 pins, 7 SRAMs, 94 straps
   GRADES PASS: the configurations and design files differ only in the core period, the func constraints and the goals

   five lanes
   CELL USAGE PASS: 0 removed-cell instances, 5996 scan flops, 164280 instances
   HOLD BUFFERS PASS: 749 buffers, 6822.1 um2, 0.67% of cell area (limit 8.0%)
   CLOCK REPORT PASS: slow skew core_clk 0.303, tx_clk 0.023, SRAM advance 1.021, SRAM hold 0.449; fast skew core_clk 0.116, ...
     ... fast core_clk insertion 0.916, slow core_clk insertion 2.127, fast tx_clk insertion 0.340, slow tx_clk insertion 0.702 (ns)
   UTILIZATION PASS: 52.08% at floorplan, target 52% +/- 1; place 55.95%, cts 57.74%, route 58.01%, final 58.17%
   SCAN SHIFT PASS: 9 chains, 5996 flops, lengths 717 718 717 717 717 718 717 717 258
   RESET CHECK PASS: rtl pass, grundy_xpic pass
   SPARES PASS: 77 groups, 1925 cells, 21794.6 um2, 2.15% of the standard-cell area, 0 used
   SPARE ACCESS PASS: 4697 spare pins, 0 shut in, fewest free reachable AND2 near a configuration register 16
   DROP IN PASS: die, 386 pins, 8 SRAMs, 108 straps
   GRADES PASS: the configurations and design files differ only in the core period, the func constraints and the goals

The drop-in check's self test failed on its moved pin and moved SRAM at
both lane counts, as it should. Both proofs at each lane count gave
EQUIVALENT (synthesized netlist against the RTL, placed netlist against
the synthesized one). The hand-off views of both layouts passed their
checks.

Sign-off's mutant draw leaves 7, 24 and 97 at four lanes and 8, 26 and 98
at five, whose reasons ``signoff/pending`` gives. DRC ran without the
density rules, as for every configuration.

Release runs
------------

The release runs followed on the same build, from the same checkout moved
to 4a204cb, the commit that adds this run's rows, one after the other on 8
cores (10 and 11 minutes), with CI running beside the first. The record
check of each compared its figures with the rows and passed (17 of 17):

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_140.toml --release
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``, fresh clone of 4a204cb, empty HOME) passed in 885 s:
``ci: four-lane passed, five-lane passed, 883 s in all``.

