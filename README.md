# Grundy-XPIC

Grundy-XPIC is the 2x2 blind-acquisition cross-polar and LoS-MIMO separator of
a licensed-band backhaul modem. It takes two receive branches as T/2 complex
samples on a 48-bit AXI4-Stream input, separates them with a 2x2 butterfly of
10-tap fractionally spaced subfilters that acquire with a per-rail
constant-modulus error and switch to decision-directed LMS on 256-QAM, keeps
the two outputs apart with a decorrelation penalty at lags -2 to +2 on both
outputs, and sends one symbol pair every 12 clocks on a 48-bit AXI4-Stream
output. The transmit framer's 128-bit bus crosses the block on its own clock
through two pipeline stages. The block is closed on IHP SG13G2 with the fab's
yield-approved cell list at 160 MHz, and signed off on the same layout at
140 MHz, as one flat level with four lanes and seven SRAMs; release 3.2
fixes a correlation write that left an offset until the next core reset.
Release 4.0
adds a five-lane derivative, the same RTL built with 12 taps a subfilter
and eight SRAMs, at 140 MHz in an outline of its own. Release 4.1 moves the
derivative's reset centre tap to tap 5, as a metal-only ECO on release
4.0's routed derivative, and the derivative ships as release 4.1.
Release 5.0, in progress on main, folds release 4.1 into the RTL with
release 3.2's correlation write rule and is to give the derivative a 160 MHz
grade on a new layout; until it signs off, the signed-off derivative is
release 4.1 at c7138a0.

| four lanes, release 3.2 | five lanes, release 4.0 |
|---|---|
| ![Routed four-lane layout](doc/layout.png) | ![Routed five-lane layout](doc/layout_5lane.png) |

Left, the routed four-lane block of release 3.2, 1802.88 x 1126.44 um as
release 2.0: the decorrelation cluster and its three SRAMs in the west
third, the transmit bus bands and the lanes' arithmetic in the middle, and
the four upright tap banks in two facing pairs in the east third. Right,
the routed five-lane derivative, 1988.16 x 1239.84 um, with the same
thirds and a fifth tap bank standing alone west of the two pairs.

![Spare groups](doc/spares.png)

