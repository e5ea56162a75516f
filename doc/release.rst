Grundy-XPIC 1.0 release note
============================

This note releases commit 325ce17, with the RTL frozen at commit b4fa304.

Grundy-XPIC is the 2x2 blind-acquisition cross-polar and LoS-MIMO separator of
the licensed-band backhaul modem. It takes two receive branches as T/2 complex
samples on a 48-bit AXI4-Stream input and returns one separated symbol pair
every 12 clocks on a 48-bit AXI4-Stream output, with four lanes of 10-tap
subfilters and seven SRAMs. The transmit framer's 128-bit bus crosses the
block on its own clock through two pipeline stages. The block is closed on
IHP SG13G2 with the fab's yield-approved cell list at 140 MHz, as one hard
block with its signals on Metal1 to Metal5 and its supply pins on TopMetal1.

Views
-----

The hand-off set is written to ``build/views``. The integration notes
describe each view, how the chip places, feeds, clocks and tests the block,
and what was checked.

==================================  ==================================================
file                                contents
==================================  ==================================================
``grundy_xpic.gds``                 layout, as judged by sign-off's DRC and LVS
``grundy_xpic.lef``                 abstract
``grundy_xpic_CORNER.lib``          timing models at slow_1p08V_125C, typ_1p20V_25C
                                    and fast_1p32V_m40C
``grundy_xpic.v``,                  routed netlist, without and with supply
``grundy_xpic_supplies.v``          connections
``grundy_xpic_CORNER.spef``         parasitics at each corner
``grundy_xpic_func.sdc``,           flat constraints of each mode
``grundy_xpic_shift.sdc``
``cell_usage.rpt``                  cell-usage report of the routed netlist
==================================  ==================================================

Rebuilding
----------

From a clean checkout of the released commit, with the tools listed in
``tools/README.rst`` and the IHP SG13G2 kit under ``$PDK_ROOT``:

.. code-block:: sh

   make signoff    # every stage to GDS, the project's checks, the views and the whole sign-off run
   make views      # the views alone, from the routed database already built

``build/`` should be a link to a folder outside the checkout. Each view is
read back and held to the routed database before ``make views`` passes.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 325ce17,
with an empty build folder, took 24 minutes on 12 cores and closed with::

   SIGNOFF PASS grundy_xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, ``signoff run signoff/grundy_xpic.toml
--release``, compared every figure with the record and closed with::

   SIGNOFF PASS grundy_xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same build: zero removed cells, 492
hold buffers (0.56% of cell area), 51.90% utilization at the floorplan, all
nine scan chains shifted through, the four-state reset check on the RTL and
the netlist, and the clock report (SRAM clock advance 1.111 ns at the slow
corner). Setup is met with +0.484 ns at the slow corner and hold with
+0.059 ns at the fast corner. The run is recorded in ``runs/signoff-03.rst``.

Open items
----------

``signoff/pending`` holds three rows of the project's own, for the two model
criteria and the mutant survivors below, and no sign-off check. The release
run passed again with those rows in (``SIGNOFF PASS grundy_xpic: 30
passed``). These remain open outside the sign-off:

* DRC ran without the density rules, which apply after the chip's fill.
* From a same-stream start the outputs separate, but output 2 takes 33,000
  to 45,000 symbols to reach decision-directed mode, beyond the 24,000 of the
  model runs.
* Three of the sixteen outputs of the main scenario's eight seeds settle 0.6
  to 1.3 dB worse than with the earlier split penalty over the last 2,000 of
  24,000 symbols, and within 0.4 dB over a longer run.
* Four mutants survive, each with no effect on the outputs that we could
  find.
* Fast-corner figures on SRAM paths rest on the kit's fast SRAM view at
  -55 C and are estimates.
