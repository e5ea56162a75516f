ECO 2: RESTART clears the penalty floor (release 2.1)
=====================================================

Release 2.1 makes a ``COMMAND`` beat with ``RESTART`` set clear
``PENALTY_FLOOR`` exactly as a write of 0 in its place in the input stream
would, which closes design review R42. Penalties already formed keep the old
floor, a floor write in any later beat takes effect as written, ``RESTORE``
alone leaves the floor as it is, and reset clears it as before (interface
document, "Where requests meet"). Firmware no longer has to write 0 ahead of
every ``RESTART``, and the write does no harm.

The change is a metal-only ECO on the routed block of release 2.0 (commit
91f4064). Release 2.0's RTL, testbench, cases, model and layout scripts stay
as they are, so make rebuilds release 2.0 into ``build/pnr``, and the ECO is
applied on top of that build. Everything that changes for 2.1 lives here.

In the RTL the clear is one more branch of the floor register. The decode of
a ``RESTART`` beat, which already feeds ``restart_req``, is true only in the
cycle of ``cfg_go``, the same cycle as the floor's own load enable, and
loads 0 into the floor. The floor register has no clock gate, so in the layout an AND gate
on each bit's data input, after its load-enable multiplexer, makes the clear
land on the clock edge on which a write of 0 would.

Patches
-------

``make eco-sources`` copies ``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and
``design.json`` to ``build/eco2/src`` and applies, in this order:

=================  ===========================================================
patch              what it changes
=================  ===========================================================
``model.patch``    one line of the model, in which ``RESTART`` sets the floor
                   to 0
``cases.patch``    ``make_cases.py`` with five cases of the rule and a floor
                   write after each ``RESTART`` of ``floor_same_stream``, and
                   the cases it writes (generated files, written by ``make
                   eco-cases``)
``rtl.patch``      ``config_regs.sv``, where the ``RESTART`` decode clears
                   ``penalty_floor`` and feeds ``restart_req`` as before
``bench.patch``    the copy's ``tb/bench.mk`` run list, with the new cases
                   joined to existing runs and every run reading the copy's
                   cases
``design.patch``   the copy's ``design.json``, with the sources and model in
                   the copy and the same run list as ``bench.patch``
=================  ===========================================================

A patch must apply with no offset and no fuzz. ``make eco-cases`` writes the
case patch again from the patched writer and refuses to change a release 2.0
case other than ``floor_same_stream``, whose outputs must stay release
2.0's. The model document gives the cases ("Release 2.1: RESTART and the
floor"). The patched bench keeps twelve runs. ``make eco-bench`` checks that
the writer gives the copy's cases again and runs all twelve, in 24.8 s of
the runs' own times (testbench document, "Release 2.1: the patched bench").

The patched RTL is synthesized with release 2.0's script and settings
(``make eco-synth``), and the synthesized netlist is proved equal to the
patched RTL (``make eco-equivalence``). The layout takes no cell from it,
and sign-off's equivalence check holds the ECO's layout netlist to it.

Layout
------

