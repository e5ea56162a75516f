pnr-06: clock trees and the SRAM clock advance
==============================================

The clock tree stage had two jobs beyond a balanced tree: keep the register
tree shallow, and clock the six SRAMs at least 0.85 ns before the registers
at the slow corner with OCV, so that the SRAM data and mask inputs, which
need up to 1.05 ns of hold, do not each need a chain of hold buffers.

Register tree
-------------

The first tree had clusters of at most 8 sinks within 60 um and a buffer
every 150 um. It came out 25 levels deep with about 1,800 buffers, most of
them driving two to four loads, and a latency of 2.90 to 2.99 ns with 97 ps
of skew. The small clusters left far too many of them to join, and the tree
builder joined them a few at a time.

We then varied one setting at a time, with the SRAM clock pins taken off the
tree. Latency is the tree builder's own figure at the slow corner.

================================================  ======  =======  ===================
settings                                          levels  buffers  latency
================================================  ======  =======  ===================
8 a cluster, 60 um diameter, buffer every 150 um  25      ~1,800   2.90 to 2.99 ns
8 a cluster                                       9       814      1.21 to 1.31 ns
8 a cluster, buffer every 200 um                  17      909      2.30 to 2.42 ns
8 a cluster, buffer every 300 um                  13      953      1.23 to 1.33 ns
8 a cluster, only 4, 8 and 16 drive buffers       9       778      1.33 to 1.44 ns
================================================  ======  =======  ===================

The flow keeps the cluster size of 8, which the fanout limit needs, and gives
no diameter and no buffer distance. A skew limit of 0.15 ns changed nothing
in these trees, so the flow sets none. On the routed block the tree without
it gave +0.511 ns of setup at sign-off, against +0.535 ns with it, and
+0.059 against +0.057 ns of hold (both before the scan output fix of pnr-07).

SRAM clock branch
-----------------

The SRAM clock pins come off the register tree before it is built and hang
on a branch of their own: a trunk of ``sg13g2_buf_16`` repeaters east from the
clock pin, and one ``sg13g2_buf_8`` beside each SRAM clock pin. The far tap
banks lie about 1,600 um from the clock pin, so the branch itself takes
0.5 to 1.1 ns at the slow corner, and the register tree alone was not late
enough. A chain of ``sg13g2_buf_2`` at the root of the register tree makes up
the difference. It is common to every register path, so it adds no skew.

The table is from the project's clock report on the placed tree with
placement parasitics, before hold repair. The advance is the flops' mean
early arrival less the SRAM pin's late arrival, at its least (the tap banks
of lanes 1 and 2).

===========================================  ==============  ==============
branch                                       advance, slow   advance, fast
                                             / SRAM hold     / SRAM hold
===========================================  ==============  ==============
repeater every 300 um, no root delay         0.242 /         0.133 /
                                             -0.453 ns       -0.181 ns
repeater every 500 um, 4 root buffers        0.780 /         0.324 /
                                             +0.084 ns       +0.010 ns
repeater every 500 um, 6 root buffers        0.960 /         0.401 /
(the flow)                                   +0.658 ns       +0.268 ns
===========================================  ==============  ==============

The last row is after hold repair. On the routed block, with the flow's own
extraction, the least advance is 1.039 ns at the slow corner and 0.437 ns at
the fast one, and the least SRAM hold slack +0.457 and +0.191 ns. The plan
asked for 0.85 and about 0.45 ns. The fast-corner advance stays a little
short of that, and the hold buffers at the SRAM inputs make up for it.

Hold repair
-----------

The router's timer reads the top of the register tree lighter than sign-off's
timer does. At one clock buffer near the root it gave 0.125 ns where
OpenSTA on the same DEF gave 0.266 ns at the fast corner, so it saw only
0.165 ns of advance at lane 2's bank and padded SRAM inputs that sign-off
would have passed. The hold margin of 0.05 ns covers the rest of the
difference. In the routed block the hold buffers are well inside the budget::

    HOLD BUFFERS PASS: 326 buffers, 3022.8 um2, 0.42% of cell area (limit 8.0%)
    at input ports                          147       1333.6
    at SRAM inputs                          176       1662.0
    between registers                         3         27.2

The stage's own figures, slow corner for setup and both corners for hold::

    4_cts: core_clk setup WNS 0.560 ns, TNS 0.000 ns over 9836 endpoints
    4_cts: core_clk hold WNS 0.059 ns, TNS 0.000 ns
    4_cts: tx_clk setup WNS 2.655 ns, TNS 0.000 ns over 644 endpoints
    4_cts: tx_clk hold WNS 0.076 ns, TNS 0.000 ns

Not checked: the advance with sign-off's own parasitics at each corner. The
sign-off clocks check passed on the routed block, but it does not report the
SRAM pins.
