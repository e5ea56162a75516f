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

The routed block, 1778.40 x 1111.32 um: the decorrelation cluster and its
three SRAMs in the west third, the transmit bus bands and the lanes'
arithmetic in the middle, and the four upright tap banks in two facing pairs
in the east third.

![Cells of the release 1.2 ECO](doc/layout_eco1_cells.png)

Release 1.2's ECO on the same block: its 826 patch cells (red) among release
1.1's cells (grey) and the SRAMs (blue), in the decorrelation cluster and
around the configuration registers (`make eco-cells-picture`; the routed
layout is `doc/layout_eco1.png`).

## Status

Release 1.2 is signed off. It is release 1.1 with one new register,
`PENALTY_FLOOR` (0x0C), made as a functional ECO on release 1.1's routed
block: the outline, pins, pin order, placement of every release 1.1 cell and
the clock tree are kept, 836 cells are added and 197 removed. Both
sign-off configurations give SIGNOFF PASS on the same build, their release
runs pass, and the project's own checks pass on both layouts. Figures come
from `make signoff` on commit 641e272, run from a clean checkout with an empty
build folder (`runs/signoff-05.rst`).

Release 1.1 (commit 719eafb, RTL frozen at 6c8cc52) stays the base that make
rebuilds: `rtl/`, `tb/`, `tests/cases/`, `model/` and the layout scripts are
release 1.1's, and every change of release 1.2 is a patch or script in `eco/`
that make applies to a copy under `build/eco1` (`eco/README.rst`). Release
1.0 stays buildable from commit 325ce17.

The floor is off at reset (0), and with 0 the block does what release 1.1
does, cycle for cycle: side-by-side runs of both RTL versions through every
release 1.1 case and three random streams compare every port and SRAM pin
(`runs/compare-01.rst`). When a lag's rounded correlation sum lies below the
floor on both rails, that lag gives no penalty products. The firmware writes
265 once `STATUS` shows both outputs in DD after a window end, 0 once either
is in CMA, and 0 ahead of every `RESTART` (interface document, "Registers";
model document, "Penalty floor").

| figure | release 1.1 | release 1.2 (ECO) | from |
|---|---|---|---|
| core clock setup, slow corner (140 MHz) | +0.488 ns | +0.120 ns | sign-off `slack` |
| hold, every corner and mode | +0.034 ns | +0.041 ns | sign-off `slack` |
| routed standard-cell area (goal 758,000 um2) | 728,844 um2 | 738,836 um2 | sign-off `goals` |
| cells added / removed / resized or moved (goal: at most 1,000 added) | | 836 / 197 / 0 | sign-off `frozen`, `goals` |
| nets rerouted | | 2,014 | sign-off `goals` |
| power on the workload, typical | 71.6 mW | 72.4 mW | sign-off `power` |
| static IR drop | 0.112% (1.34 mV) | 0.117% (1.40 mV) | sign-off `ir` |
| die | 1778.40 x 1111.32 um | same | sign-off `frozen` |
| scan chains | 8 x 615 + 258 | 615, 615, 618, 626, 659, 615, 615, 615 + 258 | `check-scan` |
| hold buffers | 300 (0.37%) | 300 (0.37%), none added | `check-hold` |
| clock skew at the flops, slow / fast | 0.241 / 0.084 ns | 0.237 / 0.081 ns | `check-clocks` |
| utilization, floorplan / routed | 52.08% / 55.42% | 52.08% / 55.94% | `check-utilization` |
| throughput / latency | 12.00 clocks / 20 | 12.00 clocks / 20 | bench `workload` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| synthesized cells / registers | 38,110 / 5,178 | 38,709 / 5,236 | `make synth`, `make eco-synth` |

The remaining rows of release 1.1 (port budgets, modes, layers, removed
cells, SRAM clock advance, four-state reset) hold for both layouts, with the
figures in the run record.

On the eight seeds of the main scenario the floor brings 15 of the 16
outputs within 0.5 dB of the split penalty over the last 2,000 of 24,000
symbols (13 at release 1.1), and both outputs reach DD from 14,112 symbols on
average and 16,640 at worst (15,072 and 19,200). The criterion of the
specification is still missed: output 2 of seed 3 ends 0.68 dB short with
the floor that was carried (larger rail, 265). The other candidates left the
worst output 0.61 dB short at best (a shrink toward zero, which needs
subtractors), 0.63 and 0.65 dB (sum of both rails at 468 and 372) and 3.47 dB
(larger rail at 333), because that output enters DD only at 16,640 with any
floor and with the penalty off. Over 32 seeds the floor lowers the outputs more than 0.5 dB
short from 11 to 5 of 64 but leaves the slow tail of acquisition, and a
single run can end worse than at release 1.1.

