signoff-01: whole sign-off run
==============================

The first whole run (``make signoff``) on the routed three-lane block passed
every check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for grundy_xpic

The project had no recorded figures yet. The same run with ``--record``
wrote ``runs/signoff.csv`` and closed with::

    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================  ============  ============
figure              first run     record run
==================  ============  ============
setup slack         +0.651 ns     +0.651 ns
hold slack          +0.059 ns     +0.059 ns
power               71.9 mW       71.9 mW
IR drop             0.15%         0.15%
record              error         written
==================  ============  ============

DRC ran without the density rules, and the rtl check rests 555 of 16,030
compare points on random cycles, as its note says.
