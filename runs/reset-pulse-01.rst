reset-pulse-01: the stream port assertion on a one-edge core reset pulse
========================================================================

The top level checks that a stalled output beat stays on the port: while
``m_axis_tvalid`` is high and ``m_axis_tready`` low, the next clock must show
the same beat. A core reset may drop that beat, so the check needs a disable.
It was disabled by the pin, ``core_rst_n``. The core flops are reset by
``rst_n``, which comes out of ``u_core_reset`` (two flops, ``stage1`` and
``stage2``), so a reset reaches them on the second rising edge after the pin
falls. In run ``floor_same_stream/resets-1`` of run record compare-03 the
check fired in both versions, and the cause was reasoned but not traced. This
run traces it on the RTL of commit 6f79fc6 and moves the disable to ``rst_n``.

Runs
----

The RTL before the fix is a copy of the working tree's ``rtl/``,
``design.json`` and ``tests/cases`` in ``build/h_reset/before``, equal to
6f79fc6. Both sides of each side-by-side run are the same tree.

.. code-block:: text

   make compare OLD=build/h_reset/before NEW=build/h_reset/before COMPARE_DIR=build/h_reset/compare_full_before
   make compare OLD=. NEW=. COMPARE_DIR=build/h_reset/compare_full_after
   make compare OLD=build/h_reset/before NEW=build/h_reset/before COMPARE_DIR=build/h_reset/four_state_before \
       COMPARE_SIMULATOR=four-state COMPARE_RUNS=floor_same_stream/resets-1
   make compare OLD=. NEW=. COMPARE_DIR=build/h_reset/four_state_after COMPARE_SIMULATOR=four-state \
       COMPARE_RUNS=floor_same_stream/resets-1
   make probe-reset-pulse RESET_PULSE_DIR=build/h_reset/probe_bad RESET_PULSE_RTL="<the copy's 19 files>"
   make probe-reset-pulse RESET_PULSE_DIR=build/h_reset/probe_after
   make bench BENCH_DIR=build/h_reset/bench

For the waveform the side-by-side testbench was built with ``--trace`` and
``tests/cases/reset_pulse/side_by_side_dump.sv``, which binds a dump into it,
and the run was repeated by hand with its own plusargs (seed 143142) and
``+vcd=``. The directed testbench ``tests/cases/reset_pulse/reset_pulse_tb.sv``
dumps with ``+vcd=`` in the same way. The VCD files were read with a scratch
script that prints the values before and after each rising edge of
``core_clk``. That script is not kept.

Trace
-----

Values of ``old_dut`` in ``floor_same_stream/resets-1`` before the fix,
sampled just ahead of each rising edge, with the change at the edge after
the arrow. ``s_axis_tready`` was low through all four edges.

=====  ==========  ============  ==========  =======================  ================  =================  =========================
edge   time (ns)   core_rst_n    stage1      stage2, rst_n            m_axis_tready     m_axis_tvalid      assertion
=====  ==========  ============  ==========  =======================  ================  =================  =========================
E0     46,447.997  1             1           1                        0                 1                  attempt starts
E1     46,455.139  0             1 -> 0      1                        0                 1                  disabled by the pin
E2     46,462.281  1             0 -> 1      1 -> 0                   0                 1 -> 0             attempt starts
E3     46,469.423  1             1           0 -> 1                   0                 0                  fails
=====  ==========  ============  ==========  =======================  ================  =================  =========================

The pin fell at 46,454.497 ns and rose at 46,459.782 ns, a pulse of 5.3 ns
over exactly one rising edge (E1). At E1 ``stage1`` takes the low pin, and
nothing else changes. At E2 ``stage2`` takes it and ``rst_n`` falls, so
``m_axis_tvalid``, the output queue and ``s_axis_tready``'s flop are reset
together and start-up begins. At E2 the pin is already high again and the
sampled beat is still stalled, so an attempt starts. At E3 it finds
``m_axis_tvalid`` low and fails, and the pin is still high, so nothing
disables it. The testbench stopped there (``[46469000]``), so E3's row comes
from the directed testbench below, whose one-edge pulse gives the same four
rows in both simulators.

.. code-block:: text

   [46469000] %Error: grundy_xpic.sv:439: Assertion failed in side_by_side_tb.old_dut: 'assert' failed.

