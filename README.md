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
140 MHz, as one flat level with four lanes and seven SRAMs.

![Routed layout](doc/layout.png)

The routed block of release 3.0, 1802.88 x 1126.44 um as release 2.0: the decorrelation
cluster and its three SRAMs in the west third, the transmit bus bands and the
lanes' arithmetic in the middle, and the four upright tap banks in two facing
pairs in the east third.

![Spare groups](doc/spares.png)

The 60 spare groups of release 3.0 over the placement (gates red, spare
flops yellow, each group's 200 um reach as a diamond), 13 of them placed for
the configuration registers (green), with the SRAMs in blue (`make
spares-picture`).

## Status

Release 3.0 is signed off at both speed grades. The release commit is
ab4df8a; the commits after it change documents, run records, the record of
figures and the pending list only. On a clean checkout of ab4df8a with an
empty build folder, `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`
built the block, ran the project's checks and views and both whole
sign-offs in 52 minutes (`runs/signoff-08.rst`):

    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS grundy_xpic_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release runs followed on the same build, from a checkout of b9f8f73
(which adds the record of both runs' figures), beside the lock:

    signoff run signoff/grundy_xpic.toml --release
    SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/grundy_xpic_140.toml --release
    SIGNOFF PASS grundy_xpic_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.0 is a 160 MHz grade (6.25 ns, 13.33 MBaud per polarization) and
a drop-in for release 2.0 at the chip: the die, every pin's place and order,
the SRAMs and the power straps are release 2.0's (`make check-drop-in`), and
both clocks' insertion delays stay within 28 ps of release 2.0's
(`make check-clocks`). The function is release 2.1's, whose RESTART clear
of the penalty floor is now folded into `rtl/`. No pipeline stage was
added: setup repair at 6.25 ns closed every path class that release 2.0's
layout missed at that period (`runs/pnr-13-160mhz.rst`), so the schedule,
the latency and the ports' cycle timing are release 2.1's. The one RTL
change beyond the fold is the stream port assertion's disable, moved from
the reset pin to the synchronized reset after a waveform trace
(`runs/reset-pulse-01.rst`); it is not synthesized.

| figure | release 2.1 (0024903) | release 3.0 (ab4df8a) | from |
|---|---|---|---|
| core clock period | 7.1428 ns | 6.25 ns (and 7.1428 ns) | sign-off `slack` |
| setup, slow corner, at 160 MHz | not met (-0.394 ns, release 2.0's layout read at 6.25 ns with the flow's extraction) | +0.222 ns | sign-off `slack` |
| setup, slow corner, at 140 MHz | +0.389 ns | +1.115 ns | sign-off `slack` |
| hold, every corner and mode | +0.066 ns | +0.043 ns | sign-off `slack` |
| routed standard-cell area, spares counted | 756,438 um2 | 781,228 um2 (goal 794,000) | sign-off `goals` |
| utilization, start / routed | 52% / 55.3% | 52.5% / 56.5% | floorplan log, `check-utilization` |
| core_clk insertion delay, slow / fast | 2.180 / 0.954 ns | 2.208 / 0.970 ns | `check-clocks` |
| tx_clk insertion delay, slow / fast | 0.656 / 0.304 ns | 0.664 / 0.306 ns | `check-clocks` |
| clock skew at the flops, slow / fast | 0.161 / 0.070 ns | 0.226 / 0.090 ns | `check-clocks` |
| SRAM clock advance, slow (at least 0.85) | 1.117 ns | 1.133 ns | `check-clocks` |
| hold buffers | 464 (0.56%) | 326 (0.38%) | `check-hold` |
| power on the workload, typical | 72.4 mW at 140 MHz | 84.7 mW at 160 MHz, 74.7 mW at 140 MHz | sign-off `power` |
| static IR drop | 0.119% (1.42 mV) | 0.097% (1.16 mV) | sign-off `ir` |
| synthesized cells / registers | 38,724 / 5,236 | 39,972 / 5,236 | sign-off `size` |
| throughput / latency | 12.00 clocks / 20 | 12.00 clocks / 20 | bench `workload` |
| spares: groups, used | 57, 18 used | 60, 0 used | `check-spares` |
| spare pins shut in / fewest free AND2 near a configuration register | 141 (139 of 3,477 on release 2.0's block) / 7 | 0 of 3,660 / 16 | `check-spare-access`, `check-spares` |
| die, pins, SRAMs, straps against release 2.0 | the same | the same | `check-drop-in` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

Release 2.1's spare figures are release 2.0's routed block with the ECO's 18
spares taken; its pin-access figures come from the spare access check run
on release 2.0's and release 2.1's routed blocks, which it fails.

Area grew by 24,790 um2 (3.3%): 21,854 um2 of logic sized and rebuilt by
setup repair at 6.25 ns, 1,573 um2 of repair and port buffers, 949 um2 of
clock tree, 849 um2 of spares (60 groups for 57) and 862 um2 of flops, less
1,312 um2 of hold buffers; no pipeline flop was added (`make area-classes`,
`runs/pnr-13-160mhz.rst`).

Release 2.1 rebuilds from 0024903 (`make signoff` there rebuilds release 2.0
and applies the ECO), release 2.0 from 91f4064, release 1.2 from 641e272,
release 1.1 from 719eafb and release 1.0 from 325ce17.

Open items and known weaknesses:

- Spare reach has no margin at the worst register: exactly 16 free AND2
  within 100 um of `u_config_regs.penalty_shift[2]`, every one with its pins
  reachable. Release 3.0 keeps the pins open by design (Metal2 keep-outs
  while routing), but the reach rule itself plans two groups per register
  (floorplan document, "Release 3.0").
- No assertion catches a two-clock delay of the decorrelator's penalty
  rounding; only the locked bench's config runs do (design review G6,
  `runs/probes-01.rst`). The top-level check that holds the penalties at
  exactly 28 and 29 clocks after their slot starts would have to move with
  any added penalty stage.
- The write-back regions beside the bank channels that the plan proposed for
  the tap write-back class were not built, since that class met 6.25 ns
  without them.
- The locked testbench times the transmit resets from the source's progress,
  so no case places a core access in the first cycle after a transmit reset
  ends (`tb/README.rst`).
- The slicer criterion of the specification (every output within 0.5 dB of
  the split penalty over the last 2,000 of 24,000 symbols) is still missed on
  one output of the eight seeds: output 2 of seed 3 ends 0.68 dB short with
  the floor at 265, and the best of the five shapes and floors tried left it
  0.61 dB short (model document, "Penalty floor").
- From a start in which both outputs take one stream, no output pair reaches
  decision-directed mode within 24,000 symbols (output 2 takes 32,768 to
  45,312 symbols).
- No equivalence proof holds the folded RTL equal to release 2.1's patched
  copy, nor 1.2's or 1.1's to their bases; the locked bench and its 23 cases
  are the evidence that the function is release 2.1's. `make compare` was
  not run against 0024903's copy for release 3.0: the only RTL change beyond
  the fold is an assertion, and the side-by-side runs of the working tree
  against itself pass 156 of 156 (`runs/reset-pulse-01.rst`).
- Five mutants survive sign-off's draw on release 3.0's RTL (7, 23, 25, 104
  and 110, release 2.1's five) and none in the floor logic; each changes no
  output in any run that the ports allow, as far as we can see
  (`tb/README.rst`, "Mutant survivors").
- DRC ran without the density rules, which apply after the chip's fill
  (integration notes, "Fill and density").
- Only the four-lane build is laid out; the three- and five-lane side builds
  are checked for function only (design review R39).
- Fast-corner figures on SRAM paths rest on the kit's fast SRAM view at -55 C
  against the cells at -40 C, and are estimates.

The model criteria and the mutant survivors stand in `signoff/pending` as
the project's own rows. The release run passes with them listed, since they
are not sign-off checks.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the restricted library views, synthesizes at 6.25 ns, checks the
constraints, proves the netlist equal to the RTL, places the block through
the spare stage, checks the placement against the floorplan, grid, scan and
spare targets (with the spare reach rules), checks the placed pins, SRAMs,
die and straps against release 2.0's (`check-drop-in`) and the two grades'
files against each other (`check-grades`), proves the placed netlist equal,
runs the early sign-off on the netlist and the placement, runs sign-off's
lock, design, bench, mutant and coverage checks, then the 3- and 5-lane
builds against the model. It took 695 s on the release commit.

`make signoff` builds the block to GDS, runs the project's own checks
(`make checks`: cells, hold buffers, clocks with the insertion bounds,
utilization, scan shift, reset, spares, drop-in on the routed block, spare
pin access) and the hand-off views, then the whole sign-off of the 160 MHz
configuration (`signoff/grundy_xpic.toml`) and of the 140 MHz one
(`signoff/grundy_xpic_140.toml`) on the same layout. `make views` writes the
hand-off set (GDS, LEF, Liberty at three corners, each from a session of its
own, netlist with and without supplies, SPEF, the 160 MHz and shift SDC, the
cell-usage report and the spare-cell report) to `build/views`. `make
area-classes` reports the routed area by class. `build/` should be a link to
a folder outside the checkout.

`make compare OLD=A NEW=B`, outside CI, runs two RTL versions side by side,
every port and SRAM pin compared every cycle; a commit that carries ECO
patches in `eco/` (release 2.1 at 0024903) stands for its patched copy
(`runs/compare-03.rst`).
`make probe-subfilter-count` shows the subfilter-count assertion firing on a
copy whose count starts one off, `make probe-penalty-path` and `make
probe-correlation-writes` the schedule probes of the penalty path and the
correlation bank (`runs/probes-01.rst`), and `make probe-reset-pulse` the
stream port assertion on core reset pulses over one to three clock edges.

Earlier releases rebuild from their own commits with `make signoff` there:
release 2.1 from 0024903 (release 2.0 rebuilt and the ECO applied), release 2.0 from 91f4064, release 1.2 (the penalty floor as an ECO on release
1.1's routed block) from 641e272, release 1.1 from 719eafb and release 1.0
from 325ce17.

The project needs the `signoff` command, which is the sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with NumPy,
GNU patch (for `make compare` on commits that carry patches), and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | what the block computes, symbol by symbol, the order rules, sizes and the freeze |
| `doc/interface.rst` | ports, beat formats, registers, and where requests meet |
| `doc/units.rst` | units and the signals between them |
| `doc/model.rst` | reference model, channel scenario, convergence and decorrelation figures |
| `doc/floorplan.rst` | floorplan, power grid, clock plan and layout stages |
| `doc/integration.rst` | pins, clocks, resets, scan, power feed and views for the chip |
| `doc/release.rst` | releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 |
| `doc/design_review.rst` | design review findings, fixes and covering runs |
| `doc/checks.rst` | the project's own checks |
| `tb/README.rst` | testbench runs, figures and mutant survivors |
| `constraints/README.rst` | modes, port budgets and exceptions |
| `runs/index.rst` | the table of runs, with a record of each |
