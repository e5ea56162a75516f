fold-01: release 1.2 folded into the RTL
========================================

Release 1.2 at commit 641e272 kept the penalty floor as five patches in
``eco/`` on release 1.1's tree, and ``make eco-sources`` applied them to a
copy under ``build/eco1/src``. Commit 642aef1 puts the patched copies in
place, and commit c3ca37e removes the ECO's make targets and its CI step.
The project's own RTL now carries release 1.2's function, and CI's sign-off
step draws its mutants and coverage from it. The figures below come from a
working copy of c3ca37e, whose RTL, testbench, cases, model and
``design.json`` are those of 642aef1 (the sign-off report's input checksums
match them).

What moved
----------

========================================  =================================================
release 1.2 (641e272)                     fold (642aef1)
========================================  =================================================
``eco/rtl.patch``                         ``rtl/config_regs.sv``, ``rtl/decorrelator.sv``
                                          and ``rtl/grundy_xpic.sv``
``eco/model.patch``                       ``model/grundy_xpic_model.py``,
                                          ``model/make_cases.py`` and ``model/figures.py``
``eco/cases.patch``                       ``floor_edges``, ``floor_hold``,
                                          ``floor_same_stream``, ``floor_timing``,
                                          ``floor_traffic`` and ``workload_floor`` in
                                          ``tests/cases``
``eco/bench.patch``                       the run list in ``tb/bench.mk``, without
                                          ``+cases=``
``eco/design.patch``                      ``design.json``, with the project's own paths
the rest of ``eco/``, the ECO's sign-off  removed (they stay at 641e272)
configuration and frozen table, and
``checks/floor_tied.patch``
========================================  =================================================

Run record compare-02 shows that the folded trees are the patched copy, with
the R37 assertion as the only RTL change, and that both versions agree at
every port and SRAM pin in 126 runs, and in 127 with a floor written.

Subfilter count assertion (R37)
-------------------------------

The error unit keeps its own copy of the tap update's two-bit subfilter
count, and nothing in the RTL ties the two together. The new assertion at
the end of ``rtl/grundy_xpic.sv`` requires them to be equal at every
``err_valid``. ``make probe-subfilter-count`` builds the bench on a copy
whose error unit starts the copy one off and runs the ``workload`` run. We
also ran the probe by hand with ``+ 2'd0``, which keeps the function, to see
the probe fail.

.. code-block:: text

   make probe-subfilter-count
   changed rtl/error_unit.sv line 410: "kept_subfilter <= 2'(UPDATE_LAG % 4);" -> "kept_subfilter <= 2'(UPDATE_LAG % 4) + 2'd1;"
   expected: the assertion at grundy_xpic.sv:465-466
   run: exit 1, 1 lines name the assertion, bench did not pass (build/checks/probe_subfilter_count/run.log)
     [2482000] %Error: grundy_xpic.sv:465: Assertion failed in grundy_xpic_tb.dut: 'assert' failed.
   PROBE PASS: the changed copy fires the assertion

   python3 checks/assertion_probe.py ... --replacement "kept_subfilter <= 2'(UPDATE_LAG % 4) + 2'd0;"
   changed rtl/error_unit.sv line 410: "kept_subfilter <= 2'(UPDATE_LAG % 4);" -> "kept_subfilter <= 2'(UPDATE_LAG % 4) + 2'd0;"
   expected: the assertion at grundy_xpic.sv:465-466
   run: exit 0, 0 lines name the assertion, bench passed (build/h_fold/probe_unchanged/run.log)
   PROBE FAIL: the changed copy did not fire the assertion

The assertion fires at 2,482 ns (core cycle 347), soon after start-up ends
at cycle 283. Design review R37 saw the same fault only as 8 mismatches of
the ``workload`` run. The hand run took every other argument of the make
target and wrote to ``build/h_fold/probe_unchanged``.

Mutants and coverage
--------------------

CI's sign-off step was run on its own, on four threads.

