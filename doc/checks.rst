Grundy-XPIC project checks
==========================

Sign-off judges timing, layout, equivalence and the testbench, but several of
the block's targets are ours to measure: the restricted cell list, the
hold-buffer budget, the clock structure and insertion delays, the starting
utilization, the scan chains, the four-state reset behaviour, the spare
cells, the drop-in outline, the agreement of the two speed grades'
sign-off files and, up to commit fb4c988, a four-lane build that was still
release 3.1's. The scripts in ``checks/`` cover exactly these and nothing
that sign-off already checks. Each one prints a report and a last line that
starts with its name and PASS, FAIL or ERROR, and exits 0 only on PASS. An
input that is missing, unreadable or incomplete gives ERROR, never a pass.

Every check has a make target, and ``make checks`` runs them all on the
routed layout, except ``check-grades``, which reads no layout and runs in
``make ci`` and ``make signoff``, and the area report and
``check-release31``, which are run by hand. Reports go to ``build/checks``.
From release 4.0 on there are two layouts, and ``make five-lane-checks``
runs the same checks on the five-lane derivative with its reports in
``build/5lane/checks`` (section "Two layouts"). The ECO layouts of release 2.1 and release 4.1 were checked in
the same way by ``make eco-checks``, and ``make eco-masks`` compared their
masks with those of release 2.0 and release 4.0. Both targets and
``checks/mask_diff.py`` are no longer on main. They run from release 2.1's
commit 0024903 and release 4.1's release commit c7138a0. The spare
cells are also held to their rules on the placed layout by the placement
check (``make check-place``, floorplan document, "Spare cells"), which CI
runs, and ``make probe-subfilter-count`` shows one RTL assertion firing
(below). The simulator and timer commands come from the tools include (see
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
                    slow and fast Liberty,     present, every register clocked,      file, a register with no clock, an
                    the layout's functional    at four lanes each insertion delay    insertion delay out of bounds or not
                    SDC, SPEF, release 2.0's   within 60 ps (slow) or 25 ps (fast)   measured, a corner without a bound,
                    insertion delays (four     of release 2.0's                      a section missing from a corner's
                    lanes)                                                           report
check-grades        both sign-off              equal but for the design file, the    any other difference, or a period
                    configurations and their   functional constraints and the        that differs from the design file's;
                    design files, the          goals, design files equal but for     an unreadable file (ERROR)
                    functional constraints     the core period, each grade's
                                               constraints at its file's period
check-utilization   DEF of each layout stage   52% +/- 1 at the floorplan            any other figure at the floorplan
check-scan          stitched netlist, cell     every chain shifts in exactly its     a broken, branched or misrouted
                    and SRAM models            traced length                         chain, or a pattern that arrives
                                                                                     early, late or never
check-reset         RTL with the layout's      no unknown control output             ``s_axis_tready``, ``m_axis_tvalid``,
                    defines, synthesized                                             ``m_axis_tuser``, ``scan_out``,
                    netlist, cell and SRAM
                    models
                                                                                     ``tx_bus_out`` or ``scan_tx_out``
                                                                                     unknown after its reset acts
check-spares        final DEF, cell and SRAM   every group complete, two groups      no spare cell, a spare outside a
                    LEF                        and 16 spare AND2 within 100 um of    group, an incomplete group, or a
                                               every configuration register, one     reach rule missed
                                               group within 200 um of every row
                                               point
area-classes        routed DEF, a reference    none, a report                        a cell that fits no class or a
                    DEF if given, cell and                                           master that the LEF lacks (ERROR)
                    SRAM LEF
check-release31     four-lane netlist and      both files byte for byte as in        a changed file (FAIL), a missing
                    routed DEF, reference      release 3.1's build                   file or reference, an unreadable
                    sums                                                             line (ERROR)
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

The chip delivers each clock early by the block's insertion delay, the mean
late arrival at the flops' clock pins (integration notes, "Clocks"), so a
new tree must keep it. ``make check-clocks`` holds it for both clocks at
both corners to release 2.0's figures, which ``CLOCK_INSERTION`` gives,
within ``CLOCK_INSERTION_BOUND``: 60 ps at the slow corner and 25 ps at the
fast one. A reference at a corner that is not reported, a corner
without a bound and a clock whose delay was not measured fail too. The
script judges only the clocks and corners that have a reference, so the
make target always gives it all four.

``make five-lane-checks`` holds the five-lane tree in the same way to
release 4.0's figures, ``core_clk`` at 2.121 ns (slow) and 0.937 ns (fast)
and ``tx_clk`` at 0.718 and 0.350 ns, within the same 60 and 25 ps. The
report reads the layout's ``FUNC_SDC``, which is ``constraints/func.sdc`` on
both layouts. With or without a reference, every corner's report must hold
the parasitics line, the arrivals of every clock named, the SRAM clock pins,
their hold slack and the count of unclocked registers, and the SRAM advance
must be there to state at the judged corner. A missing section fails the
check.

Speed grades
~~~~~~~~~~~~

Both grades sign off one layout, so their sign-off files must not drift
apart. ``make check-grades`` (``checks/grades.py``) reads the two
configurations in ``GRADE_CONFIGS`` (``signoff/grundy_xpic.toml`` and
``signoff/grundy_xpic_140.toml``) and the design file that each names. The
configurations must be equal once the design file, the goals and the
functional mode's constraint list are set aside, and the design files equal
once ``period_ns`` and ``target_ns`` of ``core_clk`` are set aside. In each
design file ``target_ns`` must equal ``period_ns``, and the first functional
constraint file that sets ``::core_clk_period`` must set that period. The
shared settings (``signoff/grundy_xpic_common.toml``) and the locked limits
are included by name in both, so only the include lists are compared. A file
that does not read, a configuration without a functional mode, or
constraints that never set the period stop the check with ``GRADES ERROR``.
On the committed files it prints both periods, 6.25 ns and 7.1428 ns, and
passes.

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

The RTL is compiled with the layout's defines (``--define``, from
``DEFINES``), so at five lanes it is built with ``GRUNDY_XPIC_LANES=5``. Each
define goes into the simulator's file list as ``+define+``, and the netlist
runs get the same list, where it changes nothing. A small top that prints the
lane count of ``grundy_xpic`` read 5 with that file list and 4 without the
define.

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

