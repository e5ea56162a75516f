power-01: where the 160 MHz grade's power goes, and what came back
==================================================================

Release 3.0 draws 84.7 mW on the workload at 160 MHz (run record
signoff-08). This record takes that figure apart before any change, derives
the saving of each planned fix from it, and then measures each fix by
group on its own layout. Every power figure is sign-off's power check
(typical corner, the workload's activity, the final netlist with its
extracted parasitics) on the layout named, run as ``signoff run
signoff/grundy_xpic.toml --only parasitics,slack,power`` with an ``--out``
of its own, and split by ``make power-report`` (``flow/power_report.tcl``
and ``checks/power_groups.py``).

Builds
------

==========  ==============================================  ======================================
build       netlist                                         flow
==========  ==============================================  ======================================
base        release 3.0, rebuilt from ab4df8a               release 3.0's
drift       release 3.0, the same netlist                   release 3.1's extraction and recovery
                                                            stage, release 3.0's tree
gated       release 3.0 with the read-data gates            as drift
slew        as gated                                        as drift, tree built to 0.2 ns slew
release     release 3.1 (read-data and control gates)       release 3.1's (all of the above,
                                                            root trims of both trees)
==========  ==============================================  ======================================

The base build's sign-off figures are release 3.0's to the last recorded
digit: 84.719 mW, setup +0.222 ns, hold +0.043 ns. The gated build's
recovery stage still timed the block with the router's own extraction (its
cuts and corner scale mended); rebuilt with the final extraction it read
82.795 mW in place of 82.793 mW, so its split stands for both. The slew
build has seven root stages on ``core_clk`` and no trim on ``tx_clk``.

Breakdown of release 3.0
------------------------

``power/instances.tsv`` of sign-off's run adds up to its ``power_mw`` to the
microwatt. The flow's own report (``report_power`` of the router, read on
the same layout, with sign-off's activity file and parasitics) gives 74.8
mW. The difference is almost all in the registers' clock pins: on the 253
registers whose data never switch on the workload, sign-off reads 1.988
times the flow's internal power (6.84 uW against 3.39 uW for an ungated
``sg13g2_sdfrbpq_1``), which is 8.6 mW of the 9.9 mW. The remaining 1.3 mW
is combinational switching that the flow reads lower; it was not traced
further. The groups below are sign-off's figures, with the register clock
pins split off by the flow's second reading (every register data pin held
still) times that ratio.

==============================================  =========  ======
group                                           mW         share
==============================================  =========  ======
clock tree cells (internal)                     3.974      4.7%
clock nets: wires and sink pins                 5.361      6.3%
register and clock-gate clock pins              17.373     20.5%
register internal power beyond the clock pin    7.082      8.4%
register output nets                            3.146      3.7%
combinational logic                             26.362     31.1%
SRAM macros                                     21.409     25.3%
leakage                                         0.011      0.0%
total                                           84.719
==============================================  =========  ======

The SRAM figure rests on the kit's typical Liberty of both macros, which
has views at all three corners; it is not a typical-only view, but its
access energies are the Liberty's and no simulation of ours checks them.
The clock network (cells, nets and clock pins) is 26.7 mW, a third of the
block, against 21.4 mW of SRAM access and 26.4 mW of combinational logic.

By unit (clock: tree, nets and clock pins; registers: the rest of the
registers' internal power and their output nets):

=========================================  ======  ======  =========  ======  ======
unit                                       mW      clock   registers  logic   SRAM
=========================================  ======  ======  =========  ======  ======
``gen_lane[*].u_mac_lane`` (four lanes)    32.287  7.029   3.484      7.056   14.715
top level: tree, repair and port cells     18.880  9.733   0.029      9.115
``u_decorrelator``                         18.669  4.489   2.481      5.002   6.694
``u_tap_update``                           3.468   1.135   0.517      1.814
``u_combiner``                             2.936   0.823   0.501      1.612
``u_error_unit``                           2.927   0.788   0.881      1.257
``u_tx_bus_pipe``                          2.680   1.384   1.296
``u_delay_line``                           1.790   0.577   0.776      0.436
the other eight units                      1.083   0.812   0.262      0.070
=========================================  ======  ======  =========  ======  ======

Repair cells that lost their module's name count at the top level.

Clock edges against loads
-------------------------

``checks/edge_count.py`` binds a counter into the bench's own Verilator
build and counts, for every ``always_ff`` block, the edges that reach it
and the edges after which a bit of it changed, by kind of frame, over the
runs ``workload``, ``restore``, ``config``, ``core-reset`` and
``decorrelation``. Release 3.0's RTL (a copy of ab4df8a's ``rtl/``):

