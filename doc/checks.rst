Grundy-XPIC project checks
==========================

Sign-off judges timing, layout, equivalence and the testbench, but several of
the block's targets are ours to measure: the restricted cell list, the
hold-buffer budget, the clock structure, the starting utilization, the scan
chains, the four-state reset behaviour and the spare cells. The scripts in
``checks/`` cover exactly these and nothing that sign-off already checks. Each
one prints a report and a last line that starts with its name and PASS, FAIL
or ERROR, and exits 0 only on PASS. An input that is missing, unreadable or
incomplete gives ERROR, never a pass.

Every check has a make target, and ``make checks`` runs them all on the
routed layout. ``make eco-checks`` runs the same checks on release 2.1's
layout, with reports in ``build/eco2/checks``, and ``make eco-masks``
compares its masks with release 2.0's. Reports go to ``build/checks``. The spare cells are also held
to their rules on the placed layout by the placement check (``make
check-place``, floorplan document, "Spare cells"), which CI runs, and ``make
probe-subfilter-count`` shows one RTL assertion firing (below). The
simulator and timer commands come from the tools include (see
``tools/README.rst``).

Checks
------

==================  =========================  ====================================  =====================================
target              reads                      limit                                 fails on
==================  =========================  ====================================  =====================================
check-cells         final DEF (or a netlist    no instance of a removed cell, no     a removed or unlisted cell, no scan
                    with check-cells-synth),   cell outside the restricted views,    flops, a flop that is not a scan flop
                    kit and restricted LEF     every flop a scan flop
check-hold          final DEF                  hold buffers under 8% of              8% or more, or no hold buffer found
                                               standard-cell area
check-clocks        DEF after the clock tree,  both clocks and both corners          a missing clock, corner or Liberty
                    slow and fast Liberty,     present, every register clocked       file, a register with no clock
                    functional SDC, SPEF
check-utilization   DEF of each layout stage   52% +/- 1 at the floorplan            any other figure at the floorplan
check-scan          stitched netlist, cell     every chain shifts in exactly its     a broken, branched or misrouted
                    and SRAM models            traced length                         chain, or a pattern that arrives
                                                                                     early, late or never
check-reset         RTL, synthesized netlist,  no unknown control output             ``s_axis_tready``, ``m_axis_tvalid``,
                    cell and SRAM models                                             ``m_axis_tuser``, ``scan_out``,
                                                                                     ``tx_bus_out`` or ``scan_tx_out``
                                                                                     unknown after its reset acts
check-spares        final DEF, cell and SRAM   every group complete, two groups      no spare cell, a spare outside a
                    LEF                        and 16 spare AND2 within 100 um of    group, an incomplete group, or a
                                               every configuration register, one     reach rule missed
                                               group within 200 um of every row
                                               point
eco-masks           release 2.0's and the      no changed mask outside the metal     a changed mask outside the list; an
                    ECO's GDS, the kit's       and via masks                         unnamed layer, other top cells or an
                    KLayout layer properties                                         unreadable file (ERROR)
==================  =========================  ====================================  =====================================

Cell usage
~~~~~~~~~~

The report lists every master with its count and area, grouped as logic,
buffers, flops, scan flops, clock gates, ties, physical cells and macros. The
list of removed cells is read from ``flow/library/removed_cells.txt``, the
same file that builds the restricted views, and areas come from the kit's
LEF. The report on the routed DEF is the cell-usage report handed to chip
integration. Each master's row also counts its clock-tree buffers (an
instance with a pin on a clock net) and its hold buffers, and every removed
cell is listed, with zero instances when none is used. On a routed DEF the
check fails when no net is marked as a clock or no clock-tree buffer is
found, since the tree's buffers would then go uncounted. Run on the
synthesized netlist, it does not ask for scan flops, because the flops are
swapped after the floorplan. The spare cells are counted like any other, so
a spare of a removed cell would fail the check, and the 57 spare flops
(``sg13g2_sdfrbp_1``) are among the scan flops.

Hold buffers
~~~~~~~~~~~~