Area by class
~~~~~~~~~~~~~

``make area-classes`` (``checks/area_classes.py``) splits the standard-cell
area of the routed DEF (``6_final.def``) by what put the cells there. With
``AREA_REFERENCE`` set to another routed DEF, such as release 2.0's, it also
gives each class's growth over that one. It is a report with no limit and
no verdict line, since the area goal is sign-off's. Fill, decap cells and
macros are left out, as in sign-off's area figure. An instance is classed by
its name first, in the order of the table, and then by its master:

=================  ===========================================================
class              instances
=================  ===========================================================
spares             names that start with ``spare_``, ties included
clock tree         ``clkbuf_``, ``clkload``, the root delay chain
                   (``core_clk_delay``) and the SRAM clock branch
                   (``sram_clock_``)
hold buffers       ``hold`` and a number
antenna diodes     names that start with ``ANTENNA``
repair buffers     ``rebuffer``, ``load_slew``, ``fanout``, ``split``, ``wire``,
                   ``max_cap`` or ``max_length`` and a number
port buffers       ``input`` or ``output`` and a number, and names that end in
                   ``_port_buffer`` with an optional number
rebuilt logic      ``remap`` and a number, the logic that setup repair rebuilt
ties               the other tie-low and tie-high cells
flops              every other flop and clock gate
synthesized logic  every other cell with a name that synthesis gives (``_123_``,
                   a name with ``$`` or an index, or a plain lower-case name)
=================  ===========================================================

A cell that fits no class stops the report with ``AREA CLASSES ERROR``, so
no area goes uncounted or into a class by default. While the script was
written it stopped on the port buffers that the flow names after their port,
before the port buffer class took them. A master that the LEF files lack
stops it too. The figures of release 3.0 against release 2.0 are in the
floorplan document ("Release 3.0").

Mask comparison
~~~~~~~~~~~~~~~

A metal-only fix must leave every base-layer mask as it was. At release
2.1, ``make eco-masks`` ran ``checks/mask_diff.py`` on release 2.0's GDS as
make rebuilt it and the ECO's merged GDS, and release 4.1's ECO ran the same
comparison on release 4.0's five-lane GDS and its own (at c7138a0). The
target and the script are no longer on main. Each layer and datatype of
either file must have a name in the kit's KLayout layer properties. It is
read flat from the top cell into deep-mode regions on 4 threads, the old and
new polygons are
XORed and merged, and texts are matched by string and position, so a moved
or renamed label counts as a difference. The report gives, for each layer and
datatype, the flat shape counts, the XOR shapes and area, the texts found in
one file only and the box that holds the differences, and then the same by
mask. Its last line names the masks that differ (``MASKS CHANGED``). With
``--allowed``, a changed mask outside the list is a ``FAIL`` line and exit
code 1. Two files with other top cells, a layer without a name or a file that
does not read give ``MASK DIFF ERROR`` and exit code 2, with no comparison.
Release 2.1's ``make eco-masks`` allowed every metal and via mask from Metal1
to TopMetal2.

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

