eco-5lane-01: the centre tap in the spares of release 4.0's derivative
======================================================================

Release 4.1 moves the five-lane start-up writes of the centre tap from tap
6 to tap 5. In the layout that means new start-up terms in the request logic
of lanes 0, 2, 3 and 4 and in both write mask bits, wired in Metal2 and
Metal3 on release 4.0's routed derivative with no cell added, removed, moved
or resized. This record gives the five attempts that led to the stages in
``eco/flow`` (release 4.1's ECO notes, "Layout"). Every attempt started from
release 4.0's ``6_final`` as make rebuilds it, whose DEF ``make
check-release40`` holds to the release's hash. Setup is the worst
``core_clk`` slack at the slow corner.

Cause
-----

The start-up decode comes from single-drive gates near the start-up
counter. ``_1807_`` (steps 10 to 13) is a NOR2 and ``_1912_`` (not steps 10
and 11) a NAND2. The free spare groups lie 170 to 200 um from the lanes'
request logic, and a round trip from a lane to a spare and back costs about
0.8 ns with single-drive gates. Lane 3's request paths have 0.6 to 0.7 ns of
slack in release 4.0, so such a round trip fails there. The attempts below
move the decode off the single-drive gates and the spares off the lanes'
paths, one lane at a time.

Attempts
--------

=======  ===============================================  ===================  ==================================================
attempt  change                                           setup WNS (TNS)      what limited it
=======  ===============================================  ===================  ==================================================
1        decode taken from ``_1807_`` and ``_1912_``,     -2.040 ns            the decode gates drove long branches, with
         each gate in the nearest group (g46 and g49)     (-160.6 ns)          slews of 0.89 and 1.18 ns
2        as 1, with every gate in g46                     -0.582 ns            the same single-drive decode
                                                          (-12.4 ns)
3        decode from the counter's early nets (an OR2     -0.449 ns            lane 0, with lane 3 at -0.104 ns
         of ``net13051`` and ``_1753_``), lane 2's
         NAND3 rewired (that path +0.958 ns), a NAND2
         in place of lane 0's inverter
4        lanes 0 and 4 swap tap decodes and loads, and    -0.140 ns            lane 3 alone, with lane 0 at +1.364 ns, lane 4
         the two nets on Metal4 and Metal5 lose only      (-0.19 ns)           at +0.188 ns and lane 2 at +0.958 ns
         their stubs
5        lane 3's AOI and its tap decode rebuilt in g46   +0.104 ns (0)        lane 3's request, now met
         from the decode's own inputs
=======  ===============================================  ===================  ==================================================

Attempt 3 took the decode from the counter's early nets in place of the
single-drive gates, and lane 2 closed with its NAND3 rewired. Lane 0's
NAND2 still sat in series with its request, and attempt 4 removed it. Lane
4's request logic already holds steps 10 and 11, so with lane 0's tap
decode in its place it gives lane 0's new request, and the other way round
for lane 4. We found this by substituting
inputs in the request cones and checked it exact on 16,384 random register
states before the proofs. No spare lies on lanes 0 and 4 after the swap.

Lane 3 was tried three ways on attempt 4's layout:

=================================================  =========
lane 3                                             setup WNS
=================================================  =========
AND2 in g49                                        -0.346 ns
NAND2 and inverter in g49                          -0.324 ns
AOI rebuilt in g46                                 -0.137 ns
=================================================  =========

In g49 the gates wait for not steps 12 and 13, which comes from g46 and
arrives late. Attempt 5 rebuilt both the AOI and its tap decode, a NOR2B,
in g46 from the decode's own inputs, which multiplexers of drive 2 feed, so
the single-drive NOR2B no longer drives the way to the spares. Lane 3's
request now goes out to g46 and back once, and an ``sg13g2_inv_2`` drives
it back to the lane's two loads.

Result
------

The stages of attempt 5 are those in ``eco/flow``. From the logs of the
development build:

.. code-block:: text

   group: spare_g46, 3763 um in sum from the decode drivers and the request and mask loads
   reserve: fewest free AND2 in reach of a configuration register 15 at u_config_regs.modulus[13]$_DFF_PP0_, 0 of them taken by the change
   2 lost pins cut from _2076_, net16419
   18 nets to route, and 11 branch pins on net16419, _2076_, net13051, _1753_, _1750_, _2065_, spare_g46_high, net10522, _2070_, _1947_
   route: 62654 nets held as special nets, 1088085 shapes
   route: 0 routing violations on the new wires, 35 between a decode net and its branch, 167 between held shapes and keepouts alone
   9_final: core_clk setup WNS 0.104 ns, TNS 0.000 ns over 12277 endpoints
   9_final: core_clk hold WNS 0.095 ns, TNS 0.000 ns
   9_final: tx_clk setup WNS 2.506 ns, TNS 0.000 ns over 644 endpoints
   9_final: tx_clk hold WNS 0.083 ns, TNS 0.000 ns

The 35 violations between a decode net and its branch lie at the ends of
the tap piece and belong to one net once spliced. The 167 between held
shapes and the keepouts involve no new wire and go with the keepouts. The
final stage's check of the joined wiring found 0 violations, and 0
antenna violations. The connect stage counts reachable AND2 more strictly
than the spare access check, which reads 16 at the same register.

The worst path is lane 3's request, from ``u_slot_control.startup_count[5]``
into ``gen_lane[3].u_mac_lane.bank_data[20]``, through the rebuilt AOI
(``9_final_spares.rpt``, middle of the path left out):

.. code-block:: text

     4    0.049    0.466    0.421    4.920 v remap16478/Y (sg13g2_nand2_1)
     1    0.005    0.173    0.248    5.168 ^ spare_g46_a21oi/Y (sg13g2_a21oi_1)
     1    0.007    0.106    0.150    5.318 v spare_g46_nand2/Y (sg13g2_nand2_1)
     2    0.038    0.141    0.158    5.476 ^ spare_g46_inv_0/Y (sg13g2_inv_2)
     3    0.009    0.090    0.185    5.661 ^ gen_lane[3].u_mac_lane._5596_/Y (sg13g2_nand2b_1)
     ...
                                     8.576   data arrival time
                                     8.680   data required time
                                     0.104   slack (MET)

==========================================  ====================  ====================
figure                                      release 4.1 (ECO)     release 4.0
==========================================  ====================  ====================
``core_clk`` setup WNS / TNS, router's      +0.104 / 0 ns         +0.183 / 0 ns
extraction
``core_clk`` hold WNS                       +0.095 ns             +0.095 ns
``tx_clk`` setup / hold                     +2.506 / +0.083 ns    +2.506 / +0.083 ns
sign-off setup / hold                       +0.105 / +0.083 ns    +0.183 / +0.083 ns
cells added, removed, moved, resized        0                     
nets rerouted (sign-off's frozen check)     30
spares used                                 10, all of g46        0
masks changed                               Via1, Metal2, Via2,
                                            Metal3
routed standard cells                       940,169 um2           940,169 um2
utilization                                 55.13%                55.13%
hold buffers                                932                   932
slow setup on the views' netlist            +0.034 ns             +0.108 ns
==========================================  ====================  ====================

Sign-off's groups ran on the development build with ``--only``. The frozen
check passed 14 of 14, slack 39 of 39 and electrical 19 of 19, and the
placement, antenna, routing and clock checks passed. ``equiv`` passed in
35 s and ``rtl`` in 412 s, where 730 of 19,643 points rest on 20,000
random cycles (731 at release 4.0). ``make eco-scope``, ``make
eco-equivalence-final``, ``make eco-masks``, ``make eco-checks`` and
``make eco-views`` passed, with the figures of the ECO notes.

Not checked
-----------

The development build's ``--only`` runs left out sign-off's lock, DRC, LVS,
grid, IR, power, gate-level, size, structure, crossing, macro and
constraint groups and its goals. So the DRC column of the index gives the
router's check alone, and the goal on ``dd_entry_symbols`` was read from
the bench's figure (13,056) rather than judged by sign-off. These are the
release run's (run record signoff-11). Power on the workload was not
measured on the ECO'd block, and attempts 1 to 4 were not signed off. CI's
time with the patched copy as a third make was not measured here.
