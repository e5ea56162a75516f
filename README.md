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

## Status

Release 1.1 is signed off. The whole sign-off run gives SIGNOFF PASS, the
release run passes, and the project's own checks pass on the same build.
Figures come from `make signoff` on commit 719eafb, run from a clean
checkout with an empty build folder (`runs/signoff-04.rst`). The RTL is frozen
at commit 6c8cc52.

Release 1.1 is release 1.0 made smaller with the same function at every port:
three real products in each complex multiplier, one accumulator per output,
pipeline registers that the schedule did not need taken out, clock gates in
place of hold multiplexers, and synthesis at its highest effort. The routed
standard-cell area fell from 842,266 to 728,844 um2 (13.5%), the die from
2,197,547 to 1,976,371 um2 and the workload power from 82.3 to 71.6 mW
(`runs/area-01-report.rst`, `runs/area-02-recovery.rst`, `doc/release.rst`).
Release 1.0 stays buildable from commit 325ce17.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at slow corner | 140 MHz, 0.2 ns uncertainty, 5% OCV | +0.488 ns | sign-off `slack` |
| transmit clock, setup at slow corner | 125 MHz, 0.25 ns uncertainty | met (+2.68 ns in the flow's extracted timing) | sign-off `slack` |
| scan shift, both clocks | 25 MHz | +33.3 ns setup | sign-off `slack`, mode `shift` |
| hold, every corner and mode | 50 ps uncertainty | +0.034 ns (fast corner) | sign-off `slack` |
| port budgets | receive 2.9 / 3.2 ns, bus 4.4 / 3.6 ns, from the mean clock arrival | met, port registers within 0.063 ns of the mean | sign-off `sdc`, `clocks` |
| throughput | 12 clocks a symbol pair | 12.00 | bench `workload` |
| latency, last sample to output | 24 clocks | 20 | bench, every run |
| modes | functional and scan shift, full scan, clock gating | 5,178 scan flops in 9 chains, every flop scanned | sign-off `slack`, `check-scan` |
| outline | rectangle 1.6:1, 52% starting utilization | 1.6003:1, 52.08% at floorplan (55.42% routed) | `check-utilization` |
| die area | at most 2,200,000 um2 (goal) | 1,976,371 um2 | sign-off `goals` |
| standard-cell area | at most 758,000 um2 (goal, 10% under release 1.0) | 728,844 um2 | sign-off `goals` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5; grid of Metal1 rails, Metal5 straps across the core and TopMetal1 straps | sign-off `routing`, `grid`, `check-place` |
| static IR drop | 3% a rail | 0.112% (1.34 mV), fed at the chip's TopMetal2 crossings | sign-off `ir` |
| hold buffers | under 8% of cell area | 0.37% (300 buffers) | `check-hold` |
| removed cells in the routed netlist | zero | zero | `check-cells`, `build/views/cell_usage.rpt` |
| SRAM clock advance | at least 0.85 ns slow | 1.237 ns slow, 0.495 ns fast | `cts-report` |
| clock skew at the flops | | 0.241 ns slow, 0.084 ns fast | `cts-report` |
| four-state reset | no control output unknown after reset | none, on the RTL and the netlist | `check-reset` |
| DRC and LVS | clean, no waiver | clean (density rules not run, see below) | sign-off `drc`, `lvs` |
| size | about 30,000 cells (estimate) | 38,110 cells at synthesis, the count that the specification now plans; 37,136 logic cells at sign-off | `make synth`, sign-off `size` |

No lane count from 3 to 5 comes near the estimate of 30,000 cells, and only
four lanes give the seven SRAMs and the 10-tap subfilters. The specification's
"Sizes" section gives each unit's count, its saving against release 1.0 and
the reason. Power on the workload is 71.6 mW at the typical corner.
Fast-corner figures on SRAM paths rest on the kit's fast SRAM view at -55 C
against the cells at -40 C, and are estimates.

Open items and known weaknesses:

- DRC ran without the density rules. They apply after the chip's fill, which
  is the chip's step (integration notes, "Fill and density").
- From a start in which both outputs take one stream, the five-lag penalty
  separates the outputs at every lag offset from -2 to +2, but neither output
  pair reaches decision-directed mode within the 24,000 symbols of the model
  runs. Output 2 builds its taps from zero and takes 33,000 to 45,000
  symbols (model document, "Five-lag penalty: before and after").
- On the main scenario's eight seeds, three of the sixteen outputs have a
  slicer error 0.6 to 1.3 dB worse than with the split penalty over the last
  2,000 of 24,000 symbols, against the 0.5 dB asked for. Over the last 6,000
  of 32,000 symbols every output is within 0.4 dB. Acquisition takes 8,448
  to 19,200 symbols.
- Five mutants survive (8, 23, 26, 103 and 109). Each changes no output in
  any run that the ports allow, as far as we can see, and sign-off's prover
  could not settle them (`tb/README.rst`, "Mutant survivors").
- No proof holds the recovered RTL equal to release 1.0's. The equivalence
  checker gave no answer within its budget at the top level, so the evidence
  is the bit-exact bench, side-by-side runs of the old and new RTL comparing
  every port and SRAM pin, and checks of the new products' arithmetic
  (`runs/area-02-recovery.rst`, design review R36 to R40).
- Only the four-lane build is laid out. The three- and five-lane side builds
  are checked for function only (design review R39).
- The error unit keeps its own copy of the tap update's subfilter count, and
  no assertion ties the two (design review R37).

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

The project needs the `signoff` command, which is the sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with NumPy,
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | what the block computes, symbol by symbol, the order rules, sizes and the freeze |
| `doc/interface.rst` | ports, beat formats, registers, and where requests meet |
| `doc/units.rst` | units and the signals between them |
| `doc/model.rst` | reference model, channel scenario, convergence and decorrelation figures |
| `doc/floorplan.rst` | floorplan, power grid, clock plan and layout stages |
| `doc/integration.rst` | pins, clocks, resets, scan, power feed and views for the chip |
| `doc/release.rst` | releases 1.0 and 1.1 |
| `doc/design_review.rst` | design review findings, fixes and covering runs |
| `doc/checks.rst` | the project's own checks |
| `tb/README.rst` | testbench runs, figures and mutant survivors |
| `constraints/README.rst` | modes, port budgets and exceptions |
| `runs/index.rst` | the table of runs, with a record of each |