Release 3.1's build
~~~~~~~~~~~~~~~~~~~

Release 4.0 added the five-lane derivative without changing the four-lane
block, and up to commit fb4c988 the four-lane build came out byte for byte
as release 3.1's. The correlation write rule changed the netlist and the
routed DEF, so the check now fails and stays out of the build and of CI.
``make check-release31`` (``checks/same_build.py``) compares the sha256 sums
of the synthesized netlist and the routed DEF (``RELEASE31_NETLIST`` and
``RELEASE31_DEF``, ``build/synth/grundy_xpic.v`` and
``build/pnr/6_final.def`` by default) with
``checks/reference/release31.sha256``. The reference holds ``sha256sum``
lines with the paths from the project root, written from a clean build of
release 3.1 (commit 7fa2424), and comment lines that start with ``#``. The
check prints one line a file with both sums. A changed file fails it, and a
file that cannot be read, a reference that is missing or has a line it
cannot read, and a file of the reference that was not given stop it with
``SAME BUILD ERROR``. On the four-lane build of release 4.0 both files were
the same, and a copy of its netlist in a scratch folder with one byte
changed (the ``g`` of ``module grundy_xpic`` made upper case) failed:

.. code-block:: text

   cp build/synth/grundy_xpic.v $SCRATCH/netlist_one_byte.v
   printf G | dd of=$SCRATCH/netlist_one_byte.v bs=1 seek=74 conv=notrunc
   make check-release31 RELEASE31_NETLIST=$SCRATCH/netlist_one_byte.v

   changed  build/synth/grundy_xpic.v  6cd4cdfac4930429259592fd555b0859935b9f987671da7f64bac084916b93c0  reference 0ade959955451d624243550e48d9803b483e2e88e459153a4f9363817291cf0a  ($SCRATCH/netlist_one_byte.v)
   same     build/pnr/6_final.def  7b06782df2cbc5076a0f52c3e2d9271c2665e5ed092534b22c35d0375f695638  reference 7b06782df2cbc5076a0f52c3e2d9271c2665e5ed092534b22c35d0375f695638
   SAME BUILD FAIL: 1 of 2 files changed: build/synth/grundy_xpic.v

Two layouts
-----------

The four-lane block stays a drop-in for release 2.0, while the five-lane
derivative has an outline of its own. Both are built by the same rules, and
``make five-lane-TARGET`` runs a target with the five-lane variables of the
Makefile. Every project check reads only its own layout's stage files,
netlist and report folder (``PNR_DIR``, ``NETLIST``, ``CHECKS_DIR``), and
the rules of the cell, hold, utilization, scan, spare and spare access checks
are the same at both lane counts (8 core chains, the same reach rules). What
differs is this:

==========================  ==================================  ==================================
item                        four lanes                          five lanes
==========================  ==================================  ==================================
layout settings             ``flow/layout_four_lane.tcl``       ``flow/layout_five_lane.tcl``
sign-off configuration      ``signoff/grundy_xpic.toml``,       ``signoff/grundy_xpic_5lane.toml``,
and its die area goal       2,200,000 um2                       2,650,000 um2
functional constraints      ``constraints/func.sdc``, and       ``constraints/func.sdc``, and
                            ``func_140.sdc`` in                 ``func_140.sdc`` in
                            ``grundy_xpic_140.toml``            ``grundy_xpic_5lane_140.toml``
RTL defines                 none                                ``GRUNDY_XPIC_LANES=5``
insertion delays            within 60 ps (slow) and 25 ps       within 60 ps (slow) and 25 ps
                            (fast) of release 2.0's             (fast) of release 4.0's
drop-in check               ``check-drop-in-routed`` in         the same, against release 4.0's
                            ``make checks``, against release
                            2.0's
pins in the placement       release 2.0's places                release 4.0's places
check
==========================  ==================================  ==================================

``make check-sdc`` reads the functional constraints of the layout too.
``constraints/check.tcl`` takes the file from ``MODE_SDC`` and falls back on
``constraints/MODE.sdc``, and the target gives it ``FUNC_SDC`` for the
functional mode. Its first line names the file read.

Placement check
~~~~~~~~~~~~~~~

``make check-place`` gives the placement check the layout's settings
(``--layout flow/layout_$(LAYOUT).tcl``) and its sign-off configuration
(``--config $(CONFIG)``). The die area bound is the ``max`` of the
configuration's ``die_area_um2`` goal. The check reads the configuration
and the files of its ``include`` list, which are named from the project root,
and exactly one such goal must be found. A missing file, a file that does not
parse and a missing or doubled goal fail the die area item.

