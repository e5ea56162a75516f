signoff-08: release 3.0 from a clean checkout
=============================================

Commit ab4df8a was cloned beside the lock into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10``
built the restricted views, synthesized at 6.25 ns, ran both proofs and the
flow through the spare stage to GDS, ran the project's checks and wrote the
hand-off views, checked the two grades' files, and ran the whole sign-off
of the 160 MHz configuration and then of the 140 MHz one on the same
layout. It took 3,117 s (52 minutes) on 10 cores, with CI's run of the same
commit (``.ci/run``, empty HOME, 695 s, passed) on the machine for its first
twelve minutes. The routed DEF is byte-identical to that of the development
build of commit 472311c (run record pnr-13, run 3), so the flow repeats
exactly with its thread counts pinned.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (record written)
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (record written)

Both configurations wrote their rows of ``runs/signoff.csv``, the 160 MHz
rows in place of release 2.0's. The release runs followed on the same build,
from the same checkout moved to b9f8f73, the commit that adds those rows:

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_140.toml --release
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each took about 8 to 10 minutes on 10 cores.

Figures
-------

=====================================  ==================  ==================  ====================
figure                                 160 MHz (6.25 ns)   140 MHz (7.1428)    release 2.0, 140 MHz
=====================================  ==================  ==================  ====================
setup, slow corner                     +0.222 ns           +1.115 ns           +0.389 ns
setup, typical / fast                  +1.581 / +2.116 ns
hold, every corner and mode            +0.043 ns           +0.043 ns           +0.066 ns
hold, slow / typical                   +0.209 / +0.110 ns
routed standard cells (goal 794,000)   781,228 um2         781,228 um2         756,438 um2
power on the workload, typical         84.7 mW             74.7 mW             72.4 mW
static IR drop                         0.097% (1.16 mV)    0.088%              0.119% (1.42 mV)
wire length                            3,015,857 um        the same            2,942,256 um
clock skew (sign-off)                  0.220 ns            the same
synthesized cells                      39,972              the same            38,709
throughput / latency                   12.00 clocks / 20   12.00 clocks / 20   12.00 clocks / 20
=====================================  ==================  ==================  ====================

The project's checks in the same run (``make checks``):

.. code-block:: text

   CELL USAGE PASS: 0 removed-cell instances, 5296 scan flops, 128668 instances
   HOLD BUFFERS PASS: 326 buffers, 2957.5 um2, 0.38% of cell area (limit 8.0%)
   CLOCK REPORT PASS: slow skew core_clk 0.226, tx_clk 0.019, SRAM advance 1.133, SRAM hold 0.555;
     fast skew core_clk 0.090, tx_clk 0.010, SRAM advance 0.475, SRAM hold 0.238;
     fast core_clk insertion 0.970, slow core_clk insertion 2.208, fast tx_clk insertion 0.306,
     slow tx_clk insertion 0.664 (ns)
   UTILIZATION PASS: 51.68% at floorplan, target 52% +/- 1; place 55.28%, cts 56.50%, route 56.54%, final 56.54%
   SCAN SHIFT PASS: 9 chains, 5296 flops, lengths 630 630 629 630 630 630 629 630 258
   RESET CHECK PASS: rtl pass, grundy_xpic pass
   SPARES PASS: 60 groups, 1500 cells, 16982.8 um2, 2.17% of the standard-cell area, 0 used
   DROP IN PASS: die, 386 pins, 7 SRAMs, 94 straps
   SPARE ACCESS PASS: 3660 spare pins, 0 shut in, fewest free reachable AND2 near a configuration register 16

Insertion delays against release 2.0's (mean late arrival at the flops'
clock pins): ``core_clk`` +27.7 ps slow (bound 60) and +16.2 ps fast (bound
25), ``tx_clk`` +7.7 ps and +1.7 ps. The utilization figure at the floorplan
counts the netlist before its scan twins; with them and the planned spares
the floorplan stage reports 52.5%.

Worst setup path at 160 MHz
---------------------------

From sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``, the clock tree
lines left out. The path is the start-up sequence's write of the initial
taps into lane 2's ``bank_data``, through the write-back logic that setup
repair rebuilt (``remap``). Sign-off's extraction reads this class 0.31 ns
worse than the flow's (+0.534 ns in run record pnr-13).

.. code-block:: text

   Startpoint: u_slot_control.startup_count[3]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: gen_lane[2].u_mac_lane.bank_data[1]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.7836    0.0595    0.0303    0.0303 ^ core_clk (in)
                       0.0779    0.0019    2.2910 ^ u_slot_control.startup_count[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
        6   32.6053    0.1446    0.4642    2.7552 ^ u_slot_control.startup_count[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
        4   78.9500    0.2629    0.3952    3.1504 ^ _2402_/X (sg13g2_and2_2)
        2    7.7302    0.1375    0.2154    3.3657 v _2404_/Y (sg13g2_a21oi_1)
        6  125.3180    0.3363    0.4116    3.7773 v _2484_/X (sg13g2_and2_2)
        4   17.6270    0.1095    0.3276    4.1049 v _2493_/X (sg13g2_and2_1)
        3   13.0440    0.1183    0.1451    4.2500 ^ _2494_/Y (sg13g2_nor2_2)
        2    8.8917    0.1223    0.1691    4.4191 v gen_lane[2].u_mac_lane._3518_/Y (sg13g2_a21oi_1)
        1   12.9408    0.1969    0.2146    4.6337 ^ remap12231/Y (sg13g2_nor2_1)
        6  176.2156    0.2561    0.2590    4.8927 v remap12232/Y (sg13g2_inv_4)
        6  118.2857    0.2331    0.3793    5.2721 ^ gen_lane[2].u_mac_lane._5261_/Y (sg13g2_inv_4)
        5   91.9846    0.3065    0.4641    5.7361 ^ gen_lane[2].u_mac_lane._3521_/X (sg13g2_and2_2)
        4   36.5803    0.1753    0.2353    5.9714 v rebuffer3724/Y (sg13g2_inv_2)
        2   47.7679    0.7517    0.5850    6.5564 ^ gen_lane[2].u_mac_lane._4164_/Y (sg13g2_nor2_1)
        1  115.4849    0.3770    0.5999    7.1563 ^ gen_lane[2].u_mac_lane._5387_/X (sg13g2_a21o_2)
        1    3.8021    0.0701    0.3121    7.4684 ^ gen_lane[2].u_mac_lane._5388_/X (sg13g2_mux2_1)
        1    5.1569    0.1345    0.0720    7.5404 v gen_lane[2].u_mac_lane._5389_/Y (sg13g2_a21oi_1)
        1    6.8253    0.2195    0.1195    7.6598 ^ gen_lane[2].u_mac_lane._5390_/Y (sg13g2_o21ai_1)
                       0.2195    0.0004    7.6603 ^ gen_lane[2].u_mac_lane.bank_data[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                           7.6603   data arrival time
   
                                 6.2500    6.2500   clock core_clk (rise edge)
                                 0.0000    6.2500   clock source latency
        2   20.1394    0.0560    0.0242    6.2742 ^ core_clk (in)
                       0.0764    0.0008    8.3107 ^ gen_lane[2].u_mac_lane.bank_data[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2000    8.1107   clock uncertainty
                                 0.1477    8.2584   clock reconvergence pessimism
                                -0.3758    7.8826   library setup time
                                           7.8826   data required time
   -------------------------------------------------------------------------------------
                                           7.8826   data required time
                                          -7.6603   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2223   slack (MET)
