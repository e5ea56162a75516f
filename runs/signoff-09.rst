signoff-09: release 3.1 from a clean checkout
=============================================

Commit 7fa2424 was cloned beside the lock into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``
built the restricted views, synthesized at 6.25 ns, ran both proofs and the
flow through the recovery stage to GDS, ran the project's checks and wrote
the hand-off views, checked the two grades' files, and ran the whole
sign-off of the 160 MHz configuration and then of the 140 MHz one on the
same layout. It took 2,826 s (47 minutes) on 10 cores, with CI's run of the
same commit (``.ci/run``, empty HOME, 409 s, passed) on the machine for its
first seven minutes. The routed DEF is byte-identical to that of the
development build whose figures run record power-01 gives as "release".

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (record written)
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (record written)

Both configurations wrote their rows of ``runs/signoff.csv`` in place of
release 3.0's. The release runs followed on the same build, from the same
checkout moved to 1b35bfd, the commit that adds those rows:

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_140.toml --release
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

They took about 15 and 8 minutes on 10 cores; the record check of each compared
its figures with the rows just written and passed.

Goals
-----

The 160 MHz configuration's goals, from its ``goals`` check (7 of 7
passed): ``power_mw`` 80.691 (at most 81.0), ``setup_slack_ns`` +0.195 (at
least 0.15), ``period_ns`` 6.25 (at most 6.25), ``cell_area_um2`` 787,259
(at most 794,000), and the locked goals of throughput (12 clocks a symbol
pair), latency (20 clocks, at most 24) and die area (2,030,836 um2, at most
2,200,000).

Figures
-------

=====================================  ==================  ==================  ====================
figure                                 160 MHz (6.25 ns)   140 MHz (7.1428)    release 3.0, 160 MHz
=====================================  ==================  ==================  ====================
power on the workload, typical         80.691 mW           71.164 mW           84.719 mW
energy of the workload                 78,954 nJ           79,571 nJ           82,895 nJ
setup, slow corner                     +0.195 ns           +1.088 ns           +0.222 ns
setup, typical / fast                  +1.559 / +2.129 ns  +2.451 / +3.022 ns  +1.581 / +2.116 ns
hold, every corner and mode            +0.038 ns           +0.038 ns           +0.043 ns
hold, slow / typical                   +0.178 / +0.098 ns  the same            +0.209 / +0.110 ns
routed standard cells (goal 794,000)   787,259 um2         787,259 um2         781,228 um2
static IR drop                         0.126% (1.51 mV)    0.110% (1.32 mV)    0.097% (1.16 mV)
wire length                            3,091,198 um        the same            3,015,857 um
clock skew (sign-off)                  0.356 ns            the same            0.220 ns
clock slew at the register pins,       107 ps (at most
typical                                150)
synthesized cells                      40,000              the same            39,972
throughput / latency                   12.00 clocks / 20   12.00 clocks / 20   12.00 clocks / 20
=====================================  ==================  ==================  ====================

The workload runs the same symbols at either clock, so its energy moves
little with the clock; at 160 MHz it fell by 4.8% against release 3.0.

The project's checks in the same run (``make checks``):

.. code-block:: text

   CELL USAGE PASS: 0 removed-cell instances, 5304 scan flops, 130191 instances
   HOLD BUFFERS PASS: 835 buffers, 7656.8 um2, 0.97% of cell area (limit 8.0%)
   CLOCK REPORT PASS: slow skew core_clk 0.387, tx_clk 0.017, SRAM advance 1.115, SRAM hold 0.478;
     fast skew core_clk 0.163, tx_clk 0.013, SRAM advance 0.442, SRAM hold 0.186;
     fast core_clk insertion 0.947, slow core_clk insertion 2.208, fast tx_clk insertion 0.319,
     slow tx_clk insertion 0.668 (ns)
   UTILIZATION PASS: 51.82% at floorplan, target 52% +/- 1; place 55.39%, cts 56.89%, route 56.84%, final 56.84%
   SCAN SHIFT PASS: 9 chains, 5304 flops, lengths 631 631 630 631 631 631 630 631 258
   RESET CHECK PASS: rtl pass, grundy_xpic pass
   SPARES PASS: 61 groups, 1525 cells, 17265.8 um2, 2.19% of the standard-cell area, 0 used
   DROP IN PASS: die, 386 pins, 7 SRAMs, 94 straps
   SPARE ACCESS PASS: 3721 spare pins, 0 shut in, fewest free reachable AND2 near a configuration register 16
   GRADES PASS: the configurations and design files differ only in the core period, the func constraints and the goals

