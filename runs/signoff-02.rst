signoff-02: first whole sign-off at four lanes
==============================================

The frozen four-lane RTL, the four-lane floorplan with its Metal5 straps and
the four-lane feed points were rebuilt from an empty build folder with
``make signoff SIGNOFF_ARGS=--record`` on commit e5483eb. The run took
22 minutes 24 seconds on 12 cores, about 18 of them in sign-off, and closed
with::

    PASS  slack        39 of 39 items passed, 102 s
    PASS  drc          3 of 3 items passed, 1065 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on the same build all passed: 582 hold buffers (0.68%
of cell area), zero removed cells, 51.90% utilization at the floorplan, nine
chains shifted through and the four-state reset check on the RTL and the
netlist.

Setup passed at +0.193 ns, against +0.551 ns in pnr-10 on an earlier
netlist, because one weak gate on lane 3's tap write path pulled a long wire
(pnr-11). The slew limit that pnr-11 added is in the flow of signoff-03, so
these figures were not kept in ``runs/signoff.csv``.

==============================  ==============
figure                          signoff-02
==============================  ==============
setup slack, slow corner        +0.193 ns
hold slack, fast corner         +0.066 ns
die                             2,197,547 um2
static drop                     0.156% (1.88 mV)
power, typical corner           81.8 mW
mutants caught                  93.3%
lines / branches covered        99.2% / 98.2%
==============================  ==============

The first run of ``make checks`` on this netlist, before the run recorded
here, failed the four-state reset check on the RTL. The delay line's new
depth assertions were disabled only while the reset was low, and read X
before the reset synchronizers had seen a clock edge. They are now disabled
while the reset is unknown as well (commit b4fa304).
