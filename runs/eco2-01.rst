eco2-01: the floor clear as a metal-only ECO with the spares
============================================================

Release 2.1 clears the penalty floor on ``RESTART``. In the layout that is
sixteen spare AND2 gates on the floor flops' data inputs and two spare
inverters on the ``RESTART`` decode, wired in Metal2 and Metal3 on release
2.0's routed block with no cell added, removed, moved or resized. This record
gives the three tries that led to the stages in ``eco/flow`` (ECO notes,
"Layout"). Each try ran the connect and route stages in a few seconds, on 4
and 8 threads.

Netlist facts
-------------

The connect stage checks both facts that the fix rests on before it edits
anything. The sixteen ``penalty_floor`` flops are clocked from leaf buffers
of the core tree (``clkbuf_leaf_84_core_clk`` and its neighbours), so no clock
gate holds the register through a ``RESTART``, and each has a multiplexer or
an OAI21 of its load enable on its ``D``. The data input of ``restart_req`` is
net ``u_config_regs._0425_``, driven by a NOR3 (``u_config_regs._0847_``),
with one load. It is the decode of a ``COMMAND`` write with bit 1 at
``cfg_go``. The synthesized patched RTL has the same sixteen flops with the
same names and no clock gate on them.

Try 1: nearest spares
---------------------

The nearest free AND2 to each bit came from groups 02 and 03, 4 to 83 um from
their flops. The scratch route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_g02_and2_5/X (sg13g2_and2_1). 8 pins have none
   (sg13g2_and2_1/X FS: 1, sg13g2_and2_1/X N: 6, sg13g2_nor3_1/Y N: 1).

The spare outputs had no net in release 2.0, so its router ran other nets'
Metal2 over them, and once every other wire is held there is no room for a
via. With Metal1 allowed as well the route ended with 10 shorts against held
wires, one of them a clock leaf net (``clknet_leaf_83_core_clk``). The NOR3's
output was shut in by the decode net's own via.

Try 2: reachable spares and a tap on the decode net
---------------------------------------------------

The connect stage now takes a pin as reachable only where a Via1 fits under a
Metal2 track with a landing clear of held Metal2 and Metal3. 43 free AND2
near the floor passed and 42 did not. The decode net keeps its wires,
Metal4 among them, and a branch net starts on its Metal3 piece nearest to the
inverters, which the scratch session turns into a pin. The route closed with
0 violations, apart from four between the decode net and its branch at the
ends of that piece, which are one net once spliced. But the routes were long:
10,277 um for 45 nets, with four floor bits on group 18, 150 um west of their
flops, and 800 to 940 um for each of their nets and one inverter net, which
had to go round a blocked region. The floor paths still had +0.55 ns of
setup slack and slews under 0.9 ns.

Try 3: Metal2 alone decides reachability
----------------------------------------

The Metal3 condition was too strict, since the router leaves a pin on Metal2
and finds a Via2 further on. With the Metal2 condition alone, 63 of the 85
free AND2 near the floor are reachable and 22 shut in. The gates come from
groups 00 to 03, 4 to 144 um from their flops, and the route closed with 0
violations in 2,865 um:

.. code-block:: text

   spares: 63 free AND2 in reach of the floor with every pin reachable, 22 shut in
   route: 46568 nets held as special nets, 812840 shapes
   route: 0 routing violations, 4 between the decode net and its branch
   9_final: core_clk setup WNS 0.499 ns, TNS 0.000 ns over 10914 endpoints
   9_final: core_clk hold WNS 0.082 ns, TNS 0.000 ns

Both are release 2.0's ``6_final`` figures at the router's extraction, and
the floor paths have +1.97 ns of setup slack. The router's own check on the
spliced wiring found 0 violations and check_antennas 0.

=============================  ==================  ==================
figure                         try 2               try 3
=============================  ==================  ==================
reachable free AND2            43 (42 shut in)     63 (22 shut in)
groups used                    00, 01, 02, 03,     00, 01, 02, 03
                               06, 07, 18
farthest gate from its flop    167 um              144 um
wire of the changed nets       10,277 um           2,865 um
setup slack, floor paths       +0.55 ns            +1.97 ns
=============================  ==================  ==================

Sign-off on the build
---------------------

A sign-off run of everything but the bench groups on try 3's layout
(``--only``, about 20 minutes) passed every layout, timing and logic check,
DRC and LVS among them. Its frozen figures were 0 cells added, removed, moved
and resized and 42 nets rerouted (45 on try 2's layout), and every layer from
Via3 up unchanged. The goals check failed there only because the bench
figures it reads were not measured with ``--only``. The mask comparison of
the two GDS files (``make eco-masks``) found Via1, Metal2, Via2 and Metal3
changed and every other mask unchanged. The whole sign-off of the release
commit is run record signoff-07.

Not tried: choosing gates by routed length rather than distance, and a
second inverter group near the east gates.
