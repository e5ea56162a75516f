ci-01: CI with both lane counts side by side
============================================

Release 3.1's CI covered the four-lane block only and took 409 s. The
derivative's own lock, design, bench, mutant and coverage groups must run
too, because code that only five lanes switch on (the second update
product, the lanes' sample choice by MAC cycle) is constant at four lanes,
and the four-lane draw and coverage never reach it (design review D4). Run one after the
other, the five-lane synthesis, both proofs, the flow to placement, both
early runs and the sign-off groups on a netlist about 30% larger were
expected to add 14 to 24 minutes to the 409 s, against CI's aim of 20
minutes.

``make ci`` now builds the restricted views once and then runs two make
processes side by side, each in its own folders (``build/`` and
``build/5lane/``), and prints both logs and the time:

==================  ==========================================================
lane count          targets
==================  ==========================================================
four                synth, check-sdc, equivalence, early-synth, place,
                    check-place, check-drop-in, check-grades,
                    equivalence-place, early-place, signoff-ci (lock, design,
                    bench, mutants, coverage on ``grundy_xpic``),
                    bench-lanes3, bench-lanes5
five                synth, check-sdc, equivalence, early-synth, place,
                    check-place, equivalence-place, early-place, signoff-ci
                    (lock, design, bench, mutants, coverage on
                    ``grundy_xpic_5lane``)
==================  ==========================================================

The two processes check the shared library views at the same moment, so
the input sums are written through a temporary file of each process's own.
``build/ci/time.txt`` keeps the last line.

Measured
--------

``.ci/run`` on a fresh clone of 0ec9e74 with an empty HOME and an empty
build folder, on the shared machine:

.. code-block:: text

   ci: four-lane passed, five-lane passed, 610 s in all

and 613 s for ``.ci/run`` itself, against 409 s for release 3.1's CI. Both
sides proved their netlists, synthesized and placed, equal to the RTL of
their lane count. Lines of the five-lane side:

.. code-block:: text

   cells 52814
   registers 5829
   CHECK func: constraints constraints/func_140.sdc
   CHECK func: PASS
   CHECK shift: PASS
   SIGNOFF PARTIAL grundy_xpic_5lane (not signed off): 4 passed; not applicable: placement; ...
   83 passed, 0 failed
   self test: the die over the bound was caught
   self test: the bus pin out of order was caught
   self test: the receive stream pin on the east edge was caught
   PASS  bench        16 of 16 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 256 s

and of the four-lane side:

.. code-block:: text

   cells 40007
   77 passed, 0 failed
   DROP IN PASS: die, 386 pins, 7 SRAMs, 94 straps
   GRADES PASS: the configurations and design files differ only in the core period, the func constraints and the goals
   PASS  bench        16 of 16 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 216 s
   BENCH PASS

The five-lane mutant group on 0ec9e74 names four survivors, 8, 24, 26 and
98. The next commit, 1384a8a, changes the five-lane ``config`` case so that
it catches 24 (run record acquisition-01 and the testbench notes,
"Five-lane survivors"). CI was not run again on that commit. The four-lane
survivors are 7, 24 and 97, as in release 3.1.

What CI leaves out: the layout after placement, the project's checks on the
routed blocks, the views and the whole sign-off of either lane count, which
``make signoff`` runs. The 610 s rest on one run on a machine that other
jobs shared, and the two sides were not timed apart.