.. code-block:: text

   signoff run signoff/grundy_xpic.toml --only lock,design,bench,mutants,coverage -j 4 --out build/h_fold/signoff_ci
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 217 s
   SIGNOFF PARTIAL grundy_xpic (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

=================  =====================  ==========================  ==========================
figure             release 1.1, CI        release 1.2 patched RTL     fold, 642aef1
=================  =====================  ==========================  ==========================
lines              99.80% (988 of 990)    99.80% (1,019 of 1,021)     99.80% (1,019 of 1,021)
branches           99.04% (413 of 417)    99.08% (432 of 436)         99.08% (432 of 436)
mutants, all       26 of 30 caught        27 of 30, and 4 proved      27 of 30, and 4 proved
                                          equivalent                  equivalent
mutants, control   17 of 20 caught        18 of 20, and 96 proved     18 of 20, and 96 proved
                                          equivalent                  equivalent
=================  =====================  ==========================  ==========================

The release 1.1 column is the testbench document's, from a CI run that
counted 4 and 96 as survivors. The patched RTL column is the draw of the
ECO's whole sign-off run (``build/so_eco_full``). The fold's draw repeats
that draw. All 52 mutants have the same number, change and verdict, and only
the run that first caught a mutant differs. The four points not reached are
those of release 1.1, the three- and five-lane operand selects in
``mac_lane`` (lines 121 and 122), the reset synchronizer's ``test_mode``
bypass and one arm of the start-up port mask in ``tap_update``. The 31 lines
and 19 branches that the floor adds are all covered. Each group has one
mutant more than release 1.1's draw, so release 1.1's control survivors 103
and 109 are now 104 and 110. The floor logic's mutants in this draw (27, the
operand deselect, and 99, the floor register's load enable) were both
caught.

Survivors
---------

======  =======================  ===============================  ==============================================
mutant  place                    change                           reason, and whether it still holds
======  =======================  ===============================  ==============================================
8       ``error_unit.sv:66``     the slicer's lower clamp         Equivalent. ``model/slicer_mutants.py`` on the
                                 compares with -7 in place of -8  fold's 18 cases gives "constant bit 0 (-7):
                                                                  same slicer for every rail" and PASS.
23      ``decorrelator.sv:610``  ``due_rails[5]`` inverted, bit   The flop reloads its own output and is read
                                 1 of 2 at the flop output        only at fixed frame steps on one clock parity.
                                                                  The floor logic does not read ``due_rails``.
                                                                  Still holds.
26      ``error_unit.sv:392``    ``penalty_valid`` stuck at 1 in  ``penalty_output`` is high only with the
                                 ``penalties_seen``'s update      second ``penalty_valid``. The floor left both
                                                                  signals as they were. Still holds.
104     ``error_unit.sv:225``    ``write_entry`` not reset        Start-up clears it and follows every reset.
                                                                  Still holds.
110     ``stream_out.sv:72``     bit 1 of the output queue's      As for 23. Still holds.
                                 write pointer inverted
======  =======================  ===============================  ==============================================

Each is the mutant of the same number on release 1.2's patched RTL, at the
same line with the same change. Against release 1.1's draw (8, 23, 26, 103
and 109) the changes are the same. ``error_unit.sv`` and ``stream_out.sv``
are unchanged since release 1.1, and the ``due_rails`` block of
``decorrelator.sv`` stands 14 lines lower (line 596 in release 1.1), because
the operand select above it was rewritten for the floor. Sign-off's prover gave no answer on any of the five
within its limits (eight frames or 500 conflicts), as before, and 8 rests on
the model check.

Not run
-------

* The rest of sign-off and of ``make ci`` on the fold: synthesis,
  equivalence, layout and the three- and five-lane bench builds. Release
  1.2's layout is still the ECO's at 641e272.
* Any new case or bench run for the survivors. The bench and cases are
  release 1.2's.
* The R37 probe under the four-state simulator.
