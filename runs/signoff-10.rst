signoff-10: release 4.0 from a clean checkout
=============================================

Commit 3535668 was cloned beside the lock into an empty folder with an
empty build folder, and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10`` built both layouts: the four-lane block (synthesis at
6.25 ns, both proofs, the flow to GDS, the project's checks, the hand-off
views, the grade check, the hashes against release 3.1 and the proof
against release 3.1's RTL) and then the five-lane derivative in
``build/5lane`` (synthesis at 7.1428 ns with ``GRUNDY_XPIC_LANES=5``, both
proofs, the flow to GDS, the project's checks and the views). It then ran
the whole sign-off of the 160 MHz configuration, the 140 MHz one and the
five-lane one, one after the other. It took 77 minutes on 10 cores.

Verdicts
--------

.. code-block:: text

   SAME BUILD PASS: 2 files as in checks/reference/release31.sha256
   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_5lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The four-lane runs rewrote their rows of ``runs/signoff.csv`` with the same
figures as release 3.1's, so the file changed only by the five-lane rows
(15 figures). The release runs followed on the same build, from the same
checkout moved to 20ac2f9, the commit that adds those rows, one after the
other on 10 cores (9, 9 and 12 minutes). The record check of each compared
its figures with the rows and passed (17 of 17):

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_140.toml --release
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_5lane.toml --release
   SIGNOFF PASS grundy_xpic_5lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four-lane netlist and routed DEF hash to release 3.1's
(``0ade9599...cf0a`` and ``7b06782d...5638``), the netlist was proved
equal to release 3.1's RTL taken from git, and the five-lane routed DEF is
byte-identical to the development build's (``5ce0bc4e...``) whose figures
run record pnr-14 gives.

Figures
-------

=====================================  ==================  ==================  ====================
figure                                 four lanes,         four lanes,         five lanes,
                                       160 MHz             140 MHz             140 MHz
=====================================  ==================  ==================  ====================
power on the workload, typical         80.691 mW           71.164 mW           89.735 mW
energy of the workload                 78,954 nJ           79,571 nJ           100,365 nJ
setup, slow corner                     +0.195 ns           +1.088 ns           +0.183 ns
setup, typical / fast                  +1.559 / +2.129 ns  +2.451 / +3.022 ns  +2.237 / +2.834 ns
hold, every corner and mode            +0.038 ns           +0.038 ns           +0.083 ns
scan shift setup, slow                 +33.945 ns          +33.945 ns          +33.041 ns
routed standard cells                  787,259 um2         787,259 um2         940,169 um2
die                                    2,030,836 um2       2,030,836 um2       2,465,000 um2
static IR drop                         0.126%              0.110%              0.080%
wire length                            3,091,198 um        the same            3,830,598 um
synthesized cells                      40,000              40,000              52,806
coverage, lines / branches             99.8 / 98.8%        the same            100.0 / 99.5%
mutants caught, all / control          93.3 / 95%          the same            93.3 / 95%
throughput / latency                   12.00 clocks / 20   12.00 clocks / 20   12.00 clocks / 20
=====================================  ==================  ==================  ====================

The four-lane figures are release 3.1's to the last digit (run record
signoff-09). The five-lane configuration's goals (3 of 3) are the locked
ones: 12 clocks a symbol pair, latency 20 clocks (at most 24) and a die of
2,465,000 um2 (at most 2,650,000).

The project's checks on the five-lane layout in the same run:

.. code-block:: text

   CELL USAGE PASS: 0 removed-cell instances, 5906 scan flops, 164347 instances
   HOLD BUFFERS PASS: 932 buffers, 8509.5 um2, 0.91% of cell area (limit 8.0%)
   CLOCK REPORT PASS: slow skew core_clk 0.334, tx_clk 0.011, SRAM advance 1.004, SRAM hold 0.559;
     fast skew core_clk 0.122, tx_clk 0.007, SRAM advance 0.423, SRAM hold 0.251;
     slow core_clk insertion 2.121, slow tx_clk insertion 0.718, fast core_clk insertion 0.937,
     fast tx_clk insertion 0.350 (ns)
   UTILIZATION PASS: 51.11% at floorplan, target 52% +/- 1; place 54.54%, cts 55.13%, route 55.31%, final 55.13%
   SCAN SHIFT PASS: 9 chains, 5906 flops, lengths 706 706 706 706 706 706 706 706 258
   RESET CHECK PASS: rtl pass, grundy_xpic pass
   SPARES PASS: 77 groups, 1925 cells, 21794.6 um2, 2.32% of the standard-cell area, 0 used
   SPARE ACCESS PASS: 4697 spare pins, 0 shut in, fewest free reachable AND2 near a configuration register 16

and on the four-lane layout the same lines as run record signoff-09, with
``DROP IN PASS: die, 386 pins, 7 SRAMs, 94 straps`` and ``GRADES PASS``.
The drop-in check's self test, which moves one pin in a copy, printed its
expected ``DROP IN FAIL``. Both layouts' hand-off views passed their checks.

Sign-off's notes that leave something out are those of release 3.1, and at
five lanes the ``rtl`` check rests 731 of 19,643 compare points (lane
products among them) on 20,000 random cycles. The five-lane mutant
survivors are 8, 26 and 98 (the four-lane 7, 24 and 97).

Worst setup path at five lanes
------------------------------

From sign-off's ``timing/func/slow_1p08V_125C/setup.rpt`` of the five-lane
run, the clock tree lines left out. The delay line's MAC cycle count
selects, in each lane, which sample of the two branches and two broadcast
pairs the multiplier takes, and lane 3 at the east strip is the farthest
from the delay line. The recovery stage stopped at its 0.20 ns margin here.

.. code-block:: text

   Startpoint: u_delay_line.mac_cycle[1]$_DFFE_PP0P_
   Endpoint: gen_lane[3].u_mac_lane.product_k1[19]$_DFF_P_
                       0.1005    0.0035    2.2109 ^ u_delay_line.mac_cycle[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        1   12.2284    0.0897    0.4018    2.6126 v u_delay_line.mac_cycle[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        8   48.4997    0.0947    0.1093    2.7220 ^ _2268_/Y (sg13g2_inv_4)
        2    8.3930    0.0794    0.2964    3.5433 ^ gen_lane[3].u_mac_lane._3298_/X (sg13g2_mux2_1)
        ...  (27 gates of the product's partial sums)
        1    4.2734    0.1114    0.1789    8.5821 ^ gen_lane[3].u_mac_lane.product_k1[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                 -0.2000    8.9749   clock uncertainty
                                  0.1305    9.1054   clock reconvergence pessimism
                                 -0.3399    8.7655   library setup time
                                            0.1833   slack (MET)

The next are the second broadcast register into lane 4's multiplier
(``u_delay_line.mac_h_next[13]`` to ``gen_lane[4].u_mac_lane.product_k1[23]``,
+0.194 ns) and the same select into lane 3's other product bits (+0.201 ns).
The transmit bus's worst is ``tx_bus_in[126]`` into its first stage,
+2.516 ns, and the reset recovery into lane 2's bank registers +1.939 ns.
