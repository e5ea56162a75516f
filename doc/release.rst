Grundy-XPIC release notes
=========================

Release 3.2
-----------

Release 3.2 is the four-lane block with a correlation write that no longer
leaves a lasting offset. Up to release 3.1, and in the five-lane releases
4.0 and 4.1, a write to a correlation register put the written value in
place of the sum, but every pair of the replaced window was still
subtracted as it left, so the written value less the replaced sum stayed in
the register, and in the penalty of that lag, until the next core reset.

From release 3.2 a written value stands for the window that it replaced.
It is the sum after the slot whose update it replaces and shapes the error
of one symbol. The next update starts the rail again from its own product,
and no leaving product is subtracted until every pair of the replaced
window has left, so 256 symbols after the write the rail is again the sum
over the last 256 pairs (interface description, "Registers"; specification,
"Decorrelation"). A write of 0 clears a rail, and a write of the value just
read holds it for one symbol. Each rail keeps a restart flag and the
position of its replaced slot, 90 flops in all.

Everything else is release 3.1's: the register map, the ports' cycle
timing, 12 clocks a symbol and a latency of 20 clocks, and the outline,
pins, SRAMs and straps of release 2.0 (``make check-drop-in-routed``).
``VERSION`` reads 0x5850040A as before. The cells, the scan chains, the
clock trees and the wiring are new, since the layout was made again by the
flow, with eight root trim stages on ``core_clk`` where release 3.1 had six.

Firmware on release 3.1 or 4.1 should not write correlation registers,
since the offset stays until a core reset. On release 3.2 a write behaves
as above.

Cases: five cases that write correlation registers have new expected
outputs at both lane counts (``config``, ``correlation_writes``,
``floor_edges``, ``floor_same_stream``, ``same_stream``), with their inputs
unchanged; ``floor_hold``'s outputs do not change. Two new cases join both
config runs: ``correlation_window``, which reads every correlation register
within and past the 256 symbols after its writes and fails on release 3.1's
RTL, and ``correlation_edge``, which drives an updated sum to the rounding's
saturation compare (model document, "Test cases").

Release 3.2 is signed off from commit a46ed2d, whose sources and flow are
those of db327de. From ``make signoff`` on a clean checkout of a46ed2d
(run record signoff-12):

==========================================  ==================  ==================
figure                                      release 3.1         release 3.2
==========================================  ==================  ==================
power, typical, workload, 160 MHz           80.7 mW             80.28 mW
power, typical, workload, 140 MHz           71.2 mW             70.79 mW
setup, slow corner, 160 MHz                 +0.195 ns           +0.190 ns
setup, slow corner, 140 MHz                 +1.088 ns           +1.083 ns
hold, every corner and mode                 +0.038 ns           +0.069 ns
routed standard cells                       787,259 um2         782,843 um2
synthesized cells / registers               40,000 / 5,243      40,690 / 5,333
``core_clk`` insertion, slow / fast         2.208 / 0.947 ns    2.176 / 0.953 ns
``tx_clk`` insertion, slow / fast           0.668 / 0.319 ns    0.670 / 0.320 ns
hold buffers                                835 (0.97%)         605 (0.70%)
static IR drop                              0.126%              0.183%
spares, groups / used                       61 / 0              59 / 0
spare pins shut in                          0 of 3,721          0 of 3,599
==========================================  ==================  ==================

Verdicts:

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release runs on the same build, from 4a204cb, which adds the record of
those figures:

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_140.toml --release
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 5.0 (in progress)
-------------------------

Release 5.0 is to give the five-lane derivative the 160 MHz grade on a new
layout that is a drop-in for release 4.1, signed off at 160 and 140 MHz.
It is not released. What is on main:

- The fold: release 4.1's patches are in ``rtl/``, ``model/``, the cases,
  the testbench and ``design_5lane.json``, and ``eco/`` has left main. Up
  to commit fb4c988 the five-lane netlist was the one that release 4.1
  synthesized from its patched copy (``make equivalence-release41``).
- Release 3.2's correlation write rule, at five lanes as at four.
- The five-lane flow at 6.25 ns in release 4.0's outline, pins, SRAMs and
  straps, held by the drop-in check, with its insertion delays bounded
  against release 4.0's, and five root trim stages on ``core_clk``.
- Two configurations, ``grundy_xpic_5lane`` at 160 MHz and
  ``grundy_xpic_5lane_140``, with release 5.0's goals.

