signoff-11: release 4.1 from a clean checkout
=============================================

Commit c7138a0 was cloned beside the lock into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10`` built the four-lane block and release 4.0's five-lane
derivative as in run record signoff-10, held both to their releases by hash,
and then built release 4.1 (``make eco-all``): the patched copy and its case
check, the patched RTL's synthesis and proof, the ECO on the rebuilt
derivative, the proof of the ECO'd netlist, the scope proof, the mask
comparison, the project's checks and the views. It then ran the four whole
sign-offs one after the other. It took 113 minutes (6,807 s) on 10 cores.

Verdicts
--------

.. code-block:: text

   SAME BUILD PASS: 2 files as in checks/reference/release31.sha256
   SAME BUILD PASS: 2 files as in checks/reference/release40.sha256
   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_5lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_5lane_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The three configurations of release 4.0 rewrote their rows of
``runs/signoff.csv`` with the same figures, and the ECO's run added its 16
rows. The release runs on the same build follow in section "Release runs".

The ECO's routed DEF is byte for byte the development build's (sha256
``92bd266c...``), whose layout history is run record eco-5lane-01, and the
five-lane start DEF is release 4.0's (``5ce0bc4e...``).

Frozen figures and goals
------------------------

======================  =====  =====
figure                  goal   value
======================  =====  =====
``cells_added``         0      0
``cells_removed``       0      0
``cells_moved``         0      0
``cells_resized``       0      0
``nets_rerouted``       -      30
``bench_dd_entry``      16384  13,056
======================  =====  =====

The frozen check passed all 14 items with an empty ``except``: ports, pins,
pin order, outline, clock tree and base layers as release 4.0's, and Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged.

Figures
-------

=====================================  ==================  ==================
figure                                 release 4.0         release 4.1
=====================================  ==================  ==================
power on the workload, typical         89.735 mW           89.023 mW
energy of the workload                 100,365 nJ          110,991 nJ
setup, slow corner                     +0.183 ns           +0.105 ns
setup, typical / fast                  +2.237 / +2.834 ns  +2.237 / +2.838 ns
hold, every corner and mode            +0.083 ns           +0.083 ns
scan shift setup, slow                 +33.041 ns          +32.962 ns
routed standard cells                  940,169 um2         940,169 um2
static IR drop, VDD                    0.080%              0.080%
wire length                            3,830,598 um        3,832,780 um
synthesized cells                      52,806              52,002
mutants caught, all / control          93.3 / 95%          93.3 / 95%
throughput / latency                   12.00 clocks / 20   12.00 clocks / 20
DD entry, bench                        not measured        13,056 symbols
=====================================  ==================  ==================

The two workloads differ: release 4.1's five-lane workload case starts from
the reset taps and runs 14,336 symbols, against release 4.0's 13,000 from
firmware start taps, so the energy grows with the run and the power falls
with the longer CMA phase. The routed cells are the same, and the ECO's
ten gates and 30 rerouted nets add 2,182 um of wire.

The worst setup path of release 4.1 starts at the start-up counter's
decode and ends in lane 3's bank data, through the lane 3 logic rebuilt in
spare group g46 (run record eco-5lane-01).

The project's checks, proofs and views of release 4.1 in the same run:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... mode replace          (patched netlist against the patched RTL)
   Verdict: EQUIVALENT (exit 0) ... mode replace          (ECO'd netlist against the patched netlist)
   SCOPE PASS: 150 points differ, 150 expected (140 from the request nets, 10 from the mask nets), 0 unexpected, 0 of them in reached states; 0 differ outside steps 10 to 13
   MASKS CHANGED: Via1 Metal2 Via2 Metal3
   CELL USAGE PASS: 0 removed-cell instances, 5906 scan flops, 164347 instances
   HOLD BUFFERS PASS: 932 buffers, 8509.5 um2, 0.91% of cell area (limit 8.0%)
   CLOCK REPORT PASS: slow skew core_clk 0.334, tx_clk 0.011, SRAM advance 1.004, SRAM hold 0.559; fast skew core_clk 0.122, ...
   UTILIZATION PASS: 51.11% at floorplan, target 52% +/- 1; start 55.13%, final 55.13%
   SCAN SHIFT PASS: 9 chains, 5906 flops, lengths 706 706 706 706 706 706 706 706 258
   SPARES PASS: 77 groups, 1925 cells, 21794.6 um2, 2.32% of the standard-cell area, 10 used
   SPARE ACCESS PASS: 4697 spare pins, 0 shut in, fewest free reachable AND2 near a configuration register 16
   RESET CHECK PASS: rtl pass, grundy_xpic pass

Sign-off's ``rtl`` check of the ECO rests 730 of 19,643 compare points on
20,000 random cycles (the lanes' multiplier products), which it prints as
a note. DRC ran without the density rules, as for every configuration.

Release runs
------------
The release runs followed on the same build, from the same checkout moved
to c5aeddb, the commit that adds the ECO's rows, one after the other on 10
cores (9, 8, 11 and 13 minutes). The record check of each compared its
figures with the rows and passed (18 of 18 for the ECO):

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_140.toml --release
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_5lane.toml --release
   SIGNOFF PASS grundy_xpic_5lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_5lane_eco1.toml --release
   SIGNOFF PASS grundy_xpic_5lane_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO used 10 of the 1,463 spare gates and flops, all in group g46, and
1,453 are left (integration notes, "Release 4.1"). CI passed on c5aeddb in
528 s, with the release runs on the same machine at the time.