The tap banks are judged by the layout's ``bank_arrangement``, which runs
west from the east strip. A bank at R90 has its pins to the east and one at
R270 to the west, and two neighbours share a channel when the bank channel
(60 um) separates them and their pins face each other. The four-lane
arrangement gives lanes 0 and 2 pins east and the channels 0-1 and 2-3, as
before. The five-lane one gives the same, with lane 4 alone at the west end,
its pins to the west, facing the middle third. Every bank of the layout must
be in the arrangement.

The pins are judged by the layout's pin source. For the drop-in, nothing
changed. For the edge rules, each group of ports must be on its own edge:

=======================  ====================================================  ======
item                     ports                                                 edge
=======================  ====================================================  ======
``bus_in_pins``          ``tx_bus_in[i]``, inside the middle third of the      north
                         core's width, x rising strictly with i
``bus_out_pins``         ``tx_bus_out[i]``, the same                           south
``receive_stream_pins``  every ``s_axis_*`` pin                                west
``output_stream_pins``   every ``m_axis_*`` pin                                east
``core_control_pins``    ``core_clk``, ``core_rst_n``, ``scan_en``,            west
                         ``test_mode``, ``scan_in[i]``, ``scan_out[i]``
``tx_control_pins``      ``tx_clk``, ``tx_rst_n``, ``scan_tx_in``              north
``tx_scan_out_pin``      ``scan_tx_out``                                       south
``pins_by_rule``         every signal pin, which must come under one of the    any
                         rules above
=======================  ====================================================  ======

The starting utilization is held to 52% +/- 1 on both layouts. The fixed
four-lane outline keeps its rule, cells and macros of the floorplan over the
core. A derived outline counts the planned spare groups of the layout
(``spare_groups_planned``) on top, each at the area that the floorplan plans
for it (283.0 um2 with the restricted views). The self test now also grows
the floorplan's die about its origin to 2% over the configuration's bound,
keeping its ratio, and on a layout with the edge rules moves one bus pin
out of bit order and one receive stream pin to the east edge. Each case must
fail its item.

Results
~~~~~~~

The checks were run on the four-lane build of release 4.0, whose netlist and
routed DEF are those of release 3.1, and on the first five-lane layout (75
planned spare groups), each report in a folder of its own:

====================  ========================================  ========================================
check                 four lanes                                five lanes
====================  ========================================  ========================================
check-place           77 passed, self test caught 4 of 4        82 passed, 1 failed (``spare_and2_config``),
                                                                self test caught 6 of 6
check-sdc             func and shift PASS                       func (``func_140.sdc``) and shift PASS
check-cells           PASS, 5,304 scan flops                    PASS, 5,900 scan flops
check-hold            PASS, 0.97% of cell area                  PASS, 0.85% of cell area
check-clocks          PASS, insertion 2.208 and 0.947 ns        PASS, insertion 2.068 and 0.912 ns
                      (``core_clk``), 0.668 and 0.319 ns        (``core_clk``), 0.733 and 0.358 ns
                      (``tx_clk``), all within bounds, SRAM     (``tx_clk``), not bounded, SRAM advance
                      advance 1.115 ns                          0.951 ns
check-utilization     PASS, 51.82% at the floorplan             PASS, 51.13% at the floorplan
check-scan            PASS, 9 chains, 5,304 flops               PASS, 9 chains, 5,900 flops
check-reset           PASS, RTL and netlist                     PASS, RTL (5 lanes) and netlist
check-spares          PASS, 61 groups                           FAIL, 15 spare AND2 within 100 um of
                                                                ``u_config_regs.reply_word[12]``
check-spare-access    PASS, 0 pins shut in                      FAIL, 0 pins shut in, 15 free reachable
                                                                AND2 at the same register
check-drop-in-routed  PASS                                      not run
check-release31       PASS, both files the same                 not run
====================  ========================================  ========================================

The five-lane failures are one finding of the layout and not of the checks.
Three checks see the same register with one spare AND2 short of the 16 that
the rule needs, so the spare groups of that layout need another look.

Bad inputs
----------

Each check was seen to fail once on the input below. The small ones are in
``tests/cases/checks``, and the others were made in ``build/checks`` from a
good input by the command given. The cases of the used spares and the masks
were edited copies of release 2.0's routed DEF and GDS, and each mask case
compares its copy with release 2.0's GDS (release 2.1's ``eco-masks``, which
is no longer on main).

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
check-clocks       copy of the release 2.0 layout against a shifted reference,       FAIL, ``core_clk`` -69.5 ps outside
                   ``core_clk`` at 2.250 ns slow and ``tx_clk`` at 0.274 ns fast     60 ps (slow), ``tx_clk`` +30.3 ps
                                                                                     outside 25 ps (fast)
