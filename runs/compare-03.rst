compare-03: release 2.0 against release 2.1's patched copy, side by side
=========================================================================

Release 2.1 keeps its function as patches in ``eco/`` on release 2.0's RTL.
Its rule only differs from release 2.0 where a ``RESTART`` meets a floor
that is not 0, and the firmware of release 2.0 writes 0 ahead of every
``RESTART``. On a stream that follows that rule both releases must give the
same values on every port and SRAM pin in every cycle. We ran ``make compare
OLD=91f4064 NEW=655943e``, where 655943e is the commit that brought the
patches, with the stimuli, compared pins and run kinds of run record
compare-01.

The script read release 2.1's design.json paths under ``build/eco1/src``
only, so it now strips any ECO copy's folder (``checks/side_by_side.py``, in
b35b7ee). The cases come from the newer version where the older one has them
too, so the five new cases of the rule are left out, as the script reports.
``floor_same_stream`` runs in its patched form, which writes the floor again
after each ``RESTART`` (design review M1). The run with the floor written
before the first beat (``COMPARE_FLOOR``) was not made, since several cases
carry a ``RESTART`` with no write of 0 before it, against the firmware rule.

Results
-------

=====================================  =====  ===============  =============  ======  ===========================
comparison                             runs   core_clk cycles  tx_clk cycles  time    result
=====================================  =====  ===============  =============  ======  ===========================
91f4064 against 655943e (patched)      126    7,588,617        6,774,670      45 s    125 PASS, 1 ERROR
``floor_same_stream/resets-1`` alone,  1      24,034           21,455         1 s     compared: PASS; both sides'
four-state simulator                                                                  port assertion fired
=====================================  =====  ===============  =============  ======  ===========================

.. code-block:: text

   COMPARE ERROR: 91f4064 against 655943e, its ECO patches applied, 126 runs, 7,588,617 core_clk and 6,774,670 tx_clk cycles compared, 45 s; 1 of 126 runs failed, first floor_same_stream/resets-1: status 1 and no single verdict: [46469000] %Error: grundy_xpic.sv:439: Assertion failed in side_by_side_tb.old_dut: 'assert' failed.

The one error is not a difference between the versions. In run
``floor_same_stream/resets-1`` (seed 143142, two core and three transmit
resets in traffic) the stream port assertion of the top level, which both
versions carry unchanged from release 2.0, fired at 46,469 ns, and the
two-state build stops at the first firing. The same run in the four-state
simulator went on past it, reported the assertion on both sides at the same
time, and compared every port and SRAM pin to the end of the stream:

.. code-block:: text

   ERROR: .../rtl_old/grundy_xpic.sv:439: [ProcAssertFail] concurrent assertion failed
   ERROR: .../rtl_new/grundy_xpic.sv:439: [ProcAssertFail] concurrent assertion failed
   COMPARE CYCLES core 24034 tx 21455
   COMPARE BEATS input 2612 of 2612, output 1301
   COMPARE PASS

The assertion holds a stalled output beat stable and is disabled while the
reset pin is low. The reset synchronizer asserts the internal reset two
clocks after the pin, so a core reset pulse of about one cycle can drop a
stalled beat after the pin has risen again, which the specification allows
and the assertion does not. That cause is reasoned from the synchronizer and
the run's random pulse lengths, not traced in a waveform. The assertion
belongs to release 2.0's RTL, which is frozen, and the release 2.1 patch
does not change it. It stays listed in the design review, and this run stays
an error of the comparison. compare-02 had the same run pass only because
the patched ``floor_same_stream`` carries two beats more, which moves the
random reset points.

What was not run: the gate-level netlists side by side, and the five new
cases, which only release 2.1 can run (testbench notes, "Release 2.1: the
patched bench").