.. include:: power-edges-30.rst.inc

Derived savings
---------------

An edge that no longer reaches an ungated register saves its clock-pin
energy, 6.84 uW / 160 MHz = 42.8 fJ by sign-off's reading, and at most its
share of the tree, (3.974 + 5.361) mW / 5,379 sinks / 160 MHz = 10.8 fJ.
A new gate and its enable register cost about 7.4 + 6.8 uW on the running
tree. Derived before any change was built:

==========================================  ==================  ============  ================
fix                                         idle flop-edges     derived       measured
                                            a slot removed
==========================================  ==================  ============  ================
read data of the seven SRAM wrappers        2,952               1.59 to       1.61 mW
(384 flops, 7 gates)                                            2.02 mW       (drift to gated)
control registers clocked every cycle       2,262               1.13 to       see below
(eight blocks, 224 flops, 11 gates)                             1.45 mW
tree built to 0.2 ns slew                   none                0.9 mW        1.14 mW
                                                                              (gated to slew)
power recovery on the routed block          none                under 0.5     0.32 mW
                                                                mW            (base to drift)
==========================================  ==================  ============  ================

The tree's derivation comes from the clock group of ``report_power`` after
``clock_tree_synthesis`` alone on one placement: 14.6 mW with the builder's
own 92.5 ps slew aim and 13.2 mW with 0.2 ns (slow corner, placement
wires), 9.6% of release 3.0's 9.3 mW of tree cells and nets.

Not levers (design review P1): the SRAM accesses, 21.4 mW, are all to words
written since their last read, and the lanes' multiplier operands already
hold in the idle phases (``tap_operand`` keeps its word, the broadcast
registers are behind their gate). Not gated for timing (P3): the lanes'
``tap_operand`` (262 idle flop-edges a slot) and product registers (663),
the update's ``delta`` (10), ``bank_data`` (20) and the decorrelator's
multiplier products (172 and 153), which launch or capture classes within
0.3 ns of the period at sign-off.

Correlation
-----------

The flow's routed timing read release 3.0's block 0.144 ns better than
sign-off, and the tap write-back class 0.31 ns better. Two causes, found by
timing the flow's session with sign-off's SPEF files (which gave sign-off's
+0.222 ns to the picosecond, so the sessions agree and the parasitics
differ):

- the platform's ``setRC.tcl`` writes 2 ohm into every cut layer of the
  database, where the technology LEF has 20 ohm on Via1 to Via4, and the
  extractor takes the database's cut resistance;
- sign-off reads the nominal extraction at maximum RC at the slow corner
  and minimum RC at the fast one, its capacitance scaled by 1.12 and 0.88
  (the ``*C_UNIT`` of its SPEF files), where the flow read the nominal one
  at both.

With both mended, the router's own extraction read 0.06 ns worse than
sign-off on the drift build: it gives 2% more capacitance than OpenROAD's
with the same rules (7% at the median net). The flow now extracts the
routed DEF with OpenROAD (``flow/extract.tcl``), as sign-off does, and
scales it per corner (``extract_corner_parasitics`` in
``flow/settings.tcl``). Its nominal SPEF of the drift build is sign-off's
byte for byte but for the date. On release 3.0's routed block, worst
setup endpoints by ``checks/slack_compare.py`` (difference to sign-off):

