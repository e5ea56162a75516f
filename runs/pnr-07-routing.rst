pnr-07: routing, finish and sign-off timing
===========================================

The three-lane block (pnr-05, pnr-06) was routed on Metal2 to Metal5, filled,
extracted and streamed to GDS. Four faults turned up on the way, each fixed
in the flow before the run recorded here.

Ideal clocks at global route
----------------------------

The first routing run read the constraints without marking the clock tree as
built, so the clocks were ideal again. Every SRAM input then missed hold by
the whole clock advance, and the repair on global-route wires padded them
with 2,015 hold buffers::

    5_global_route: core_clk hold WNS -0.649 ns, TNS -109.295 ns

The report's ``clock network delay (ideal)`` showed the cause. Every stage from
the clock tree on now sets the flag before it reads the constraints, and the
same global route then needed one hold buffer.

Decap cells from the router
---------------------------

Fill goes in before detailed routing, with plain fill cells only, because
decap cells break the Metal1 rule M1.b. The router still left 22 decap cells
(``FILLER_ANT_*``), which it had used to refill gaps opened for antenna
cures. Decap cells are now barred before fill, and the same route refilled
with fill cells alone.

Port buffers
------------

The first sign-off timing run passed slack and clocks but failed the
electrical group::

    FAIL  electrical   18 of 19 items passed, 68 s
            fail port_buffers: 240 ports meet logic with no buffer or pad between: m_axis_tdata[0], ...

The outputs came straight from their flops and most inputs went straight to
logic. Placement now buffers every port (190 inputs and 189 outputs), and
``scan_en`` and ``test_mode`` one by one, since the port buffering command
skips inputs held by case analysis.

Scan outputs
------------

The netlist ties each scan output low through a buffer. The stitch moved the
port onto its chain's last flop but left that buffer driving a net that still
bore the port's name. The DEF was sound, and LVS and the equivalence check
passed, but a netlist written from it drove ``scan_out[0]`` from both the old
buffer and the new port buffer, and the scan shift check on the routed block
failed all nine chains. The stitch now removes the old driver back to the
tie, and the same check passes.

Result
------

Global routing left 4 gcell edges over the derated capacity by 4 tracks and
none over the real capacity. Detailed routing reached no violation, and the
109 antenna violations found after it were cured with metal bridges, without
a diode.

Sign-off's timing groups on ``build/pnr/6_final.def``, with its own
extraction (``signoff run ... --only slack,electrical,clocks``)::

    PASS  slack        39 of 39 items passed, 63 s
    PASS  electrical   19 of 19 items passed, 63 s
    PASS  clocks       16 of 16 items passed, 153 s
    figures: period_ns=7.1428 setup_slack_ns=0.65095 hold_slack_ns=0.058802

=================================  =========================  =========================
figure                             first route                flow
=================================  =========================  =========================
hold buffers added at global       2,015                      1
route
decap cells in the layout          22                         0
ports without a buffer             240                        0
scan chains shifting in the        0 of 9                     9 of 9
routed netlist
``core_clk`` setup, slow corner    not timed at sign-off      +0.651 ns (lane 2's
                                                              ``product_ii`` to an
                                                              accumulator bit)
``tx_clk`` setup, slow corner      not timed at sign-off      +2.661 ns
hold, fast corner                  not timed at sign-off      +0.059 ns (``core_clk``,
                                                              ``s_axis_tdata[2]`` to
                                                              the input slice),
                                                              +0.081 ns (``tx_clk``)
=================================  =========================  =========================

The ECO stage read ``6_final`` with sign-off's parasitics and found nothing
to repair. Its own timing agreed with sign-off's within 1 ps::

    7_eco_input: core_clk setup WNS 0.650 ns, TNS 0.000 ns over 9836 endpoints
    7_eco_input: core_clk hold WNS 0.059 ns, TNS 0.000 ns
    eco: setup 0.650 ns and hold 0.059 ns are met, nothing to repair

The sign-off layout and deck groups on the same layout and ``6_final.gds``:

=============  =========================================================
check          result
=============  =========================================================
equiv          pass, 6 of 6, routed netlist against the synthesized one
placement      pass, 3 of 3
macros         pass, 11 of 11
grid           pass, 7 of 7
antenna        pass
routing        pass, 6 of 6
power          pass, 4 of 4, 71.9 mW on the workload at the typical corner
ir             pass, 2 of 2, 0.15% on VSS and 0.14% on VDD (1.74 mV), fed
               over every TopMetal1 pin shape, and 0.15% (1.85 mV) fed
               only at the 527 crossings of the chip's TopMetal2 mesh
lvs            pass, 11 of 11, SRAMs as black boxes
drc            pass, 0 markers of 862 rules with the extra rules, GDS
               equal to the database, density not checked
=============  =========================================================

The project checks on the routed DEF: no removed cell and all 4,810 flops
scan flops (``check-cells``), and 326 hold buffers of 3,023 um2, 0.42% of the
cell area (``check-hold``).

The equivalence check compared with ``scan_en`` at 0, and the project's scan
shift simulation on the routed DEF shifted all nine chains through in exactly
their traced lengths (8 x 569 and 258). Not run: the rest of sign-off (bench,
coverage, mutants, gate simulation, crossings and the project groups), which
the full run covers.