check-grades       140 MHz configuration naming ``7_eco.def``, with a design file    FAIL, 2 differences, ``files.def``
                   whose ``tx_clk`` is 7.5 ns                                        and ``clocks[1].period_ns``
check-grades       140 MHz configuration whose functional constraints set            FAIL, the constraints set 6.25 ns,
                   ``::core_clk_period`` to 6.25 ns                                  ``design_140.json`` gives 7.1428 ns
area-classes       small DEF with an instance ``scan_en_buffer_7``                   exit 2, AREA CLASSES ERROR, no class
                   (``sg13g2_buf_2``)                                                for ``scan_en_buffer_7``
correlation        release 3.0's routed block timed with the router's former         exit 1, ``before`` differs from
                   extraction (``slack_compare.py``)                                 sign-off by more than 0.05 ns
power-report       the flow's instance table cut off after its first lines           exit 1, cannot read the line of
                   (``power_groups.py``)                                             ``_2358_``
edge_count.py      a register on a clock made from ``m_axis_tvalid``; a run with     exit 1, the block's clock is neither
                   an unknown case; a counts file deleted                            a clock port nor a gate output; no
                                                                                     BENCH PASS; missing counts file
check-place        five-lane self test, ``tx_bus_out[40]`` moved between bits 41     FAIL, ``bus_out_pins``, out of bit
                   and 42                                                            order from bit 41
check-place        five-lane self test, ``s_axis_tvalid`` moved to the east edge     FAIL, ``receive_stream_pins``, 51 of
                                                                                     52 on the west edge
check-place        self test, the floorplan's die grown to 2% over the bound         FAIL, ``die_area``, 2,703,000 um2
                                                                                     against 2,650,000 (five lanes) and
                                                                                     2,244,001 against 2,200,000 (four)
check-place        a configuration without a die area goal, and one that does not    FAIL, ``die_area`` without a bound,
                   exist                                                             76 of 77 items passed
check-place        five-lane layout judged with ``layout_four_lane.tcl``             FAIL, ``tap_banks``, the arrangement
                                                                                     places lanes 0 to 3 of 0 to 4
check-clocks       four-lane routed block with no reference, the timer's SRAM        FAIL, no SRAM section at either
                   lines taken out of its output                                     corner, no SRAM advance to state
check-clocks       the same, the arrivals of ``tx_clk`` taken out                    FAIL, no clock ``tx_clk`` at either
                                                                                     corner
check-reset        ``--define "GRUNDY XPIC"``                                        exit 2, RESET CHECK ERROR, not NAME
                                                                                     or NAME=VALUE
check-sdc          ``MODE_SDC`` naming a file that does not exist                    exit 1, the file cannot be opened
check-release31    copy of the four-lane netlist with one byte changed               exit 1, SAME BUILD FAIL, 1 of 2
                                                                                     files changed
=================  ================================================================  =====================================

The last scan case was not made on purpose. The flow stitched the chains by
moving each scan output pin to its chain's last net and kept the buffer that
had tied the output low, now on a net that still carries the port's name. A
netlist written from that layout drives each scan output twice.

The clock cases of release 4.0 ran the timer through a wrapper that dropped
the lines named from its output, as a corner script that stopped short
would. They and the new placement cases were made in scratch folders and are
not kept.

The shifted reference took the place of release 2.0's figures in the make
target, and with release 2.0's own figures the same copy passes with every
difference within 0.5 ps. The grade cases are edited copies of the 140 MHz
files, and the area case is a DEF of three instances written by hand. They
were made in scratch folders and are not kept.

Drop-in
-------

Release 3.0 is laid out anew at 160 MHz, but the chip takes it in place of
release 2.0 without changes of its own. ``make check-drop-in``
(``checks/drop_in.py``) therefore holds a DEF to release 2.0 in four classes,
compared exactly in database units:

==========  ================================================================
class       compared
==========  ================================================================
die         the die area
pins        every pin by name, with its direction and use, the layer and
            rectangle of each shape in die coordinates, and its placement
            point and orientation
srams       every SRAM instance by name, with its master, location and
            orientation
straps      every VDD and VSS stripe on Metal5 and TopMetal1, with its layer,
            width and rectangle
==========  ================================================================

