eco1-01: the penalty floor as an ECO on the routed release 1.1 block
=====================================================================

The ECO starts from release 1.1's routed database as make rebuilds it
(``build/pnr/6_final``), synthesizes the patched RTL with the release script
and copies the changed cones into the database (``eco/README.rst``). Four
forms of the decorrelator patch and three versions of the cone copy were
needed before the ECO's whole sign-off passed. Figures are from the router's
extracted timing unless sign-off is named.

Where the floor is applied
--------------------------

=====  ===================================================  ===========  =============  ============================
form   floor applied                                        cells added  setup, router  outcome
=====  ===================================================  ===========  =============  ============================
a      compare on a shared 5:1 select of the next value     867          -2.52 ns       the select decode, the mux
       of the written word, zeroing before the flops                                    and the compare in one clock
b      as a, with the due rails taken a step ahead          945          -0.76 ns       over 1,000 with repair
c      a compare folded into the rounding (x XOR sign,      916          -1.41 ns       synthesis built a ripple
       with the rounding carry)                                                         compare; repair gave up
d      the written word judged a clock later, cleared in    1,073        +0.36 ns       over 1,000: every rounded
       the flops a clock after that                                                     flop's input cone changed
e      the written word judged a clock later into a flag    683          +0.02 ns       carried
       per lag that deselects the lag's operand
=====  ===================================================  ===========  =============  ============================

Form e keeps the rounded flops and the multiplier path as in release 1.1, so
only the five operand-select flops, the flags and the judge are new. The
readback of 0x0C was also written as an OR into the reply, which cut the
configuration unit's part of the patch from 266 to about 140 cells. The fold
identity of form c was checked exhaustively against abs(round) < F over every
17-bit sum and 32 floors (a scratch check, not kept) before that form was
dropped.

The cone copy
-------------

A first copy that matched nets by structure alone found 5,207 changed sinks,
because the reset tree and much of the datapath come out of synthesis with
other gates even where the RTL did not change. Taking inverter pairs as wires
brought it to 2,824, and comparing the sinks' functions by 8,192 random
vectors to the 195 to 422 sinks that the patch really changes.

Three faults of the copy were found by sign-off on the ECO's layout and
mended:

* Gates were removed that a new cone still used, which left nine pins
  undriven (``structure``). Removal now counts the new loads.
* The floor register never loaded (``equiv``, ``rtl`` and ``gatesim`` on 16
  registers). A net of the layout had been reused by its name in release
  1.1's synthesized netlist, where it is the start-up flag; the router had
  rebuilt that inverter pair around a buffer, so in the layout the net is the
  flag's complement. The difference showed in 24 of 16.8 million assignments
  of the load decode, which no random vector reaches. A net is now reused
  only where random values on the layout's own gates agree and, up to 18
  inputs, an exhaustive truth table proves it. Matches by value alone are
  proved the same way.
* Sixteen clock pins broke the typical-corner slew limit (193 to 266 ps
  against 150), because nearly every leaf near the patch holds the eight
  sinks that the fanout limit allows, and the new flops hung on leaves 300
  to 600 um away. New flops now take the nearest leaf with room, of any sink
  kind, and are pulled to within 80 um of its buffer.

The timing repair sizes only new cells, with every cell of release 1.1 held
and put back after it, and buffers several new loads of one old net behind a
new buffer. A new path missed sign-off setup by 2 ps after repair with the
main flow's margin of 0.25 ns, so the ECO repairs with 0.5 ns.

A last change took the new flops' clock leaves only at the depth of the
flop leaves. Nets that also feed clock gates sit higher in the tree, and
flops on them were clocked 0.7 ns early, which raised the slow-corner skew
at the flops from 0.24 to 0.85 ns while every sign-off check still passed.

Result
------

On the build of commit 641e272 the whole sign-off run of
``signoff/grundy_xpic_eco1.toml`` passed (run record signoff-05):

==========================  ===========  ===========
figure                      release 1.1  ECO
==========================  ===========  ===========
cells added                              836
cells removed                            197
cells resized or moved                   0
nets rerouted                            2,014
routed cell area            728,844 um2  738,836 um2
setup, slow corner          +0.488 ns    +0.120 ns
hold, fast corner           +0.034 ns    +0.041 ns
power on the workload       71.6 mW      72.4 mW
clock skew, slow / fast     0.241 ns /   0.237 ns /
                            0.084 ns     0.081 ns
==========================  ===========  ===========

Of the 836 added cells, 826 are the patch (58 flops, 57 buffers that keep new
loads off old nets or split full ones, and the cones) and 10 come from the
timing repair.