Hold repair names its buffers ``hold`` and a number, in both the router and
OpenROAD, which we saw in a ``repair_timing -hold`` run on a small shift
register. The check counts those, and adds any buffer in a chain of
single-load buffers between an input port's own buffer and a register, or in
front of an SRAM data input, so that hold buffers placed by a script under
another name still count. Buffers on those paths that another step names are
not counted: synthesis (``_123_``), design repair (``rebuffer``, ``fanout``,
``load_slew`` and the like), port buffering and the clock tree. On a placed
layout, before any hold repair, 123 ``rebuffer`` and 20 ``load_slew`` buffers
sat in such chains at SRAM inputs. The spare buffers and inverters carry
``spare_`` names and sit on no such path, so they are never counted, while
all spare cells are in the standard-cell area that the check divides by. The
report splits the area between input ports, SRAM inputs and
register-to-register paths. Fill and decap cells are
left out of the standard-cell area. ``HOLD_PREFIXES`` and
``HOLD_OTHER_PREFIXES`` change the two lists.

Clocks
~~~~~~

The report runs one timer session per corner, so that no figure mixes the
slow and fast views. For each clock it gives the late arrival at the flops'
clock pins (minimum, mean and maximum) and the skew between them. For each
SRAM it gives the late arrival at the clock pin and the advance, which is the
flops' mean early arrival minus that arrival, so OCV is counted. The plan
wants at least 0.85 ns of advance at the slow corner. The report states
whether it is met, but the limit that binds is the hold-buffer budget. It also
gives the worst hold slack into each SRAM's inputs at each corner. A corner
without its own SPEF (``CLOCK_SPEF_SLOW``, ``CLOCK_SPEF_FAST``) is timed with
placement parasitics, and the report says which was used.

Utilization
~~~~~~~~~~~

Utilization is the area of standard cells and macros over the core, which is
the bounding box of the rows. Fill and decap cells (LEF class CORE SPACER)
are left out. The first stage given (the floorplan) is judged, and the later
stages are only reported, since the spare stage, clock tree and hold repair
add cells on purpose. A later stage that has not been built yet is shown as
such. The spares are not placed yet at the floorplan, so on the release 2.0
layout the check judges 51.23%, where the core was sized for 52.0% with the
planned spares, and reports 54.58% after placement and 55.30% routed.

Scan shift
~~~~~~~~~~

The netlist is written from the stitched DEF, so the check sees the layout and
not a separate file. The chains are first traced in it, from each ``scan_in``
through buffers and inverters to a scan flop's ``SCD`` pin, then from its
``Q`` to the next, until a scan output is reached. The trace gives each
chain's length and polarity, and reports scan flops that are on no chain, a
chain that branches or ends elsewhere, and a scan output with more than one
driver. A scan flop on no chain fails the check, since the tester can neither
load nor read it. The spare flops are scan flops and are traced like the
others: on the release 2.0 layout all 5,293 flops are in the nine chains (629
or 630 in each core chain, 258 in the transmit chain). Where the layout flow
lists its chains (``build/pnr/scan_chains.txt``), every traced length must
equal the listed one. The testbench then holds ``scan_en`` and ``test_mode``
at 1, clocks both domains at 25 MHz from unknown flops and shifts a random
pattern into all nine chains at once. A chain passes when every output bit
after its traced length equals the input bit exactly that many clocks earlier,
and no shorter delay matches. So the simulation also catches faults that the
trace cannot see, such as a scan enable that does not reach a flop.

Reset
~~~~~

The testbench starts with every flop and SRAM word unknown, asserts both
resets, releases them after 8 cycles and then offers sample beats for 400
cycles after a 400-cycle start-up window. From the third clock edge of each
reset on, the control outputs are checked at every falling edge. It runs on
the RTL and on the synthesized netlist with the kit's cell and SRAM models.
Data outputs are not checked, because an unknown in ``m_axis_tdata`` while
``m_axis_tvalid`` is low is harmless. A run whose simulator reports an error,
such as a failed assertion, fails even when the outputs stay known. Note that
an assertion with ``disable iff (!rst_n)`` still fires at the first clock
edge, before the synchronizer has driven ``rst_n`` out of the unknown state.

