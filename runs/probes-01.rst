probes-01: schedule probes of the penalty path and the correlation bank
=======================================================================

A faster release may add register stages on the penalty path or move the
correlation write-back, and two schedule rules bound what it can do. The
error unit keeps the mode errors of three symbols, symbol k in entry k mod 3.
With slots back to back the output 1 I rail of symbol m+3 goes into symbol
m's entry 32 clocks after slot m+2 starts, and m's penalties arrive at 28 and
29, so the penalty bus has 2 clocks to spare. Inside the decorrelator,
output 2 is rounded 11 clocks after y_valid and the next y_valid, 12 clocks
after the last at the earliest, shifts the settings that the rounding reads,
so the rounding has 1 clock to spare. The correlation bank has one port,
read at steps 0, 2, 4, 6 and 8 and written at steps 3, 5, 7, 9 and 11.

We ran ``make probe-penalty-path`` and ``make probe-correlation-writes`` on
the RTL, bench and cases of commit bb3ce17, first on a working tree that
carried the stream port assertion's reset change of c5520d1 before it was
committed and again on bb3ce17 itself, with the same outcomes, lines and
simulation times. Each probe builds the bench on its own patched copy in
``build/h_probes/NAME`` with the bench's own flags and runs one bench run.
The times below are from the second pass.

Results
-------

=============================  =========  ==================================  ==================================  =============
probe                          run        expected                            seen                                build, run
=============================  =========  ==================================  ==================================  =============
penalty_delay_3                workload   error unit entry check              ``error_unit.sv:470`` at 2,503 ns   7.9 s, 0.1 s
penalty_delay_2                workload   pass                                ``BENCH PASS``                      7.2 s, 1.4 s
decorrelator_delay_2           config     mismatch with the model             8 mismatches, first at output       8.7 s, 0.1 s
                                                                              beat 342 (cycle 6,841), all on y2
decorrelator_delay_1           config     pass                                ``BENCH PASS``                      9.1 s, 1.9 s
decorrelator_delay_1_pinned    config     top-level penalty time check        ``grundy_xpic.sv:449`` at 3,767 ns  8.8 s, 0.1 s
correlation_write_late         config     decorrelator port or write-step     ``decorrelator.sv:852`` at          7.7 s, 0.0 s
                                          check                               3,710 ns (line 830 in ``rtl/``)
=============================  =========  ==================================  ==================================  =============

Both targets passed, ``probe-penalty-path`` in 47.4 s and
``probe-correlation-writes`` in 8.4 s of wall time:

.. code-block:: text

   probe penalty_delay_3, bench run workload
   expected: the assertion at error_unit.sv:470-471 (product_valid & (product_rail == 2'd0) |-> entries_full != 2'd3)
   expected: the assertion at error_unit.sv:473-474 (penalty_used |-> entries_full != 2'd0 & ~(product_valid & (write_entry == read_entry)))
   run: exit 1, build 7.9 s, run 0.1 s, 1 assertion lines, bench gave no verdict (build/h_probes/penalty_delay_3/run.log)
     [2503000] %Error: error_unit.sv:470: Assertion failed in grundy_xpic_tb.dut.u_error_unit: 'assert' failed.
   PROBE PASS: the changed copy fires the expected assertion

   probe decorrelator_delay_2, bench run config
   run: exit 0, build 8.7 s, run 0.1 s, 0 assertion lines, bench BENCH FAIL config: 8 mismatches, first: output beat 342 differs (build/h_probes/decorrelator_delay_2/run.log)
   PROBE PASS: the changed copy fails the bench on a mismatch with the model

   probe correlation_write_late, bench run config
   run: exit 1, build 7.7 s, run 0.0 s, 1 assertion lines, bench gave no verdict (build/h_probes/correlation_write_late/run.log)
     [3710000] %Error: decorrelator.sv:852: Assertion failed in grundy_xpic_tb.dut.u_decorrelator: 'assert' failed.
   PROBE PASS: the changed copy fires the expected assertion

   PROBES PASS: 5 of 5
   PROBES PASS: 1 of 1

The three-clock bus delay fires at the fourth slot after start-up, the first
whose entry is still full when the next symbol arrives. By the timing above
both entry checks fail in that clock, and the simulator stops at the first.
The late correlation write fires in the first slot, at step 4, where it meets
the read of lag 0, eight clocks before the first penalty. The write-step
check fails in the same clock, which the log cannot show for the same
reason.

The top level pins the penalties
--------------------------------

The top level requires a slot's penalties exactly 28 and 29 clocks after it
starts and an error only with the decorrelator's penalty. A delay of one clock
anywhere on the path already fires there, as ``decorrelator_delay_1_pinned``
shows at the first penalty after start-up. So the rules above are held today
by that exact check, and the entry checks of the error unit would bound a
release only once the top-level checks move with its penalties. The other
patches move them by the same number of clocks (the decorrelator delays), or
tie the error check to the last bus stage (the bus delays), so that they
probe the entry rule alone.

The rounding delay has no assertion
-----------------------------------

The two-clock rounding delay is caught only by the bench against the model,
and only on runs whose configuration beats change ``PENALTY_SHIFT`` or
``DECORR_EN`` ahead of back-to-back slots. We ran the same copy by hand on
other runs:

=====================  ======================================================
run                    result on the ``decorrelator_delay_2`` copy
=====================  ======================================================
config                 8 mismatches, first at the ``config`` case's beat 342
config-backpressure    8 mismatches, first at the ``config`` case's beat 342
workload               ``BENCH PASS``
decorrelation          ``BENCH PASS``
=====================  ======================================================

A hand copy with the same two stages that also carries the settings along
with the sums passes the ``config`` run, so the mismatches come from the
settings alone. We also tried a check in a scratch copy of the decorrelator
that asks a y_valid arriving while output 2 of the last symbol is still
unrounded to be in the rounding clock itself. It fired on the two-clock copy
in ``workload`` at 2,318 ns and in ``config`` at 3,775 ns, and stayed silent
on the unchanged RTL and on the one-clock copy in both runs. It is not in
``rtl/``.

Margin of the entry checks
--------------------------

The entry checks are stricter than the data path. By hand, with both checks
taken out of a copy of the error unit, a bus delay of 4 clocks still passed
``workload``, because the output 1 I rail of symbol m+3 overwrites its entry
only at the end of the clock in which m's output 2 penalty is read. A delay
of 5 failed with 8 mismatches from output beat 13 on. So the checks fire two
clocks before any error is wrong.

Bad inputs
----------

The probe was seen to fail on inputs made by hand from the patches:

===============================================================  ==========================================
input                                                            result
===============================================================  ==========================================
``penalty_delay_3`` with ``expect mismatch``, ``config`` run     PROBE FAIL, ``error_unit.sv:470`` fired
``correlation_write_late`` expecting only the history port       PROBE FAIL, ``decorrelator.sv:852`` fired
check
bus delay of 5 with the entry checks taken out, ``expect pass``  PROBE FAIL, 8 mismatches
``penalty_delay_2`` with one context line changed                PROBE ERROR, hunk 1 does not apply (exit 2)
===============================================================  ==========================================

``make probe-subfilter-count``, run with ``CHECKS_DIR=build/h_probes/subfilter``,
still passes in the one-line mode at ``grundy_xpic.sv:465`` after 2,482 ns.

Not run: the probes under the four-state simulator, and on any run other than
those in the table. The probes run outside CI.
