synth-01 to synth-03: lane count from the first synthesis
=========================================================

The plan sets ``LANES`` to the value whose synthesis comes nearest 30,000
cells. We synthesized the integrated top (RTL at commit 4fa4b93) three times
with the project's own script, at the slow corner with the restricted library,
changing only the top's ``LANES`` parameter on the command line of a build
that was not kept. Each lane owns a tap bank, so the SRAM count is
``LANES + 3``.

=========================  ====================  ====================  ====================
unit                       LANES = 3             LANES = 4             LANES = 5
=========================  ====================  ====================  ====================
``stream_in``              115                   120                   112
``slot_control``           192                   194                   194
``config_regs``            518                   507                   509
``delay_line``             3,855                 3,227                 6,080
``mac_lane``, all lanes    15,409                17,640                26,041
``mac_lane``, each         5,100 to 5,192        4,399 to 4,428        5,110 to 5,287
``combiner``               1,712                 1,132                 2,996
``error_unit``             2,367                 2,382                 2,387
``decorrelator``           10,726                10,744                10,860
``tap_update``             3,981                 4,017                 7,278
``stream_out``             578                   580                   578
``tx_bus_pipe``            257                   257                   257
both ``reset_sync``        4                     4                     4
top level                  488                   456                   642
**total cells**            **40,202**            **41,260**            **57,938**
flops                      4,810                 5,170                 6,272
SRAMs                      6                     7                     8
area (cells and SRAMs)     893,820 um2           971,989 um2           1,229,122 um2
=========================  ====================  ====================  ====================

Three lanes come nearest, so ``LANES`` is 3 (``TAPS`` = 7). The margin over
four lanes is small. A three-lane MAC needs one accumulator per output in
every lane, which makes each lane about 700 cells larger and takes back most
of the fourth lane. The 1,058 cells between them (2.6%) are within what the
synthesis settings alone move a count by, and flattening without kept
hierarchy gave 40,923 cells at four lanes, 0.8% fewer. Five lanes add two
more lanes, a deeper delay line and a tap update that serves five banks, and
are far off.

None of the three is near 30,000. The plan's units added up to about 30,000
without hold buffers, and the largest gaps are the decorrelator (10,726
against 6,000) and the lanes (about 5,100 against 3,000 each). The flop count
is 4,810 against the planned 3,400. The size target itself is missed, and
no lane count closes that gap.

Synthesis estimates the layout and called the clock met at every lane count,
with 0.07 ns to spare at three lanes (0.02 at four, 0.12 at five). Its log
lines are kept in ``tools/logs/synthesis_lanes.txt``. Its own timing report,
with ideal clocks, wires by fan-out and no repair, gives a worst slack of
-1.133 ns and a total of -241.4 ns at three lanes (-1.071 / -232.9 ns at four,
-1.034 / -227.8 ns at five). The worst paths end at product registers, the
error unit's product and the lanes' 10 x 16 products. The estimate
counts the sizing that placement does, and a four-lane placement (pnr-03) met
``core_clk`` with +0.210 ns, so the -1.1 ns is not a miss in itself.

At three lanes the netlist was proved equal to the RTL, and so was the
netlist placed from it with its scan chains stitched. The constraint check
and the early sign-off run passed on it in both modes::

    CHECK func: PASS
    CHECK shift: PASS
    PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: core_rst_n, tx_rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

Not checked for four and five lanes: equivalence, the constraints and
anything after synthesis.
