pnr-10: timing at four lanes
============================

pnr-03 had met ``core_clk`` at placement with +0.21 ns at four lanes, against
+0.50 ns at three (pnr-05). Before changing anything we read the worst paths
of the four-lane placement and of the routed block at sign-off, first on the
old netlist and then on the five-lag one of pnr-08, and sorted them by cause.

Paths read
----------

On the old netlist the four-lane placement came out as in pnr-03 (+0.207 ns),
its worst path running from the slot phase counter to the delay line's
update samples. The clock tree stage repaired that path, and the routed block
met setup at sign-off with +0.522 ns (hold +0.052 ns). Its worst ``core_clk``
path went from the update unit's ``delta`` register to lane 3's
``bank_data``, the adapted tap written back into the bank. Half of its
5.95 ns of data path, 1.79 ns went in two gates: an ``sg13g2_o21ai_1``
driving 57 fF (0.78 ns) and an ``sg13g2_a21oi_1`` driving 92 fF (1.01 ns),
both on wires from the lane's adder to its bank registers at the east end.

On the five-lag netlist the worst placed path runs inside the delay line,
from ``symbol_base`` to ``update_sample`` (-0.205 ns at one endpoint), and
the clock tree stage again repaired it. After pnr-08's fix of the read
registers the routed block read +0.406 ns at sign-off. The five worst
``core_clk`` paths all end at ``bank_data`` of lanes 2 and 3, from
``tap_operand``, from ``delta`` and from the start-up counter. The worst one
again spends 1.38 ns in its last two gates, an ``sg13g2_o21ai_1`` driving
52 fF and an ``sg13g2_a21o_2`` driving 115 fF.

==============================================  ====================================================
class                                           cause and fix
==============================================  ====================================================
SRAM read data into the read registers          a read register behind its bank, fixed by the
                                                strips of pnr-08 (sign-off +0.188 to +0.406 ns,
                                                and the electrical group passes)
tap write-back into the east banks              weak gates on long wires that repair left alone,
                                                since it stops at its setup margin, fixed below
delay line update read at placement             repaired at the clock tree stage, no change
SRAM clock advance                              0.868 ns at the slow corner in pnr-08 and
                                                0.910 ns here, against the planned 0.85 ns, with
                                                SRAM hold at +0.567 ns slow and +0.245 ns fast,
                                                no change
==============================================  ====================================================

Repair margin
-------------

The flow repaired setup to a margin of 0.05 ns. Sign-off read the routed
block 0.07 ns (old netlist), 0.10 ns (pnr-08 before the strips) and
0.16 ns (after them) below the flow's own figure, which left the tap
write-back paths with gates that repair would have sized or buffered had it
been asked for more. The margin is now 0.25 ns, above the largest gap seen,
for setup repair at the clock tree stage and on global-route wires. One run
with this margin, on pnr-08's placement:

===============================  ====================  ====================
figure                           margin 0.05 ns        margin 0.25 ns
===============================  ====================  ====================
clock tree, setup / hold (flow)  +0.250 / +0.052 ns    +0.447 / +0.055 ns
global route before repair       +0.176 ns             +0.386 ns
routed (flow), setup / hold      +0.570 / +0.060 ns    +0.698 / +0.047 ns
sign-off setup / hold            +0.406 / +0.062 ns    +0.551 / +0.046 ns
sign-off electrical              pass                  pass
cell area after finish           1,190,017 um2         1,192,635 um2 (+0.22%)
detailed route violations        0                     0
===============================  ====================  ====================

The lines sign-off printed::

    PASS  electrical   19 of 19 items passed, 67 s
    PASS  slack        39 of 39 items passed, 67 s
    figures: period_ns=7.1428 setup_slack_ns=0.55107 hold_slack_ns=0.046196

The flow from the floorplan, with the new setting in the repository, gave
the same routed DEF byte for byte, so these figures are those of ``make
gds`` on this netlist.

What is left
------------

The worst path at sign-off still ends at lane 3's ``bank_data``, now from its
own ``tap_operand``, at +0.551 ns, and still holds an ``sg13g2_nor2_1``
driving 108 fF (1.09 ns): repair stops once the flow sees 0.25 ns. That gate
sits at x = 1412 um and the register at x = 1850 um, east of lane 3's bank in
the strip by the east edge, so the wire also runs round the bank. Half of
lane 3's cells lie west of x = 1210 um, 500 um and more from its channel.
Next come lane 0's multiplier (+0.70 ns) and the decorrelator's correlation
multiplier (+0.70 ns).

We tried one more fix for this class and took it back. The strips of pnr-08
also took the flops that drive each bank's data, mask, address and enable
pins (148 more flops a channel). The placement improved (-0.004 ns against
-0.205 ns), but the long wire only moved in front of the register: on
global-route wires setup read -0.685 ns before repair against +0.386 ns, and
the routed flow +0.256 ns against +0.698 ns. A real gain would come from
keeping each lane's write-back adder beside its channel, which was not tried.

Hold at sign-off fell from +0.062 to +0.046 ns with the larger setup repair,
and is still met at every corner.

Other checks on this layout
---------------------------

=====================================  ============================================
check                                  result
=====================================  ============================================
equivalence, placed netlist            equivalent (21 s with synthesis's own)
scan shift, routed netlist             all nine chains shift (7 s)
sign-off placement, macros, routing,   all pass, in 16 min 37 s
antenna and drc groups
sign-off lvs group                     pass, 11 of 11 items, in 5 min 32 s
sign-off grid group                    pass, 7 of 7 items
sign-off clocks, parasitics and        pass, 16, 3 and 17 items, in 3 min 8 s
corners groups
sign-off sdc, constrained and          pass on the placed DEF, in 31 s
exceptions groups (early run)
=====================================  ============================================

Sign-off's DRC reads the SRAMs as black boxes and did not check density.
Metal5 carries a minimum density of 35% in the technology LEF, and the block
has no metal fill. Not run: the reset check, the equivalence check of the
routed netlist and the whole sign-off run.
