ECO 1: the penalty floor (release 1.2)
======================================

Release 1.2 adds the register ``PENALTY_FLOOR`` (0x0C) to release 1.1 as a
functional ECO on its routed database. Release 1.1's RTL, testbench, cases,
model and layout scripts stay as they are, so that make rebuilds its routed
block, and everything that changes for 1.2 lives here.

Patches
-------

``make eco-sources`` copies ``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and
``design.json`` to ``build/eco1/src`` and applies, in this order:

=================  ===========================================================
patch              what it changes
=================  ===========================================================
``model.patch``    the floor in the reference model, and the options of
                   ``figures.py`` for the floor's study
``cases.patch``    ``make_cases.py`` with six floor cases, and the cases it
                   writes (generated files, written by ``make eco-cases``)
``rtl.patch``      ``config_regs.sv`` (the register, its readback by an OR),
                   ``decorrelator.sv`` (two floor copies, the judge a clock
                   after each write-back, the per-lag flag that deselects the
                   operand) and ``grundy_xpic.sv`` (the wiring)
``bench.patch``    the copy's ``tb/bench.mk`` run list, with the floor cases
                   joined to existing runs
``design.patch``   the copy's ``design.json``: sources in the copy, the same
                   run list with ``+cases=build/eco1/src/tests/cases``
=================  ===========================================================

A patch must apply with no offset and no fuzz. The patched bench has twelve
runs, as release 1.1's. The ``workload`` run stays at floor 0, and the floor
cases join ``config``, ``decorrelation``, ``restore`` and ``backpressure``
(model document, "Test cases"). ``make eco-bench`` runs them; ``make
eco-cases FIRMWARE_FLOOR=N`` rewrites the case patch for another firmware
floor and refuses to change a release 1.1 case.

Layout
------

The patched RTL is synthesized with release 1.1's script (``make
eco-synth``). ``cone_patch.py`` then compares the two synthesized netlists:
every register, macro input and output is a sink, and a sink whose input
function changed, or that is new, gets the new netlist's fan-in cone in the
routed database. A net of that cone is taken from the layout where the layout
already carries its function (equal structure, or equal values proved by an
exhaustive truth table over up to 18 registers and ports, and checked on the
layout's own gates), and the rest is added as new cells. Gates that no longer
drive anything are removed. New flops are scan flops with the same reset,
stitched after the nearest flop of the core chain whose band holds them, and
clocked from a leaf of the core clock tree with room under the fanout limit.

=================  ===========================================================
stage              what it does
=================  ===========================================================
``8_1_patch``      fill out; the edits; new cells legalized with every cell of
                   release 1.1 locked; new flops on the nearest clock leaf
                   with room and pulled to within 80 um of it; incremental
                   global route of the touched nets and detailed route
``8_2_repair``     setup (0.5 ns margin) and hold repair on new cells only,
                   with every cell of release 1.1 held and put back; antenna
                   repair; fill
``8_final``        checks, database, DEF, netlist, extraction and timing
``8_final.gds``    the GDS merge
=================  ===========================================================

Each stage saves its database and reruns only when the content of its inputs
changes. ``make eco-all`` runs the patch, synthesis, the equivalence of the
synthesized patch with the patched RTL, the layout, the frozen table, the
project's checks on the ECO's build (``make eco-checks``) and its hand-off
views (``make eco-views``, in ``build/eco1/views``).

Sign-off
--------

``signoff/grundy_xpic_eco1.toml`` signs off the ECO with the same locked
limits. Its ``[frozen]`` table, generated from the patch report by
``frozen_table.py`` into ``signoff/grundy_xpic_eco1.frozen.toml``, starts
from release 1.1's routed block and keeps ports, pins, pin order, outline,
placement and clock tree; its exceptions are the removed gates and the new
flops as clock sinks. ``make eco-frozen-table`` fails when the committed table
differs from the build's. CI runs the configuration's ``design``, ``bench``,
``mutants`` and ``coverage`` groups (``make signoff-ci-eco``), and ``make
signoff`` runs both whole sign-offs.
