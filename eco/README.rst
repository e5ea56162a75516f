Release 4.1: the five-lane centre tap on tap 5
==============================================

Release 4.1 moves the five-lane derivative's centre tap from tap 6 to tap
5. Tap t multiplies sample 2n+1-t, so an odd tap reads the sample on the
symbol time, and tap 6 reads the sample halfway between two symbols. Over
eight seeds of the model, release 4.0's reset taps brought both outputs into
DD for the first time after 19,968 to 30,208 symbols, and on one seed they
never stayed there, where the specification asks for both in DD within
20,000. From tap 5 they first enter DD after 11,264 to 16,384 symbols and
stay from 19,456 at the latest, much as the four-lane block does from its
own centre (specification, "Convergence").

The rule is ``CENTRE_TAP = (TAPS / 2 - 1) | 1`` in integer arithmetic. It
gives 3, 5 and 5 at three, four and five lanes (7, 10 and 12 taps), so only
the derivative changes, and the four-lane netlist keeps release 3.1's
hash. The rule is written against ``TAPS / 2`` on purpose, since a rule in
words such as "the odd tap at or just below the middle" can be read as 3 at
ten taps (design review T3). Firmware no longer has to write the start taps
of HH and VV before the first sample. The four writes of release 4.0 put
back the values that start-up has already written, so they do no harm.

The change is a metal-only ECO on release 4.0's routed derivative (commit
3535668). Main's RTL, testbench, cases, model and layout scripts stay as
released, so make rebuilds release 4.0 into ``build/5lane``, and ``make
check-release40`` holds that build to the release's hashes (routed DEF
``5ce0bc4e...f8fe``, netlist ``bdd43306...3f94``). The ECO is applied on
top of that build, and everything that changes for 4.1 lives here.