On the five-lane layout with the rule (run record signoff-12), setup is
+0.154 ns at 6.25 ns against the goal of +0.10 ns, and hold +0.080 ns, but
power is 107.07 mW against 106.0 mW at 160 MHz and 94.27 mW against 93.5 mW
at 140 MHz, and the routed cells take 1,014,224 um2 against 987,000 um2, so
neither five-lane configuration is signed off.
The four misses stand in ``signoff/pending`` as sign-off rows with their
figures (``grundy_xpic_5lane:goals:power_mw``,
``grundy_xpic_5lane:goals:cell_area_um2`` and the same two for
``grundy_xpic_5lane_140``), so both five-lane sign-offs end SIGNOFF OPEN and
``make signoff`` runs through all four configurations (run record
signoff-13).

The derivative that ships stays release 4.1 (c7138a0), with the
correlation write fault of the releases before 3.2, until release 5.0
passes both configurations. ``VERSION`` stays 0x5850050C.

Release 4.1
-----------

Release 4.1 moves the five-lane derivative's reset centre tap from tap 6 to
tap 5. The rule is ``CENTRE_TAP = (TAPS / 2 - 1) | 1``, which is 3, 5 and 5
at three, four and five lanes, so only the derivative changes. An odd tap
reads the sample on the symbol time, and from its reset taps the derivative
now reaches DD as the four-lane block does: both outputs first in DD within
11,264 to 16,384 symbols over eight seeds of the model, and in DD to the end
within 11,776 to 19,456, where release 4.0 took 19,968 to 30,208 to first
reach it (specification, "Convergence"). The firmware no longer needs to
write the start taps of HH and VV, and the writes do no harm.

The derivative of release 4.1 is release 4.0's routed block with a
metal-only ECO: ten spare gates of group g46 are connected and only Via1,
Metal2, Via2 and Metal3 change. Its ports, register map, outline, pins,
feed points, clock trees, scan chains and base layers are release 4.0's.
``VERSION`` still reads 0x5850050C (integration notes, "Release 4.1").
The four-lane block was unchanged at both grades and rebuilt byte for byte
as release 3.1's.

What changed:

- ``eco/`` holds the change as patches on a copy of release 4.0's RTL,
  model, cases, testbench and design file (``make eco-sources`` into
  ``build/eco1/src``), and the ECO as stages on release 4.0's routed
  derivative, which make rebuilds and holds to release 4.0's hashes (``make
  check-release40``). Main's RTL, model, cases, bench and layout scripts
  stay as released (ECO notes).
- The ECO swaps the request logic of lanes 0 and 4 by their tap decodes and
  loads, gives lane 2's request not steps 10 to 13 from a spare OR2,
  rebuilds lane 3's request with steps 12 and 13 in spare gates, and ORs
  and ANDs the steps into the two mask bits. Nets that lose a pin but run
  on Metal4 or Metal5 keep that wiring and lose only what led to the pin
  (run record eco-5lane-01).
- ``signoff/grundy_xpic_5lane_eco1.toml`` signs off the ECO against the
  specification's five-lane limits, with a ``[frozen]`` table from release
  4.0's routed DEF that holds ports, pins, pin order, outline, clock tree,
  base layers and every layer from Via3 up, and goals of no cell added,
  removed, moved or resized and of DD entry within 16,384 symbols.
- The patched bench prints ``FIGURE dd_entry_symbols``, 13,056 in the
  five-lane workload run, which now starts from the reset taps. New
  five-lane cases read the new centre before the first sample and after a
  ``RESTORE`` and a core reset, and ``restart_snapshot`` lands three of its
  five saved-tap writes before their word's copy, as at four lanes
  (testbench notes, "Release 4.1").
- The scope of the change is proved: release 4.0's routed netlist against
  release 4.1's differs at 150 register inputs, all bank inputs that the
  four request nets and the two mask bits reach, and nowhere outside
  start-up steps 10 to 13 (``make eco-scope``). The ECO'd netlist is proved
  equal to the patched RTL's synthesized netlist, which is proved equal to
  the patched RTL.
- Release 4.0's two five-lane workload cases give the same ports in every
  cycle on both releases (run record compare-04).
- CI also applies the patches, synthesizes and proves the patched RTL and
  runs its design, bench, mutant and coverage groups, in 543 s with the two
  lane counts beside it.
- The pending row of the five-lane acquisition is closed (design review T4).

Release 4.0
-----------

Release 4.0 adds a five-lane derivative of the block, ``grundy_xpic`` built
with ``GRUNDY_XPIC_LANES=5``, for hops with more delay spread. It has 12
taps a subfilter, eight SRAMs and the same slot of 12 clocks, and it runs
at 140 MHz in an outline of its own, 1988.16 x 1239.84 um. Its ports,
register map, firmware rules and latency of 20 clocks are the four-lane
block's. The four-lane block of release 3.1 stays as it is at both speed
grades, and its synthesized netlist and routed DEF rebuild byte for byte.

What changed:

- The sign-off settings are split into one layout-independent file that
  all three configurations include (views, corners, port budgets, macros,
  the scan entry and the three reset entries) and one file of feed points
  for each layout. ``signoff/grundy_xpic_5lane.toml`` signs off the
  derivative against the specification's five-lane limits, with
  ``design_5lane.json`` (design review D3).