A pin pulse over two or more edges is still low at E2, so the old disable
covers the drop. The probe's two- and three-edge pulses below pass before the
fix for that reason.

Diagnosis and fix
-----------------

The block does what the integration notes ("Resets") ask. The stalled beat
stays on the port up to E2, ``m_axis_tvalid`` and ``s_axis_tready`` fall on
the same edge as the logic behind them, and neither port offers or takes a
beat while ``rst_n`` is low. The beat is dropped by the reset, which the
specification allows ("Resets"). The fault is in the assertion, whose disable
follows the pin and not the reset that the flops see. The fix changes only
its disable and comment in ``rtl/grundy_xpic.sv`` to
``disable iff (rst_n !== 1'b1)``, as the other assertions of the top level
have. No line of logic changes and the assertion keeps its line number (439).

The pin term was not kept. While the pin is low and ``rst_n`` still high, the
ports run as usual and a stalled beat must hold, so the check should stay on
for those edges.

Directed testbench and probe
----------------------------

``reset_pulse_tb`` runs the block with ``m_axis_tready`` held low until a
beat is stalled, then pulses the pin over three, two and one rising edges, in
that order. The pin falls 0.64 ns ahead of an edge and rises 4.64 ns after the
last edge it covers, as in the traced run. For every pulse the testbench also
checks that the beat is still on the port after the first edge, that
``m_axis_tvalid`` and ``s_axis_tready`` are low after the second, and that
start-up lasts more than 256 clocks and ends within 1,024. ``make
probe-reset-pulse`` builds it on the working tree's RTL and runs it in both
simulators. A run passes only if it exits 0, prints ``RESET PULSE PASS`` and
no ``RESET PULSE FAIL``.

To see that the new disable does not hide a real drop, the probe was also run
on a scratch copy of the fixed RTL whose ``stream_out`` takes a new beat
whatever ``m_axis_tready`` is (``output_free`` tied high). The assertion fired
at 3,746 ns in the two-state run and seven times in the four-state one, and the
testbench's own check failed on all three pulses.

.. code-block:: text

   make probe-reset-pulse (before the fix)
   [11195000] %Error: grundy_xpic.sv:439: Assertion failed in reset_pulse_tb.dut: 'assert' failed.
   two-state: FAIL, exit 1 (build/h_reset/probe_bad/two-state.log)
   four-state: FAIL, exit 1 (build/h_reset/probe_bad/four-state.log)
   RESET PULSE PROBE FAIL

   make probe-reset-pulse (after the fix)
   RESET PULSE a pulse over 1 edge: pin low before cycle 1566, beat fee3cdf060b9 of type 0 stalled
   RESET PULSE start-up after a pulse over 1 edge ended at cycle 1828
   two-state: PASS
   four-state: PASS
   RESET PULSE PROBE PASS

Results
-------

==========================================  ==================================  ==================================
run                                         before the fix                      after the fix
==========================================  ==================================  ==================================
side by side, 156 runs, two-state           155 PASS, 1 ERROR (resets-1 of      156 PASS, 8,050,451 core clocks,
                                            ``floor_same_stream`` at 46,469     46 s
                                            ns)
``floor_same_stream/resets-1``, four-state  ports agree, both sides fire at     PASS, 24,034 core clocks, 2,612
                                            line 439, ERROR on exit status      beats in and 1,301 out
``probe-reset-pulse``, two-state            FAIL at 11,195 ns (one-edge pulse)  PASS
``probe-reset-pulse``, four-state           FAIL at 11,195.085 ns               PASS
locked bench, 12 runs                       not run                             12 PASS, 14.3 s of runs,
                                                                                ``cycles_per_symbol`` 12.00,
                                                                                ``latency_cycles`` 20
==========================================  ==================================  ==================================

The side-by-side runs take 156 runs here, against compare-03's 126, because
both sides have all 26 stimuli. The locked bench was not rerun on the RTL
before the fix. Its last recorded runs on that RTL pass (testbench notes,
"Results").

Not run: synthesis, the equivalence proof and sign-off. Synthesis does not
read the assertion, so the netlist should not change, but that was not
checked. Releases 2.0 and 2.1 keep the old assertion in their frozen RTL.