================================================================  ========  ===========  ===========
endpoint                                                          sign-off  flow before  flow after
================================================================  ========  ===========  ===========
``gen_lane[2].u_mac_lane.bank_data[1]``                           +0.222    +0.312       +0.000
``u_decorrelator.u_penalty_multiplier.real_part[18]``             +0.315    +0.074       +0.000
``gen_lane[1].u_mac_lane.product_k1[21]``                         +0.321    +0.044       +0.000
``gen_lane[0].u_mac_lane.bank_data[48]``                          +0.332    +0.331       +0.000
``u_decorrelator.u_penalty_multiplier.imag_part[26]``             +0.361    +0.043       +0.000
``u_decorrelator.u_penalty_multiplier.real_part[22]``             +0.364    +0.064       +0.000
``u_tap_update.u_product.rounded_imag[19]``                       +0.386    +0.058       +0.000
``gen_lane[0].u_mac_lane.bank_data[16]``                          +0.394    +0.278       +0.000
worst of the block                                                +0.222    +0.366       +0.222
================================================================  ========  ===========  ===========

The write-back class reads most differently because its nets run long on
Metal2 and Metal3 with many cuts. ``make correlation`` repeats the
comparison on any build with a sign-off run beside it and fails beyond 50
ps (it fails on the "before" table above). The clock check still reads the
router's own nominal extraction (``6_final.spef``), the one that release
2.0's insertion delays were read from, so that it compares like with like.

Power recovery
--------------

The stage ``flow/5_3_recover.tcl`` times the routed block with those
parasitics, sizes down and unbuffers with ``repair_timing -recover_power
100 -setup_margin 0.20``, repairs hold at the fast corner, legalizes with
every other cell locked, clears the wires of every net of a changed cell and
routes them again with the spare keep-outs in. The margin is the setup goal
of 0.15 ns plus the 0.03 to 0.05 ns that the rerouted nets took in these
runs. It recovered little: 1,976 um2 on release 3.0's netlist (0.32 mW,
base to drift, all in combinational logic), because the cells that repair
made larger sit on the paths that are now within 0.2 ns. It stays in the
flow for what it gives and for its hold repair on the correlated fast
corner.

Placement timing with the gates in
----------------------------------

``make class-timing CLASS_STAGE=place`` (ideal clocks, placement wires), on
release 3.0's placement and on release 3.1's with all its gates:

================================  ===========  ===========
class                             release 3.0  release 3.1
================================  ===========  ===========
tap write-back into bank_data     +0.347 ns    +0.366 ns
lane multipliers                  +0.116 ns    +0.208 ns
correlation multiplier            +0.120 ns    +0.016 ns
correlation word                  +0.391 ns    +0.508 ns
penalty multiplier                +0.100 ns    +0.100 ns
update products                   +0.194 ns    +0.184 ns
SRAM read into its register       +0.170 ns    +0.170 ns
clock-gate enables                +1.560 ns    +1.212 ns
================================  ===========  ===========

No class that the gates touch loses more than placement's own spread, and
the enables of the 101 gates keep over 1.2 ns. The routed classes of the
release are in the next section.

Release 3.1 against release 3.0, by group
-----------------------------------------

Sign-off's power at 160 MHz on each build, split by ``make power-report``
(mW):

============================================  ======  ======  ======  ======  =======  ========
group                                         base    drift   gated   slew    release  change
============================================  ======  ======  ======  ======  =======  ========
clock tree cells (internal)                   3.974   3.974   3.495   2.598   2.626    -1.348
clock nets: wires and sink pins               5.361   5.369   5.064   4.810   4.663    -0.698
register and clock-gate clock pins            17.373  17.373  15.934  15.899  14.724   -2.650
register internal power beyond the clock pin  7.082   7.044   7.434   7.454   7.462    +0.380
register output nets                          3.146   3.139   2.941   2.940   3.082    -0.063
combinational logic                           26.362  26.081  26.503  26.536  26.714   +0.351
SRAM macros                                   21.409  21.409  21.410  21.409  21.409   0.000
leakage                                       0.011   0.011   0.011   0.011   0.011    0.000
total                                         84.719  84.401  82.793  81.658  80.691   -4.028
============================================  ======  ======  ======  ======  =======  ========

