# Grundy-XPIC

Grundy-XPIC is the 2x2 blind-acquisition cross-polar and LoS-MIMO separator of
a licensed-band backhaul modem. It takes two receive branches as T/2 complex
samples on a 48-bit AXI4-Stream input, separates them with a 2x2 butterfly of
fractionally spaced subfilters that acquire with a per-rail constant-modulus
error and switch to decision-directed LMS on 256-QAM, keeps the two outputs
apart with a decorrelation penalty at lags -2 to +2, and sends one symbol
pair every 12 clocks on a 48-bit AXI4-Stream output. The transmit framer's
128-bit bus crosses the block on its own clock through two pipeline stages.
The block is closed on IHP SG13G2 with the fab's yield-approved cell list at
140 MHz, as one flat level with three lanes and six SRAMs.

![Routed layout](doc/layout.png)

The routed block, 1747.68 x 1092.42 um: decorrelation cluster and its three
SRAMs in the west third, the transmit bus bands and the lanes' arithmetic in
the middle, the three upright tap banks in the east third.

## Status

The whole sign-off run gives SIGNOFF PASS, and every target below is met
except the two marked missed. Figures come from the whole sign-off run on
commit 36c3f7e (`make signoff`), and from the project's own checks on
the same build. The RTL is frozen at commit 441e76a.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at slow corner | 140 MHz, 0.2 ns uncertainty, 5% OCV | +0.651 ns | sign-off `slack` |
| transmit clock, setup at slow corner | 125 MHz, 0.25 ns uncertainty | met (+2.66 ns) | sign-off `slack` |
| scan shift, both clocks | 25 MHz | +33.5 ns setup | sign-off `slack`, mode `shift` |
| hold, every corner and mode | 50 ps uncertainty | +0.059 ns (fast corner) | sign-off `slack` |
| port budgets | receive 2.9 / 3.2 ns, bus 4.4 / 3.6 ns, from the mean clock arrival | met | sign-off `sdc`, `slack` |
| throughput | 12 clocks a symbol pair | 12.00 | bench `workload` |
| latency, last sample to output | 24 clocks | 20 | bench `workload`, `backpressure` |
| modes | functional and scan shift, full scan, clock gating | 4,810 scan flops in 9 chains, every flop scanned | sign-off `slack`, `check-scan` |
| outline | rectangle 1.6:1, 52% starting utilization | 1.5998:1, 51.9% at floorplan (54.7% routed) | `check-utilization` |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5; grid on TopMetal1, Metal5 over the history banks only | sign-off `routing`; missed for Metal5, see below |
| static IR drop | 3% a rail | 0.15% (1.85 mV) | sign-off `ir`, fed at the chip's TopMetal2 crossings |
| hold buffers | under 8% of cell area | 0.42% (326 buffers) | `check-hold` |
| removed cells in the routed netlist | zero | zero | `check-cells`, `build/views/cell_usage.rpt` |
| SRAM clock advance | at least 0.85 ns slow | 1.039 ns slow, 0.437 ns fast | `cts-report` |
| clock skew at the flops | | 0.133 ns slow, 0.055 ns fast | `cts-report` |
| DRC and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| size | about 30,000 cells | 40,196 cells at three lanes | missed, see below |

Open items, also listed in `signoff/pending`:

- **Cell count.** Synthesis gave 40,202 cells at three lanes, 41,260 at four
  and 57,938 at five, so three lanes were chosen as nearest 30,000
  (`runs/synthesis_lanes.rst`). The decorrelator (10,700 cells against 6,000
  planned) and the lanes (5,100 each against 3,000) set the excess. The
  locked limits file plans 60,000 cells, which is twice the specification's
  30,000.
- **Metal5 core straps.** The grid has Metal1 rails and TopMetal1 straps, with
  Metal5 only over the history banks. Four attempts at horizontal Metal5
  straps across the core left rails without vias next to the upright banks
  (`runs/pnr-04-metal5.rst`). The drop is 0.15% without them.
- DRC ran without the density rules, which apply after the chip's fill.

Known weaknesses of the design, from the reference model (`doc/model.rst`):
acquisition to decision-directed mode takes 10,000 to 17,000 symbols on the
main scenario; from a start in which both outputs take one stream, the
penalty moves output 2 only to a mixture within 4,000 symbols, because lags
+1 and +2 push only output 1; one mutant (the slicer's clamp at -8) survives
because it changes no output.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It builds the restricted library views, synthesizes, checks the constraints,
proves the netlist equal to the RTL, places the block, checks the placement
against the floorplan and scan targets, proves the placed netlist equal, runs
the early sign-off on the netlist and the placement, and runs sign-off's
lock, design, bench and mutant checks, then the 4- and 5-lane builds against
the model. `make signoff` rebuilds every stage to GDS, runs the project's own
checks (`make checks`) and the whole sign-off. `make views` writes the
hand-off set (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and the
cell-usage report) to `build/views`. `build/` should be a link to a folder
outside the checkout.

The project needs the `signoff` command, which is the sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with NumPy,
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | what the block computes, symbol by symbol, and the order rules |
| `doc/interface.rst` | ports, beat formats, registers, and where requests meet |
| `doc/units.rst` | units and the signals between them |
| `doc/model.rst` | reference model, channel scenario, convergence figures |
| `doc/floorplan.rst` | floorplan, power grid, clock plan and layout stages |
| `doc/integration.rst` | hand-off views, power feed, clocks and test for the chip |
| `doc/design_review.rst` | design review findings, fixes and covering runs |
| `doc/checks.rst` | the project's own checks |
| `constraints/README.rst` | modes, port budgets and exceptions |
| `runs/index.rst` | the table of runs, with a record of each |