The 59 spare groups of release 3.2 over the placement (gates red, spare
flops yellow, each group's 200 um reach as a diamond), 12 of them placed for
the configuration registers (green), with the SRAMs in blue (`make
spares-picture`).

## Status

Figures in this section come from the release run of commit a46ed2d
(`runs/signoff-12.rst`) unless a run record is named.

### Release 3.2: correlation writes

Release 3.2 is the four-lane block with a correlation write that no longer
leaves a lasting offset. Before it, a write put the written value in place
of the sum but every pair of the replaced window was still subtracted as it
left, so the written value less the replaced sum stayed in the register and
in its penalty until the next core reset. Now a written value stands for the
window that it replaced: it is the sum after its slot and shapes the error
of one symbol, the next update starts the rail again from its own product,
and no leaving product is subtracted until every pair of that window has
left, so 256 symbols after a write the register is again the sum over the
last 256 pairs (interface description, "Registers"; specification,
"Decorrelation"). Each rail keeps a restart flag and its replaced slot's
position (90 flops). The model follows the rule; five cases that write
correlation registers have new expected outputs with their inputs
unchanged, and two new cases in both config runs read every register within
and past the 256 symbols after their writes (`correlation_window`, which
fails on release 3.1's RTL) and reach the rounding's saturation compare
with an updated sum (`correlation_edge`).

The four-lane layout was made again by the flow, with release 2.0's
outline, pins, SRAMs and straps (`DROP IN PASS`) and eight root trim stages
on `core_clk`, since this layout's tree reached the flops 0.211 ns early
with six. Release 3.2 is signed off from commit a46ed2d, whose sources
and flow are those of db327de; the commits after a46ed2d change documents,
run records and the record of figures only. On a clean checkout of a46ed2d
with an empty build folder, `make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12` built both layouts, ran the project's checks and views
and the sign-offs in 98 minutes, and stopped at the five-lane sign-off,
which failed there on release 5.0's goals. Those goals are now rows of
`signoff/pending`, and `make signoff` runs through all four
configurations (section "Release 5.0, in progress"). The verdicts of the
run of a46ed2d:

    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL grundy_xpic_5lane (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The 140 MHz sign-off of the same five-lane layout followed on that build
by hand (`signoff run signoff/grundy_xpic_5lane_140.toml --record`):

    SIGNOFF FAIL grundy_xpic_5lane_140 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The release runs followed on the same build from 4a204cb, which adds the
record of those runs' figures:

    signoff run signoff/grundy_xpic.toml --release
    SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/grundy_xpic_140.toml --release
    SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

| figure | release 3.1 (7fa2424) | release 3.2 | goal, from |
|---|---|---|---|
| core clock period | 6.25 ns (and 7.1428 ns) | 6.25 ns (and 7.1428 ns) | sign-off `slack` |
| power on the workload, 160 MHz | 80.7 mW | 80.28 mW | at most 81.0, sign-off `power`, `goals` |
| power on the workload, 140 MHz | 71.2 mW | 70.79 mW | sign-off `power` |
| power by group at 160 MHz: tree cells / clock nets / clock pins | 2.63 / 4.66 / 14.72 mW | 2.83 / 4.71 / 14.76 mW | `power-report` |
| registers' data and outputs / logic / SRAMs / leakage | 10.54 / 26.71 / 21.41 / 0.01 mW | 10.39 / 26.17 / 21.41 / 0.01 mW | `power-report` |
| setup, slow corner, 160 MHz | +0.195 ns | +0.190 ns | at least +0.15, sign-off `slack`, `goals` |
| setup, slow corner, 140 MHz | +1.088 ns | +1.083 ns | sign-off `slack` |
| hold, every corner and mode | +0.038 ns | +0.069 ns | positive, sign-off `slack` |
| routed standard-cell area, spares counted | 787,259 um2 | 782,843 um2 | at most 794,000, sign-off `goals` |
| utilization, start / routed | 52.6% / 56.8% | 52.35% / 56.62% | 52% within 1%, `check-utilization` |
| core_clk insertion delay, slow / fast (release 2.0: 2.180 / 0.954) | 2.208 / 0.947 ns | 2.176 / 0.953 ns | within 60 / 25 ps, `check-clocks` |
| tx_clk insertion delay, slow / fast (release 2.0: 0.656 / 0.304) | 0.668 / 0.319 ns | 0.670 / 0.320 ns | within 60 / 25 ps, `check-clocks` |
| clock skew at the flops, slow / fast | 0.387 / 0.163 ns | 0.263 / 0.126 ns | `check-clocks` |
| SRAM clock advance, slow | 1.115 ns | 1.102 ns | at least 0.85, `check-clocks` |
| hold buffers | 835 (0.97%) | 605 (0.70%) | under 8%, `check-hold` |
| static IR drop | 0.126% (1.51 mV) | 0.183% (2.20 mV) | at most 3%, sign-off `ir` |
| synthesized cells / registers | 40,000 / 5,243 | 40,690 / 5,333 | sign-off `size`, synthesis |
| scan chains | 9, 5,304 flops | 9, 5,392 flops | `check-scan` |
| throughput / latency | 12.00 clocks / 20 | 12.00 clocks / 20 | at most 12 / 24, bench `workload` |
| spares: groups, used | 61, 0 used | 59, 0 used | `check-spares` |
| spare pins shut in / fewest free AND2 near a configuration register | 0 of 3,721 / 16 | 0 of 3,599 / 16 | `check-spare-access` |
| die, pins, SRAMs, straps against release 2.0 | the same | the same | `check-drop-in` |

The layout picture at the top is release 3.2's (`make layout-picture`).

Release 3.1 rebuilds from 7fa2424. `make check-release31`, `make
equivalence-release31` and `make equivalence-release41` hold up to commit
fb4c988 and stay in the tree outside the build and CI, since the rule
changed the function at both lane counts.

### Release 5.0, in progress

Main holds release 4.1's function in its own sources, with release 3.2's
correlation write rule: the patches of release 4.1's ECO are folded into
`rtl/`, `model/`, the five-lane cases, `tests/cases/lanes5`, the testbench,
`tb/bench.mk` and `design_5lane.json`, and `eco/` with its make rules and
`signoff/grundy_xpic_5lane_eco1.toml` has left main. Release 4.1, with its
ECO scripts and patches, rebuilds from c7138a0 and release 4.0 from
3535668.

Main's five-lane flow is release 5.0's: synthesis and layout at 6.25 ns in
release 4.0's outline, with release 4.0's pins, SRAMs and straps
(`checks/reference/release40_drop_in.json`), 77 spare groups, five root trim
stages on `core_clk` and a timing ECO round as the hand-off stage.
`signoff/grundy_xpic_5lane.toml` is the derivative at 160 MHz and
`signoff/grundy_xpic_5lane_140.toml` the same layout at 140 MHz, with
release 5.0's goals. **Neither is signed off**: the layout passes every
check of the layout and the function but misses release 5.0's power and
area goals. The four misses stand in `signoff/pending` as sign-off rows,
`grundy_xpic_5lane:goals:power_mw`, `grundy_xpic_5lane:goals:cell_area_um2`
and the same two for `grundy_xpic_5lane_140`, each with its figure, so both
five-lane sign-offs end SIGNOFF OPEN, which is not signed off. On a clean
checkout of d1f7605 with an empty build folder and an empty HOME, `make
signoff SIGNOFF_CORES=12` ran through all four configurations in 120
minutes and ended with exit status 0, with every figure and both routed
DEFs as in run record signoff-12 (run record signoff-13):

    SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN grundy_xpic_5lane (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN grundy_xpic_5lane_140 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The derivative that ships stays release 4.1 at c7138a0, which
has the correlation write fault of the releases before 3.2, so its firmware
must not write correlation registers.

| figure | release 5.0 layout with the rule | goal |
|---|---|---|
| setup, slow corner, 6.25 ns | +0.154 ns (sign-off `slack`) | at least +0.10 ns |
| setup, slow corner, 7.1428 ns | +1.046 ns | |
| hold, every corner and mode | +0.080 ns | positive |
| power on the workload, 160 MHz | 107.07 mW | at most 106.0 mW |
| power on the workload, 140 MHz | 94.27 mW | at most 93.5 mW |
| routed standard cells | 1,014,224 um2 (sign-off `placement`) | at most 987,000 um2 |
| starting utilization | 52.08% (`check-utilization`) | 52% within 1% |
| die, pins, SRAMs, straps | as release 4.0's (`DROP IN PASS`) | release 4.0's |
| insertion delay core_clk fast / slow | 0.916 / 2.127 ns | 0.937 +- 0.025 / 2.121 +- 0.060 ns |
| insertion delay tx_clk fast / slow | 0.340 / 0.702 ns | 0.350 +- 0.025 / 0.718 +- 0.060 ns |
| SRAM clock advance, slow | 1.021 ns | at least 0.85 ns |
| hold buffers | 749 (0.67% of cell area) | under 8% |
| synthesized cells / registers, scan flops | 54,846 / 5,919, 5,996 | |
| spare groups | 77, 0 of 4,697 spare pins shut in, fewest free AND2 16 | 77 |
| latency, clocks per symbol, DD entry | 20 clocks, 12.00 clocks, 13,056 symbols (bench `workload`) | 24, 12, 16,384 |

![Release 5.0 five-lane layout](doc/release50_layout.png)

The routed five-lane block after the timing ECO round (`make
five-lane-layout-picture LAYOUT_PICTURE=doc/release50_layout.png`): release
4.0's die, pins, banks and straps, with new placement, trees and routing.

Open for release 5.0: the power and area goals at both grades, the power
breakdown and release 3.1's physical recovery on this layout, and the
release run (run record pnr-15 gives the first attempts).

### Release 4.1

Release 4.1 is signed off on all four configurations: the four-lane block at
160 MHz and 140 MHz (release 3.1's byte for byte), release 4.0's five-lane
derivative at 140 MHz, and release 4.1's derivative at 140 MHz, which is
release 4.0's routed block with a metal-only ECO. The release commit is
c7138a0; the commits after it change documents, run records and the record
of figures only. On a clean checkout of c7138a0 with an empty build folder,
`make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10` built both layouts,
held them to release 3.1's and release 4.0's hashes, built and checked the
ECO, and ran the four whole sign-offs in 113 minutes (`runs/signoff-11.rst`):

    SAME BUILD PASS: 2 files as in checks/reference/release31.sha256
    SAME BUILD PASS: 2 files as in checks/reference/release40.sha256
    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS grundy_xpic_5lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS grundy_xpic_5lane_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs followed on the same build from c5aeddb, which adds the
ECO's record rows:

    SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grundy_xpic_5lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grundy_xpic_5lane_eco1: 31 passed; not applicable: rebuilt, levels, faults

CI (`.ci/run`, fresh clone, empty HOME) passed on c5aeddb in 528 s with the
two lane counts and release 4.1's patched copy side by side.

### Release 4.1: the derivative's centre tap on tap 5

Release 4.1 moves the five-lane derivative's reset centre tap from tap 6 to
tap 5, by the rule `CENTRE_TAP = (TAPS / 2 - 1) | 1` (3, 5 and 5 at three,
four and five lanes). Tap 6 reads the sample halfway between two symbols,
so from its reset taps release 4.0's derivative missed the specification's
20,000 symbols to DD; from tap 5 it acquires as the four-lane block does.
The derivative ships as release 4.1 on release 4.0's base layers: the
change is a metal-only ECO on release 4.0's routed derivative, with ten
spare gates of group g46 connected and only Via1, Metal2, Via2 and Metal3
changed (`eco/README.rst` at c7138a0, run record `runs/eco-5lane-01.rst`).
At c7138a0 main's RTL, model, cases and bench stay as release 4.0 released
them, the change lives as patches in `eco/`, and `make signoff` rebuilds
release 4.0's derivative byte for byte before it applies the ECO.

| release 4.1 ECO'd layout | used spares and their new wires |
|---|---|
| ![ECO'd five-lane layout](doc/release41_layout.png) | ![Used spares](doc/release41_spares.png) |

| figure | release 4.0 | release 4.1 | from |
|---|---|---|---|
| setup, slow corner, 140 MHz | +0.183 ns | +0.105 ns | sign-off `slack` |
| hold, every corner and mode | +0.083 ns | +0.083 ns | sign-off `slack` |
| power on the workload, 140 MHz | 89.735 mW (13,000 symbols from firmware start taps) | 89.023 mW (14,336 symbols from the reset taps) | sign-off `power` |
| static IR drop, VDD | 0.080% | 0.080% | sign-off `ir` |
| cells added, removed, moved, resized | | 0, 0, 0, 0 | sign-off `frozen` |
| nets rerouted | | 30 | sign-off `frozen` |
| masks changed | | Via1, Metal2, Via2, Metal3 | `make eco-masks` |
| spares used / left | 0 / 1,463 | 10 (all in g46) / 1,453 | `check-spares` |
| fewest free AND2 near a configuration register | 16 | 16 | `check-spare-access` |
| DD entry from the reset taps, bench seed | neither output in DD within the case's 13,000 symbols (`runs/acquisition-01-five-lane.rst`) | 13,056 symbols (goal at most 16,384) | bench `workload`, sign-off `goals` |
| DD entry from the reset taps, eight seeds, first / to the end | 19,968 to 30,208 / 24,576 to 31,232, never on seed 5 | 11,264 to 16,384 / 11,776 to 19,456 | model, `five_lane_convergence.py` |
| throughput, latency | 12.00 clocks, 20 | 12.00 clocks, 20 | bench `workload` |

Every other target of the table below holds for release 4.1 with release
4.0's figure, scan shift setup aside (+32.962 ns against +33.041 ns): the
ECO keeps every cell, the clock trees (insertion delays
and skew as release 4.0's), the pins, the outline and the scan chains.

The scope of the change is proved (`make eco-scope`): release 4.0's routed
netlist and release 4.1's differ at 150 register inputs, the bank enable,
write, data and mask registers that the four request nets and the two mask
bits reach, and with the start-up counter held to the states it reaches from
reset they are proved equal outside steps 10 to 13. The ECO'd netlist is
proved equal to the patched RTL's synthesized netlist (`make
eco-equivalence-final`), which is proved equal to the patched RTL (`make
eco-equivalence`), and sign-off's `equiv` and `rtl` pass. Release 4.0's two
five-lane workload cases, which write the start taps before the first
sample, give the same ports in every cycle on both releases, two- and
four-state (`runs/compare-04.rst`).

### Release 4.0: the five-lane derivative

Release 4.0's derivative rebuilds byte for byte in release 4.1's run
(`make check-release40`), and its sign-off there gives the same figures.
The derivative's figures come from the release run of 3535668
(`runs/signoff-10.rst`), whose five-lane routed DEF is byte for byte that of
the development build of 0ec9e74 (`runs/pnr-14-five-lane.rst`).

Every target of the requirements, and the specification's five-lane limits,
against the derivative as measured:

| target | limit | five lanes, measured | from |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 140 MHz (7.1428 ns) | +0.183 ns | sign-off `slack` |
| hold, every corner and mode | 0 ns, 50 ps uncertainty | +0.083 ns | sign-off `slack` |
| transmit clock, no crossing inside | 125 MHz (8.0 ns) | +2.52 ns setup; the only crossings are the two reset pins, into their synchronizers | sign-off `slack`, `crossings` |
| scan shift | 25 MHz (40 ns) | +33.04 ns setup, +0.083 ns hold | sign-off `slack` |
| port budgets: receive 2.9, output 3.2, bus 4.4 and 3.6 ns | met | every port constrained and met | sign-off `constrained`, `slack` |
| full scan and clock gating | every flop on a chain | 5,906 scan flops in 8 x 706 + 258, 105 clock gates | `check-scan`, `check-cells` |
| outline | rectangle, 1.6:1 along west-east | 1988.16 x 1239.84 um, 1.6036:1 | placement check |
| starting utilization | 52% | 52.0%, 51.1% without the planned spares | floorplan, `check-utilization` |
| die area (five-lane limit) | at most 2,650,000 um2 | 2,465,000 um2 | sign-off `goals` |
| pins | bus in the middle third of north and south in order, receive west, output east | as required | placement check |
| layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required | sign-off `routing`, placement check |
| static IR drop | 3% per rail | 0.080% (0.96 mV) VDD, 0.069% (0.83 mV) VSS | sign-off `ir` |
| hold buffers | under 8% of cell area | 932, 0.91% | `check-hold` |
| removed cells in the routed netlist | 0 | 0 | `check-cells` |
| throughput | 1 symbol pair every 12 clocks | 12.00 clocks | bench `workload`, sign-off `goals` |
| latency | at most 24 clocks | 20 clocks | bench `workload`, sign-off `goals` |
| size (five-lane limit) | 100,000 cells | 51,445 (buffers and ties aside), 52,814 synthesized | sign-off `size`, synthesis |
| DRC and LVS | clean | 0 violations, clean (DRC without the density rules) | sign-off `drc`, `lvs` |
| power on the workload | none | 89.7 mW at 140 MHz: logic 30.2, SRAMs 24.7, clock pins 15.5, register internal 7.8, clock nets 5.0, register outputs 3.6, tree cells 2.8 mW | sign-off `power`, `power-report` |
| clock insertion delay, slow / fast | none for a new outline | `core_clk` 2.121 / 0.937 ns, `tx_clk` 0.718 / 0.350 ns | `check-clocks` |
| SRAM clock advance, slow | planned at least 0.85 ns | 1.004 ns | `check-clocks` |
| spares: groups, pins shut in, fewest free AND2 near a configuration register | reach rules, 16 | 77, 0 of 4,697, 16 | `check-spares`, `check-spare-access` |
| mutants caught, `all` / `control` | | 28 of 30 / 19 of 20 | sign-off `mutants` |

The four-lane block of release 4.0 is release 3.1's. A clean build of
7fa2424 and the build of the release 4.0 tree give the same four-lane
netlist and routed DEF by sha256 (`make check-release31`), the netlist is
proved equal to release 3.1's RTL (`make equivalence-release31`), and
`make compare OLD=7fa2424 NEW=62de201` passes 156 runs, two- and
four-state. The four-lane sign-offs of release 4.0 give release 3.1's
figures to the last digit: 80.691 mW and +0.195 ns at 160 MHz, 71.164 mW
and +1.088 ns at 140 MHz, hold +0.038 ns, 787,259 um2.

### Release 3.1: the four-lane block

Release 3.1 is signed off at both speed grades from commit 7fa2424, and
the commits after it up to 86d2aa0 change documents, run records, pictures
and the record of figures only. On a clean checkout of 7fa2424 with an empty
build folder, `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10` built
the block, ran the project's checks and views and both whole sign-offs in
47 minutes (`runs/signoff-09.rst`):

    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release runs followed on the same build, from a checkout of 1b35bfd
(which adds the record of both runs' figures), beside the lock:

    signoff run signoff/grundy_xpic.toml --release
    SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/grundy_xpic_140.toml --release
    SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.1 recovers 4.0 mW of the 160 MHz grade's power on the workload:
80.7 mW against release 3.0's 84.7 mW, under the goal of 81.0 mW, with
setup at +0.195 ns against the goal of +0.15 ns (`runs/power-01.rst`). A
breakdown of release 3.0 put a third of the block's power in the clock
network (26.7 mW, 17.4 mW of it in register clock pins), so the release
cuts clock edges and tree:

- The seven SRAM wrappers clock their read-data registers (384 flops) only
  in the cycle after their own read, registered, and eight control blocks
  (224 flops) that load in configuration, restore and start-up frames or
  once a slot get gates from their own load conditions: 18 gates, every one
  open in shift mode. Clock edges that reach a register without changing
  it fall from 8,126 to 2,944 flop-edges a slot. Registers on the tightest
  setup classes stay ungated (design review P3).
- The trees aim at 0.2 ns of clock slew in place of the builder's 92.5 ps,
  with 1,022 in place of 1,097 cells on the core clock; both clocks are
  trimmed at their roots again to stay within release 2.0's insertion
  delays.
- The flow now extracts the routed block as sign-off does (OpenROAD, the
  LEF's cut resistances, maximum and minimum RC at the slow and fast
  corners): it read release 3.0's block 0.144 ns better than sign-off and
  now reads the release's worst 20 endpoints to the picosecond (`make
  correlation`). A recovery stage sizes down on the routed block above
  0.20 ns of setup and repairs hold on the correlated fast corner.

The function, the ports' cycle timing and the latency of 20 clocks are
release 3.0's: `make compare OLD=ab4df8a NEW=7fa2424` finds every port and
SRAM pin equal every cycle in 156 of 156 runs, two- and four-state. The
outline, pins, SRAMs and straps are release 2.0's (`make check-drop-in`).

| figure | release 3.0 (ab4df8a) | release 3.1 (7fa2424) | from |
|---|---|---|---|
| core clock period | 6.25 ns (and 7.1428 ns) | 6.25 ns (and 7.1428 ns) | sign-off `slack` |
| power on the workload, 160 MHz (goal at most 81.0) | 84.7 mW | 80.7 mW | sign-off `power`, `goals` |
| power on the workload, 140 MHz | 74.7 mW | 71.2 mW | sign-off `power` |
| power by group at 160 MHz: tree cells / clock nets / clock pins | 3.97 / 5.36 / 17.37 mW | 2.63 / 4.66 / 14.72 mW | `power-report` |
| registers' data and outputs / logic / SRAMs / leakage | 10.23 / 26.36 / 21.41 / 0.01 mW | 10.54 / 26.71 / 21.41 / 0.01 mW | `power-report` |
| setup, slow corner, at 160 MHz (goal at least 0.15) | +0.222 ns | +0.195 ns | sign-off `slack`, `goals` |
| setup, slow corner, at 140 MHz | +1.115 ns | +1.088 ns | sign-off `slack` |
| hold, every corner and mode | +0.043 ns | +0.038 ns | sign-off `slack` |
| routed standard-cell area, spares counted (goal 794,000) | 781,228 um2 | 787,259 um2 | sign-off `goals` |
| utilization, start / routed | 52.5% / 56.5% | 52.6% / 56.8% | floorplan log, `check-utilization` |
| core_clk insertion delay, slow / fast (release 2.0: 2.180 / 0.954) | 2.208 / 0.970 ns | 2.208 / 0.947 ns | `check-clocks` |
| tx_clk insertion delay, slow / fast (release 2.0: 0.656 / 0.304) | 0.664 / 0.306 ns | 0.668 / 0.319 ns | `check-clocks` |
| clock skew at the flops, slow / fast | 0.226 / 0.090 ns | 0.387 / 0.163 ns | `check-clocks` |
| clock slew at the register pins, typical (at most 150 ps) | | 107 ps | sign-off `clocks` |
| SRAM clock advance, slow (at least 0.85) | 1.133 ns | 1.115 ns | `check-clocks` |
| hold buffers | 326 (0.38%) | 835 (0.97%) | `check-hold` |
| clock gates / flops behind one (spares left out) | 83 / 3,079 of 5,236 (59%) | 101 / 3,648 of 5,243 (70%) | routed netlist |
| static IR drop | 0.097% (1.16 mV) | 0.126% (1.51 mV) | sign-off `ir` |
| synthesized cells / registers | 39,972 / 5,236 | 40,000 / 5,243 | sign-off `size`, synthesis |
| throughput / latency | 12.00 clocks / 20 | 12.00 clocks / 20 | bench `workload` |
| spares: groups, used | 60, 0 used | 61, 0 used | `check-spares` |
| spare pins shut in / fewest free AND2 near a configuration register | 0 of 3,660 / 16 | 0 of 3,721 / 16 | `check-spare-access` |
| die, pins, SRAMs, straps against release 2.0 | the same | the same | `check-drop-in` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

Area grew by 6,031 um2 (0.8%) over release 3.0 (`make area-classes` with
release 3.0's routed DEF as reference): 4,699 um2 of hold buffers, now
repaired on the correlated fast corner, 2,125 um2 of repair buffers, 1,936
um2 of logic sized, rebuilt or synthesized anew, 359 um2 of flops and gates
and 283 um2 of spares (61 groups), less 3,135 um2 of clock tree and 236 um2
of port buffers and ties.

Release 3.0 rebuilds from ab4df8a, release 2.1 from 0024903 (`make signoff`
there rebuilds release 2.0 and applies the ECO), release 2.0 from 91f4064, release 1.2 from 641e272,
release 1.1 from 719eafb and release 1.0 from 325ce17.

## Open items and known weaknesses

Of the five-lane derivative:

- Release 5.0's layout misses its power and area goals at both grades:
  107.07 mW against 106.0 at 160 MHz, 94.27 mW against 93.5 at 140 MHz,
  and 1,014,224 um2 of routed cells against 987,000 (run records signoff-12
  and signoff-13). They are sign-off rows of `signoff/pending`, and
  `grundy_xpic_5lane` and `grundy_xpic_5lane_140` end SIGNOFF OPEN, not
  signed off.
- Release 4.1's setup margin is +0.105 ns against release 4.0's +0.183 ns.
  The spares lie 170 to 200 um from the lane logic, and lane 3's request,
  whose inverse cannot take the start-up steps on any input of its own, is
  rebuilt in spare group g46 and travels there and back (run record
  eco-5lane-01).
- The nets that the ECO edits were found once, by comparing every net of
  release 4.0's netlist with the RTL's requests, mask and start-up decode
  over a simulated run, and by substituting inputs in the lanes' request
  logic. That analysis is not part of the flow: the connect stage names the
  nets, checks their structure, and the proofs hold the result.
- `VERSION` reads 0x5850050C on both derivatives. Firmware tells release
  4.1 from 4.0 by tap 5 of HH, which reads 8192 before the first sample on
  release 4.1 and 0 on release 4.0.
- The scan chains are release 4.0's, but the lanes' bank registers now
  capture through the new gates, so the test patterns must be made again
  from release 4.1's netlist.
- Three mutants survive the five-lane draw, 8, 26 and 98, on release 4.0's
  RTL, on release 4.1's patched copy and on main's five-lane RTL with the
  correlation write rule. They are the four-lane 7, 24 and 97, with the same
  reasons (`tb/README.rst`, "Five-lane survivors").
- Release 4.1 has the correlation write fault of the releases before 3.2:
  a write leaves the written value less the replaced sum in the register
  and its penalty until the next core reset, so its firmware must not write
  correlation registers.
- Spare reach has no margin at five lanes: exactly 16 free AND2 within
  100 um of `u_config_regs.modulus[13]`, before and after the ECO, which
  took no AND2 within reach of a configuration register.
- Release 4.1's insertion delays are release 4.0's, recorded and not
  bounded; main's five-lane layout is held to them.

Of the four-lane block, release 3.2:

- A correlation write holds its value for the error of one symbol and then
  starts the rail again, so writing back the values read does not restore
  the sums after a `RESTORE`; they refill over 256 symbols. A write of 0
  clears a rail.
- Spare reach has no margin at the worst register: exactly 16 free AND2
  within 100 um of `u_config_regs.penalty_floor[4]`, every one with its pins
  reachable (`make check-spare-access`). The layout keeps the pins open by
  design (Metal2 keep-outs while routing), but the reach rule itself plans
  two groups per register (floorplan document, "Release 3.0").
- The power goal is met by 0.72 mW (80.28 mW). The saving of the gates holds for any
  traffic in which the registers load as rarely as in the workload; a
  traffic that reads the banks more often gets less back. The figure rests
  on the kit's typical SRAM Liberty and on a workload run without cell
  delays, so glitch power is not in it (sign-off's note).
- Setup at 160 MHz is +0.190 ns, 0.032 ns less than release 3.0, and
  the classes sit nearer their margin: the flow now repairs and recovers on
  parasitics that read as sign-off's, where it used to read them 0.14 to
  0.31 ns better. The recovery stage gave back little (1,976 um2 and 0.32
  mW on release 3.0's netlist), because the cells that repair made larger
  sit on paths within 0.2 ns.
- Clock skew at the flops is 0.263 ns slow (0.387 ns in release 3.1, 0.226
  ns in release 3.0), and hold buffers number 605 (0.70%, 835 in release
  3.1), within the 8% budget. The clock check still reads the
  router's own extraction, the one that release 2.0's insertion delays were
  read from; with the LEF's cut resistances the same trees read 49 to 82 ps
  later (run record power-01).
- The lanes' `tap_operand` and product registers, the update's `delta`,
  `bank_data` and the decorrelator's multiplier products stay ungated,
  since they launch or capture classes within 0.3 ns of the period; they
  hold 1,280 of the 2,944 idle flop-edges a slot that are left.
- No assertion catches a two-clock delay of the decorrelator's penalty
  rounding; only the locked bench's config runs do (design review G6,
  `runs/probes-01.rst`). The top-level check that holds the penalties at
  exactly 28 and 29 clocks after their slot starts would have to move with
  any added penalty stage.
- The write-back regions beside the bank channels that the plan proposed for
  the tap write-back class were not built, since that class met 6.25 ns
  without them.
- The slicer criterion of the specification (every output within 0.5 dB of
  the split penalty over the last 2,000 of 24,000 symbols) is still missed on
  one output of the eight seeds: output 2 of seed 3 ends 0.68 dB short with
  the floor at 265, and the best of the five shapes and floors tried left it
  0.61 dB short (model document, "Penalty floor").
- From a start in which both outputs take one stream, no output pair reaches
  decision-directed mode within 24,000 symbols (output 2 takes 32,768 to
  45,312 symbols).
- No equivalence proof holds release 3.1's RTL equal to release 3.0's;
  `make compare OLD=ab4df8a NEW=7fa2424` and the locked bench are the
  evidence that the function is unchanged, and copies with one gate enable
  term dropped fail that comparison (`runs/power-01.rst`). One such copy,
  without the reset term of the error unit's entry gate, still passes,
  because start-up opens that gate on the second edge of every reset.
- Three mutants survive sign-off's draw on release 3.2's RTL (7, 24 and 97),
  as on release 3.1's; 7 and 24 are release 3.0's 7 and 25, and 97 holds an access branch of a
  correlation sum word open in a cycle that the bank port assertion rules
  out (`tb/README.rst`, "Release 3.1: mutant survivors of the gated RTL").
- DRC ran without the density rules, which apply after the chip's fill
  (integration notes, "Fill and density").
- The three-lane side build is checked for function only (design review
  R39).
- Fast-corner figures on SRAM paths rest on the kit's fast SRAM view at -55 C
  against the cells at -40 C, and are estimates.

The case that the requirements ask for, a core access in the first cycle
after a transmit reset ends, is closed: the testbench now drives one after
the synchronizer's release, and a marked bus word, and fails on copies of
the RTL that drop either (design review D2).

The model criteria and the mutant survivors stand in `signoff/pending` as
the project's own rows. The release run passes with them listed, since they
are not sign-off checks. Release 5.0's four missed goals stand there as
sign-off rows of `grundy_xpic_5lane` and `grundy_xpic_5lane_140` with their
figures, so those two sign-offs end SIGNOFF OPEN; the rows do not apply to
the four-lane configurations.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the restricted library views once, then runs the two lane counts
side by side, each in its own build folders,
and prints the logs and the time taken (`build/ci/time.txt`). The four-lane side synthesizes at
6.25 ns, checks the constraints, proves the netlist equal to the RTL,
places the block through the spare stage, checks the placement against the
floorplan, grid, scan and spare targets (with the spare reach rules),
checks the placed pins, SRAMs, die and straps against release 2.0's
(`check-drop-in`) and the two grades' files against each other
(`check-grades`), proves the placed netlist equal, runs the early sign-off
on the netlist and the placement, runs sign-off's lock, design, bench,
mutant and coverage checks, then the 3- and 5-lane side builds of the bench
against the model. The five-lane side does the same for the derivative at
160 MHz, with its own layout settings, its drop-in check against release
4.0's routed block, its two grades' files and its sign-off configuration,
without the lane-count side builds. On a fresh clone of
0ec9e74 the two lane counts took 610 s (`runs/ci-01-two-layouts.rst`), and
with release 4.1's patched copy as a third part a fresh clone of c7138a0
took 543 s. A fresh clone of 4a204cb took 885 s, with a release run of
sign-off beside it.

`make signoff` builds both layouts to GDS, runs the project's own checks on
each (`make checks` and `make five-lane-checks`: cells, hold buffers,
clocks, utilization, scan shift, reset, spares, spare pin access, and on the
four-lane block the insertion bounds and the drop-in on the routed block),
writes both hand-off sets and checks the two grades' files. It then
runs the whole sign-off of the 160 MHz configuration
(`signoff/grundy_xpic.toml`), of the 140 MHz one
(`signoff/grundy_xpic_140.toml`) on the same layout, and of the
five-lane derivative at 160 and 140 MHz (`signoff/grundy_xpic_5lane.toml`,
`signoff/grundy_xpic_5lane_140.toml`) on its layout after the timing ECO
round (`make five-lane-eco`). The four-lane sign-offs end SIGNOFF PASS and
the five-lane ones SIGNOFF OPEN on release 5.0's power and area goals, which
`signoff/pending` lists, so the command ends with exit status 0 (run record
signoff-13). `make check-release31` (the four-lane
netlist and routed DEF against release 3.1's by hash), `make
equivalence-release31` (the four-lane netlist against release 3.1's RTL) and
`make equivalence-release41` (the five-lane netlist against release 4.1's
patched RTL) pass at commit fb4c988 and fail since the correlation write
rule, so they stay in the tree outside the build and CI. `make
five-lane-TARGET` runs any target on the derivative in `build/5lane`, with
its define, its 160 MHz constraints and its layout settings. `make views`
writes the four-lane hand-off set (GDS, LEF, Liberty at three corners, each
from a session of its own, netlist with and without supplies, SPEF, the
160 MHz and shift SDC, the cell-usage report and the spare-cell report) to
`build/views`, and `make five-lane-views` the derivative's, with the
160 MHz, 140 MHz and shift SDC, to `build/5lane/views`. `make area-classes` reports the routed
area by class. `make power-report` splits the power of a sign-off run
(`SIGNOFF_POWER_DIR`) by group and unit, `make class-timing` gives the
routed setup slack by class of endpoint, and `make correlation` compares
the flow's routed timing with a sign-off run's parasitics and fails beyond
50 ps; `checks/edge_count.py` counts clock edges against loads of every
register block in the bench's runs (`runs/power-01.rst`). `build/` should
be a link to a folder outside the checkout.

`make compare OLD=A NEW=B`, outside CI, runs two RTL versions side by side,
every port and SRAM pin compared every cycle; a commit that carries ECO
patches in `eco/` (release 2.1 at 0024903) stands for its patched copy
(`runs/compare-03.rst`), and a folder such as `build/eco1/src` for itself;
release 4.0 against release 4.1 runs the five-lane workload cases
(`runs/compare-04.rst`).
`make probe-subfilter-count` shows the subfilter-count assertion firing on a
copy whose count starts one off, `make probe-penalty-path` and `make
probe-correlation-writes` the schedule probes of the penalty path and the
correlation bank (`runs/probes-01.rst`), and `make probe-reset-pulse` the
stream port assertion on core reset pulses over one to three clock edges.

Earlier releases rebuild from their own commits with `make signoff` there:
release 4.1 from c7138a0 (release 4.0's derivative rebuilt and its ECO applied), release 4.0 from 3535668, release 3.1 from 7fa2424, release 3.0 from ab4df8a, release 2.1 from 0024903 (release 2.0 rebuilt and the ECO applied), release 2.0 from 91f4064, release 1.2 (the penalty floor as an ECO on release
1.1's routed block) from 641e272, release 1.1 from 719eafb and release 1.0
from 325ce17.

The project needs these tools:

- `signoff`, the installed sign-off command;
- the synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with the step each one runs;
- OpenROAD, OpenSTA, KLayout and Verilator;
- Python 3 with NumPy;
- GNU patch, for `make equivalence-release41` and for `make compare` on
  commits that carry patches;
- the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | what the block computes, symbol by symbol, the order rules, sizes and the freeze |
| `doc/interface.rst` | ports, beat formats, registers, and where requests meet |
| `doc/units.rst` | units and the signals between them |
| `doc/model.rst` | reference model, channel scenario, convergence and decorrelation figures |
| `doc/floorplan.rst` | floorplan, power grid, clock plan and layout stages |
| `doc/integration.rst` | pins, clocks, resets, scan, power feed and views for the chip, for both blocks |
| `doc/release.rst` | releases 1.0, 1.1, 1.2, 2.0, 2.1, 3.0, 3.1, 4.0 and 4.1 |
| `doc/design_review.rst` | design review findings, fixes and covering runs |
| `doc/checks.rst` | the project's own checks |
| `tb/README.rst` | testbench runs, figures and mutant survivors |
| `constraints/README.rst` | modes, port budgets and exceptions |
| `runs/index.rst` | the table of runs, with a record of each |