Read step by step: the drift build (release 3.0's netlist, release 3.1's
extraction and recovery, release 3.0's tree) moves only the logic, by
-0.32 mW. The read-data gates take 1.61 mW: 1.44 mW in clock pins and
0.79 mW in the tree, against 0.19 mW more register power (data +0.39,
outputs -0.20) and 0.42 mW more logic on a layout placed anew. The tree at 0.2 ns slew takes 1.14 mW of
tree cells and nets. The control gates and the two root trims take the
last 0.97 mW, 1.18 mW of it in clock pins, less 0.32 mW more logic and
output-net power on the new layout.

By instance, from sign-off's tables of the base and release builds: the 368
read-data flops (16 of the 384 bits are constant and were removed by
synthesis) draw 1.830 mW against 2.995 mW, and their 7 gates and 7 enable
registers 0.143 mW, so 1.02 mW of the read-data saving is at the flops
themselves and the rest in the subtrees and nets under the gates. The 201
flops of the eight control blocks draw 0.173 mW against 1.370 mW, and their
11 new gates 0.039 mW.

Mechanisms, not the workload: each gate opens on its register's own load
condition, so the saving holds for any traffic in which the registers load
as rarely (the read-data registers load after each read, 5 of 12 clocks in
a tap bank and 2 of 12 in a history bank; the control blocks load in
configuration, restore and start-up frames or once a slot). The tree's
saving holds for any traffic.

Function and timing of the release RTL
--------------------------------------

- ``make compare OLD=ab4df8a NEW=7fa2424``: COMPARE PASS, 156 runs,
  8,050,451 ``core_clk`` and 7,186,952 ``tx_clk`` cycles, every port and
  SRAM pin equal every cycle, in 74 s; with ``COMPARE_SIMULATOR=four-state``
  also COMPARE PASS, 156 runs and 8,050,452 ``core_clk`` cycles, in 79 s.
  Both RTL changes are
  in this one comparison; neither changes any port's or SRAM pin's
  activity.
- Copies with one enable term dropped each fail that comparison: the access
  term of a correlation word's gate, the tap gate's hold terms, the
  start-up gate's reset term, the snapshot gate's ``err_valid`` and the
  floor gate's ``RESTART`` term. A copy that drops the reset term of the
  error unit's entry gate still passes, because start-up opens that gate on
  the second edge of every reset; the term stays. These copies were scratch
  copies and are not kept.
- The bench's 12 runs pass on the RTL; the gate-level runs are sign-off's
  ``gatesim`` (run record signoff-09).
- Routed, every class keeps at least the setup goal (``make class-timing``
  on the release build): tap write-back +0.250 ns, lane multipliers +0.204
  ns, correlation multiplier +0.237 ns, penalty multiplier +0.195 ns,
  update products +0.218 ns, SRAM read +1.536 ns, the 101 clock-gate enables
  +0.784 ns.

Root trims
----------

The gated leaves and the slower tree moved both insertion delays, so the
trims at the roots were set again (``make check-clocks``, against release
2.0's figures, bounds 60 ps slow and 25 ps fast):

===============================================  ==================  ==================
build (all from the flow at 0.2 ns tree slew)    ``core_clk``        ``tx_clk``
                                                 slow / fast         slow / fast
===============================================  ==================  ==================
read-data gates, 7 root stages, no ``tx_clk``    -68.8 / -28.7 ps    -69.8 / -20 ps
trim
all gates, 8 stages, ``sg13g2_buf_2`` on         +242.3 / +84.9 ps   +56.1 / +33.6 ps
``tx_clk``
all gates, 7 stages, ``sg13g2_buf_2``            +133.7 / +38.8 ps   +53.5 / +31.7 ps
all gates, 6 stages, ``sg13g2_buf_16``           +29.1 / -6.6 ps     +22.2 / +20.9 ps
all gates, 6 stages, ``sg13g2_buf_8`` (release)  +28.1 / -6.7 ps     +11.9 / +15.3 ps
===============================================  ==================  ==================

A root stage of ``core_clk`` is about 108 ps slow and 46 ps fast on these
trees. The ``tx_clk`` cell drives the whole tree's first level, so its size
sets its delay; a ``sg13g2_buf_8`` there was 83 ps on placement wires
against 147 ps for a ``sg13g2_buf_2``. The last two builds ran side by side;
the release keeps the smaller ``tx_clk`` offset.
