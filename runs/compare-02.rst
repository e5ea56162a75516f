compare-02: release 1.2 against the folded RTL, side by side
============================================================

Release 1.2 (commit 641e272) kept the penalty floor as patches in ``eco/``
on release 1.1's RTL. Commit 642aef1 folds the patched copies into the
project and adds one assertion at the top level (design review R37). We ran
both versions side by side with ``make compare`` of commit c3ca37e, which
takes a commit that carries ECO patches as its patched copy, with one change
to its script (below). Stimuli, compared pins and run kinds are those of run
record compare-01.

The patched copy
----------------

The script extracts ``rtl/``, ``tb/``, ``tests/cases``, ``model/`` and
``design.json`` of 641e272 and applies the model, cases, rtl, bench and
design patches in that order, with no fuzz and no offset. The copy in
``build/compare/versions/641e2720ede8`` is file for file the copy that
``make eco-sources`` made for release 1.2.

The script first read each patch through its ``git()`` helper, which strips
the output. That drops the last line of ``bench.patch``, a blank context
line, and GNU patch still applies the short hunk without a word. The patch
is now passed to ``patch`` as stored (``checks/side_by_side.py``). The copy
made after the change is byte for byte the copy made before it, and both
comparisons below were run again after the change.

Results
-------

All 18 cases of the fold ran, the six floor cases among them, since the
patched copy has them too. Each stimulus has six runs, at four runs at a
time. The three two-state builds took 13 to 14 s each. The floor run writes
265 (0x0109) to 0x0C before its first beat and never reads it back.

=====================================  =====  ===============  =============  ======  ======
comparison                             runs   core_clk cycles  tx_clk cycles  time    result
=====================================  =====  ===============  =============  ======  ======
641e272 (patched) against 642aef1      126    7,612,406        6,795,906      66 s    PASS
the same, with ``COMPARE_FLOOR=265``   127    7,681,862        6,857,912      63 s    PASS
719eafb (1.1) against 642aef1, the     1      511              456            0 s     FAIL
floor run alone
=====================================  =====  ===============  =============  ======  ======

.. code-block:: text

   COMPARE PASS: 641e272, its ECO patches applied against 642aef1, 126 runs, 7,612,406 core_clk and 6,795,906 tx_clk cycles compared, 66 s
   COMPARE PASS: 641e272, its ECO patches applied against 642aef1, 127 runs, 7,681,862 core_clk and 6,857,912 tx_clk cycles compared, 63 s
   COMPARE FAIL: 719eafb against 642aef1, 1 runs, 511 core_clk and 456 tx_clk cycles compared, 0 s; 1 of 1 runs failed, first floor-written/0x0109: gen_lane[0].u_mac_lane.u_bank A_DIN at core cycle 511, tx cycle 456: old 'hfff01fecfff1fff1, new 'hfff01fedfff1fff1

The last row is the bad input. Against release 1.1, which has no floor, the
floor run fails 511 clocks in at lane 0's tap bank, so that run does reach
the SRAM pins. The longest runs are ``random-long`` (up to 239,814 core
clocks) and ``workload_floor`` (up to 218,750). The R37 assertion is built
into the new side with ``--assert`` and did not fire in any run, since a
firing stops the simulation and makes the run an error.

The two trees
-------------

The patched copy of 641e272 was compared with ``git archive 642aef1`` of the
same folders.

===============  ==============================================================
tree             difference
===============  ==============================================================
``rtl/``         the R37 assertion at the end of ``grundy_xpic.sv``, below
``model/``       none
``tests/cases``  none (19 folders)
``tb/``          ``bench.mk`` only, where the 14 ``bench_args`` lines lose
                 ``+cases=build/eco1/src/tests/cases``
``design.json``  paths only: the 19 RTL files, the bench's file, include and
                 data folders and the model lose ``build/eco1/src/``, and the
                 12 plusargs lose ``+cases=build/eco1/src/tests/cases``
===============  ==============================================================

The whole RTL difference is the following. The assertion stands inside
```ifndef SYNTHESIS``, so synthesis reads the same text as in release 1.2.

.. code-block:: diff

   --- build/compare/versions/641e2720ede8/rtl/grundy_xpic.sv
   +++ build/h_fold/tree_642aef1/rtl/grundy_xpic.sv
   @@ -455,4 +455,15 @@
      assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
        err_valid |-> penalty_valid);

   +`ifndef SYNTHESIS
   +  // Subfilter count (design review R37)
   +  // The error unit keeps its own copy of the tap update's count of the
   +  // subfilter whose error is stored. Each advances once a symbol: the tap
   +  // update's at err_valid, the copy after output 2's penalty, which is in the
   +  // same clock or one penalty later. At every err_valid both still hold the
   +  // symbol's count, so they must be equal there.
   +  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
   +    err_valid |-> u_error_unit.kept_subfilter == u_tap_update.error_subfilter);
   +`endif
   +
    endmodule

Not checked
-----------

* Four-state runs.
* Scan shift and test mode, since the scan inputs are held at 0.
* Netlists and timing. Both sides are RTL, and the fold has not been
  synthesized.
* The random streams at three and five lanes.
* No proof was tried. The diff above is the evidence that synthesis sees the
  same RTL.

Commands
--------

::

   make compare OLD=641e272 NEW=642aef1 COMPARE_JOBS=4
   make compare OLD=641e272 NEW=642aef1 COMPARE_JOBS=4 COMPARE_FLOOR=265
   make compare OLD=719eafb NEW=642aef1 COMPARE_JOBS=4 COMPARE_FLOOR=265 COMPARE_RUNS='floor-written/*'
   git archive 642aef1 rtl model design.json tests/cases tb | tar -x -C build/h_fold/tree_642aef1
   diff -ru build/compare/versions/641e2720ede8/rtl build/h_fold/tree_642aef1/rtl

The same ``diff -ru`` was run on ``model``, ``tests/cases``, ``tb`` and
``design.json``. Reports are in ``build/compare/641e272-642aef1``
(``compare_plain.rpt`` and ``compare_floor265.rpt``).

Release 2.0 commit
------------------

The release 2.0 commit 91f4064 has the same ``rtl/``, ``model/``,
``design.json``, ``tests/cases`` and ``tb/bench.mk`` as 642aef1 (``git diff
--stat 642aef1 91f4064`` on those paths lists only ``tb/README.rst``), and
the comparison against it was run again::

   make compare OLD=641e272 NEW=91f4064 COMPARE_JOBS=3
   COMPARE PASS: 641e272, its ECO patches applied against 91f4064, 126 runs, 7,612,406 core_clk and 6,795,906 tx_clk cycles compared, 72 s