- One define, ``GRUNDY_XPIC_LANES``, sets the top's default lane count and
  the testbench's build. Without it the RTL is the four-lane block, and no
  build overrides a parameter.
- Synthesis takes the RTL defines and its constraints file, and the
  equivalence reference takes the same defines.
- The layout flow reads the outline, the pin source, the bank arrangement
  and the planned spares from the layout's settings file:
  ``flow/layout_four_lane.tcl`` holds release 3.1's values and
  ``flow/layout_five_lane.tcl`` derives the outline at 52% and 1.6:1,
  places pins by the edge rules and stands lane 4 alone west of the four
  paired banks (floorplan document, "Release 4.0: the five-lane
  derivative"). ``make five-lane-TARGET`` runs any target on the derivative
  in ``build/5lane`` (design review D1).
- The placement check reads the die bound from the configuration's goal
  and the banks and pin rules from the layout. The clock, reset and
  constraint checks take the layout's constraints and defines, and every
  project check runs on both layouts (``make checks``, ``make
  five-lane-checks``). The five-lane insertion delays are recorded, not
  bounded.
- ``make check-release31`` compares the four-lane netlist and routed DEF
  with release 3.1's by hash, and ``make equivalence-release31`` proves the
  four-lane netlist equal to release 3.1's RTL (design review D5).
- The testbench takes its lane count from the define and runs its twelve
  runs at five lanes on cases in ``tests/cases/five_lane``, which the
  model's case writer makes. The transmit-reset run drives a marked word in
  the first ``tx_clk`` cycle after the synchronizer's release and a receive
  beat in the first core cycle after the reset ends (design review D2).
- The five-lane workload cases start the main taps on tap 5, so that both
  outputs reach DD and the snapshot and floor paths run (run record
  acquisition-01), and the five-lane ``config`` case runs one update at a
  shift of 7, which catches a mutant of the second update product.
- CI runs the two lane counts side by side, the derivative with its own
  mutant and coverage groups, in 610 s (run record ci-01, design review
  D4).
- ``make five-lane-views`` writes the derivative's hand-off set to
  ``build/5lane/views`` with the 140 MHz constraints (integration notes,
  "Release 4.0: the five-lane derivative").

Release 4.0 is commit 3535668. Figures of the derivative, from ``make
signoff`` on a clean checkout of it (run record signoff-10), whose
five-lane routed DEF is that of the development build of run records
synth-04 and pnr-14:

==========================================  ==============================
figure                                      five lanes, 140 MHz
==========================================  ==============================
synthesized cells / registers               52,814 / 5,829
die (goal at most 2,650,000 um2)            1988.16 x 1239.84 um,
                                            2,465,000 um2
utilization, start / routed                 52.0% (51.1% without the
                                            planned spares) / 55.1%
setup, slow corner                          +0.183 ns
hold, every corner and mode                 +0.083 ns
power, typical, workload                    89.7 mW
static IR drop                              0.080% (0.96 mV) on VDD
routed standard cells                       940,169 um2
``core_clk`` insertion, slow / fast         2.121 / 0.937 ns
``tx_clk`` insertion, slow / fast           0.718 / 0.350 ns
``core_clk`` skew, slow / fast              0.334 / 0.122 ns
SRAM clock advance, slow                    1.004 ns
hold buffers                                932 (0.91%)
spares, groups / used                       77 / 0
spare pins shut in / fewest free AND2       0 of 4,697 / 16
near a configuration register
scan chains                                 8 x 706 + 258
throughput / latency                        12.00 clocks / 20
mutants caught, ``all`` / ``control``       28 of 30 / 19 of 20
DRC / LVS                                   0 violations (density rules
                                            left to the chip) / clean
==========================================  ==============================

Verdicts of that run, which built both layouts in 77 minutes:

.. code-block:: text

   SAME BUILD PASS: 2 files as in checks/reference/release31.sha256
   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_5lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the release runs on the same build, from 20ac2f9 (which adds the
five-lane record):

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS grundy_xpic_5lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four-lane configurations give release 3.1's figures to the last
digit.

The four-lane block is unchanged:

- A clean build of release 3.1 (7fa2424) and the build of the release 4.0
  tree give the same synthesized netlist and routed DEF byte for byte
  (sha256 ``0ade9599...cf0a`` and ``7b06782d...5638``, kept in
  ``checks/reference/release31.sha256``).
- ``make equivalence-release31`` proves the four-lane netlist equal to
  release 3.1's RTL.
- ``make compare OLD=7fa2424 NEW=62de201``, the commit of the define,
  passes 156 runs two-state (8,050,451 ``core_clk`` and 7,186,952
  ``tx_clk`` cycles compared) and 156 four-state. No other RTL file changed.
- Sign-off's lock, design, bench, coverage and mutant groups pass on the
  four-lane configurations with release 4.0's bench, and the survivors are
  release 3.1's 7, 24 and 97.

For the chip, the four-lane hand-off is release 3.1's. The derivative is a
new block with its own views.

Open in release 4.0:

- From the reset taps the five-lane outputs acquire more slowly (both in
  DD from 19,968 to 30,208 symbols over eight seeds), because the centre
  tap 6 reads the sample between two symbols. The specification's 20,000
  symbols hold at five lanes only when the firmware starts the main taps on
  tap 5 by tap writes. The RTL keeps ``CENTRE_TAP`` at 6, the planned
  size, and whether to change it is a product decision.
- Three mutants survive the five-lane draw, 8, 26 and 98, which are the
  four-lane 7, 24 and 97 with the same reasons (testbench notes,
  "Five-lane survivors"). The four-lane survivors stay 7, 24 and 97.
- ``restart_snapshot`` is weaker at five lanes: only one of its five
  saved-tap writes lands before the copy of its word.
- Spare reach at five lanes has no margin: exactly 16 free AND2 near
  ``u_config_regs.modulus[13]``.
- The five-lane insertion delays are recorded, not bounded, since no chip
  tree has been built around them.
- The open items of release 3.1 stand, except the transmit-reset access,
  which the new transmit-reset run closes (design review D2).

Release 3.1
-----------

Release 3.1 is commit 7fa2424. It is release 3.0's function, ports, latency
and outline at both speed grades, with 4.0 mW less power on the workload at
160 MHz and the setup margin kept (run record power-01).

What changed:

- Clock gates on registers that load rarely: the seven SRAM wrappers'
  read-data registers are clocked only in the cycle after their own read,
  registered, and eight control blocks get gates from their own load
  conditions. 18 gates, all open in shift mode; the flops stay on the scan
  chains. Registers on the tightest setup classes stay ungated.
- The layout flow extracts the routed block as sign-off does and times it at
  maximum and minimum RC, recovers power on the routed block above 0.20 ns
  of setup, builds the clock trees to 0.2 ns of slew, and trims both clocks
  at their roots again (floorplan document, "Release 3.1").
- Sign-off goals at 160 MHz: ``power_mw`` at most 81.0 and
  ``setup_slack_ns`` at least 0.15.
- New measurements: power by group and unit, clock edges against loads,
  routed timing by class, and the flow's timing against sign-off's (checks
  document, "Power and correlation").

From ``make signoff`` on a clean checkout of 7fa2424 (run record
signoff-09):

==========================================  ==================  ==================
figure                                      release 3.0         release 3.1
==========================================  ==================  ==================
power, typical, workload, 160 MHz           84.7 mW             80.7 mW
power, typical, workload, 140 MHz           74.7 mW             71.2 mW
setup, slow corner, 160 MHz                 +0.222 ns           +0.195 ns
setup, slow corner, 140 MHz                 +1.115 ns           +1.088 ns
hold, every corner and mode                 +0.043 ns           +0.038 ns
routed standard cells                       781,228 um2         787,259 um2
``core_clk`` insertion, slow / fast         2.208 / 0.970 ns    2.208 / 0.947 ns
``tx_clk`` insertion, slow / fast           0.664 / 0.306 ns    0.668 / 0.319 ns
clock gates, flops behind one               83, 59%             101, 70%
hold buffers                                326 (0.38%)         835 (0.97%)
static IR drop                              0.097%              0.126%
spares, groups / used                       60 / 0              61 / 0
spare pins shut in                          0 of 3,660          0 of 3,721
==========================================  ==================  ==================

Verdicts:

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the release runs on the same build (``--release``):

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --release
   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/grundy_xpic_140.toml --release
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

For the chip nothing changes but the power and the trees: the same outline,
pins, SRAMs, straps and feed points, the same port budgets, and insertion
delays within 28 ps (slow) and 16 ps (fast) of release 2.0's. The chip takes
release 3.1's GDS, netlists, parasitics and timing models.

Release 3.0
-----------

Release 3.0 is commit ab4df8a. It is a 160 MHz speed grade (6.25 ns at the
slow corner with OCV, 13.33 MBaud per polarization for a 16 MHz channel) of
release 2.1's function, and it is signed off at 140 MHz on the same layout.
For the chip it is a drop-in for release 2.0: the die, every pin's place,
layer and order, the SRAMs' places and orientations and the power straps,
so the feed points, are release 2.0's, and the insertion delays of both
clocks stay within 25 ps (fast corner) and 60 ps (slow corner) of release
2.0's (integration notes, "Release 3.0").

What changed:

- Release 2.1's clear of ``PENALTY_FLOOR`` on ``RESTART`` is in ``rtl/``,
  the model and the 23 locked cases; the ECO's patches and stages left main.
- The stream port assertion is disabled by the synchronized core reset, not
  the pin (run record reset-pulse-01). No other RTL change; no pipeline
  stage, so latency, schedule and port timing are release 2.1's.
- The layout is built anew at 6.25 ns in release 2.0's outline, pins placed
  from the drop-in reference, trees of buffers and inverters with eight
  root delay stages on ``core_clk``, and Metal2 keep-outs over the spare
  outputs while routing (floorplan document, "Release 3.0").
- New project checks: drop-in, spare pin access, the insertion bounds in
  the clock check, the grades' files, area by class, and schedule probes.

From ``make signoff`` on a clean checkout of ab4df8a (run record
signoff-08):

==========================================  ==================  ==================
figure                                      release 2.1         release 3.0
==========================================  ==================  ==================
core clock period                           7.1428 ns           6.25 ns, and 7.1428 ns
setup, slow corner, 160 MHz                 not met             +0.222 ns
setup, slow corner, 140 MHz                 +0.389 ns           +1.115 ns
hold, every corner and mode                 +0.066 ns           +0.043 ns
routed standard cells                       756,438 um2         781,228 um2
``core_clk`` insertion, slow / fast         2.180 / 0.954 ns    2.208 / 0.970 ns
``tx_clk`` insertion, slow / fast           0.656 / 0.304 ns    0.664 / 0.306 ns
power, typical, workload                    72.4 mW (140 MHz)   84.7 mW (160), 74.7 mW (140)
static IR drop                              0.119%              0.097%
spares, groups / used                       57 / 18             60 / 0
spare pins shut in                          141                 0 of 3,660
==========================================  ==================  ==================

Verdicts:

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the release runs on the same build (``--release``):

.. code-block:: text

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

For the chip nothing changes but the clock: the same outline, pins, SRAMs,
straps and feed points, the same port budgets in ns, and insertion delays
within 28 ps of release 2.0's. The hand-off views carry the 160 MHz
constraints.

Release 2.1
-----------

In release 2.1 a ``COMMAND`` beat with ``RESTART`` set clears
``PENALTY_FLOOR`` exactly as a write of 0 in its place in the input stream
would, which closes design review R42. Penalties already formed keep the old
floor, a floor write in any later beat takes effect as written, and
``RESTORE`` alone leaves the floor as it is (interface document, "Where
requests meet"). The firmware no longer has to write 0 ahead of every
``RESTART``. That write is harmless on release 2.1 and still needed on
release 2.0.

Release 2.0 is the base. Its RTL, testbench, cases, model and layout scripts
are unchanged, so make rebuilds release 2.0 into ``build/pnr`` and the ECO is
applied on top of that build. The RTL, model, case and bench changes are
patches in ``eco/``, applied to a copy (``make eco-sources``), and the layout
is a metal-only ECO on release 2.0's routed database with its spare cells
(``make eco-layout``, ECO 2 notes). Sixteen spare AND2 put the clear on the
floor bits' data inputs, and two spare inverters carry the existing
``RESTART`` decode to them. The spares used are the AND2 of groups 00 (5), 01
(2), 02 (2) and 03 (7) and both inverters of group 02, and 1,065 spares are
left. The masks of Via1, Metal2, Via2 and Metal3 change. Metal1, every mask
from Via3 up and the base layers are release 2.0's (integration notes,
"Release 2.1").

Figures of release 2.1 come from signoff-07, ``make signoff`` on a clean
checkout of 0024903.

==========================================  ==================  ==================
figure                                      2.0                 2.1
==========================================  ==================  ==================
cells added, removed, moved, resized                            0
nets rerouted                                                   42
masks changed                                                   Via1, Metal2,
                                                                Via2, Metal3
spares used, free                           0, 1,083            18, 1,065
fewest free spare AND2 within 100 um of a   16                  7
configuration register
standard cell area, routed, spares in it    756,438 um2         756,438 um2
setup slack, slow corner, sign-off          +0.389 ns           +0.389 ns
hold slack, every corner, sign-off          +0.066 ns           +0.066 ns
power on the workload, typical              72.4 mW             72.4 mW
static IR drop                              0.119% (1.42 mV)    0.119% (1.42 mV)
setup slack ``core_clk``, router's          +0.499 ns           +0.499 ns
extraction
hold slack ``core_clk``, router's           +0.082 ns           +0.082 ns
extraction
setup slack through the new gates                               +1.97 ns
==========================================  ==================  ==================

``signoff/grundy_xpic_eco2.toml`` signs off the patched copy and the ECO's
layout with the locked limits of release 2.0. Its ``[frozen]`` table starts
from release 2.0's routed block as make rebuilds it (``build/pnr/6_final.def``),
keeps ports, pins, pin order, outline, clock tree and base layers, and holds
every layer from Via3 up with no exception. Its goals allow no cell added,
removed, moved or resized, and record the count of rerouted nets. ``make
signoff SIGNOFF_ARGS=--record`` builds release 2.0 and the ECO and runs both
sign-offs. On a clean checkout (run record signoff-07) it closed with::

   SIGNOFF PASS grundy_xpic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release runs on the same build, from a checkout beside the lock, closed with::

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS grundy_xpic_eco2: 31 passed; not applicable: rebuilt, levels, faults

Open in release 2.1: the spares near the floor register are running short. Of
the 85 free AND2 there, 22 could not be reached under release 2.0's Metal2,
and after the ECO the fewest free AND2 within 100 um of a configuration
register is 7, so another 16-bit clear there would have to reach further or
use another kind of gate. The open items of release 2.0 below are unchanged.

Release 2.0
-----------

Release 2.0 is commit 91f4064. It is the next base layout: release 1.2's
penalty floor is in the RTL, and 57 groups of spare cells are placed for
later fixes in the metal layers alone. The function is release 1.2's, cycle
for cycle, with the floor off at reset.

The fold takes release 1.2's patched copies as they are: ``rtl/``,
``model/``, ``design.json`` with the project's own paths, the six floor cases
in ``tests/cases/`` and the bench's run list. The testbench is unchanged. The
only RTL change beyond them is an assertion, outside synthesis, that the
error unit's copy of the subfilter count equals the tap update's at every
stored error (design review R37). Release 1.2's ``eco/`` and its sign-off
configuration were removed at the fold, and release 1.2 rebuilds from
641e272. Side-by-side
runs of release 1.2's patched copy and the folded RTL over all eighteen cases
and three random streams, 126 runs, found no difference at any port or SRAM
pin (run record compare-02), and the mutants and coverage drawn on the folded
RTL match release 1.2's draw (run record fold-01).

A spare group holds eight AND2, one each of NAND2, NOR2, OR2, XOR2, MUX2,
AOI21 and OAI21, two drive-2 inverters, a drive-2 buffer and one reset scan
flop, with five tie-low cells and one tie-high of its own. The gates and ties
are ``dont_touch`` and held on their sites. The spare flop is clocked by
``core_clk`` from the tree and sits in the core chain of its band, with its
data input tied low and its reset tied inactive. Ten groups lie within 100 um
of every configuration register, two for each, and all 57 together reach
every point of the rows within 200 um (floorplan document, "Spare cells").
The outline is derived again from the scan-inserted netlist plus the planned
spare area at 52%, and grows by 2.8% (integration notes, "Release 2.0").

=========================================  ==================  ==================
figure                                     1.2                 2.0
=========================================  ==================  ==================
setup slack, slow corner                   +0.120 ns           +0.389 ns
hold slack, every corner and mode          +0.041 ns           +0.066 ns
standard cell area, routed, spares in it   738,836 um2         756,438 um2
spare groups, cells, area                  none                57, 1,425, 16,134 um2
die                                        1778.40 x 1111.32   1802.88 x 1126.44
                                           um                  um
power on the workload, typical             72.4 mW             72.4 mW
static drop                                0.117%              0.119%
scan chains                                615 to 659 x 8      629 or 630 x 8
                                           + 258               + 258
hold buffers                               300 (0.37%)         464 (0.56%)
=========================================  ==================  ==================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
91f4064, with an empty build folder, rebuilt the block and ran the project's
checks, the views and the whole sign-off in 26 minutes on 10 cores (run
record signoff-06). It closed with::

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build closed with::

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Open in release 2.0: the spares take 2.1% of the cell area, where the plan
expected about 1.5%, and the area goal holds with 1,562 um2 to spare. The
slicer criterion and the same-stream criterion of the model stay as at
release 1.2, and the same five mutants survive. No proof holds the folded RTL
equal to release 1.2's patched copy; the side-by-side runs are the evidence.
No metal-only fix had been made with the spares at release 2.0. Release 2.1
is the first.


Release 1.2
-----------

Release 1.2 is commit 641e272. It adds the register ``PENALTY_FLOOR``
(0x0C, read-write, reset 0) to release 1.1 as a functional ECO on release
1.1's routed block, whose RTL (frozen at 6c8cc52), testbench, cases, model
and layout scripts are unchanged, so that make rebuilds it. The RTL, model
and testbench changes are patches in ``eco/``, applied to a copy, and the ECO
is a script on the routed database (``eco/README.rst`` at 641e272, run
record eco1-01).

When a lag's rounded correlation sum c_l lies below the floor of its symbol
on both rails, the lag gives no penalty products. The decorrelator judges
each lag's sum in the clock after its write-back and clears the lag's bit of
the one-hot operand select, so the compare sits neither on the rounding path
nor on the multiplier path. A floor of 0 gives release 1.1 exactly. The
firmware writes 265 once ``STATUS`` shows both outputs in DD after a window
end, 0 once either is in CMA, and 0 ahead of every ``RESTART``.

=================================  ==============  ==============
figure                             1.1             1.2
=================================  ==============  ==============
cells added                                        836
cells removed                                      197
cells resized or moved                             0
nets rerouted                                      2,014
standard cell area, routed         728,844 um2     738,836 um2
setup slack, slow corner           +0.488 ns       +0.120 ns
hold slack, fast corner            +0.034 ns       +0.041 ns
power on the workload, typical     71.6 mW         72.4 mW
scan chains                        8 x 615 + 258   615, 615, 618, 626, 659, 615, 615, 615 + 258
worst output short of the split    1.29 dB         0.68 dB
penalty, eight seeds, 24,000
symbols
outputs within 0.5 dB of it        13 of 16        15 of 16
both outputs in DD from, mean /    15,072 /        14,112 /
worst                              19,200          16,640
=================================  ==============  ==============

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
641e272, with an empty build folder, rebuilt release 1.1, applied the ECO
and ran both sign-offs and the project's checks on both builds in 49 minutes
on 12 cores. It closed with::

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grundy_xpic_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs on the same build closed with::

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS grundy_xpic_eco1: 31 passed; not applicable: rebuilt, levels, faults

The frozen check of the ECO's configuration starts from release 1.1's routed
block and keeps ports, pins, pin order, outline, placement and clock tree,
with the removed gates and the new flops as clock sinks as its only
exceptions. The 58 new flops are scan flops with the core reset, stitched
into the core chains of their bands and clocked from leaves of the core
tree. The views are written from the ECO's layout to ``build/eco1/views``;
the chip's outline, pins and feed points are release 1.1's.

Open in release 1.2: the slicer criterion of the specification is still
missed on one output of the eight seeds (0.68 dB short against 0.5 dB, with
every floor and shape tried), and on more seeds the floor does not remove the
slow tail of acquisition (model document, "Penalty floor"). No proof holds
the patched RTL at floor 0 equal to release 1.1's: the equivalence checker
gave no answer within 900 s on an earlier form of the patch, and the evidence
is the side-by-side runs of both RTL versions (run record compare-01). The
five mutant survivors of release 1.1 survive the draw on the patched RTL as
well, and none lies in the floor logic.

Release 1.1
-----------

Release 1.1 is commit 719eafb, with the RTL frozen at commit 6c8cc52. It
does at every port exactly what release 1.0 does, cycle for cycle, in a
smaller block. The area report of release 1.0 (run record area-01) showed
that registers held 45% of the routed area and that each complex multiplier
used four real products. Release 1.1 forms every complex product in the
lanes and the decorrelator from three real products, keeps one accumulator
per output in the combiner in place of one per lane, removes pipeline
registers that the schedule did not need (the lanes' sample operands and
first-tap holds, the tap update's product stage, the error unit's copies of
the outputs), replaces hold multiplexers with clock gates, and synthesizes
at the highest effort. The bank schedule, the decorrelation loop and the
ports are unchanged, and every bench run is bit-exact with the model at four
lanes and in the three- and five-lane side builds. The outline was derived
again from the new scan netlist at 52% starting utilization, with the pins,
bands and bank arrangement of 1.0.

=================================  ==============  ==============
figure                             1.0             1.1
=================================  ==============  ==============
synthesized cells                  44,730          38,110
registers                          5,968           5,178
die                                1875.36 x       1778.40 x
                                   1171.80 um      1111.32 um
die area                           2,197,547 um2   1,976,371 um2
standard cell area, routed         842,266 um2     728,844 um2
power on the workload, typical     82.3 mW         71.6 mW
setup slack, slow corner           +0.484 ns       +0.488 ns
hold slack, fast corner            +0.059 ns       +0.034 ns
static drop                        0.081%          0.112%
=================================  ==============  ==============

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
719eafb, with an empty build folder, took 24 minutes on 12 cores and closed
with::

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, ``signoff run signoff/grundy_xpic.toml
--release``, compared every figure with the record and closed with::

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The cell-area goal of 758,000 um2 is met with 728,844 um2, and the project's
own checks passed on the same build (run record signoff-04). The views are
the same set as release 1.0's, written from the new layout and read back
against it. The integration notes give the new outline, pin positions,
feed points and timing figures. Release 1.0 stays buildable from commit
325ce17.

Open in release 1.1, besides the items of release 1.0 below: no proof holds
the recovered RTL equal to release 1.0's RTL (the equivalence checker gave no
answer at the top level within its budget), so the evidence is the bench,
side-by-side runs of both RTL versions comparing every port and SRAM pin,
and checks of the new products' arithmetic. Only the four-lane build is laid
out. Five mutants survive, with no output effect that we could find.

