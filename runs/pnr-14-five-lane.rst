pnr-14: the five-lane derivative in an outline of its own
=========================================================

The five-lane netlist of synth-04 (52,814 cells, 5,829 registers) was laid
out at 140 MHz with the layout settings of ``flow/layout_five_lane.tcl``:
an outline derived at 52% and 1.6:1, pins by the edge rules, five tap banks
with lane 4 alone at the west end, and the four-lane grid, spare, clock and
repair settings (``make five-lane-gds``, four threads). Three runs decided
the planned spare count and the spare margin. Timing figures are at the
slow corner with OCV, uncertainty, scan flops and clock gates in.

Run A: the spare rule one AND2 short
------------------------------------

With 70 groups planned, placement read +0.206 ns, but the spare stage asked
for 75 groups. With 75 planned (core 1974.72 x 1232.28 um, 326 rows of
4,114 sites) the stage placed 71, 18 of them for the configuration
registers, since the planned count moves the outline and so the placement.
The block then went through every stage:

.. code-block:: text

   place: core_clk setup WNS -0.120 ns, TNS -0.229 ns over 12271 endpoints
   4_cts: core_clk setup WNS 0.475 ns, TNS 0.000 ns over 12271 endpoints
   5_global_route: core_clk setup WNS -0.201 ns, TNS -0.201 ns over 12271 endpoints
   5_global_route_repaired: core_clk setup WNS 0.466 ns, TNS 0.000 ns over 12271 endpoints
   5_route: core_clk setup WNS 0.451 ns, TNS 0.000 ns over 12271 endpoints
   6_final: core_clk setup WNS 0.038 ns, TNS 0.000 ns over 12271 endpoints
   6_final: core_clk hold WNS 0.071 ns, TNS 0.000 ns

The routed figure of +0.451 ns is the router's own extraction, and +0.038
ns the corner parasitics that read as sign-off's. Its worst endpoint is
the tap read from the input slice into the update unit
(``u_stream_in.beat_data[45]`` to ``u_tap_update.tap_rdata[24]``), which
runs from the west edge to the rows above the banks. Every class of
endpoint had at least +0.426 ns, and sign-off's timing on this layout read
the same endpoint at +0.0395 ns. Sign-off ran on it in two partial runs,
without DRC. Every group passed but ``goals``, which the second run could
not judge without the die figure of the first, and power on the workload
came to 89.824 mW.

The project's checks failed on the spares. Three checks saw the same
register one AND2 short:

.. code-block:: text

   FAIL  spare_and2_config: fewest spare AND2 within 100 um of a configuration register 15 (at least 16) at u_config_regs.reply_word[12]$_DFF_P_
   SPARES FAIL: 71 groups, 1775 cells, 20096.3 um2, 2.13% of the standard-cell area, 0 used
   SPARE ACCESS FAIL: 4331 spare pins, 0 shut in, fewest free reachable AND2 near a configuration register 15

The second group of ``reply_word[12]`` was placed 3.9 um further out than
planned, and that group's row of AND2 ran 17 um east, to 107 um from the
register. The planner puts the groups 25 um inside the 100 um reach, which
at four lanes covers the half width of a group (13 um) and the 12 um that
legalization and repair move a register. Here the two together came to
more than that.

Run B: a wider margin
---------------------

``layout_five_lane.tcl`` sets ``spare_register_margin`` to 35 um, so the
planner puts both groups within 65 um of every configuration register. With
75 groups planned, the spare stage placed 77, 24 of them for the
configuration registers, and the fewest AND2 near a register rose to 16.
The floorplan sizes the core from the planned count, so run B's outline was
two groups short, and the run was not kept.

Run C: 77 planned, the released layout
--------------------------------------

With 77 planned the stage placed 77, and the outline is the one derived in
the floorplan document ("Release 4.0: the five-lane derivative"): a core of
1975.68 x 1232.28 um (326 rows of 4,116 sites) and a die of 1988.16 x
1239.84 um, 2,465,000 um2 against the specification's 2,650,000. This is
commit 0ec9e74. Its routed DEF is byte for byte that of a development build
made before the commit.

.. code-block:: text

   floorplan: cells 842352 um2, spares 21795 um2, macros 401912 um2, core 1975.68 x 1232.28 um (326 rows of 4116 sites)
   spare plan: 77 groups, 52364 row points, 127 registers; worst register to its group 2 65.0 um, worst row point 194.5 um (planned within 65 and 195)
   place: core_clk setup WNS 0.142 ns, TNS 0.000 ns over 12277 endpoints
   4_cts: core_clk setup WNS 0.481 ns, TNS 0.000 ns over 12277 endpoints
   5_global_route_repaired: core_clk setup WNS 0.563 ns, TNS 0.000 ns over 12277 endpoints
   5_route: core_clk setup WNS 0.561 ns, TNS 0.000 ns over 12277 endpoints
   recover: setup 0.431 ns before, 0.223 ns on the old wires; cell area 1346470 um2 before, 1342081 um2 after
   6_final: core_clk setup WNS 0.183 ns, TNS 0.000 ns over 12277 endpoints
   6_final: core_clk hold WNS 0.095 ns, TNS 0.000 ns
   6_final: tx_clk setup WNS 2.506 ns, TNS 0.000 ns over 644 endpoints
   6_final: tx_clk hold WNS 0.083 ns, TNS 0.000 ns

Global routing left 346 tracks over the derated capacity on 295 gcell
edges, and 268 tracks on 250 edges after the repair's incremental route,
all with free tracks. Detailed routing cleared them with 0 violations, as
at four lanes. The recovery stage sized down above 0.20 ns,
from +0.431 to +0.183 ns on the corner parasitics, and took 4,389 um2 off.

