signoff-03: release run of the four-lane block
==============================================

Commit 325ce17 was cloned into an empty folder, its build folder linked to an
empty folder under /var/cache, and rebuilt with ``make signoff
SIGNOFF_ARGS=--record``. The run took 24 minutes 13 seconds on 12 cores:
every stage to GDS, the project's checks, the hand-off views and the whole
sign-off. It closed with::

    PASS  slack        39 of 39 items passed, 98 s
    PASS  drc          3 of 3 items passed, 1148 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on the same build::

    CELL USAGE PASS: 0 removed-cell instances, 5968 scan flops, 140578 instances
    CLOCK REPORT PASS: slow skew core_clk 0.217, tx_clk 0.009, SRAM advance 1.111, SRAM hold 0.589; fast skew core_clk 0.097, tx_clk 0.005, SRAM advance 0.453, SRAM hold 0.240 (ns)
    HOLD BUFFERS PASS: 492 buffers, 4741.0 um2, 0.56% of cell area (limit 8.0%)
    RESET CHECK PASS: rtl pass, grundy_xpic pass
    SCAN SHIFT PASS: 9 chains, 5968 flops, lengths 714 714 713 714 714 714 713 714 258
    UTILIZATION PASS: 51.90% at floorplan, target 52% +/- 1; place 54.28%, cts 55.06%, route 55.04%, final 55.04%

and the views' read-back checks all passed (``build/views/check/summary.rpt``).
Then ``signoff run signoff/grundy_xpic.toml --release -j 12`` on the same
build compared every figure with the record and closed in 8 minutes 47
seconds with::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================================  ==============  ==============
figure                             signoff-02      signoff-03
=================================  ==============  ==============
setup slack, slow corner           +0.193 ns       +0.484 ns
hold slack, fast corner            +0.066 ns       +0.059 ns
shift setup slack, slow corner     +33.05 ns       +33.34 ns
standard cell area                 836,155 um2     842,266 um2
utilization, routed                54.76%          55.04%
hold buffers                       582 (0.68%)     492 (0.56%)
static drop                        0.156%          0.081%
power, typical corner              81.8 mW         82.3 mW
=================================  ==============  ==============

The static drop halved between the two runs although the grid did not
change. In signoff-02 the worst points were a buffer and a ``tx_clk`` leaf
near the north edge at x = 857 to 861 um, at the bus band, and in signoff-03
they lie over lane 1's bank and near the lane channels. The cells over that
weak stretch of rail moved with the new repair of pnr-11. Both figures are
far inside the 3%.

The release run was made again on commit 94efa25, after the project's own
pending rows for the two missed model criteria and the four mutant survivors
were added, and again closed with 30 passed and the record within its
bounds (8 minutes 23 seconds).

DRC ran without the density rules, which apply after the chip's fill. The
equivalence of the RTL check rests 679 of 19,782 compare points on random
cycles, as its note says.