The order of the pins along each edge follows from their positions, so it is
not compared on its own. A special wire ends flush at its points, so a stripe's
rectangle is its path widened by half its width on either side. The via stacks
below the straps and the Metal5 patches that the grid adds over them (``SHAPE
DRCFILL``) are not compared, because the chip connects only to the stripes.
Each class prints one PASS or FAIL line with its counts and the first five
differences, and the last line is ``DROP IN PASS`` or ``DROP IN FAIL``. A DEF
that cannot be read, or a pin shape that the script does not read (a polygon
or a via), gives ``DROP IN ERROR``.

The reference, ``checks/reference/release20_drop_in.json``, was written by the
same script from release 2.0's routed DEF (commit 91f4064), and its header
names the generator and the source. It is never edited by hand. To write it
again:

.. code-block:: text

   python3 checks/drop_in.py --write --def 6_final.def \
       --reference checks/reference/release20_drop_in.json \
       --source "release 2.0, commit 91f4064, routed DEF (6_final.def)"

The target reads the placed DEF by default, and ``DROP_IN_DEF`` names another,
such as the routed one. Every run also makes its self test: it moves the first
signal pin of a copy of the DEF by one routing track along its edge and must
then see the pins fail with that pin named. On release 2.0's own files:

===================================  ==========================================
DEF                                  result
===================================  ==========================================
release 2.0 routed (``6_final``)     PASS: 386 pins with 437 shapes, 7 SRAMs, 94
                                     stripes (41 on Metal5, 53 on TopMetal1)
release 2.0 placed (``3_place``)     PASS, the same counts
release 2.1 routed (``9_final``)     PASS, the same counts
self test on each of them            FAIL: ``core_clk`` moved 0.42 um north (one
                                     Metal3 track), the only difference
===================================  ==========================================

The placed DEF already carries the whole power grid, so the straps are
compared there as well and nothing that the routed DEF has is missing.

Spare pin access
----------------

A spare gate helps a metal-only fix only if the fix's router can reach every
one of its pins. Release 2.0 gave the open spare outputs no net, so its router
ran other nets' Metal2 over them, and release 2.1's fix found 22 of the 85
free AND2 near the floor register shut in (run record eco2-01).
``make check-spare-access`` (``checks/spare_access.tcl``) runs the pin-access
test of release 2.1's connect stage over every spare pin of a routed block. It
reads the router's database or a DEF with the LEF views (``SPARE_ACCESS_DESIGN``,
the routed stage by default) and takes about a second.

A pin is reachable where a Via1 fits on its Metal1 and its Metal2 landing is
clear of every other net. The figures come from the technology LEF:

=================================  ============================================
item                               value
=================================  ============================================
via                                ``Via1_YY_s``, cut 0.19 um
Metal1 around the cut              0.105 um on two opposite sides and 0.145 um
                                   on the other two, either way round
Metal2 landing                     0.20 x 0.72 um, centred on the cut, which
                                   alone meets the Metal2 minimum area of
                                   0.144 um2
clearance to other Metal2          0.21 um, the Metal2 spacing, since a run of
                                   0.72 um stays below the 1 um where the
                                   spacing table grows
via positions                      on a Metal2 track or the centre line of a
                                   pin shape, and on a Metal3 track or the
                                   centre height of the shape
=================================  ============================================

Wires and vias of every net count, supply nets included, and so do Metal2
obstructions. The pin's own net never blocks it. The tie nets on the tested
cell's inputs do not block any of its pins either, because the fix that uses
the cell takes those inputs off their ties and routes the ties again. A pin
whose own net already lands a Via1 on it is reachable too, since the fix can
take over that way in. This matters for inputs: on release 2.0, 8 inputs
(five AND2 ``A`` and three OR2 ``B``) have no clear landing of the full
0.72 um but are reached by their tie, whose wire leaves the via in one
direction only.

The connect stage of release 2.1 differed in three points. It took only
crossings of Metal2 and Metal3 tracks with 0.105 um of Metal1 on all sides.
On the whole block that finds no legal site at all on ``sg13g2_xor2_1/X``
and ``sg13g2_or2_1/B`` (114 pins), which the router reaches off the tracks,
hence the centre lines. It left out the tie nets ``spare_gNN_low_0``,
``_low_1`` and ``_low_4`` of every group for every pin, these being the ties
of the AND2 gates and inverters it could take, where we leave out only the
tested cell's own ties. And it tested the free AND2 within 150 um of the
floor register alone. Over that window both rules give the same picture: 63
of 85 free AND2 reachable with the connect stage's rule, exactly as in run
record eco2-01, and 64 with ours, the one more being a gate whose ``A`` its
tie reaches.

