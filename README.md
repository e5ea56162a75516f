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
yield-approved cell list at 140 MHz, as one flat level with four lanes and
seven SRAMs.

![Routed layout](doc/layout.png)

The routed block of release 2.0, 1802.88 x 1126.44 um: the decorrelation
cluster and its three SRAMs in the west third, the transmit bus bands and the
lanes' arithmetic in the middle, and the four upright tap banks in two facing
pairs in the east third.

![Spare groups](doc/spares.png)

The 57 spare groups over the placement (gates red, spare flops yellow, each
group's 200 um reach as a diamond), ten of them around the configuration
registers (green), with the SRAMs in blue (`make spares-picture`).

## Status

The signed-off design is release 2.1 at commit 0024903. Its figures come
from `make signoff` on that commit, run from a clean checkout with an empty
build folder, which rebuilt release 2.0, applied the ECO and ran both whole
sign-offs, and from the release runs on the same build
(`runs/signoff-07.rst`): SIGNOFF PASS on `signoff/grundy_xpic_eco2.toml` and
on `signoff/grundy_xpic.toml`, and the project's own checks pass on both
layouts. Release 2.1 rebuilds from 0024903 with `make signoff` there.

Release 2.1 clears the penalty floor on `RESTART`, exactly as a write of 0 in
the beat's place would (interface document, "Where requests meet"), so the
firmware no longer writes 0 ahead of each `RESTART` (design review R42).
It was made as a metal-only ECO on release 2.0's routed block: sixteen spare
AND2 on the floor flops' data inputs and two spare inverters on the `RESTART`
decode, wired in Metal2 and Metal3, with every other wire held
(`runs/eco2-01.rst`).

Main now works toward release 3.0, a 160 MHz speed grade in release 2.0's
outline. Release 2.1's patches are folded into `rtl/`, `model/`,
`design.json`, `tests/cases/` (23 cases) and `tb/bench.mk`; the ECO's
patches, stages, configuration and CI step have left main. Until release 3.0
is signed off, the layout that main builds is a development build and not
the signed-off design.

![Used spares](doc/eco2_spares.png)

The used spares of release 2.1 and their new wires (`make eco-picture` at 0024903):
groups 02 and 03 beside the floor register in the south-west, groups 00 and
01 to the east, and the branch of the decode net from the east along Metal3.

| figure | release 2.0 (91f4064) | release 2.1 (0024903) | from |
|---|---|---|---|
| core clock setup, slow corner (140 MHz) | +0.389 ns | +0.389 ns | sign-off `slack` |
| hold, every corner and mode | +0.066 ns | +0.066 ns | sign-off `slack` |
| routed standard-cell area, spares counted (goal 758,000 um2) | 756,438 um2 | 756,438 um2 | sign-off `goals` |
| cells added, removed, moved, resized / nets rerouted | | 0, 0, 0, 0 / 42 | sign-off `frozen` |
| masks changed against release 2.0 | | Via1, Metal2, Via2, Metal3 | `make eco-masks` at 0024903 |
| spares used / left | 0 / 1,083 | 18 / 1,065 (16 AND2 of groups 00 to 03, both inverters of group 02) | `check-spares` |
| fewest free spare AND2 within 100 um of a configuration register | 16 | 7 | `check-spares` |
| wire length | 2,942,256 um | 2,944,820 um (Metal4 and Metal5 unchanged) | sign-off `routing` |
| die | 1802.88 x 1126.44 um (2,030,836 um2) | the same | sign-off `placement` |
| power on the workload, typical | 72.4 mW | 72.4 mW | sign-off `power` |
| static IR drop | 0.119% (1.42 mV) | 0.119% (1.42 mV) | sign-off `ir` |
| scan chains | 629 or 630 x 8 + 258 | the same | `check-scan` |
| hold buffers | 464 (0.56%) | 464 (0.56%) | `check-hold` |
| clock skew at the flops, slow / fast | 0.161 / 0.070 ns | 0.161 / 0.070 ns | `check-clocks` |
| synthesized cells / registers | 38,709 / 5,236 | 38,724 / 5,236 (the patched RTL; the layout keeps 2.0's cells) | sign-off `size` |
| throughput / latency | 12.00 clocks / 20 | 12.00 clocks / 20 | bench `workload` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

Release 2.0 rebuilds from its release commit 91f4064 as well, release 1.2
(`make signoff` there rebuilds release 1.1 and applies its ECO) from 641e272,
release 1.1 from 719eafb and release 1.0 from 325ce17.

Open items and known weaknesses:

- The spare outputs lay under other nets' Metal2 in release 2.0, so 22 of
  the 85 free AND2 near the floor register could not be reached, and seven
  floor bits use gates 94 to 144 um from their flops. After the ECO the
  fewest free AND2 within 100 um of a configuration register is 7, against
  the 16 that a second 16-bit clear needs (floorplan document, "Spare
  cells").
- One side-by-side run of release 2.0 against 2.1 ends in an error: release
  2.0's stream port assertion fires in both versions alike on a short core
  reset pulse, while every port agrees in the four-state run
  (`runs/compare-03.rst`, design review).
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
- The spares take 57 groups and 2.1% of the cell area, where the plan
  expected about 40 and 1.5%, because the row reach loses diamonds at the
  core's edges and the configuration registers are spread (floorplan
  document, "Spare cells"). The area goal is met with 1,562 um2 to spare, and
  the routed area varies by about 0.5% between placements of one netlist
  (`runs/pnr-12-spares.rst`). Release 2.1 adds no cell, so both hold.
- No equivalence proof holds the folded RTL equal to release 1.2's patched
  copy, nor 1.1 to 1.0; the side-by-side runs are the evidence
  (`runs/compare-01.rst`, `runs/compare-02.rst`). Release 2.1's layout is
  proved equal to its synthesized patched RTL by sign-off's `equiv` and `rtl`.
- Five mutants survive the draw on release 2.1's patched RTL (7, 23, 25, 104
  and 110, the five of release 2.0 under the draw's new numbers) and none in
  the floor logic; each changes no output in any run that the ports allow,
  as far as we can see (`tb/README.rst`, "Mutant survivors" and "Release
  2.1: the patched bench"). The draw put no mutant on the new clear; two
  variants of it made by hand each fail four runs.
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

It builds the restricted library views, synthesizes, checks the constraints,
proves the netlist equal to the RTL, places the block through the spare
stage, checks the placement against the floorplan, grid, scan and spare
targets (with the spare reach rules), proves the placed netlist
equal, runs the early sign-off on the netlist and the placement, runs
sign-off's lock, design, bench, mutant and coverage checks, then the 3-
and 5-lane builds against the model. `make signoff` builds the block to GDS,
runs the project's own checks and the whole sign-off. `make views` writes
the hand-off set (GDS, LEF, Liberty at three corners, netlist with and
without supplies, SPEF, SDC, the cell-usage report and the spare-cell
report) to `build/views`. `build/` should be a link to a folder outside the
checkout.

`make compare OLD=A NEW=B`, outside CI, runs two RTL versions side by side,
every port and SRAM pin compared every cycle; a commit that carries ECO
patches in `eco/` (release 2.1 at 0024903) stands for its patched copy
(`runs/compare-03.rst`).
`make probe-subfilter-count` shows the subfilter-count assertion firing on a
copy whose count starts one off.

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
| `doc/release.rst` | releases 1.0, 1.1, 1.2, 2.0 and 2.1 |
| `doc/design_review.rst` | design review findings, fixes and covering runs |
| `doc/checks.rst` | the project's own checks |
| `tb/README.rst` | testbench runs, figures and mutant survivors |
| `constraints/README.rst` | modes, port budgets and exceptions |
| `runs/index.rst` | the table of runs, with a record of each |
