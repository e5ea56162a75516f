pnr-15: the five-lane derivative at 6.25 ns in release 4.0's outline
=====================================================================

Release 5.0 gives the five-lane derivative the 160 MHz grade on a new layout
that is a drop-in for release 4.1: release 4.0's die, pins, SRAMs and
straps, and its insertion delays within 25 ps fast and 60 ps slow. The
netlist is the folded RTL (release 4.1's function) synthesized at 6.25 ns
with ``constraints/func.sdc``. All timing figures are at the slow corner
with OCV, uncertainty, scan flops and clock gates in, four threads for the
stages and eight for routing, ``make five-lane-eco`` on commit 640bf64's
settings unless a run says otherwise. The figures are the flow's and the
project's checks' except where a sign-off run is named: one whole sign-off
of run 2 at 160 MHz, and sign-off's ``placement`` check alone on run 1.

Netlist
-------

==========================  ======================  =====================
figure                      release 4.1, 7.1428 ns  release 5.0, 6.25 ns
==========================  ======================  =====================
cells                       52,010                  54,729
registers                   5,829                   5,829
synthesis area, macros in   1,154,383 um2           1,179,408 um2
==========================  ======================  =====================

The registers are the same, so the schedule, the ports' cycle timing and
the latency of 20 clocks are release 4.1's: no RTL change was made.

Floorplan and drop-in
---------------------

The floorplan reads release 4.0's outline (326 rows of 4,116 sites) and
every pin from ``checks/reference/release40_drop_in.json``, which
``checks/drop_in.py --write`` made from release 4.0's routed DEF (sha256
5ce0bc4e..., as release 4.1's ``make signoff`` rebuilt it). The grid and
bank stages give the SRAMs and straps unchanged:

.. code-block:: text

   floorplan: cells 862105 um2, spares 21795 um2, macros 401912 um2, core 1975.68 x 1232.28 um (326 rows of 4116 sites)
   floorplan: starting utilization 52.8% of the core (the outline was sized at 52%)
   DROP IN PASS: die, 386 pins, 8 SRAMs, 108 straps

The starting utilization counts the 77 planned spare groups, as release
4.0's derived outline did, and is within the placement check's 1% of 52%
(design review V5). The drop-in check passed on the placement and on the
routed block of run 2, and its self test failed as it must on a copy with
``core_clk`` moved by one Metal3 track and on one with lane 0's bank moved
by one site.

Run 1: the fold's spare settings
--------------------------------

.. code-block:: text

   place: core_clk setup WNS -0.229 ns, TNS -4.423 ns over 12273 endpoints
   4_cts: core_clk setup WNS 0.113 ns, TNS 0.000 ns over 12273 endpoints
   5_global_route_repaired: core_clk setup WNS 0.215 ns, TNS 0.000 ns over 12273 endpoints
   5_route: core_clk setup WNS 0.189 ns, TNS 0.000 ns over 12273 endpoints
   6_final: core_clk setup WNS -0.052 ns, TNS -0.052 ns over 12273 endpoints
   6_final: core_clk hold WNS 0.089 ns, TNS 0.000 ns

Placement was 3.7% of the period short, within the plan's 5%. By class at
placement, ideal clocks (``make five-lane-class-timing CLASS_STAGE=place``):

.. code-block:: text

   class tap write-back into bank_data      +0.395 ns
   class lane multipliers                   -0.229 ns
   class lane tap operands                  +3.031 ns
   class correlation multiplier             +0.159 ns
   class correlation word                   +0.410 ns
   class penalty multiplier                 -0.020 ns
   class update products                    +0.197 ns
   class SRAM read into its register        +0.208 ns
   class clock gate enables                 +1.611 ns (u_stream_out.u_output_gate.u_cell/GATE, 105 gates)

Repair after the tree and at global route closed every class. The routed
figure of +0.189 ns is the router's own extraction; +0.052 ns short is the
final stage's corner parasitics, which read as sign-off's. Its one
failing endpoint is release 4.0's worst (pnr-14): the tap read from the
input slice into the update unit, ``u_stream_in.beat_data[42]`` to
``u_tap_update.tap_rdata[16]``, where an ``a21oi_2`` drives 171 fF with a
1.12 ns edge from the rows above the banks. The spare stage placed 73
groups, fewer than release 4.0's 77.

Run 2: 77 spare groups and the timing ECO round
-----------------------------------------------

Two changes went in:

- the planner keeps redundant row groups up to 77 (``spare_groups_minimum``
  in ``flow/layout_five_lane.tcl``), so the layout hands off as many groups
  as release 4.0: 77, 16 of them for the configuration registers;
- the ECO round (``flow/7_eco.tcl``) times the final stage's corner
  parasitics when no sign-off SPEF is at hand, repairs where slack is under
  its margin rather than under zero, and reads its own result with the same
  corner extraction. At five lanes the margin is 0.15 ns, the goal of
  +0.10 ns plus 0.05 ns for the flow's parasitics against sign-off's. A
  first try of the round on run 1's block timed the router's nominal
  extraction, read +0.185 ns and repaired nothing, which is why the round
  now falls back to the corner parasitics.

.. code-block:: text

   place: core_clk setup WNS -0.310 ns, TNS -5.101 ns over 12277 endpoints
   4_cts: core_clk setup WNS 0.218 ns, TNS 0.000 ns over 12277 endpoints
   5_global_route_repaired: core_clk setup WNS 0.176 ns, TNS 0.000 ns over 12277 endpoints
   5_route: core_clk setup WNS 0.143 ns, TNS 0.000 ns over 12277 endpoints
   6_final: core_clk setup WNS -0.125 ns, TNS -0.131 ns over 12277 endpoints
   7_eco: core_clk setup WNS 0.065 ns, TNS 0.000 ns over 12277 endpoints
   7_eco: core_clk hold WNS 0.094 ns, TNS 0.000 ns
   7_eco: tx_clk setup WNS 2.510 ns, TNS 0.000 ns over 644 endpoints

The round resized 111 cells and stopped at +0.048 ns by its own reading,
with lane 3's multiplier product (``gen_lane[3].u_mac_lane.product_k1[24]``)
worst: lane 3 stands farthest from the delay line, as the plan expected.
Detailed routing ended with no violations.

Project checks on run 2's ECO'd block (``make five-lane-check-clocks
five-lane-check-drop-in-routed five-lane-check-utilization
five-lane-check-hold``):

.. code-block:: text

   fast     core_clk     0.931    0.937     -5.6      25.0
   slow     core_clk     2.109    2.121    -11.7      60.0
   fast     tx_clk       0.347    0.350     -3.3      25.0
   slow     tx_clk       0.721    0.718     +2.9      60.0
   CLOCK REPORT PASS: slow skew core_clk 0.344, tx_clk 0.013, SRAM advance 1.006, SRAM hold 0.574; ...
   DROP IN PASS: die, 386 pins, 8 SRAMs, 108 straps
   final         1975.7 x 1232.3      1014190       401912      58.17%
   HOLD BUFFERS PASS: 1122 buffers, 10521.7 um2, 1.04% of cell area (limit 8.0%)

The insertion delays are within release 4.0's bounds (the columns are the
block's mean arrival, release 4.0's, the difference in ps and the bound),
and the smallest SRAM clock advance at the slow corner is 1.006 ns against
the 0.85 ns that the plan keeps.