In the RTL the change is one line of ``tap_update.sv``. In the netlist it
touches start-up alone. Steps 10 to 13 of the start-up counter write
``INIT_TAP`` at the centre of HH and VV. At five lanes HH's tap 5 sits in
lane 0 and its tap 6 in lane 4, while VV's tap 5 sits in lane 3, lower half,
and its tap 6 in lane 2, upper half, all in word 2 (specification, "Lane
mapping"). So HH's writes in steps 10 and 11 move from lane 4 to lane 0, and
VV's writes in steps 12 and 13 move from lane 2 to lane 3, with the write
mask 2'b01 in place of 2'b10.

Patches
-------

``make eco-sources`` copies ``rtl/``, ``tb/``, ``tests/cases/``, ``model/``
and ``design_5lane.json`` to ``build/eco1/src`` and applies, in this order:

=================  ===========================================================
patch              what it changes
=================  ===========================================================
``model.patch``    the centre-tap rule in the model, and
                   ``five_lane_convergence.py``, which now runs from the reset
                   taps, gives both measures of DD entry (below) and fails
                   when a seed misses the specification's 20,000 symbols
``cases.patch``    ``make_cases.py`` and the cases it writes (generated
                   files, written by ``make eco-cases``): the five-lane
                   workload cases without start-tap writes, the new
                   five-lane cases ``centre_taps``, ``reset_centre_a`` and
                   ``reset_centre_b``, and every five-lane case and
                   ``lanes5`` written again with the new centre
``rtl.patch``      the ``CENTRE_TAP`` line of ``tap_update.sv``
``bench.patch``    the copy's run list, in which every run reads the copy's
                   cases, and the bench's ``FIGURE dd_entry_symbols`` in
                   the five-lane workload run
``design.patch``   the copy's ``design_5lane.json``, with the sources, bench,
                   cases and model in ``build/eco1/src`` and the same run
                   list as ``bench.patch``
=================  ===========================================================

A patch must apply with no offset and no fuzz. ``make eco-cases`` writes the
case patch again from the patched writer and refuses a patch that changes a
case outside ``five_lane`` and ``lanes5``, so every four-lane case stays
byte-identical. ``make eco-cases-check`` runs the patched writer in a
scratch folder at both lane counts and fails unless it gives every case of
the copy again.

The five-lane workload case now runs 14,336 symbols in place of 13,000 and
reads ``STATUS`` after every window end. At seed 7 output 2 leaves DD after
symbol 12,031 and comes back at 13,056, so the case must run past that
window for both outputs to end in DD. In ``restart_snapshot`` three of the
five saved-tap writes now land before the copy of their word (one at release
4.0), as at four lanes. The patched bench keeps twelve runs. The testbench
notes give the runs and new cases ("Release 4.1: the patched five-lane
bench").

The patched RTL is synthesized with release 4.0's script and five-lane
settings (``make eco-synth``, 52,010 cells), and ``make eco-equivalence``
proves that netlist equal to the patched RTL. The layout takes no cell from
it, and sign-off's equivalence check holds the ECO'd netlist to it.

Netlist analysis
----------------

The synthesized netlist keeps no port name of the tap update, so the nets
of the change had to be found. We compared every net of release 4.0's routed
netlist with the RTL's ``port_request``, ``port_mask`` and start-up decode
over a simulated run of the five-lane ``config`` case (40,653 sampled
cycles), and the proofs below confirmed the result:

========================  =================================  =============================================
function                  net                                driver
========================  =================================  =============================================
lane 0 request            ``_2077_``                         inverter of the AOI ``remap16576``
lane 2 request            ``gen_lane[2].u_mac_lane._0934_``  a gate with the NAND3
                                                             ``gen_lane[2].u_mac_lane._3928_`` on B1
lane 3 request, inverted  ``gen_lane[3].u_mac_lane._2118_``  AOI ``_5367_``
lane 4 request            ``gen_lane[4].u_mac_lane._0858_``  NOR2 with the OAI
                                                             ``gen_lane[4].u_mac_lane._4072_`` on A
mask bit 0, bit 1         ``_2073_``, ``_2110_``             drive the bank mask multiplexer of every lane
steps 10 to 13            ``_1807_``                         NOR2 of ``net13051`` and ``_1753_``
not steps 10 and 11       ``_1912_``                         NAND2 of ``_1807_`` and ``_1750_``
========================  =================================  =============================================

The plan expected four request nets and two mask bits, changed as described
above, and the comparison showed that those six functions are the only ones
that change. Synthesis optimized logic across units, though, so the request
nets are not the only nets that carry these functions in each lane's logic,
and the edits are made where the start-up steps enter each request. The
connect stage checks the structure that it relies on before it edits
anything. The decode must come from the start-up counter alone, each
request must reach its own lane's bank enable and no other lane, and each
mask bit must reach the bank mask multiplexer of all five lanes.

Layout
------

The ECO uses ten spare cells, all of group g46 (floorplan document, "Spare
cells"):

=====================  ===================================  ==============================================
change                 spares of g46                        how
=====================  ===================================  ==============================================
lanes 0 and 4          none                                 Lane 0's request AOI takes lane 4's tap decode
                                                            (``net16419``) on A1 and lane 4's request OAI
                                                            takes lane 0's (``_2076_``). Each request net
                                                            then drives the other lane's loads.
steps 10 to 13,        ``or2``                              OR2 of ``net13051`` and ``_1753_``. Lane 2's
inverted                                                    NAND3 takes it in place of ``_1912_``, which
                                                            drops steps 12 and 13 from lane 2.
steps 12 and 13        ``nor2``, ``inv_1``                  NOR2 of that OR2 and ``_1750_``, and its
                                                            inverse.
lane 3                 ``o21ai``, ``and2_7``, ``a21oi``,    The request AOI and its tap decode, rebuilt
                       ``nand2``, ``inv_0``                 with steps 12 and 13 in (below).
mask bit 0             ``mux2``                             A0 on the old mask bit, A1 and S on steps 12
                                                            and 13, which makes an OR.
mask bit 1             ``and2_6``                           AND2 of the old mask bit and not steps 12
                                                            and 13.
=====================  ===================================  ==============================================

Lane 4's request logic already holds steps 10 and 11. With lane 0's tap
decode in place of its own it gives lane 0's new request, and lane 0's logic
with lane 4's decode gives lane 4's new request without those steps. We
found the swap by substituting inputs in the request cones, checked it exact
on 16,384 random register states, and the proofs hold it. No spare lies on
these paths.

No input of lane 3's request AOI can take the steps without a spare on its
way, so the AOI and its tap decode (a NOR2B of ``_2065_`` and ``_2070_``) are
rebuilt in g46 from the decode's own inputs. Those are driven by
multiplexers of drive 2 (``sg13g2_mux2_2``), where the decode itself is a
single-drive gate. An O21AI with both A inputs on ``_2065_`` and B1 on the group's
tie-high inverts ``_2065_``. An AND2 takes the tap access (``net10522``) and
``_2070_``, and an A21OI with B1 on ``_1947_``, the request common to every
lane, forms the request. A NAND2 with not steps 12 and 13 and an inverter
(``sg13g2_inv_2``) then drive the way back to lane 3's two loads. The old
AOI's output is left open. The spares lie 170 to 200 um from the lane logic,
and run record eco-5lane-01 gives why lane 3 took this form.

The connect stage takes one group, the one with every kind it needs free and
reachable that lies nearest in sum to the decode drivers and the request and
mask loads (3,763 um for g46). The decode nets come from single-drive gates,
so a short way to them counts as much as the way to the lanes. No AND2 is
taken within reach of a configuration register, so the fewest free AND2 near
one stays 16, at ``u_config_regs.modulus[13]``, as the spare access check
counts them. The connect stage's own count is stricter about pins and reads
15 there, with none of them taken.

The changed nets fall into four kinds:

- 18 nets are routed anew. These are the ten new nets, the five that lost a
  pin and lie on Metal1 to Metal3 only (``_2077_``,
  ``gen_lane[4].u_mac_lane._0858_``, ``_1912_``, ``_2073_``, ``_2110_``) and
  three tie nets.
- 10 nets only gain inputs, so they keep their wiring and get a branch from
  their own Metal2 or Metal3 piece: ``net16419``, ``_2076_``, ``net13051``,
  ``_1753_``, ``_1750_``, ``_2065_``, ``spare_g46_high``, ``net10522``,
  ``_2070_`` and ``_1947_``.
- Two of those, ``_2076_`` and ``net16419``, also lose a pin but run on
  Metal4 and Metal5. They keep their wiring and lose only the 4 and 3
  shapes (Metal1 to Metal3, Via1 and Via2) that led to the lost pin.
- Lane 3's old request net has no pin left and is removed, and one tie net
  is left with no load and loses its wiring.

The stages are:

==================  ===========================================================
stage               what it does
==================  ===========================================================
``9_1_connect``     Reads release 4.0's ``6_final``, checks the nets above,
                    chooses the group and the gates, releases dont-touch on
                    the gates it uses and on the tie nets their inputs leave,
                    moves the pins and makes the new nets. Stops on a fanout
                    over 8 or on a configuration register left under 16 free
                    AND2. Lists the nets to route, the branches and the cuts.
cut                 ``cut_stubs.py`` removes from each cut net the wires and
                    vias that lead only to its lost pin, from the pin's Via1
                    to the first junction, and refuses to cut above Metal3
                    (``9_1_cut.def``).
``9_2_route``       A scratch session read from the DEF holds every other net
                    as special wires, with a Metal2 keepout on every open
                    spare output, and routes the changed nets and branches on
                    Metal2 and Metal3 only. Any violation on a new wire stops
                    the stage.
splice              ``splice_routes.py`` puts the new routes into the cut DEF
                    and joins each branch to its net (``9_2_route.def``).
``9_final``         The placement check, the router's own check on the joined
                    wiring, antennas, supply pins and grid, then database,
                    DEF, netlist, extraction and timing of the whole block,
                    with the paths through the spares and the electrical
                    limits.
``9_final.gds``     The GDS merge.
==================  ===========================================================

Each stage saves its output and reruns only when the content of its inputs
changes. The scratch session keeps every other wire where it is, which the
frozen layers and the clock tree need. The figures below are from the ECO's
development build, which the release run confirms (run record signoff-11):

==========================================  ===================  ===================
figure                                      release 4.1          release 4.0
==========================================  ===================  ===================
spares used                                 10, all of g46       0
nets held in the scratch route              62,654
violations on the new wires                 0
``core_clk`` setup, router's extraction     +0.104 ns            +0.183 ns
``core_clk`` hold, router's extraction      +0.095 ns            +0.095 ns
``tx_clk`` setup / hold                     +2.506 / +0.083 ns   +2.506 / +0.083 ns
sign-off setup / hold (``--only`` run)      +0.105 / +0.083 ns   +0.183 / +0.083 ns
routed standard cells                       940,169 um2          940,169 um2
utilization                                 55.13%               55.13%
==========================================  ===================  ===================

The worst setup path is lane 3's request, from the start-up counter through
the rebuilt AOI and back into the lane's bank data. ``make eco-masks``
compares release 4.0's GDS and the ECO's layer by layer and finds Via1,
Metal2, Via2 and Metal3 changed, with Metal1, Via3 and everything above
unchanged.

Checks, proofs and views
------------------------

=========================  ====================================================  ====================================
target                     what it holds                                         result on the development build
=========================  ====================================================  ====================================
``eco-equivalence``        the patched netlist against the patched RTL           equivalent
``eco-equivalence-final``  the ECO'd routed netlist against the patched          equivalent
                           synthesized netlist, registers free, since the
                           layout's spare flops have no partner
``eco-scope``              release 4.0's routed netlist against the ECO'd one,   150 points differ, all of them
                           register by register. Every point that differs must   expected, 0 outside steps 10 to 13
                           be reached from the request or mask nets, and with
                           the start-up counter held to its reachable states
                           and steps 10 to 13 left out nothing may differ
``eco-masks``              release 4.0's GDS against the ECO's, mask by mask,    Via1, Metal2, Via2, Metal3 changed
                           failing on a change to a frozen mask
``eco-checks``             cells, hold buffers, clocks, utilization, scan        all pass
                           shift with release 4.0's chains, spares, spare
                           access, and the four-state reset check on the
                           patched RTL and its netlist
``eco-views``              the hand-off views of the ECO'd layout and their      all pass, slow setup +0.034 ns on
                           checks                                                the views' netlist (release 4.0's
                                                                                 views +0.108 ns)
=========================  ====================================================  ====================================

The 150 points of the scope proof are ``bank_data`` (bits 0 to 31 and 45),
``bank_enable`` and ``bank_write`` of lanes 0, 2, 3 and 4, and ``bank_mask``
bits 1 and 0 of all five lanes. The proof was seen to fail on a copy with a
changed combiner gate (52 unexpected points) and on a wrong step decode (66
points outside steps 10 to 13). A point that differs only in counter states
that start-up never reaches is listed as unreachable.

The project's checks on the ECO'd block give 932 hold buffers (0.91% of
cell area), ``core_clk`` skew 0.334 and 0.122 ns and insertion 2.121 and
0.937 ns at the slow and fast corners, 55.13% utilization, 9 scan chains
of 5,906 flops and 10 spares used of 77 groups. The views' GDS check reads
the ECO's sign-off configuration, so the GDS view is the file it judges.

The side-by-side runs cannot show the scope, since every five-lane case
from the reset taps differs by design (design review T1). They run release
4.0's two five-lane workload cases, which write the start taps before the
first sample and have no reset in traffic, against the patched copy:

.. code-block:: text

   make compare OLD=3535668 NEW=build/eco1/src COMPARE_DESIGN=design_5lane.json \
     COMPARE_CASE_SET=five_lane COMPARE_CASES_FROM=old COMPARE_RESET_RUNS=0 \
     COMPARE_RUNS='workload/* workload_floor/*' COMPARE_PLUSARGS=+sram_from=300

All 8 runs agree in every port and cycle, two-state and four-state. The SRAM
pins are compared from core cycle 300, because start-up steps 10 to 13,
which end by cycle 272, are the change itself.

Sign-off
--------

``signoff/grundy_xpic_5lane_eco1.toml`` signs off the patched copy and the
ECO's layout with the five-lane derivative's locked limits. Its
``[frozen]`` table starts from release 4.0's routed derivative as make
rebuilds it and holds every layer from Via3 up:

==============  ==============================================================
``[frozen]``    value
==============  ==============================================================
``start``       ``build/5lane/pnr/6_final.def``
``keep``        ports, pins, pin_order, outline, clock_tree, base_layers
``layers``      Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
                TopMetal2
``reason``      the spare gates are connected by Metal1 to Metal3 and Via1
                and Via2
``except``      none
==============  ==============================================================

Its goals allow no cell added, removed, moved or resized, record the number
of rerouted nets, and hold the bench's ``dd_entry_symbols`` to at most
16,384. That bound lies below release 4.0's quickest seed from its reset
taps (19,968), so it tells the two releases apart, which the specification's
20,000 would not (design review T2).

In ``--only`` runs on the development build the frozen check (14 of 14)
found 0 cells added, removed, moved or resized and 30 nets rerouted. These
are the 18 routed anew, the 10 with a branch, the removed request net and
the tie net left with no load. The slack (39 of 39), electrical (19 of 19),
placement, antenna, routing and clock checks passed, as did ``equiv`` (35 s)
and ``rtl`` (412 s). In ``rtl`` 730 of 19,643 compare points rest on 20,000
random cycles, which sign-off gives as a note. The bench passes all twelve
runs in 19.8 to 23.6 s against its 40 s, and ``dd_entry_symbols`` is 13,056.
The mutant group catches 28 of 30, and 19 of 20 in control, with release
4.0's survivors 8, 26 and 98. Coverage is 100% of lines and 99.31% of
branches.

Make targets
------------

=============================  ==============================================================
target                         what it does
=============================  ==============================================================
``eco-sources``                the patched copy in ``build/eco1/src``
``eco-cases``                  writes ``cases.patch`` from the patched case writer
``eco-cases-check``            the patched writer gives every case of the copy again
``eco-bench``                  the twelve runs and ``lanes5`` on the copy, with the DD figure
``eco-synth``                  synthesis of the patched RTL into ``build/eco1/synth``
``eco-equivalence``            its netlist against the patched RTL
``check-release40``            release 4.0's derivative, rebuilt, against the release's hashes
``eco-layout``                 the ECO stages into ``build/eco1/pnr``, up to the GDS
                               (``eco-connect``, ``eco-route`` and ``eco-final`` stop earlier)
``eco-equivalence-final``      the ECO'd netlist against the patched synthesized netlist
``eco-scope``                  the scope proof, report in ``build/eco1/scope/scope.rpt``
``eco-masks``                  masks of release 4.0 against the ECO's
``eco-checks``                 the project's checks on the ECO'd block
``eco-views``                  the hand-off views in ``build/eco1/views``
``eco-picture``                the used spares and their nets, ``doc/release41_spares.png``
``eco-layout-picture``         the whole ECO'd block, ``doc/release41_layout.png``
``eco-all``                    patches, case check, synthesis, both proofs, layout, scope,
                               masks, checks and views
``signoff-ci-eco``             sign-off's design, bench, mutant and coverage groups on the copy
=============================  ==============================================================

CI runs ``eco-sources``, ``eco-cases-check``, ``eco-synth``,
``eco-equivalence`` and ``signoff-ci-eco`` as a third make beside the two
lane counts. ``make signoff`` also runs ``check-release40`` and
``eco-all``, then the whole sign-off of this configuration after the other
three. The tools that run each step are listed in ``tools/``.
