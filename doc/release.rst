Grundy-XPIC 1.0 release note
============================

This note releases commit ``[FINAL: commit hash of the release]``.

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

``[FINAL: last line of the make signoff run on the released commit, with its
report, build/signoff/report.json]``

Open items
----------

``[FINAL: the rows of signoff/pending at the released commit, each with its
figure, and any check of the project's own that did not pass]``