Open items and known weaknesses:

- The slicer criterion of the specification (every output within 0.5 dB of
  the split penalty over the last 2,000 of 24,000 symbols) is still missed on
  one output of the eight seeds, as above, after five shapes and floors.
- From a start in which both outputs take one stream, the penalty separates
  the outputs at every lag offset from -2 to +2, but neither output pair
  reaches decision-directed mode within 24,000 symbols; output 2 takes 31,000
  to 46,000 symbols (model document, "Penalty floor").
- No proof holds the patched RTL at floor 0 equal to release 1.1's, nor the
  1.1 RTL equal to 1.0's: the equivalence checker gave no answer within its
  budget, so the evidence is the side-by-side runs comparing every port and
  SRAM pin (`runs/compare-01.rst`). The ECO's netlist is proved equal to the
  synthesized patch and to the patched RTL by sign-off.
- Five mutants survive the draws on both RTL versions (8, 23, 26, 103 and 109
  on release 1.1's, the same five as 8, 23, 26, 104 and 110 on the patch),
  none in the floor logic. Each changes no output in any run that the ports
  allow, as far as we can see (`tb/README.rst`, "Mutant survivors").
- DRC ran without the density rules, which apply after the chip's fill
  (integration notes, "Fill and density").
- Only the four-lane build is laid out. The three- and five-lane side builds
  are checked for function only (design review R39).
- The error unit keeps its own copy of the tap update's subfilter count, and
  no assertion ties the two (design review R37).
- Fast-corner figures on SRAM paths rest on the kit's fast SRAM view at -55 C
  against the cells at -40 C, and are estimates.

The model criteria and the mutant survivors stand in `signoff/pending` as
the project's own rows. The release run passes with them listed, since they
are not sign-off checks.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the restricted library views, synthesizes, checks the constraints,
proves the netlist equal to the RTL, places the block, checks the placement
against the floorplan, grid and scan targets, proves the placed netlist
equal, runs the early sign-off on the netlist and the placement, runs
sign-off's lock, design, bench, mutant and coverage checks, and then the 3-
and 5-lane builds against the model. `make signoff` rebuilds every stage to
GDS, runs the project's own checks (`make checks`), writes the hand-off views
and runs the whole sign-off. `make views` writes the hand-off set (GDS, LEF,
Liberty at three corners, netlist with and without supplies, SPEF, SDC and the
cell-usage report) to `build/views`. `build/` should be a link to a folder
outside the checkout.

The ECO of release 1.2 has targets of its own (`eco/README.rst`): `make
eco-sources` applies the patches to a copy under `build/eco1/src`, `make
eco-bench` runs the patched bench, `make eco-all` synthesizes the patch,
applies it to the routed release 1.1 block, runs the project's checks on the
result and writes its views to `build/eco1/views`. `make ci` also runs
sign-off's design, bench, mutant and coverage groups of the ECO's
configuration on the patched RTL, and `make signoff` runs both whole
sign-offs, release 1.1's and the ECO's, on the same build. `make compare
OLD=A NEW=B`, outside CI, runs two RTL versions side by side
(`runs/compare-01.rst`).

The project needs the `signoff` command, which is the sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with NumPy,
GNU patch, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | what the block computes, symbol by symbol, the order rules, sizes and the freeze |
| `doc/interface.rst` | ports, beat formats, registers, and where requests meet |
| `doc/units.rst` | units and the signals between them |
| `doc/model.rst` | reference model, channel scenario, convergence and decorrelation figures |
| `doc/floorplan.rst` | floorplan, power grid, clock plan and layout stages |
| `doc/integration.rst` | pins, clocks, resets, scan, power feed and views for the chip |
| `doc/release.rst` | releases 1.0, 1.1 and 1.2 |
| `eco/README.rst` | the ECO of release 1.2: patches, layout stages and sign-off |
| `doc/design_review.rst` | design review findings, fixes and covering runs |
| `doc/checks.rst` | the project's own checks |
| `tb/README.rst` | testbench runs, figures and mutant survivors |
| `constraints/README.rst` | modes, port budgets and exceptions |
| `runs/index.rst` | the table of runs, with a record of each |