Every signal pin of the 18 gates and the flop of each group is tested, inputs
and outputs, 3,477 pins on 1,083 cells. The flop's pins are Metal1 shapes like
the gates', so the same test applies. Its ``CLK``, ``SCE``, ``SCD`` and ``Q``
are on live nets and ``Q_N`` is open. Ties are not tested. For each of the
127 configuration registers (the flops of ``u_config_regs``, found as the
spare stage finds them) the report counts the spare AND2 within 100 um, x plus
y between centres as in the spare report, all of them, the free ones and the
free ones with every pin reachable. The check fails on any spare pin shut in,
on a register with fewer than 16 free reachable AND2 and on a Metal2
obstruction left near the spares.

On release 2.0's routed block (``6_final.odb``) it fails, as expected:

=============================================================  =============
figure                                                         value
=============================================================  =============
spare pins tested                                              3,477
shut in                                                        139, all
                                                               outputs
``sg13g2_and2_1/X`` shut in                                    75 of 456
other outputs shut in: ``xor2`` and ``or2`` 15 each, ``mux2``  64
12, ``buf`` 9, the flop's ``Q_N`` 4, ``inv`` 3, ``nor2`` and
``o21ai`` 2 each, ``a21oi`` and ``nand2`` 1 each
free AND2 with every pin reachable                             381 of 456
configuration registers with fewer than 16 such AND2           50 of 127
fewest, at ``conv_threshold[15]``                              9 (of 16)
``penalty_floor`` bits                                         9 to 14 (of
                                                               16 to 22)
=============================================================  =============

The first pins shut in are ``spare_g00_and2_1/X``, ``spare_g01_and2_6/X``,
``spare_g01_and2_7/X``, ``spare_g01_or2/X`` and ``spare_g01_xor2/X``. Release
2.1's block fails in the same way with 141 pins shut in and none of the 8
free AND2 near ``conv_threshold[14]`` reachable. The DEF of release 2.0 gives
the same figures as its database.

The check was seen to pass once, on a copy of release 2.0's block that is not
a layout: the keepouts below were added, the wires of the 197 nets with Metal2
in them were deleted, and the keepouts were removed again. It then found 0
pins shut in and at least 16 free reachable AND2 at every register. The same
copy with the 1,083 keepouts left in place failed on them.

Keepouts
~~~~~~~~

For release 3.0 the layout flow holds a Via1 site free on every open spare
output while it routes. ``spare_keepout_add`` in ``flow/spare_keepout.tcl``
places one Metal2 obstruction on each output without a net, gates and the
flop's ``Q_N`` alike, and ``spare_keepout_remove`` deletes exactly those
again, by the boxes that the first proc records on the block. The routing
stage adds them after global routing, fill and the last placement change and
removes them after detailed routing, before the stage is saved. Each obstruction is the 0.20 x 0.72 um landing of a site that the
check accepts, grown by the Metal2 spacing of 0.21 um on every side to
0.62 x 1.14 um. The landing then stays clear by the spacing even where the
router keeps its wires only off an obstruction and not a spacing away from
it. A site on a track is taken before one on a centre line, the one farthest
from the cell's own inputs first, and only where every pin within reach,
spare or not, keeps a site of its own clear of the supply Metal2 and of all
keepouts by the spacing.

Inputs get no keepout. Their ties must still reach them, and the tie's own
Via1 is the way in for a later fix. A keepout over the whole Metal1 of each
open output would also cost the inputs too much, as the figures on a copy of
release 2.0's block show:

==================================================  ========  ===============
keepout on each open output                         count     pins left with
                                                              no site
==================================================  ========  ===============
one landing grown by 0.21 um (the procs)            1,083     0 (57 lose some)
every Metal1 shape, not grown                       3,477     228 inputs
every Metal1 shape grown by 0.21 um                 3,477     570 inputs
==================================================  ========  ===============

The inputs that lose out are those beside an output in the same cell
(``nand2`` ``A``, ``nor2`` ``B``, ``a21oi`` ``B1`` and ``o21ai`` ``B1`` in
every group). On that copy the procs added 1,083 obstructions in 1 to 2 s, the
block was written and read back with all 1,083 in place, and the remove
deleted 1,083 and left none, while a second remove stopped with an error. In
release 2.0's routing 197 nets ran Metal2 through a keepout. The first
routing with the keepouts, on release 3.0 (the development build of commit
472311c and the release build of ab4df8a alike), left 0 of 3,660 spare pins shut in (1,140 keepouts, 60 groups), so
the router honours them. Their cost in wire length is not recorded. The
router's DRC check is no help here, because it reported no violation even
for an obstruction laid over a wire.

Schedule probes
---------------

