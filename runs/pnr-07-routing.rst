pnr-07: routing, finish and sign-off timing
===========================================

The three-lane block (pnr-05, pnr-06) was routed on Metal2 to Metal5, filled,
extracted and streamed to GDS. Three faults turned up on the way, each fixed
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

Result
------

Global routing left 4 gcell edges over the derated capacity by 4 tracks and
none over the real capacity. Detailed routing reached no violation, and the
104 antenna violations found after it were cured with metal bridges, without
a diode.

Sign-off's timing groups on ``build/pnr/6_final.def``, with its own
extraction (``signoff run ... --only slack,electrical,clocks``)::

    PASS  slack        39 of 39 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 74 s
    PASS  clocks       16 of 16 items passed, 161 s
    figures: period_ns=7.1428 setup_slack_ns=0.51058 hold_slack_ns=0.059304

=================================  =========================  =========================
figure                             first route                flow
=================================  =========================  =========================
hold buffers added at global       2,015                      1
route
decap cells in the layout          22                         0
ports without a buffer             240                        0
``core_clk`` setup, slow corner    not timed at sign-off      +0.511 ns (lane 2's
                                                              ``product_ii`` to an
                                                              accumulator bit)
``tx_clk`` setup, slow corner      not timed at sign-off      +2.660 ns
hold, fast corner                  not timed at sign-off      +0.059 ns (``core_clk``,
                                                              ``scan_in[4]`` to the
                                                              input slice),
                                                              +0.083 ns (``tx_clk``)
=================================  =========================  =========================

The ECO stage read ``6_final`` with sign-off's parasitics and found nothing
to repair. Its own timing agreed with sign-off's within 4 ps::

    7_eco_input: core_clk setup WNS 0.510 ns, TNS 0.000 ns over 9836 endpoints
    7_eco_input: core_clk hold WNS 0.055 ns, TNS 0.000 ns
    eco: setup 0.510 ns and hold 0.055 ns are met, nothing to repair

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
power          pass, 4 of 4, 71.8 mW on the workload at the typical corner
ir             pass, 2 of 2, 0.15% on VSS and 0.14% on VDD (1.75 mV), fed
               over every TopMetal1 pin shape
lvs            pass, 11 of 11, SRAMs as black boxes
drc            pass, 0 markers of 862 rules with the extra rules, GDS
               equal to the database, density not checked
=============  =========================================================

The project checks on the routed DEF: no removed cell and all 4,810 flops
scan flops (``check-cells``), and 327 hold buffers of 3,010 um2, 0.42% of the
cell area (``check-hold``).

The equivalence check compared with ``scan_en`` at 0, and the project's scan
shift simulation on the routed DEF shifted all nine chains through in exactly
their traced lengths (8 x 569 and 258). Not run: the IR drop with the chip's
TopMetal2 crossing points as feed points, since their pitch is not stated
yet, and the rest of sign-off (bench, coverage, mutants, gate simulation,
crossings and the project groups), which the full run covers.
