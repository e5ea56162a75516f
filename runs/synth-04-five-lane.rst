synth-04: first synthesis of the five-lane derivative
=====================================================

Release 4.0 builds the same RTL at five lanes. ``make five-lane-synth`` ran
the project's synthesis script with ``defines=GRUNDY_XPIC_LANES=5`` and the
140 MHz constraints (``sdc=constraints/func_140.sdc``) into
``build/5lane/synth``, at the slow corner with the restricted library. This
is the netlist that the layouts of run record pnr-14 and the development
sign-off run were built from. The plan expected about 50,000 to 52,000 cells
and 6,000 registers. The report's lines:

.. code-block:: text

   cells 52814
   registers 5829
   area 1159654.210
   worst slack -2.2828
   total negative slack -367.5796

The count is 1.6% over the upper end of the estimate, and the registers
are 171 under it. Release 3.1's four-lane netlist, synthesized at 160 MHz,
has 40,007 cells and 5,243 registers by the same report.

=======================  ============  =================  ========
unit                     five lanes    four lanes (3.1)   growth
=======================  ============  =================  ========
top level                637           1,104              -467
``gen_lane[0]``          3,558         3,185              +373
``gen_lane[1]``          3,577         3,200              +377
``gen_lane[2]``          3,627         3,198              +429
``gen_lane[3]``          3,641         3,186              +455
``gen_lane[4]``          3,608                            +3,608
``u_combiner``           5,190         2,638              +2,552
``u_config_regs``        571           584                -13
``u_decorrelator``       11,178        11,808             -630
``u_delay_line``         7,022         3,802              +3,220
``u_error_unit``         2,188         2,237              -49
``u_slot_control``       172           175                -3
``u_stream_in``          56            56                 0
``u_stream_out``         583           584                -1
``u_tap_update``         6,945         3,989              +2,956
``u_tx_bus_pipe``        257           257                0
``reset_sync`` x2        4             4                  0
total                    52,814        40,007             +12,807
=======================  ============  =================  ========

The plan put the growth in four places, and they take 13,970 cells: the
fifth lane (3,608), the combiner's adder tree over five lanes (+2,552), the
delay line's next broadcast pair and its 24-sample depth (+3,220) and the
second update product (+2,956). Beyond the plan, each of lanes 0 to 3 grows
by 373 to 455 cells, because at five lanes a lane picks its sample from both
branches and both broadcast pairs by MAC cycle, a choice that is fixed at
four lanes. The decorrelator and the top level come out smaller at the
slower clock, since synthesis upsizes less at 7.1428 ns.

The timing report of synthesis, with ideal clocks and wires by fan-out,
gives -2.28 ns at the correlation bank's bit-mask pins ``A_BM[31:0]``, which
one ``sg13g2_o21ai_1`` drives with a fan-out of 32 (2.49 ns of the path).
The four-lane netlist has the same path at -2.15 ns at 160 MHz and closes at
+0.195 ns after placement repair, so this is not a miss in itself.
Synthesis's own estimate of the layout meets the 7.14 ns clock with 0.02 ns
to spare, its latest path running from ``u_delay_line``'s ``mac_cycle[1]``
into ``gen_lane[0]``'s ``product_k1``. That is the lane multiplier class,
which placement first left at -0.120 ns (run record pnr-14, run A) and which
the routed block meets. The five-lane combiner sum that design review R39
estimated at -1.18 ns is not among the worst paths after placement repair,
so no combiner stage was added and the RTL is unchanged.

Sign-off's equivalence group passed on this netlist in the development
sign-off run (6 of 6 items). CI's five-lane build (run record ci-01) proved
its own netlist equal to the five-lane RTL with the project's equivalence
check, and its constraint check passed in both modes, with ``func_140.sdc``
for the functional mode:

.. code-block:: text

   CHECK func: constraints constraints/func_140.sdc
   CHECK func: PASS
   CHECK shift: constraints constraints/shift.sdc
   CHECK shift: PASS

Not measured here: the area after scan insertion, which the floorplan counts
(842,352 um2 with the scan twins, pnr-14), and any timing beyond the
synthesis estimate.