Spare cells
~~~~~~~~~~~

The spare report reads every cell named ``spare_gNN_...`` from the routed
DEF and lists it with its master, the lower-left corner of its place, its
orientation and its group, then counts the spares by cell, gives their area
and their share of the standard-cell area, and measures both reach rules. A
group's place is the centre of the bounding box of its gates, and distances
are x plus y. The register rule takes the 127 flops of ``u_config_regs``
and needs two groups within 100 um of each and at least 16 spare AND2 within
the same reach. The row rule samples every row, the bus bands included, at
10 um and needs a group within 200 um of every sample. The same report, on
the layout handed off, is ``grundy_xpic_spares.rpt`` in the views.

On the release 2.0 layout:

=========================================================  ===================
figure                                                     value
=========================================================  ===================
groups, cells                                              57, 1,425
spare area, share of the standard-cell area                16,134 um2, 2.13%
                                                           of 756,438 um2 in the DEF
configuration register to its second group, worst          91.7 um
spare AND2 within 100 um of a configuration register,      16
fewest
row point to the nearest group, worst                      196.5 um
=========================================================  ===================

The report then tells used spares from free ones. A spare is used when an
output drives a load. A spare flop's own scan path (through buffers to the
next flop's ``SCD`` or a ``scan_`` port) does not count, since every spare
flop stands in a chain from the start. The report lists each used spare with
its group, output net and loads, and any free spare with an input off its tie
or an output on a net without a load, which a fix left half done would show.
It counts used and free spares by cell and by group and gives, for every
configuration register, the spare AND2 within 100 um, all and free. Last come
the reach figures of the free spares alone: the fewest free AND2 near a
configuration register and both group reach figures over groups with a free
gate. These are figures with no limit, so a fix that uses spares does not
fail the check, while the two rules above are still judged on every spare.

On release 2.1's layout the report gives 18 used and 1,065 free spares (16
``and2_1`` and 2 ``inv_2`` used), with the fewest free AND2 near a
configuration register at 7 (``conv_threshold[15]``) and the reach of the free
groups at 91.7 um and 196.5 um, as before. The used spares by group are in
the floorplan document ("Spares used by release 2.1").

The placement check holds the placed layout to the same rules and, in
addition, to each group's connections: at most 8 inputs on a tie and every
tie on its own group's spares, every gate input on a tie-low net of the
group and every gate output unloaded, the flop's ``D`` on the group's
tie-low, ``RESET_B`` on its tie-high, ``CLK`` from ``core_clk`` through
buffers and inverters, ``SCE`` from ``scan_en``, and the flop in a core
chain. Its self test takes every spare cell and every net of spares alone
out of the placed DEF and must then fail.

Mask comparison
~~~~~~~~~~~~~~~

A metal-only fix must leave every base-layer mask as it was. ``make
eco-masks`` runs ``checks/mask_diff.py`` on release 2.0's GDS as make rebuilds
it and the ECO's merged GDS. Each layer and datatype of either file must
have a name in the kit's KLayout layer properties. It is read flat from the
top cell into deep-mode regions on 4 threads, the old and new polygons are
XORed and merged, and texts are matched by string and position, so a moved
or renamed label counts as a difference. The report gives, for each layer and
datatype, the flat shape counts, the XOR shapes and area, the texts found in
one file only and the box that holds the differences, and then the same by
mask. Its last line names the masks that differ (``MASKS CHANGED``). With
``--allowed``, a changed mask outside the list is a ``FAIL`` line and exit
code 1. Two files with other top cells, a layer without a name or a file that
does not read give ``MASK DIFF ERROR`` and exit code 2, with no comparison.
``make eco-masks`` allows every metal and via mask from Metal1 to TopMetal2.

On the build of signoff-07 the comparison of 33 layer and datatype pairs
on 20 masks took 93.2 s and closed with::

   MASKS CHANGED: Via1 Metal2 Via2 Metal3

The integration notes give the areas and boxes ("Release 2.1").

Assertion probe
~~~~~~~~~~~~~~~