==========================================  =======================  =======================
figure                                      run A                    run C
==========================================  =======================  =======================
spare groups planned / placed               75 / 71                  77 / 77
groups for the configuration registers      18                       24
worst register to its second group          78.7 um                  70.9 um
fewest spare AND2 near a configuration      15                       16
register (rule 16)
worst row point to a group (rule 200)       198.6 um                 194.8 um
setup at placement                          -0.120 ns                +0.142 ns
setup routed, corner parasitics             +0.038 ns                +0.183 ns
hold routed, ``core_clk``                   +0.071 ns                +0.095 ns
utilization at the floorplan / final        51.13% / 55.27%          51.11% / 55.13%
standard cells, fill and decap aside        943,078 um2              940,170 um2
hold buffers                                860 (0.85%)              932 (0.91%)
``core_clk`` insertion, slow / fast         2.068 / 0.912 ns         2.121 / 0.937 ns
``tx_clk`` insertion, slow / fast           0.733 / 0.358 ns         0.718 / 0.350 ns
SRAM clock advance, slow                    0.951 ns                 1.004 ns
spare checks                                FAIL                     PASS
==========================================  =======================  =======================

Placement by class
------------------

``make five-lane-class-timing CLASS_STAGE=place`` on run A (the same
netlist as run C, 75 groups planned), against release 3.1's four-lane
placement at 6.25 ns:

==================================  ================  =================  ================
class of endpoint                   run A, placement  run A, routed      four lanes,
                                                                         placement
==================================  ================  =================  ================
tap write-back into ``bank_data``   +0.546 ns         +0.583 ns          +0.366 ns
lane multipliers                    -0.120 ns         +0.426 ns          +0.208 ns
lane tap operands                   +3.862 ns         +3.285 ns          +3.542 ns
correlation multiplier              +0.357 ns         +0.427 ns          +0.016 ns
correlation word                    +0.726 ns         +0.887 ns          +0.508 ns
penalty multiplier                  +0.076 ns         +0.547 ns          +0.100 ns
update products                     +0.406 ns         +0.481 ns          +0.184 ns
SRAM read into its register         +0.554 ns         +2.072 ns          +0.170 ns
clock-gate enables                  +2.622 ns         +1.635 ns          +1.212 ns
all                                 -0.120 ns         +0.038 ns          -0.002 ns
==================================  ================  =================  ================

Only the lane multipliers came within 0.1 ns at placement, on the path from
the delay line's ``mac_cycle`` through each lane's choice of sample into
its product registers. The tree's repair closed them. The five-lane
combiner sum (design review R39, -1.18 ns by the synthesis estimate) did not
show among the worst endpoints after placement repair, so no RTL change was
made: the latency stays 20 clocks and the penalty time checks 28 and 29
clocks. Run C was not split by class at placement, and its whole
placement read +0.142 ns.

Project checks and clocks on run C
----------------------------------

``make five-lane-checks`` and ``make five-lane-check-place``:

.. code-block:: text

   83 passed, 0 failed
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

The placement check's self test caught the bus pin moved to the east edge,
the grid rows taken out, the placement without spares, the die 2% over
2,650,000 um2, the bus pin out of order and ``s_axis_tvalid`` on the east
edge. The reset check ran 827 core and 738 transmit cycles on the
five-lane RTL and netlist. The fewest AND2 near a configuration register,
16, are now at ``u_config_regs.modulus[13]``, so the rule still has no gate
to spare. The clock report has no reference for the insertion delays of a
new outline and records them unbounded. The SRAM advance meets the planned
0.85 ns with 154 ps to spare.

``make five-lane-views`` passed every read-back check on run C. The netlist
view gave +0.108 ns of setup at the slow corner and +0.083 ns of hold at the
fast one.

Development sign-off on run C
-----------------------------

A development run of the five-lane sign-off on commit 0ec9e74's layout,
``signoff run signoff/grundy_xpic_5lane.toml -j 8`` on this build with the
five-lane cases of 1384a8a and without ``--record``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for grundy_xpic_5lane: run once with --record, and commit it
   SIGNOFF FAIL grundy_xpic_5lane (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but ``record``, which needs the rows that the release
run with ``--record`` writes. Its figures: setup +0.183 ns at the slow
corner, hold +0.083 ns over every corner and mode, 89.735 mW on the
workload, static drop 0.080% (0.96 mV) on VDD and 0.069% (0.83 mV) on VSS,
940,169 um2 of routed standard cells, 3,830,598 um of wire, 0 DRC
violations and 0 antenna violations, clock skew 0.312 ns and clock slew
115 ps (at most 150), mutants 28 of 30 in ``all`` and 19 of 20 in
``control``, lines 100% and branches 99.5%. The worst setup path runs from
``u_delay_line.mac_cycle[1]`` through lane 3's choice of sample into
``gen_lane[3].u_mac_lane.product_k1[19]``, and the worst hold path from
``scan_tx_in`` into the first bus stage at the fast corner. DRC ran without
the density rules, and the ``rtl`` check rests 730 of 19,643 compare points
on 20,000 random cycles.

Not checked: run B's figures beyond the spare stage, a class split of run
C's placement and DRC on run A. The power of run C by group (``make
five-lane-power-report`` on the development sign-off run) is in the
integration notes, "Release 4.0: the five-lane derivative". The release
run of the five-lane sign-off on a clean checkout is in run record
signoff-10.
