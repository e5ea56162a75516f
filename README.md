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

Release 2.0 is signed off. Its figures come from `make signoff` on commit
91f4064, run from a clean checkout with an empty build folder, and from the
release run on the same build (`runs/signoff-06.rst`): SIGNOFF PASS, and the
project's own checks pass on that layout.

Release 2.0 is the next base layout. Release 1.2's penalty floor
(`PENALTY_FLOOR`, 0x0C) is folded into the RTL: `rtl/`, `model/`,
`design.json`, the bench's run list and the six floor cases are release
1.2's patched copies, and the one RTL change beyond them is an assertion that
ties the error unit's copy of the subfilter count to the tap update's
(design review R37). Side-by-side runs of release 1.2's patched copy and the
folded RTL through every case compare every port and SRAM pin every cycle
and agree (`runs/compare-02.rst`). The layout is new: 57 spare groups for
later metal-only fixes, placed by a stage of their own between global
placement and the rest of placement, and the outline derived again at 52%
with their area planned in (floorplan document, "Spare cells"; integration
notes, "Spare cells").

| figure | release 1.2 (641e272) | release 2.0 (91f4064) | from |
|---|---|---|---|
| core clock setup, slow corner (140 MHz) | +0.120 ns | +0.389 ns | sign-off `slack` |
| hold, every corner and mode | +0.041 ns | +0.066 ns | sign-off `slack` |
| routed standard-cell area, spares counted (goal 758,000 um2) | 738,836 um2 | 756,438 um2 | sign-off `goals` |
| spare groups / cells / area | none | 57 / 1,425 / 16,134 um2 (2.13%) | `check-spares` |
| spare reach: configuration registers to their second group / row points to a group | | 91.7 / 196.5 um (rules 100 / 200), at least 16 spare AND2 within 100 um of each register | `check-spares` |
| die | 1778.40 x 1111.32 um (1,976,371 um2) | 1802.88 x 1126.44 um (2,030,836 um2) | sign-off `placement` |
| utilization, floorplan / routed | 52.08% / 55.94% | 51.23% (52% with the planned spares) / 55.30% | `check-utilization` |
| power on the workload, typical | 72.4 mW | 72.4 mW | sign-off `power` |
| static IR drop | 0.117% (1.40 mV) | 0.119% (1.42 mV) | sign-off `ir` |
| scan chains | 615, 615, 618, 626, 659, 615, 615, 615 + 258 | 629 or 630 x 8 + 258 | `check-scan` |
| hold buffers | 300 (0.37%) | 464 (0.56%) | `check-hold` |
| clock skew at the flops, slow / fast | 0.237 / 0.081 ns | 0.161 / 0.070 ns | `check-clocks` |
| synthesized cells / registers | 38,709 / 5,236 | 38,709 / 5,236, and 57 spare flops | sign-off `size`, `make synth` |
| throughput / latency | 12.00 clocks / 20 | 12.00 clocks / 20 | bench `workload` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

Release 1.2 rebuilds from its release commit 641e272 (`make signoff` there
rebuilds release 1.1 and applies the ECO), release 1.1 from 719eafb and
release 1.0 from 325ce17.

Open items and known weaknesses:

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
  (`runs/pnr-12-spares.rst`). No metal-only fix has been made with the spares
  yet.
- No equivalence proof holds the folded RTL equal to release 1.2's patched
  copy, nor 1.1 to 1.0; the side-by-side runs are the evidence
  (`runs/compare-01.rst`, `runs/compare-02.rst`).
- Five mutants survive the draw on the folded RTL (8, 23, 26, 104 and 110),
  the same five as on release 1.2 and none in the floor logic; each changes
  no output in any run that the ports allow, as far as we can see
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

It builds the restricted library views, synthesizes, checks the constraints,
proves the netlist equal to the RTL, places the block through the spare
stage, checks the placement against the floorplan, grid, scan and spare
targets (with the spare reach rules), proves the placed netlist
equal, runs the early sign-off on the netlist and the placement, runs
sign-off's lock, design, bench, mutant and coverage checks, and then the 3-
and 5-lane builds against the model. `make signoff` rebuilds every stage to
GDS, runs the project's own checks (`make checks`), writes the hand-off views
and runs the whole sign-off. `make views` writes the hand-off set (GDS, LEF,
Liberty at three corners, netlist with and without supplies, SPEF, SDC, the
cell-usage report and the spare-cell report) to `build/views`. `build/` should be a link to a folder
outside the checkout.

`make compare OLD=A NEW=B`, outside CI, runs two RTL versions side by side,
every port and SRAM pin compared every cycle; a commit that carries ECO
patches in `eco/` stands for its patched copy (`runs/compare-02.rst`).
`make probe-subfilter-count` shows the subfilter-count assertion firing on a
copy whose count starts one off.

Earlier releases rebuild from their own commits with `make signoff` there:
release 1.2 (the penalty floor as an ECO on release 1.1's routed block) from
641e272, release 1.1 from 719eafb and release 1.0 from 325ce17.

The project needs the `signoff` command, which is the sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator, Python 3 with NumPy,
GNU patch (for `make compare` on release 1.2), and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | what the block computes, symbol by symbol, the order rules, sizes and the freeze |
| `doc/interface.rst` | ports, beat formats, registers, and where requests meet |
| `doc/units.rst` | units and the signals between them |
| `doc/model.rst` | reference model, channel scenario, convergence and decorrelation figures |
| `doc/floorplan.rst` | floorplan, power grid, clock plan and layout stages |
| `doc/integration.rst` | pins, clocks, resets, scan, power feed and views for the chip |
| `doc/release.rst` | releases 1.0, 1.1, 1.2 and 2.0 |
| `doc/design_review.rst` | design review findings, fixes and covering runs |
| `doc/checks.rst` | the project's own checks |
| `tb/README.rst` | testbench runs, figures and mutant survivors |
| `constraints/README.rst` | modes, port budgets and exceptions |
| `runs/index.rst` | the table of runs, with a record of each |