The drop-in check also ran its self test, which moves ``core_clk`` one
Metal3 track in a copy and sees it caught. Insertion delays against release
2.0's: ``core_clk`` +28.1 ps slow and -6.7 ps fast, ``tx_clk`` +11.9 ps and
+15.3 ps. The fewest free AND2 near a configuration register, 16, are now at
``u_config_regs.cfg_done``.

``make correlation`` on this layout against this run's parasitics (on the
development build, whose DEF is the same): the flow reads +0.195 ns, and
each of the 20 worst endpoints within 0 ps of sign-off.

Sign-off's notes of this run that leave something out: the ``rtl`` check
compares with ``scan_en`` at 0, leaves the scan outputs out and rests 619
of 17,607 compare points (lane products among them) on 20,000 random
cycles; the power check's activity comes from a run without cell delays,
so glitch power is left out; the mutant group's survivors are 7, 24 and 97
(``tb/README.rst``).

Worst setup path at 160 MHz
---------------------------

From sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``, the clock tree
lines left out. The path is the penalty multiplier's product from the
factor select of the decorrelator, a class that the recovery stage left at
its margin.

.. code-block:: text

   Startpoint: u_decorrelator.factor_select[3]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_decorrelator.u_penalty_multiplier.imag_part[26]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.8367    0.0596    0.0304    0.0304 ^ core_clk (in)
                       0.1578    0.0094    2.3863 ^ u_decorrelator.factor_select[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        1   12.8936    0.0932    0.4310    2.8173 v u_decorrelator.factor_select[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        7   50.7864    0.0984    0.1155    2.9328 ^ rebuffer14059/Y (sg13g2_inv_4)
        6   38.9982    0.0718    0.0959    3.0288 v rebuffer5407/Y (sg13g2_inv_4)
        3   14.7451    0.0627    0.0843    3.1131 ^ remap15381/Y (sg13g2_inv_2)
        1    4.6437    0.0461    0.0665    3.1796 v u_decorrelator.u_penalty_multiplier._4125_/Y (sg13g2_nor2b_1)
        1    5.6730    0.1127    0.1266    3.3062 ^ u_decorrelator.u_penalty_multiplier._4126_/Y (sg13g2_a21oi_1)
        1   12.4791    0.2082    0.2340    3.5402 v remap15201/Y (sg13g2_nand3_1)
        7   37.4670    0.1008    0.1300    3.6702 ^ remap15202/Y (sg13g2_inv_4)
        1    6.7705    0.0580    0.0960    3.7662 v u_decorrelator.u_penalty_multiplier._4354_/Y (sg13g2_nor2_1)
        1    7.4638    0.0885    0.1104    3.8766 ^ remap13376/Y (sg13g2_a21oi_2)
        1    6.6320    0.0634    0.0915    3.9681 v remap15812/Y (sg13g2_nand2_2)
        1   12.2515    0.0538    0.0692    4.0373 ^ rebuffer19182/Y (sg13g2_inv_2)
        5   27.0445    0.0471    0.0635    4.1008 v rebuffer19183/Y (sg13g2_inv_4)
        1    6.6906    0.0875    0.1072    4.2080 ^ u_decorrelator.u_penalty_multiplier._4925_/Y (sg13g2_a21oi_2)
        4   16.9516    0.0609    0.0874    4.2955 v u_decorrelator.u_penalty_multiplier._4926_/Y (sg13g2_inv_2)
        2   13.4882    0.0570    0.0710    4.3665 ^ rebuffer19200/Y (sg13g2_inv_2)
        1    3.4921    0.0575    0.0819    4.4483 v u_decorrelator.u_penalty_multiplier._5901_/Y (sg13g2_nand2_1)
        1    6.7625    0.0682    0.0771    4.5255 ^ remap16332/Y (sg13g2_nand2_1)
        1   12.4069    0.1460    0.1741    4.6996 v remap16333/Y (sg13g2_xnor2_1)
        8   58.6881    0.1247    0.1458    4.8453 ^ remap13587/Y (sg13g2_inv_4)
        1    4.9729    0.0649    0.3022    5.1475 v u_decorrelator.u_penalty_multiplier._6018_/X (sg13g2_mux2_1)
        1    7.8908    0.1398    0.1564    5.3040 ^ remap17135/Y (sg13g2_a21oi_1)
        3   14.0106    0.0631    0.0965    5.4004 v remap17136/Y (sg13g2_inv_2)
        1    7.3381    0.1036    0.1812    5.5817 v remap17510/X (sg13g2_xor2_1)
        2    9.4681    0.1307    0.2172    5.7989 v u_decorrelator.u_penalty_multiplier._6125_/Y (sg13g2_xnor2_1)
        3   14.4859    0.1570    0.2527    6.0516 v u_decorrelator.u_penalty_multiplier._6127_/Y (sg13g2_nand2b_1)
        1    6.0458    0.0598    0.0871    6.1388 ^ remap18295/Y (sg13g2_nand2_2)
        1    6.2645    0.1292    0.1575    6.2963 ^ remap18296/Y (sg13g2_xnor2_1)
        2    5.7931    0.1283    0.1867    6.4829 ^ u_decorrelator.u_penalty_multiplier._6133_/Y (sg13g2_xnor2_1)
        4   18.4263    0.1289    0.2225    6.7055 ^ u_decorrelator.u_penalty_multiplier._6283_/X (sg13g2_or2_1)
        4   18.9298    0.1272    0.1757    6.8812 v u_decorrelator.u_penalty_multiplier._6285_/Y (sg13g2_a21oi_2)
        1    4.0782    0.1045    0.1444    7.0256 ^ remap13901/Y (sg13g2_a21oi_1)
        1    8.3210    0.0735    0.2208    7.2464 ^ remap13902/X (sg13g2_a21o_1)
        2   11.5712    0.1425    0.1494    7.3958 v u_decorrelator.u_penalty_multiplier._6559_/Y (sg13g2_nand2_1)
        1    6.5932    0.1248    0.1788    7.5746 ^ u_decorrelator.u_penalty_multiplier._6767_/Y (sg13g2_a21oi_1)
        1    4.0802    0.1086    0.1765    7.7511 ^ u_decorrelator.u_penalty_multiplier._6768_/Y (sg13g2_xnor2_1)
                       0.1086    0.0003    7.7514 ^ u_decorrelator.u_penalty_multiplier.imag_part[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           7.7514   data arrival time
                                 6.2500    6.2500   clock core_clk (rise edge)
                                 0.0000    6.2500   clock source latency
        2   20.1924    0.0560    0.0243    6.2743 ^ core_clk (in)
                       0.0733    0.0009    8.3160 ^ u_decorrelator.u_penalty_multiplier.imag_part[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    8.1160   clock uncertainty
                                 0.1689    8.2849   clock reconvergence pessimism
                                -0.3383    7.9466   library setup time
                                           7.9466   data required time
   -------------------------------------------------------------------------------------
                                           7.9466   data required time
                                          -7.7514   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1952   slack (MET)
