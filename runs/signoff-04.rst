signoff-04: release run of the recovered block (release 1.1)
============================================================

Commit 719eafb, the RTL frozen at 6c8cc52 after the area recovery, was
cloned into an empty folder, its build folder linked to an empty folder under
/var/cache, and rebuilt with ``make signoff SIGNOFF_ARGS=--record``. The run
took 24 minutes 20 seconds on 12 cores: every stage to GDS, the project's
checks, the hand-off views and the whole sign-off. It closed with::

    PASS  rtl          7 of 7 items passed, 445 s
    PASS  drc          3 of 3 items passed, 944 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on the same build::

    CELL USAGE PASS: 0 removed-cell instances, 5178 scan flops, 123107 instances
    CLOCK REPORT PASS: slow skew core_clk 0.241, tx_clk 0.019, SRAM advance 1.237, SRAM hold 0.637; fast skew core_clk 0.084, tx_clk 0.009, SRAM advance 0.495, SRAM hold 0.237 (ns)
    HOLD BUFFERS PASS: 300 buffers, 2721.6 um2, 0.37% of cell area (limit 8.0%)
    RESET CHECK PASS: rtl pass, grundy_xpic pass
    SCAN SHIFT PASS: 9 chains, 5178 flops, lengths 615 615 615 615 615 615 615 615 258
    UTILIZATION PASS: 52.08% at floorplan, target 52% +/- 1; place 54.78%, cts 55.39%, route 55.42%, final 55.42%

and the views' read-back checks all passed (``build/views/check/summary.rpt``).
Then ``signoff run signoff/grundy_xpic.toml --release -j 12`` on the same
build compared every figure with the record and closed in 7 minutes 25
seconds with::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================================  ==============  ==============
figure                             signoff-03      signoff-04
                                   (release 1.0)   (release 1.1)
=================================  ==============  ==============
synthesized cells                  44,730          38,110
scan flops                         5,968           5,178
die                                2,197,547 um2   1,976,371 um2
standard cell area, routed         842,266 um2     728,844 um2
utilization, routed                55.04%          55.42%
setup slack, slow corner           +0.484 ns       +0.488 ns
hold slack, fast corner            +0.059 ns       +0.034 ns
shift setup slack, slow corner     +33.34 ns       +33.35 ns
hold buffers                       492 (0.56%)     300 (0.37%)
static drop                        0.081%          0.112%
power, typical corner              82.3 mW         71.6 mW
=================================  ==============  ==============

The cell area is 13.5% under release 1.0, within the goal of 758,000 um2
that the sign-off configuration now holds. Power fell by 10.7 mW, of which
6.1 mW in the registers (29.1 to 23.0 mW), 2.4 mW in the clock tree (10.0
to 7.6 mW) and 2.3 mW in the logic (24.5 to 22.2 mW), with the SRAMs
unchanged at 18.7 mW. There are 790 fewer flops, and the hold multiplexers
that became clock gates no longer clock their registers in every cycle. The
worst static drop is 1.34 mV on VSS, at the clock root's delay buffers beside
the clock pin on the west edge, far inside the 3%.

The mutant group caught 27 of 30 and proved mutants 4 and 96 equivalent. The
five survivors are listed in the testbench document. DRC ran without the
density rules, which apply after the chip's fill.