``make probe-subfilter-count`` (``checks/assertion_probe.py``) changes one
line of a copy of the RTL, builds the bench on the copy and runs
``workload``. It passes only when the run fails at the named assertion. The
copy starts the error unit's ``kept_subfilter`` one off, and the top level's
assertion that it equals the tap update's ``error_subfilter`` at every
``err_valid`` (design review R37) fires at ``grundy_xpic.sv:465`` after
2,482,000 ps, 64 clocks after start-up ends. The probe runs outside CI, and
run record fold-01 gives its lines.

Bad inputs
----------

Each check was seen to fail once on the input below. The small ones are in
``tests/cases/checks``, and the others were made in ``build/checks`` from a
good input by the command given. The cases of the used spares and the masks
were edited copies of release 2.0's routed DEF and GDS, and each mask case
compares its copy with release 2.0's GDS.

=================  ================================================================  =====================================
check              bad input                                                         result
=================  ================================================================  =====================================
check-cells        ``removed_cells.v``: a four-input AND, a delay cell and           FAIL, 3 removed-cell instances
                   ``buf_1`` in front of a scan flop
check-hold         placed DEF before hold repair                                     ERROR, no hold buffer identified
check-hold         DEF after ``repair_timing -hold -hold_margin 0.35``               FAIL, 21,282 buffers, 26.45% of cell
                                                                                     area
check-clocks       ``no_tx_clock.sdc``, which never creates ``tx_clk``               FAIL, clock missing and 258 registers
                                                                                     without a clock at both corners
check-clocks       fast-corner Liberty path that does not exist                      FAIL, corner fast has no Liberty
check-utilization  ``utilization_sparse.def``: 20 flops in a 100 x 38 um core        FAIL, 33.65% at the floorplan
check-scan         stitched netlist with one ``SCD`` tied to ``1'b0``                FAIL, chain 2 broken after 209 flops,
                                                                                     its pattern never arrives
check-scan         stitched netlist with one ``SCE`` tied to ``1'b0``                FAIL, chain 4 traces complete but its
                                                                                     pattern arrives after 398 of 417 clocks
check-scan         placed layout whose stitching left the old tie-off buffers on     FAIL, all nine scan outputs have two
                   nets named ``scan_out[i]``                                        drivers and no pattern arrives
check-scan         release 2.0 netlist with one more scan flop, ``SCD`` and ``Q``    FAIL, 1 scan flop on no chain, while
                   on no chain                                                       all nine chains shift
check-reset        copy of the RTL in which ``first_held`` of ``slot_control`` has   FAIL, ``s_axis_tready`` unknown from
                   no reset                                                          1949.8 ns on, when start-up ends
check-spares       global placement DEF of the release 2.0 layout, before the        SPARES FAIL, no spare cells and all
                   spare stage (``3_1_global_place.def``)                            three reach rules missed
check-spares       copy of release 2.0's routed DEF with one spare AND2 edited by    1 used spare, the edited gate with its
                   hand to drive a floor flop's ``D``                                net and load, 1,082 free
eco-masks          copy of release 2.0's GDS with one Metal2 rectangle added         MASKS CHANGED: Metal2, and no other
                                                                                     mask named
eco-masks          a changed mask outside ``--allowed`` (a renamed Metal3 label,     exit 1, FAIL, Metal3 changed outside
                   Metal3 left out of the list)                                      the masks allowed to change
eco-masks          a layer with no name in the layer properties, files with other    exit 2, MASK DIFF ERROR, no
                   top cells, an unreadable file                                     comparison made
check-place        placed DEF of a 58-group trial layout with every spare cell and   FAIL, 22 of 77 items, every spare
                   every net of spares alone taken out (its self test)               item and the chains among them
probe-subfilter-   copy started with ``+ 2'd0``, which keeps the function            PROBE FAIL, the changed copy did not
count                                                                                fire the assertion
=================  ================================================================  =====================================

The last scan case was not made on purpose. The flow stitched the chains by
moving each scan output pin to its chain's last net and kept the buffer that
had tied the output low, now on a net that still carries the port's name. A
netlist written from that layout drives each scan output twice.