Two schedule rules limit how a faster release can stage the error loop. The
error unit keeps the mode errors of symbol k in entry k mod 3, and with slots
back to back the output 1 I rail of symbol m+3 goes into symbol m's entry 32
clocks after slot m+2 starts, while m's penalties arrive at 28 and 29. The
penalty bus can therefore take 2 more clocks, and 3 must fire the entry checks
of the error unit. Inside the decorrelator, output 2 is rounded 11 clocks after
y_valid with the settings of its own symbol, and the next y_valid, 12 clocks
on at the earliest, shifts them, so the rounding can move by 1 clock and not
by 2. The correlation bank has a single port that is read at steps 0, 2, 4, 6
and 8 and written at steps 3, 5, 7, 9 and 11, with nothing to spare.

``make probe-penalty-path`` and ``make probe-correlation-writes`` hold these
rules with the assertion probe. A probe can now apply a unified diff from
``tests/cases/probes`` to the copy, in place of one line, and its patch names
the expected outcome in lines ahead of the first file:

.. code-block:: text

   expect assertion rtl/error_unit.sv: product_valid & (product_rail == 2'd0) |-> entries_full != 2'd3
   expect mismatch
   expect pass

An assertion is found by its text in the patched copy, and several may be
named when more than one can fire first. ``mismatch`` asks for a bench
failure on output beats that differ from the model, with no assertion, and
``pass`` asks for a clean pass, for a change that stays inside the budget.
Any other outcome is ``PROBE FAIL``. A patch that does not apply exactly
(offsets are allowed, fuzz is not), changes a file outside ``design.json`` or
names its outcome wrongly gives ``PROBE ERROR``, and so does a build failure
or a time-out. Each target runs its probes in turn in ``build/h_probes``,
reports every one and ends with ``PROBES PASS`` or ``PROBES FAIL``.

===========================  ====================================  =========  ==========================================
patch                        change                                bench run  expected
===========================  ====================================  =========  ==========================================
penalty_delay_3              3 register stages on the penalty bus  workload   entry check of the error unit
                             into the error unit
penalty_delay_2              the same, 2 stages                    workload   pass
decorrelator_delay_2         2 stages between the penalty sums     config     mismatch with the model
                             and the rounding
decorrelator_delay_1         the same, 1 stage                     config     pass
decorrelator_delay_1_pinned  1 stage, top level left as it is      config     the top level's penalty time check
correlation_write_late       every update write one clock later    config     the bank's port check or write-step check
===========================  ====================================  =========  ==========================================

Note that the top level requires the penalties exactly 28 and 29 clocks after
their slot starts, so any delay on the path fires there first, as the pinned
probe shows. The other penalty patches move that check with their delay, or
tie the error check to the last bus stage, so that they probe the entry rule
alone. A release that adds stages must do the same.

No assertion covers the rounding delay. It is caught against the model, and
only by runs whose configuration beats change ``PENALTY_SHIFT`` or
``DECORR_EN`` ahead of back-to-back slots: the two config runs find it, while
``workload`` and ``decorrelation`` pass the two-clock copy. Every probe passed,
in 47 s for the penalty path and 8 s for the correlation writes, and the
probe was seen to fail on a wrong expected outcome and to stop on a patch
that does not apply (run record probes-01).

Power and correlation
---------------------

Release 3.1 adds three measurements beside sign-off, for the run records
(run record power-01). None of them judges a limit of the specification.

``make power-report`` reads the routed block in the router with the
activity file and ``power/instances.tsv`` of a sign-off run that had the
power check (``SIGNOFF_POWER_DIR``), and splits sign-off's figure by group
(tree cells, clock nets, register and gate clock pins, the rest of the
registers, logic, SRAM macros, leakage) and by unit
(``flow/power_report.tcl``, ``checks/power_groups.py``). The router weighs
a register's clock-pin energy at about half of sign-off's, so the clock-pin
share is scaled by the ratio of the two readings over the registers whose
data never switch. It stops when sign-off's table does not add up to its
``power_mw`` within 1%, when an instance is missing from the flow's table
or has another cell there, or on a line it cannot read.

``make correlation`` times the routed block with the flow's corner SPEF
files and with sign-off's (``flow/endpoint_slacks.tcl``) and fails when the
worst slack or any of the 20 worst endpoints differs by more than 50 ps
(``checks/slack_compare.py``). On the release build of commit 7fa2424 every
one of them differs by 0 ps.

``checks/edge_count.py`` counts, for every ``always_ff`` block of the RTL,
the clock edges that reach it and the edges after which it changed, by
kind of frame, in the bench's own Verilator build with a counter bound in
(run record power-01). It stops on a register whose clock is neither a
clock port nor a gate output, on a run without ``BENCH PASS`` and on a
missing counts file.