The ECO uses the spare cells of release 2.0 (floorplan document, "Spare
cells"). Sixteen spare AND2 of groups 00 to 03 each take one floor bit's
data input on ``A`` and drive that bit's ``D``. Their ``B`` inputs are driven
by the two spare inverters of group 02, eight AND gates each, and both
inverters take the ``RESTART`` decode, the net on the data input of
``restart_req``, driven by a NOR3 in ``config_regs``.
``build/eco2/pnr/reports/9_1_connect.rpt`` gives which gate serves which
bit, and the distance from it to its flop.

The spare outputs had no net in release 2.0, so its router ran other nets'
Metal2 over many of them. The connect stage therefore takes the nearest free
spares whose pins each have a free Metal2 track for a via. The router stays
the judge, and the route stage fails on any pin that it cannot reach.

=================  ===========================================================
stage              what it does
=================  ===========================================================
``9_1_connect``    Checks that the sixteen floor flops are clocked from
                   leaves of the core tree and finds the decode. Picks the
                   reachable AND2 nearest to each bit and the inverter pair
                   of one group, releases dont-touch on the gates it uses
                   and on the tie nets that their inputs leave, moves the
                   inputs and makes the new nets. Stops on a fanout over 8.
                   Removes the wiring of every changed net and lists those
                   nets and the branch of the decode net.
``9_2_route``      A scratch session read from the DEF holds every other net
                   as a special net with its wires, and opens a branch net
                   from the decode net's own Metal2 or Metal3 piece nearest
                   to the inverters. The changed nets and the branch are
                   routed on Metal2 and Metal3 only, and any violation other
                   than between the decode net and its branch stops the
                   stage. ``splice_routes.py`` then puts the new routes into
                   the patched DEF and adds the branch to the decode net,
                   which keeps its own wires and its Metal4.
``9_final``        The placement check, the router's own check on the joined
                   wiring, antennas, supply pins and grid. Database, DEF and
                   netlist, then extraction and timing of the whole block,
                   with reports of the floor paths and of the electrical
                   limits.
``9_final.gds``    The GDS merge.
=================  ===========================================================

Each stage saves its output and reruns only when the content of its inputs
changes. The scratch session is needed because an incremental detailed route
moves neighbouring wires and clock trunks, and the ECO may not add a cell to
repair hold (design review M5).

The figures below come from the build of signoff-07, whose DEF is the
ECO's development build's byte for byte:

===========================================  ===============================
figure                                       signoff-07's build
===========================================  ===============================
free AND2 near the floor                     85, 63 of them reachable
floor bits on groups 00 and 01               7, with gates 94 to 144 um
                                             (x plus y) from their flops
nets routed                                  40, and the decode net's branch
router's check on the joined wiring          0 violations
antennas                                     0 violations
setup slack, router's extraction             +0.499 ns, as release 2.0's
                                             ``6_final``
hold slack, router's extraction              +0.082 ns, as release 2.0's
                                             ``6_final``
setup slack of the floor paths               +1.97 ns
===========================================  ===============================

Checks and views
----------------

``make eco-checks`` runs the project's checks on the ECO's layout (cell use,
hold buffers, clocks, utilization, scan shift with release 2.0's chain list,
and spare cells) and the four-state reset check on the patched RTL and its
synthesized netlist. ``make eco-views`` writes the hand-off views to
``build/eco2/views``. Their GDS check reads the ECO's sign-off configuration,
so that the GDS view is the file that it judges. The chip's outline, pins
and feed points are release 2.0's. ``make eco-all`` runs the patches,
synthesis, equivalence, the layout, the checks and the views.

``make eco-masks`` compares the GDS files of release 2.0 and the ECO mask by
mask (``checks/mask_diff.py``) and fails on a change outside the metal and
via masks. On the ECO's build it found Via1, Metal2, Via2 and Metal3 changed
and every other mask unchanged (integration notes, "Release 2.1").

Sign-off
--------

``signoff/grundy_xpic_eco2.toml`` signs off the patched copy and the ECO's
layout with the same locked limits. Its ``[frozen]`` table starts from
release 2.0's routed block as make rebuilds it and holds every layer from
Via3 up, with no exceptions. Its goals allow no cell added, removed, moved or
resized, and record the count of rerouted nets.

=================  ==============================================
``[frozen]``       value
=================  ==============================================
``start``          ``build/pnr/6_final.def``
``keep``           ports, pins, pin_order, outline, clock_tree,
                   base_layers
``layers``         Via3, Metal4, Via4, Metal5, TopVia1,
                   TopMetal1, TopVia2, TopMetal2
``except``         none
=================  ==============================================

The frozen check on the ECO's build found no cell added, removed, moved or
resized, 42 nets rerouted (the 40 routed anew, the decode net and a tie net
left with no load), and Metal4 and above and Via3 and above
unchanged. CI runs the configuration's ``design``, ``bench``, ``mutants``
and ``coverage`` groups (``make signoff-ci-eco``). ``make signoff`` builds
release 2.0 and the ECO and runs both whole sign-offs, and ``make
signoff-eco`` runs the ECO's alone after ``make eco-all``.