Sign-off of run 2 at 160 MHz
----------------------------

``signoff run signoff/grundy_xpic_5lane.toml -j 4`` on run 2's ECO'd block
(commit 640bf64's configuration, 7_eco.def and 7_eco.gds), 41 minutes:

.. code-block:: text

   FAIL  goals        5 of 8 items passed, 0 s
           fail setup_slack_ns: 0.065181 (at least 0.1)
           fail power_mw: 107.64 (at most 106)
           fail cell_area_um2: 1.0142e+06 (at most 9.87e+05)
   FAIL  record       11 of 17 items passed, 0 s
   figures: bench_cycles_per_symbol=12 bench_latency_cycles=20 bench_dd_entry_symbols=13056 synth_cells=54721
     die_area_um2=2.465e+06 core_area_um2=2.4346e+06 cell_area_um2=1.0142e+06 wire_length_um=4.1718e+06
     power_mw=107.64 period_ns=6.25 setup_slack_ns=0.065181 hold_slack_ns=0.085567 ...
   SIGNOFF FAIL grundy_xpic_5lane (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: slack at every corner and mode (39 items), DRC,
LVS, antenna, IR, routing, electrical, clocks, the RTL and gate-level
comparisons, the bench, mutants and coverage. The record fails because the
run was not recorded (``--record`` was not given). Three goals of release
5.0 fail:

- setup +0.065 ns against +0.10 ns. Sign-off reads the same figure as the
  flow's corner parasitics after the ECO round; the round stopped at
  +0.048 ns by its own reading with sizing alone, on lane 3's multiplier
  products;
- power 107.64 mW at 160 MHz against 106.0 mW (release 4.1: 89.023 mW at
  140 MHz, which the grades' ratio of 1.134 takes to 100.9 mW);
- routed standard cells 1,014,200 um2 against 987,000 um2 (release 4.0:
  940,169). The growth is synthesis at 6.25 ns (862,105 against 842,352
  um2 of scan-inserted cells at the floorplan) and repair at the tree
  (55.7% to 58.0% utilization); run 1 read 995,345 um2 with 73 spare
  groups and no ECO round.

Where it stands
---------------

- The 160 MHz configuration misses three goals: setup, power and area. The
  140 MHz configuration was not run.
- The power breakdown, release 3.1's physical recovery (the recovery stage
  read -0.044 and -0.124 ns at its input and gave nothing back, since it
  stops below its margin), the spare access check and the views are not
  run on these layouts yet.

The next attempts, in order of what the reports give: area back from
synthesis (release 4.0's netlist was synthesized at 7.1428 ns, and the
classes that fail at placement are the lane multipliers and the penalty
multiplier only), the input slice's tap read placed by query beside the
update unit, and lane 3's multiplier products placed beside its bank.