Release 1.0
-----------

This note releases commit 325ce17, with the RTL frozen at commit b4fa304.

Grundy-XPIC is the 2x2 blind-acquisition cross-polar and LoS-MIMO separator of
the licensed-band backhaul modem. It takes two receive branches as T/2 complex
samples on a 48-bit AXI4-Stream input and returns one separated symbol pair
every 12 clocks on a 48-bit AXI4-Stream output, with four lanes of 10-tap
subfilters and seven SRAMs. The transmit framer's 128-bit bus crosses the
block on its own clock through two pipeline stages. The block is closed on
IHP SG13G2 with the fab's yield-approved cell list at 140 MHz, as one hard
block with its signals on Metal1 to Metal5 and its supply pins on TopMetal1.

Views
~~~~~

The hand-off set is written to ``build/views``. The integration notes
describe each view, how the chip places, feeds, clocks and tests the block,
and what was checked.

==================================  ==================================================
file                                contents
==================================  ==================================================
``grundy_xpic.gds``                 layout, as judged by sign-off's DRC and LVS
``grundy_xpic.lef``                 abstract
``grundy_xpic_CORNER.lib``          timing models at slow_1p08V_125C, typ_1p20V_25C
                                    and fast_1p32V_m40C
``grundy_xpic.v``,                  routed netlist, without and with supply
``grundy_xpic_supplies.v``          connections
``grundy_xpic_CORNER.spef``         parasitics at each corner
``grundy_xpic_func.sdc``,           flat constraints of each mode
``grundy_xpic_shift.sdc``
``cell_usage.rpt``                  cell-usage report of the routed netlist
==================================  ==================================================

