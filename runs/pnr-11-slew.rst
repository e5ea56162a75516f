pnr-11: slew limit for the lanes' tap write paths
=================================================

The first whole sign-off of the frozen four-lane RTL (signoff-02, commit
e5483eb) passed, but with setup at +0.193 ns, well below the +0.551 ns of
pnr-10 on an earlier netlist. Its worst ``core_clk`` path is the tap
write-back of lane 3, from ``tap_operand`` to ``bank_data``::

    2  106.4696  1.6040  1.2845  6.5581 ^ gen_lane[3].u_mac_lane._7701_/Y (sg13g2_o21ai_1)
                                 0.1934   slack (MET)

One ``o21ai_1`` pulls 106 fF of wire with a 1.6 ns edge and spends 1.28 ns
on it. The flow's own timing read this path at +0.686 ns on global-route
wires and +0.351 ns after extraction, so setup repair (at a margin of
0.25 ns) never saw it. This is the class pnr-10 named, weak gates on long
wires between a lane's adder and its bank registers in the east channel,
and the repair margin alone did not cover it on this netlist.

The library's own slew limit is far above what these nets need, so the
placement's design repair left the gate alone. Placement now sets a maximum
transition of 0.5 ns on the block before ``repair_design``, which buffers or
sizes the few drivers that would pull a long wire with a slow edge. Every
other data net in the routed block switches well under that.

=============================================  ================  ================
figure                                         signoff-02        slew limit
=============================================  ================  ================
design repair at placement                     279 buffers,      1,779 buffers,
                                               32 resized        324 resized
core_clk setup, flow at global route           +0.686 ns         +0.625 ns
core_clk setup, flow after extraction          +0.351 ns         +0.574 ns
setup at sign-off, slow corner                 +0.193 ns         +0.484 ns
hold at sign-off, fast corner                  +0.066 ns         +0.059 ns
design area after routing                      1,187,578 um2     1,193,689 um2
global route overflow on derated capacity      159 gcell edges   169 gcell edges
detailed route violations                      0                 0
=============================================  ================  ================

The sign-off figures of the slew limit come from ``signoff run ... --only
slack,electrical,clocks`` on the rebuilt layout; electrical and clocks pass.
The worst path is still a lane 3 tap write path, now with an ``o21ai_1``
driving 45 fF at 0.71 ns. The whole run on the committed flow is
signoff-03.