Rebuilding
~~~~~~~~~~

From a clean checkout of the released commit, with the tools listed in
``tools/README.rst`` and the IHP SG13G2 kit under ``$PDK_ROOT``:

.. code-block:: sh

   make signoff              # both layouts to GDS, the project's checks, the views and every sign-off run
   make views                # the four-lane views alone, from the routed database already built
   make five-lane-views      # the same for the five-lane derivative
   make five-lane-TARGET     # any target of the Makefile on the derivative, in build/5lane

``build/`` should be a link to a folder outside the checkout. Each view is
read back and held to the routed database before ``make views`` passes.

From release 4.0 on, ``make signoff`` builds and checks both layouts. For
the four-lane block it runs every stage, ``make checks``, the grades' check,
``make check-release31``, ``make equivalence-release31`` and the views. For
the derivative it runs ``make five-lane-all``, ``five-lane-checks`` and
``five-lane-views``. Then it runs the whole sign-off of ``grundy_xpic``
(160 MHz), ``grundy_xpic_140`` and ``grundy_xpic_5lane``, one after the
other, into ``build/signoff``, ``build/signoff_140`` and
``build/5lane/signoff``.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 325ce17,
with an empty build folder, took 24 minutes on 12 cores and closed with::

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, ``signoff run signoff/grundy_xpic.toml
--release``, compared every figure with the record and closed with::

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same build: zero removed cells, 492
hold buffers (0.56% of cell area), 51.90% utilization at the floorplan, all
nine scan chains shifted through, the four-state reset check on the RTL and
the netlist, and the clock report (SRAM clock advance 1.111 ns at the slow
corner). Setup is met with +0.484 ns at the slow corner and hold with
+0.059 ns at the fast corner. The run is recorded in ``runs/signoff-03.rst``.

From release 4.0 on, the same command ends with three verdicts, one for each
of ``grundy_xpic``, ``grundy_xpic_140`` and ``grundy_xpic_5lane``, and with
``SIGNOFF_ARGS=--record`` it writes the rows of all three to
``runs/signoff.csv``. Release 4.0's run on a clean checkout is still to
come.

Open items
~~~~~~~~~~

``signoff/pending`` holds three rows of the project's own, for the two model
criteria and the mutant survivors below, and no sign-off check. The release
run passed again with those rows in (``SIGNOFF PASS grundy_xpic: 30
passed``). These remain open outside the sign-off:

* DRC ran without the density rules, which apply after the chip's fill.
* From a same-stream start the outputs separate, but output 2 takes 33,000
  to 45,000 symbols to reach decision-directed mode, beyond the 24,000 of the
  model runs.
* Three of the sixteen outputs of the main scenario's eight seeds settle 0.6
  to 1.3 dB worse than with the earlier split penalty over the last 2,000 of
  24,000 symbols, and within 0.4 dB over a longer run.
* Four mutants survive, each with no effect on the outputs that we could
  find.
* Fast-corner figures on SRAM paths rest on the kit's fast SRAM view at
  -55 C and are estimates.
