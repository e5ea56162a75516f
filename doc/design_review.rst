Design review
=============

The plan was reviewed twice before the RTL was written, again after each
change to the architecture, after the area recovery of release 1.1, for the
penalty floor of release 1.2, for releases 2.0 and 2.1, for the 160 MHz
grade of release 3.0, for the power recovery of release 3.1, for the
five-lane derivative of release 4.0 and for its centre tap in release 4.1,
by readers who had no part in it and worked concrete
cases through it. Each row below is a fault they could show, with the fix
that went into the specification, the plan or the RTL, or the reason for
none, and the test or run that covers it. Bench runs are named by their
``+test`` argument, and by ``+case`` where they run another case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lags -1 and -2 and four penalty products needed outputs of later
       symbols, which do not exist when the penalty is formed.
     - serious
     - Each product enters when the later of its two symbols is produced.
       Output 1 uses lags 0 to +2 and output 2 lags -2 to 0.
     - ``decorrelation`` run against the model, which shows both outputs on
       one stream without the penalty
   * - R2
     - A source running ahead, or one output stall, pushed latency to 25 to
       29 clocks.
     - serious
     - ``s_axis_tready`` follows the frame counter and takes a last sample
       only in the last two cycles of a frame, with an output place reserved.
     - ``latency_cycles`` figure of ``workload`` and the latency check of
       ``backpressure``
   * - R3
     - Configuration, snapshot and restore raced the MAC reads and the
       update's read-modify-write.
     - serious
     - Configuration is carried out in stream order in an idle frame of its
       own. The snapshot copies one word a slot from the MAC's reads.
     - ``config`` runs with and without backpressure, and the bank port
       assertions
   * - R4
     - The update could not have the error of symbol n-2 in time.
     - serious
     - Update lag of 3 symbols, delay line of TAPS + 8 samples with its own
       read port for the update.
     - the model, the timing assertion on the error's arrival, placed timing
   * - R5
     - An output slice whose ready only fed a flop sent a beat twice or lost
       it.
     - serious
     - ``m_axis_tready`` drives the output register's load enable.
     - ``backpressure`` with the stream protocol assertion
   * - R6
     - Asynchronous reset assertion let a port take a beat while the logic
       behind it was in reset.
     - serious
     - ``reset_sync`` asserts and releases on a clock edge in each domain.
     - ``core_reset`` and ``tx_reset`` runs, recovery and removal at sign-off
   * - R7
     - A regular TopMetal1 grid left some banks' ``VDDARRAY!`` unconnected.
     - serious
     - Macro grids over each supply window of every bank.
     - grid check of the placement flow, grid and ir at sign-off
   * - R8
     - An SRAM clock advance of 0.6 to 0.7 ns left hold into the SRAMs
       negative at the slow corner.
     - serious
     - At least 0.85 ns of advance at the slow corner, the rest fixed with
       ``buf_2``.
     - clock-tree report of SRAM advance and hold, hold-buffer area script
   * - R9
     - The east third could not hold the lanes.
     - serious
     - Banks pushed east, lane arithmetic spread into the east half of the
       middle third, every region at 60% or less.
     - floorplan script's region utilization and the placement density map
   * - R10
     - The start-up fill stopped two symbols early, so leaving products
       subtracted words that never entered.
     - serious
     - Start-up clears both history banks and the correlation words.
     - ``core_reset`` (symbols 250 to 270 after the reset) and gate-level
       runs from random memory contents
   * - R11
     - One broadcast bus could not serve the lanes and the update.
     - minor
     - The update has its own read port on the delay line.
     - bit-exact bench runs
   * - R12
     - The correlation sum overflowed at -2048-j2048.
     - minor
     - Outputs saturate symmetrically to +/-2047.
     - ``clipped`` run and the model's bound
   * - R13
     - The saved taps were unknown until the first snapshot.
     - minor
     - Start-up writes the initial taps into the saved words too.
     - ``restore`` run and gate-level runs
   * - R14
     - Five lanes outgrew the delay line.
     - minor
     - TAPS + 8 samples per branch, since grown to TAPS + 12 for the update
       lag of 5 (R23).
     - RTL builds at 3 and 5 lanes compared with the model
       (``make bench-lanes3``, ``make bench-lanes5``)
   * - R15
     - A core reset cleared the transmit bus.
     - minor
     - Only ``tx_rst_n`` clears the bus.
     - ``core_reset`` with the transmit bus checked throughout
   * - R16
     - Removing every five-input cell would have removed the scan flops.
     - minor
     - Only combinational cells with four or more logic inputs are removed.
     - cell-usage report
   * - R17
     - A transmit stage does not fit in one row of the middle third.
     - minor
     - A band of about eight rows at each edge, bit order kept.
     - placement picture and the placement check
   * - R18
     - Die and core could not both be 1.6:1 with equal margins.
     - minor
     - The die is 1.6:1 and the margins keep the same ratio.
     - floorplan script
   * - R19
     - The SRAM read path's slack was overstated.
     - minor
     - About 1.0 ns before the clock advance is counted.
     - placed timing
   * - R20
     - Port hold buffers were missing from the budgets.
     - minor
     - One or two ``buf_2`` per stream and bus input, inside the 8% cap.
     - hold-buffer area script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With a channel phase of 20 degrees, a plain modulus error converges
       with the phase left in, and decision-directed mode then adapts to
       wrong decisions.
     - serious
     - The constant-modulus error is taken per rail, so acquisition also
       removes the phase to a multiple of 90 degrees, and the mode switch
       watches the slicer error.
     - the model's scenario with a 20 degree channel phase and the
       ``workload`` run
   * - S2
     - Replies accepted after a slot started could fill the output queue
       that the slot's symbol needed.
     - serious
     - Four output places, one reserved at each last-sample handshake and
       each read handshake.
     - ``config`` run with random ``m_axis_tready``
   * - S3
     - One registered ready could not hold back a last sample and also
       accept configuration in every cycle.
     - serious
     - One ready rule for every beat type. A configuration beat is accepted
       where the beat it replaces would be.
     - ``config`` runs and the handshake assertions
   * - S4
     - A restore spread over two slots made the result depend on stalls.
     - serious
     - ``RESTORE`` is carried out in an idle frame of its own, so no symbol
       sees a mixture.
     - ``restore`` run and ``config`` with backpressure

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - With the penalty split (lags 0 to +2 on output 1, -2 to 0 on output
       2), a start with both outputs on the H stream ended with output 2 on
       the H stream one to two symbols ahead of output 1 (abs(C_1) = 5.5e7,
       abs(C_2) = 4.6e7 at four lanes), because lags +1 and +2 pushed only
       output 1.
     - serious
     - Both errors take all five lags. The penalty of symbol m is formed when
       y(m+2) arrives, from the sums through m+1, and the update lag is 5
       symbols.
     - model runs from a same-stream start at offsets -2 to +2
       (``model/figures.py --same-stream``), and the ``same_stream`` case
       in both ``decorrelation`` runs
   * - R22
     - Three and four lanes synthesized 2.6% apart (40,202 and 41,260
       cells), inside what synthesis settings alone move a count by, and the
       lane-count rule read that tie as a choice. It took three lanes, six
       SRAMs and 7-tap subfilters, where the requirements describe seven
       SRAMs and 10-tap subfilters.
     - serious
     - Four lanes, and the planned size corrected to the four-lane count.
     - synthesis of the four-lane RTL at commit 86565ed with its per-unit
       report (44,730 cells, the table in the specification's Sizes), and
       every bench run, which builds at four lanes
   * - R23
     - The delay line kept TAPS + 8 samples, sized for an update lag of 3. At
       lag 5 and TAPS = 10 the update of tap 9 in slot n would read x(2n) in
       place of x(2n-18).
     - serious
     - TAPS + 12 samples per branch (22 at four lanes), and an assertion that
       the update port never reads an overwritten sample.
     - that assertion in every bench run, and every case compared bit for bit
       with the model
   * - R24
     - Four lanes still miss the required size of about 30,000 cells. No
       lane count from 3 to 5 reaches it (40,202 to 57,938 cells), and the
       five-lag penalty adds registers.
     - moderate
     - None to the design. The requirements' count is an estimate, so the
       planned size is the four-lane synthesis count, with the decorrelator
       and the lanes named as the excess. Nothing is padded or cut, and area
       recovery in those two units is later work.
     - the same synthesis and per-unit report as R22, and the specification's
       Sizes, which says what those two units hold
   * - R25
     - The penalty formed in slot k uses the sums through k-1 but shapes the
       error of symbol k-2, so the rule that the sums through n-1 shape the
       error of n no longer holds, and a model written from it would differ
       from the first symbol.
     - serious
     - The specification states the relation and why it holds, and the model
       follows it.
     - every bench run from reset, compared bit for bit with the model
   * - R26
     - With C_l the sum of y1(m) conj(y2(m-l)), output 2 d symbols ahead of
       output 1 peaks at l = +d. A model that indexed the lags the other way
       would pair the wrong samples at lags 1 and 2.
     - serious
     - The convention and the example are in the specification and the
       register map. ``model/test_lag_convention.py`` checks the model
       against them and fails with the sign reversed in the correlation or
       in the penalty.
     - ``model/test_lag_convention.py``, and the same-stream model runs,
       whose correlation peaks after symbol 255 at lag +d for every offset d
   * - R27
     - With the penalty two slots late, a correlation write placed before
       symbol n that took the update of slot n would first reach the error
       of symbol n-2, whose samples came before the write.
     - minor
     - The write replaces the correlation update whose result first shapes
       the error of symbol n, the update of slot n+1. The rule is in the
       interface description.
     - ``config`` case from symbol 430, which writes correlation words in
       traffic and reads them before and after the update that each write
       replaces

Fourth review
-------------

The plan as changed for R21 to R27 was reviewed in its turn, once for its
slot schedule and budgets and once for its ordering and state. The two found:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - A correlation write waits for the update of slot n+1, and two writes
       to one rail before consecutive last samples wait at the same time. The
       ``config`` case writes 0xC1 between the samples of symbols 433 and 434,
       so the first value still waits for slot 434 when the second is carried
       out. The plan gave no place for a waiting write, and a single
       waiting value per rail would lose the first.
     - moderate
     - Each sum has three places in the correlation bank and a pointer to
       its own. A write goes to a free place, and the update of slot n+1
       writes the other rail there and moves the pointer, so no bank cycle
       is added. 320 flops keep the rounded values of written rails until
       they are taken. The units description gives the store.
     - ``config`` with and without backpressure, ``+test=config
       +case=correlation_writes``, and the decorrelator's assertion that a
       write never lands on a sum's place or on a place already due
   * - R29
     - The ten penalty products share one multiplier, and the sums are
       written back lag by lag in the same slot. The earlier sequence,
       extended to output 1 at steps 0 to 4 and output 2 at steps 5 to 9,
       takes output 2's products of lags +2 and +1 after their write-backs,
       from the sums through k. The model with that order differs at symbol
       17 of ``same_stream``, 32 of ``decorrelation`` and 64 of ``workload``.
     - moderate
     - Both products of a lag are taken before that lag's write-back: lag +2
       first, output 1 at even steps 0 to 8 and output 2 at odd steps 1 to
       9. The recent-output registers hold five symbols. The rule is in the
       specification and the steps in the units description.
     - ``decorrelation`` runs, which take ``decorrelation`` and
       ``same_stream``, and ``workload``, compared bit for bit
   * - R30
     - The error of symbol n was bounded at 54 clocks after slot n starts.
       A tap write after symbol 40 in ``config`` puts an idle frame before
       slot 41. Slot 41 then starts at least 36 clocks after slot 39, and
       the error of 39, up to 30 clocks later, can come 66 clocks after
       slot 39, so an assertion written from the bound would fire.
     - minor
     - The bound is 30 clocks after the slot of symbol n+2 starts, and the
       update takes the error of n-5 at least 6 clocks before slot n. The
       specification derives the lag from these.
     - the update's assertion that the error of n-5 is in before slot n, in
       every bench run. No assertion holds the 30-clock bound itself.
   * - R31
     - The errors of symbols n-2 and n-1 keep the ``PENALTY_SHIFT`` and
       ``DECORR_EN`` of their own symbols, but the units fed the live fields
       to the decorrelator. With the live values of slot m+2 the model
       differs at symbol 106 of ``config`` and of ``reset_a`` and at 2005 of
       ``decorrelation``.
     - moderate
     - Both fields are shifted into a three-deep register with each symbol
       (18 flops), and the penalty of symbol m uses those of m.
     - ``config``, ``decorrelation`` and ``core_reset`` runs
   * - R32
     - With both thresholds at 0xFFFFF, the window end of symbol 255 starts
       a snapshot whose start travels with the error of 255, complete only
       in slot 257. A ``RESTART`` before the last sample of 256 or 257 falls
       inside that hold, and the plan gave no outcome. An error unit that
       dropped the held start gives ``STATUS`` 0 and the start-up saved taps
       where the model gives 4 and the snapshot.
     - minor
     - The outcome is stated: the snapshot goes ahead whatever ``RESTART``
       or ``RESTORE`` follows its window end. The start is held with that
       symbol's mode errors and cleared only by start-up.
     - ``+test=config +case=restart_snapshot``, with a ``RESTART`` after
       symbol 255 and another between the samples of 769, after the window
       end of 767
   * - R33
     - A ``SAVED_TAP`` write during a snapshot is overwritten when it
       precedes the copy of its word. With the snapshot from 255, a write
       to 0x84 (word 2) before the last sample of 261 or 262 reads back at
       once but holds the copied tap after 270; one before the last sample
       of 263 stays. The interface row held only for ``TAP``.
     - minor
     - An interface row gives the outcome as the model does: a write to
       word i before the last sample of symbol n+5+i is overwritten.
     - ``+test=config +case=restart_snapshot``, with writes on both sides of
       the copies of words 0, 2 and 4
   * - R34
     - A ``RESTART`` before the last sample of symbol 256 leaves the window
       256 to 511 complete, yet its end judges nothing, and the outputs stay
       in CMA until 767. The stated reason, that the sums cover part of a
       window, does not apply.
     - minor
     - None to the rule, which keeps every ``RESTART`` followed by at least
       one whole window of CMA (257 to 512 symbols). The specification gives
       that reason and the window-start example.
     - ``+test=config +case=restart_snapshot``: ``STATUS`` reads 4 (both
       outputs in CMA) after 511, and the window end of 767 starts a snapshot
   * - R35
     - The specification sized the block at four lanes, while its Freeze
       section, the outline, the floorplan and the top's default were for
       three, so a three-lane bench ran four-lane cases and the ``lanes4``
       run named a case that no longer existed.
     - serious
     - One size, four lanes: the top defaults to 4, the bench builds at
       four, and its side builds at 3 and 5 run ``lanes3`` and ``lanes5``.
       The east third is drawn for four tap banks in two facing pairs, the
       outline is sized again from the four-lane scan netlist, and the RTL
       is frozen again at four lanes.
     - ``make bench`` (12 runs), ``make bench-lanes3 bench-lanes5``, and the
       floorplan and placement check on the four-lane netlist (pnr-08)

Fifth review
------------

The area recovery of release 1.1 moved internal timing without touching the
bank schedule or the ports: the delay line's broadcast a frame phase later,
the four-lane update read a cycle later, the error handed to the tap update
in the clock of its penalty, the first tap held in the lanes' write
register, and the accumulators moved into the combiner. A reviewer with no
part in it got the requirements, the specification of release 1.0, the
changed unit descriptions and the RTL change. The reviewer ran the old and
new RTL side by side for about 590 random runs at three, four and five
lanes, with configuration traffic, restarts, restores, stalls and core resets,
comparing the ports, the transmit bus and the pins of all seven SRAMs every
cycle, and found no difference after the first reset. The weaknesses found:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R36
     - The error's arrival is now 28 or 29 clocks after the slot of symbol
       m+2 starts, while the specification still gave at most 30 clocks, a
       margin of 6 and 54 clocks after slot m, and R30 noted that nothing
       holds the bound.
     - minor
     - The specification gives 28 or 29 clocks, a margin of 7 and 53 clocks.
       The top level asserts that a slot's penalties come 28 and 29 clocks
       after it starts and that an error goes out only with a penalty. The
       first assertion fired at once with 27 in place of 28 in the workload
       run.
     - both assertions in every bench run
   * - R37
     - The error unit keeps its own copy of the tap update's two-bit
       subfilter count to choose the output whose error is stored. Both
       reset only with the core, and nothing ties them together.
     - minor
     - None in the RTL up to release 1.2, where a wrong start value of the
       copy failed the ``workload`` run with 8 mismatches. Release 2.0 asserts
       at the top level, at every ``err_valid``, that
       ``u_error_unit.kept_subfilter`` equals
       ``u_tap_update.error_subfilter``, inside ```ifndef SYNTHESIS``.
       ``make probe-subfilter-count`` builds the bench on a copy
       whose copy of the count starts one off, and the assertion fires at
       ``grundy_xpic.sv:465`` after 2,482,000 ps of ``workload`` (PROBE
       PASS). With the start unchanged the probe reports PROBE FAIL.
     - the assertion in every bench run, and the probe (run record fold-01)
   * - R38
     - The unit descriptions gave ``y_valid`` at most 18 clocks after the
       slot starts, where it is exactly 17, and explained the three- and
       five-lane update read by an overwrite that only five lanes can see.
     - minor
     - The unit descriptions give 17 clocks and the reason for each lane
       count.
     - ``make bench-lanes3 bench-lanes5``
   * - R39
     - Only the four-lane build is laid out. At five lanes synthesis times a
       new worst path through the five-lane combiner adder (-1.18 ns by the
       synthesis estimate, against -1.45 ns for release 1.0's RTL at five
       lanes).
     - minor
     - None. The side builds are functional builds of the RTL, and only
       four lanes are signed off.
     - ``make bench-lanes3 bench-lanes5``
   * - R40
     - Mutant 4 of the draw on the recovered RTL survives.
     - minor
     - None. Forcing bit 13 of a lane's imaginary product into each output
       that the lane feeds was caught within 20,000 cycles. Forced into the
       output that the lane never feeds (lane 0 into output 2, lane 3 into
       output 1), it changed nothing, so the mutant sits in a sum that is
       never selected at four lanes.
     - the reviewer's side-by-side runs, and sign-off's mutant group, which
       proved it equivalent in signoff-04

Sixth review: the penalty floor
-------------------------------

The penalty floor of release 1.2 was reviewed twice: first as a plan, before
any of it was built, and then as built, by two readers who had the
requirements and the changed sections of the specification, the interface,
the unit descriptions, the model document and the RTL patch. The plan's
findings are E1 to E6, the findings on the built change R41 to R46. Neither
reader found a fault in the RTL: every case they ran agreed with the model
bit for bit, and the floor compare of the RTL agreed with max(abs(Re),
abs(Im)) < F over every value from -32767 to 32767 and every floor from 0 to
0xFFFF in an exhaustive scratch harness.

The ECO's scripts, make targets and sign-off configuration named below
(``eco/``, ``make eco-checks``, ``make signoff-ci-eco``,
``signoff/grundy_xpic_eco1.toml``) stay at release 1.2's commit 641e272.
Release 2.0 has the floor in the RTL, and CI's own sign-off step draws the
mutants and coverage from it, which answers E6 there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The shortest scan chain is the transmit chain on ``tx_clk``. New core
       flops stitched there miss shift hold by about 0.5 ns at the fast
       corner, and no chain may mix clocks.
     - serious
     - Each new flop joins the core chain whose band holds it, after the
       nearest flop of that chain (``eco/cone_patch.py``). The chain list of
       the ECO's build is ``build/eco1/pnr/scan_chains.txt``.
     - ``make eco-checks`` (scan shift of every chain of the ECO's netlist)
       and sign-off's shift-mode hold on the ECO's layout
   * - E2
     - An ``except`` entry for a replaced filler matches no change and fails
       the frozen check.
     - minor
     - Fillers are taken out and put back, and the ``except`` list, written
       by ``eco/frozen_table.py``, names only removed gates and new flops.
     - sign-off's ``frozen`` group on ``signoff/grundy_xpic_eco1.toml``
   * - E3
     - A floor register copied by its data-side cone alone loses its write
       enable and reloads from every beat.
     - serious
     - The register keeps its enable as a multiplexer on the data side,
       copied with its cone. The first ECO build still broke it in another
       way (below, R46).
     - ``floor_hold`` (every beat type between a floor write and its
       readback) and sign-off's ``equiv`` of the ECO's netlist against the
       synthesized patch
   * - E4
     - The bench has the twelve runs that sign-off allows.
     - minor
     - The six floor cases join existing runs, and a run of the workload at
       floor 0 stays.
     - sign-off's ``design`` and ``bench`` groups in CI
   * - E5
     - A shrink toward zero cannot be built by zeroing products; it needs
       subtractors.
     - minor
     - The model tried the shrink on a copy and chose the dead zone on the
       larger rail (model document, "Penalty floor"), which needs only a
       compare and a deselect.
     - the model document's record and the ECO's cell count
       (``cells_added``)
   * - E6
     - CI gave the patched RTL no mutants or coverage.
     - serious
     - ``make signoff-ci-eco`` runs ``design``, ``bench``, ``mutants`` and
       ``coverage`` of the ECO's configuration, and ``make ci`` includes it.
     - CI
   * - R41
     - The specification said that the cross-talk of outputs still being
       separated passes a floor of 265. In the decorrelation case with the
       floor written at start every lag is below 265 for 935 symbols
       between 1,207 and 2,161, while output 2 still carries mostly H.
     - minor
     - The specification now says that the floor is meant for separated
       outputs and is written only while both outputs are in DD.
     - ``figures.py --chance --lanes 4 --floor 265 --floor-at start`` and
       the model document's start-up table
   * - R42
     - ``RESTART`` puts both outputs in CMA but leaves the floor at 265 until
       the next window end, so the start of the new acquisition runs with
       the floor. With ``RESTART`` after symbol 11,776 of the workload, 256
       penalties differ from a run in which the floor is cleared with it.
     - minor
     - The firmware rule writes 0 ahead of every ``RESTART`` (interface,
       "Registers", and the model document). The RTL is left as it is up to
       release 2.0. Closed in release 2.1, where ``RESTART`` clears the floor
       as a write of 0 in its place would (eighth review).
     - ``workload_floor``, which now clears the floor and restarts after
       symbol 11,776 (``backpressure`` run). In release 2.1
       ``restart_floor`` and ``command_floor`` (``config`` and ``restore``
       runs of the patched bench)
   * - R43
     - The model document claimed from eight seeds that no output settles
       later than at release 1.1. With 20 seeds output 1 of seed 20 settles
       at 23,808 (18,944) and ends at -24.3 dB (-30.3 dB), and with the
       floor written one symbol later than the model writes it output 1 of
       seed 4 ends 4.3 dB short.
     - serious
     - The model document gives the 20- and 32-seed figures and states that
       the floor helps on average without removing the slow tail, and that
       a single run can end worse than at release 1.1.
       ``penalty_slicer_error`` stays open.
     - ``figures.py --same-stream --lanes 4 --floor 265 --seeds 20``; the
       32-seed and delayed-write figures are the review's scratch runs, not
       committed
   * - R44
     - Six entries of the model document's seed table differed by 0.1 dB
       from what its commands print, and the range of the 32,000-symbol gain
       was 0.08 to 0.32 dB where the runs give 0.07 to 0.33 dB.
     - minor
     - The entries are copied from the printed values.
     - the commands of the model document
   * - R45
     - The 48,000-symbol same-stream table left out release 1.1's error of
       output 2, which is up to 2.7 dB better than release 1.2's (d = -2).
     - minor
     - The table has that column and the text says so.
     - the same command with ``--floor 0``
   * - R46
     - The first ECO build took the net ``_1311_`` of the routed block as
       the start-up flag, because it is the flag in release 1.1's
       synthesized netlist. The router had rebuilt that inverter pair with
       a buffer, so in the layout the net is the flag's complement, and the
       floor register never loaded.
     - serious
     - ``eco/cone_patch.py`` takes a net of the layout only where the
       layout's own gates give it the new net's function (random values
       always, and an exhaustive truth table up to 18 inputs).
     - sign-off's ``equiv``, ``rtl`` and ``gatesim`` of the ECO's layout,
       which failed on that build

Seventh review: the floor in the RTL, and spare cells
------------------------------------------------------

Release 2.0 folds the floor into the RTL and adds spare cells, so that a
later fix can be made in the metal layers alone. One reader reviewed the
plan's release 2.0 section with the requirements, the whole plan and the
sign-off command's notes on closing, logic, layout and project checks, and
worked the section's areas again from the kit's cell areas. Its findings are
numbered S1 to S4 again. They are not the second review's S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop with its clock pin on a tie cell is an unclocked
       register. The timer's constraint check counts every register clock
       pin that no clock reaches, so with forty groups both modes fail
       sign-off's timing at every corner. Making the flops dont-touch and
       clocked instead stops the tree builder.
     - serious
     - The spare flop takes ``core_clk`` from the tree like any sink, is not
       dont-touch, and joins the core chain of its band with ``D`` on its
       group's tie-low and ``RESET_B`` on its tie-high. Only the spare gates,
       ties and tie nets are dont-touch.
     - sign-off's timing in both modes, and the scan-shift check over every
       chain (9 chains, 5,293 flops on the release 2.0 layout)
   * - S2
     - Clearing a 16-bit register needs one AND per bit. With one gate of
       each kind a group gave three or four such bits, so the spares near a
       register gave six to eight of the sixteen. A reach rule for every
       configuration, decorrelator and error-unit register needed about 3.7%
       of the cell area, over the 758,000 um2 goal.
     - serious
     - Eight AND2 and one spare flop in each group, two groups within 100 um
       (x plus y) of every configuration register, and one within 200 um of
       every point of the rows. The plan expected near 40 groups and 1.5% of
       the area. The layout needs 57 groups and 2.1%, and the goal is still
       met (floorplan document, "Spare cells").
     - the placement check's reach rules and its count of spare AND2 within
       100 um of every configuration register (at least 16), and sign-off's
       area goal
   * - S3
     - CI's flow stopped at global placement and the spares are placed after
       it, so a change that moved the configuration registers away from their
       spares would pass CI.
     - moderate
     - CI's flow runs through placement, and so through the spare stage, and
       its placement check counts the spare gates within reach of every
       configuration register.
     - CI, and the placement check's self test, which fails on the placed
       layout with every spare taken out
   * - S4
     - The grown die against the locked limits: would a locked die size fail
       it?
     - minor
     - None. The locked limits bound only the die area, at 2,200,000 um2, and
       the outline derived again is 2,030,836 um2 (the plan expected about
       2,015,000).
     - sign-off's goal on ``die_area_um2``

Eighth review: RESTART clears the floor
---------------------------------------

Release 2.1 closes R42 in the block. A ``COMMAND`` beat with ``RESTART`` set
acts on the floor as a write of 0 in its place in the input stream would,
and the change is made as a metal-only ECO with the spare cells of release
2.0 (the ECO 2 notes). The findings of its review are M1 to M6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The locked ``floor_same_stream`` writes the floor before the
       ``RESTART`` that opens each segment, with no write of 0. Under the
       new rule it runs at floor 0, its outputs differ from symbol 18 on,
       and the bench, the gate-level runs and ``make compare`` fail on the
       patched copy.
     - serious
     - The patched case writes the floor again in the beat after each
       ``RESTART``, so its outputs are release 2.0's under either rule.
     - the patched case, whose ``expected.hex`` ``make eco-cases`` holds to
       release 2.0's, and ``make compare`` over it (run record compare-03,
       to come)
   * - M2
     - One inverter driving all sixteen AND gates is a fanout of 16 against
       the kit's limit of 8, and the slew limit never asks for a buffer, so
       nothing in the flow would fix it.
     - moderate
     - Both inverters of one spare group take the decode, with eight AND
       gates each. The connect stage stops on any new or changed net with a
       fanout over 8.
     - sign-off's electrical check on the ECO's layout
   * - M3
     - The spare stage sets dont-touch on the tie nets as well as on the
       gates, so moving a spare input off its tie stops the script.
     - minor
     - The connect stage releases dont-touch on the gates it uses and on
       the tie nets that their inputs leave.
     - the ECO's stages running to their end in ``make signoff``
   * - M4
     - A clear "in the cycle in which the beat is accepted" contradicts the
       stream-order rule. Configuration beats are carried out at slot
       boundaries (``cfg_go``). A ``RESTART`` that follows the last sample
       of symbol n-1 can be accepted while slot n-1 runs, before that
       symbol's floor is copied, so a clear at acceptance would give symbol
       n-1 the floor 0 where the rule keeps the old one.
     - serious
     - The clear uses the decode of the ``RESTART`` beat at ``cfg_go``, in
       the same cycle as the floor's own load.
     - the ``RESTART`` cases of the patched bench against the patched model.
       ``restart_floor`` places ``RESTART`` on both sides of a last sample,
       with each clear pinned to its symbol
   * - M5
     - An incremental detailed route of the changed nets moves neighbouring
       wires and clock trunks, with hold at +0.066 ns and no cell allowed to
       repair it.
     - serious
     - The changed nets are routed in a scratch session in which every other
       net is held as a special net, and the routes are spliced back into
       the patched layout.
     - sign-off's frozen check, and hold in both modes on the ECO's layout
   * - M6
     - No case tells a clear on ``RESTORE`` from a clear on ``RESTART``.
     - moderate
     - ``command_floor`` sends ``RESTORE`` alone with the floor set and
       reads the floor back.
     - that case, the mutants drawn on the patched RTL, and two variants of
       the clear made by hand (testbench document, "Release 2.1: the patched
       bench")

Two weaknesses were found while building the ECO, apart from the findings.
Release 2.0's router ran other nets' Metal2 over the spare outputs, which had
no net then, so 22 of the 85 free AND2 near the floor register could not be
reached with a via. The nearest of the other 63 were taken.

The side-by-side runs of release 2.0 against 2.1 (run record compare-03)
found that the top level's assertion on a stalled output beat fires in both
versions alike in one run with core resets in traffic. It is disabled only
while the reset pin is low, but the synchronizer asserts the internal reset
two clocks after the pin, so a pulse of about one cycle can drop the stalled
beat, as the specification allows, after the pin has risen. The assertion is
in release 2.0's frozen RTL and outside the floor change, so it stays as it
is there and in release 2.1.

Release 3.0 traced it and closed it (run record reset-pulse-01). In
``floor_same_stream/resets-1`` the pin pulse covers exactly one clock edge.
At the next edge ``rst_n`` falls and drops the stalled beat, but the pin is
already high, so the attempt that started on that edge fails one edge later
with nothing to disable it. The ports do what the reset rule asks, and the
fault was in the check. Its disable now follows the synchronized reset
``rst_n``, as the other assertions of the top level do, and no line of logic
changed. ``make probe-reset-pulse`` fails before the change and passes after
it in both simulators, and the side-by-side runs go from 155 of 156 to 156
of 156. Closed.

Release 3.0: a 160 MHz grade
----------------------------

Release 3.0 closes release 2.1's function at 6.25 ns (160 MHz) as a drop-in
for release 2.0's layout, and one layout serves both the 160 MHz and the
140 MHz grade. One reader reviewed the plan's release 3.0 section with the
requirements, the whole plan, the sign-off command's notes on timing,
closing, layout and project checks, and the released specification, units,
floorplan and integration documents, run records, constraints, sign-off
configuration and RTL. The reader worked the SRAM read, the multiplier
paths, the port budgets, hold, scan shift and latency again at 6.25 ns and
found no fault in them. The model, the interface document, this table, the
flow scripts and the tap update and slot control RTL were not read in depth.
The findings are G1 to G5. G6 is a weakness that the schedule probes for G2
found.

Release 3.0 adds no pipeline stage. The netlist closes at 6.25 ns by
placement and repair alone (run record pnr-13), so the budgets of G2 and G5
are not spent.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 27 13

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - G1
     - Neither sign-off run could pass as configured. Sign-off's bench runs
       at the first clock's ``period_ns`` in the design file, the power
       workload must run at the SDC's period within 1%, and the constraint
       check needs ``target_ns`` met in some mode. With only ``target_ns``
       at 6.25, the 160 MHz run's power workload ran at 7.1428 ns against a
       6.25 ns SDC and ``power`` failed. A 140 MHz run of the same
       configuration failed ``sdc``, the period goal and ``record``.
     - ``design.json`` gives ``core_clk`` a ``period_ns`` and a
       ``target_ns`` of 6.25. The 140 MHz grade has its own configuration
       and design file at 7.1428 ns, with no period goal and rows of its
       own in the record.
     - ``SIGNOFF PASS`` on both configurations in the release run
     - closed: make signoff on a clean checkout of ab4df8a gave SIGNOFF
       PASS on ``grundy_xpic`` (160 MHz, power 84.7 mW at 6.25 ns) and on
       ``grundy_xpic_140`` (power 74.7 mW at 7.1428 ns), 29 passed each
       (run record signoff-08)
   * - G2
     - The plan gave the penalty path 7 clocks in hand, the margin before
       the update of slot m+5. The error unit keeps the mode errors of three
       symbols, symbol k in entry k mod 3. With slots back to back the
       output 1 I rail of symbol m+3 goes into symbol m's entry 32 clocks
       after slot m+2 starts, while m's penalties arrive at 28 and 29, so a
       penalty 3 clocks late uses the wrong entry. In the decorrelator
       output 2 is rounded 11 clocks after ``y_valid``, and the next
       ``y_valid`` shifts the settings 12 clocks after it at the earliest,
       so a rounding 2 clocks late takes the next symbol's
       ``PENALTY_SHIFT`` and ``DECORR_EN``.
     - The penalty path has 1 clock in hand in the decorrelator and 2 in
       the error unit. More needs a fourth mode-error entry and deeper
       settings registers, derived in the specification first. Release 3.0
       adds no stage.
     - The error unit's entry assertion and the locked bench against the
       model. In the probes (run record probes-01) 3 clocks on the penalty
       bus fire ``error_unit.sv:470`` and 2 pass, while 2 clocks before the
       rounding give 8 mismatches, in the ``config`` runs alone, and 1
       passes. The entry checks fire two clocks before any error goes
       wrong. The top level's penalty time check is exact (28 and 29
       clocks), so one added clock fires ``grundy_xpic.sv:449``, and a
       release that adds a stage must move that check with it. No
       assertion catches the 2-clock rounding delay (G6).
     - closed, no stage added
   * - G3
     - The spare pin-access rule had no margin. Release 2.0 had exactly 16
       AND2 within 100 um of its worst configuration register, and in
       release 2.1 22 of the 85 free AND2 near the floor (26%) were shut in
       under other nets' Metal2. One shut-in gate breaks the rule, and it
       shows only after detailed routing. The access test was part of the
       ECO's connect stage, which left main at the fold.
     - Metal2 keep-outs hold a Via1 site on every open spare output while
       the block is routed and come out before the database is saved.
       ``make check-spare-access`` tests every spare pin of the routed block
       and runs in ``make checks``.
     - That check. It fails on release 2.0's routed block (139 pins shut
       in, 75 of the 456 AND2 outputs among them, 50 of 127 registers under
       16 free AND2, fewest 9). On the release build of commit ab4df8a (run record signoff-08)
       it passes with 0 of 3,660 pins shut in.
     - closed. The margin is still exactly 16 free AND2, at
       ``u_config_regs.penalty_shift[2]`` in that build.
   * - G4
     - Drop-in left the clock insertion delay free. The chip delivers
       ``core_clk`` early by the block's insertion delay (2.180 ns slow,
       0.954 ns fast in release 2.0), and the port budgets count from it. A
       rebuilt tree that moves the fast figure by 51 ps takes 51 ps of hold
       from every receive input at the chip, more than the 50 ps hold
       uncertainty, while block sign-off still passes.
     - The insertion delays of both clocks stay within 25 ps of release
       2.0's at the fast corner and 60 ps at the slow corner, trimmed at
       the root of the register tree.
     - ``make check-clocks``, seen to fail on a shifted reference. On the
       release build of commit ab4df8a ``core_clk`` is +27.7 ps slow and
       +16.2 ps fast, ``tx_clk`` +7.7 ps and +1.7 ps.
     - closed
   * - G5
     - The plan's rule for a stage in the correlation multiplier named the
       wrong hazard. The bank has one port, read at steps 0, 2, 4, 6 and 8
       and written at steps 3, 5, 7, 9 and 11. Writes moved one step later
       collide with the reads of lags 0, -1 and -2 and, with slots back to
       back, with the next slot's first read, and lag -2 is then judged
       against the next symbol's floor.
     - Writes stay on the odd steps 3 to 11, each judged before the next
       ``y_valid``. A stage is absorbed by taking each product one step
       earlier. Release 3.0 moves no write.
     - The decorrelator's write-step and bank port assertions and the
       locked bench. The probe ``correlation_write_late`` fires the port
       assertion at ``decorrelator.sv:830`` in the first slot (run record
       probes-01).
     - closed, no write moved
   * - G6
     - No assertion catches a 2-clock delay before the decorrelator's
       rounding. Only runs whose configuration beats change
       ``PENALTY_SHIFT`` or ``DECORR_EN`` ahead of back-to-back slots find
       it. Both ``config`` runs give 8 mismatches from output beat 342,
       while ``workload`` and ``decorrelation`` pass.
     - None in release 3.0, which adds no stage. In a scratch copy of the
       decorrelator, a check that a ``y_valid`` arriving while output 2 is
       unrounded falls in the rounding clock fired on the 2-clock copy and
       stayed silent on the RTL and on the 1-clock copy. It is not in
       ``rtl/``.
     - the ``config`` and ``config-backpressure`` runs against the model
       (run record probes-01)
     - open, listed

Release 3.1: power recovery of the 160 MHz grade
------------------------------------------------

Release 3.1 recovers power on the workload at 160 MHz without giving up
timing margin, with release 3.0's function, ports, latency and outline. One
reader reviewed the plan's release 3.1 section against the requirements,
the whole plan, the README, run records signoff-08, pnr-13 and probes-01,
the record of figures, the specification from "Decorrelation" to "Freeze",
the lane, decorrelator, delay line, update, multiplier, clock gate and SRAM
wrapper RTL, the sign-off configurations, the flow's margins and the kit's
Liberty for the SRAM macros, the scan flop and the clock gate. The reader
ran nothing, so the figures of the findings are hand arithmetic on typical
Liberty values. The insertion-delay trim, the area headroom, the hold-buffer
budget and CI's time were found sound. The findings are P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 27 13

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - P1
     - A first goal of 76.0 mW was out of reach. About 21 mW of SRAM access
       (every access to a word written since its last read) and 4.5 mW that
       does not scale with ``core_clk`` are fixed; gating registers that
       clock more often than they load and the recoverable repair cost
       reach about 80 to 82 mW.
     - The goal is 81.0 mW (3.7 mW recovered), a goal of the 160 MHz
       configuration with ``setup_slack_ns`` at least 0.15. The SRAM and
       idle-operand items are not levers; every lever whose derived saving
       exceeds its cost goes in.
     - The breakdown (run record power-01): SRAM macros 21.4 mW, clock
       network 26.7 mW, of which 17.4 mW in register clock pins. Sign-off's
       ``power`` and ``goals`` at 160 MHz: 80.7 mW on the release build.
     - closed
   * - P2
     - Read-data enables taken from the slot schedule miss the reads of
       frames without a slot. In a RESTORE, saved words 32 to 34 reach
       ``read_data`` three cycles after their reads; a gate open only in MAC
       phases 1 to 9 keeps working word 4, and all five working words
       receive taps 8 and 9.
     - Each wrapper's read-data gate opens on its own read (``enable`` and
       not ``write``), registered for one cycle. The eight control blocks
       take their gates from their own load conditions, and the count of
       loads covers start-up, snapshot, restore, restart and configuration
       frames.
     - The locked bench's 12 runs, restore and config among them; ``make
       compare OLD=ab4df8a`` on the release RTL, 156 of 156 runs equal at
       every port, two- and four-state; copies with one enable term dropped
       fail the compare (run record power-01).
     - closed
   * - P3
     - ``tap_operand`` and the update's ``delta`` launch the tightest class,
       the tap write-back into ``bank_data`` (about +0.22 ns at sign-off);
       a gated leaf adds up to 0.36 ns of ``slgcp_1`` at the slow corner,
       for about 0.13 mW.
     - Registers that launch or capture a class within 0.3 ns at sign-off
       stay ungated: ``tap_operand``, ``delta``, ``bank_data``, the lanes'
       products and the decorrelator's multiplier products. The gated
       leaves are balanced by the tree.
     - Placement timing by class with the gates in, and routed timing by
       class (run record power-01); sign-off setup at both grades.
     - closed
   * - P4
     - A rebuilt layout moves the total by about 2.3 mW (release 2.0 to 3.0
       at one function and clock), more than any single RTL lever.
     - Each fix is measured by group on its own build, and the drift is
       taken from release 3.0's netlist rebuilt with release 3.1's flow.
     - The table by group in run record power-01: drift -0.32 mW, read-data
       gates -1.61 mW, tree slew -1.14 mW, control gates with the trims
       -0.97 mW.
     - closed
   * - P5
     - Power recovery down to the flow's 0.15 ns margin, with 50 ps of
       correlation error, could leave about +0.10 ns at sign-off.
     - The flow's parasitics now read as sign-off's (0 ps at the worst
       endpoints), recovery stops at 0.20 ns, and sign-off setup at
       160 MHz is a goal of at least 0.15 ns.
     - Sign-off's ``goals`` at 160 MHz; ``make correlation`` (fails beyond
       50 ps).
     - closed

Release 4.0: the five-lane derivative
-------------------------------------

Release 4.0 adds the same block at five lanes, at 140 MHz in an outline of
its own, and keeps the four-lane block as released. One reader reviewed
the plan's release 4.0 section against the requirements and the released
documents: the specification, floorplan and units documents, the run
records on the lane count and signoff-09, this table, the testbench and its
notes, the design file, the sign-off configurations, the constraints, the
flow's settings and floorplan stage, the placement check, the Makefile and
CI. The reader ran nothing but the sign-off command's help. The macro area
(401,910 um2), the die (about 2,490,000 um2 from the plan's cell estimate
and about 2,550,000 um2 from a count unit by unit, both under the
specification's 2,650,000 um2), the east third (661 um wide, about 596 um
of it for five banks, 65 um left for lane logic), the pin room, the bank
port schedule (9 of 12 cycles), the latency (20 clocks, or 21 with a
combiner stage), the bench's time, the scan chain length, the SRAM clock
advance, the IR drop and the hold-buffer budget were recomputed and found
sound. The built layout has a die of 2,465,000 um2, 62.6 um of the east
third left west of lane 4's strip, chains of 706 flops and no combiner
stage. The findings are D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 27 13

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - D1
     - The layout flow and the placement check served the four-lane
       outline only. The core is fixed at release 2.0's 296 rows of 3,730
       sites and every pin comes from release 2.0's routed block. A
       five-lane netlist in that outline starts at about 64% utilization
       against the check's 52% +/- 1 and leaves about 1 um of the east
       third for lane logic. Sized from the netlist, its die of about
       2,490,000 um2 fails the check's fixed bound of 2,200,000 um2, and the
       drop-in pins put ``tx_bus_in[0..11]`` at x = 615 to 665 um, west of
       the new middle third. The check also knows three and four banks
       only.
     - The outline (fixed or derived), the pin source (drop-in or edge
       rules), the bank arrangement and the planned spares are settings of
       each layout, with the four-lane values unchanged. The placement
       check reads the die bound from the configuration's
       ``die_area_um2`` goal and the banks and pin rules from the layout.
     - The placement check on both layouts: four lanes 77 passed, five
       lanes 83 passed, and its self test fails a die 2% over the bound,
       a bus pin out of bit order and ``s_axis_tvalid`` on the east edge.
       ``check-drop-in`` on the four-lane placement, and ``check-release31``
       on its build up to commit fb4c988 (checks document, "Two layouts").
     - closed
   * - D2
     - A transmit-reset check at the pin's release fails on correct RTL.
       The synchronizer has no asynchronous release, so when ``tx_rst_n``
       rises between edges E-1 and E0 the bus stages leave reset at E1. A
       word driven in the first ``tx_clk`` cycle after the pin rises is
       sampled at E1, while the stages are still in reset, and is dropped,
       so a check for it two cycles later reads zero.
     - The end of a transmit reset is the synchronizer's release, and the
       specification states that the words sampled at the first two edges
       after the pin rises are dropped (specification, "Resets"). The bench
       drives a marked word in the cycle after the release and checks it
       two cycles later, and takes a receive beat in the first core cycle
       after the reset ends.
     - The ``tx_reset`` run at both lane counts, 12 of 12 runs passing. It
       fails on a copy that drops the first word after the release
       (``BENCH FAIL tx_reset: tx_bus_out is 000...0 two tx_clk cycles
       after the marked word``) and on one that holds ``s_axis_tready``
       low five cycles after the release; release 3.1's bench passes both
       copies (testbench notes, "Transmit reset").
     - closed, and with it the open item that no case accessed the core
       in the first cycle after a transmit reset
   * - D3
     - The five-lane configuration cannot share the four-lane settings
       file, whose ``[power]`` feed points are the four-lane straps, since
       included files cannot override one another. A file of its own with
       only feed points, views, macros and ports has no scan
       ``[[inserted]]`` entry, so the RTL comparison reads ``scan_out``
       tied low against the chain's output, and no reset ``[[crossing]]``
       entries, so both reset pins fail the crossing check.
     - One layout-independent file for all three configurations, with the
       views, corners, port budgets, macros, the scan entry and the three
       reset entries, and one file for each layout with its feed points
       only (420 VDD and 348 VSS at five lanes).
     - Sign-off's ``rtl`` and ``crossings`` checks. The development run of
       the five-lane sign-off passed both (7 of 7 and 5 of 5) and the
       ``ir`` check on the five-lane feed points. The four-lane
       configurations pass ``lock`` and ``design`` with the new files;
       their whole runs are the release run's.
     - closed at five lanes; four lanes with the release run
   * - D4
     - CI left the derivative's mutants and coverage out. Code that only
       five lanes switch on (the second update product, the lanes' sample
       choice by MAC cycle) is constant at four lanes, so the four-lane
       draw and coverage never reach it. Run one after the other, the
       derivative would add about 14 to 24 minutes to release 3.1's 409 s,
       and that time was not derived.
     - The five-lane CI list runs synthesis, the constraint check, both
       proofs, the flow to placement with the placement check, both early
       runs and sign-off's lock, design, bench, mutant and coverage groups
       on ``grundy_xpic_5lane``, side by side with the four-lane list, each
       in its own folders, and the time is recorded.
     - CI's log and time: ``ci: four-lane passed, five-lane passed, 610 s
       in all`` on a fresh clone of 0ec9e74 (run record ci-01). The
       five-lane mutant group catches 28 of 30 in ``all`` and 19 of 20 in
       ``control`` on the cases of 1384a8a (survivors 8, 26 and 98).
     - closed
   * - D5
     - "Within the record's 2%" was looser than the four-lane goals. The
       160 MHz grade has 0.31 mW of power and 0.045 ns of setup in hand,
       and a netlist rebuilt with changed flow settings once moved by
       0.32 mW. Release 4.0 edits the flow's settings, the floorplan stage
       and the synthesis script, so a four-lane rebuild at 81.01 mW would
       be within 2% of the record and still fail the 160 MHz goal.
     - The four-lane synthesized netlist and routed DEF stayed byte for
       byte release 3.1's up to commit fb4c988, shown by hash in ``make
       signoff`` (``make check-release31``), and the netlist was proved
       equal to release 3.1's RTL (``make equivalence-release31``). Both
       checks are now out of the build.
     - A clean build of 7fa2424 and the build of the release 4.0 tree give
       the same sha256 for both files, and the check fails on a netlist
       copy with one byte changed (``SAME BUILD FAIL: 1 of 2 files
       changed``). ``equivalence-release31`` proved the netlist equal up
       to commit fb4c988.
       ``make compare OLD=7fa2424 NEW=62de201``: 156 runs pass, two- and
       four-state. SIGNOFF PASS on both four-lane configurations is the
       release run's.
     - closed by hash up to commit fb4c988; the four-lane sign-offs
       follow in the release run

Release 4.1: the five-lane centre tap
-------------------------------------

Release 4.1 moves the five-lane derivative's centre tap from tap 6 to tap
5, so that both outputs reach DD from the reset taps within the
specification's 20,000 symbols, and makes the change as a metal-only ECO on
release 4.0's routed derivative (release 4.1's ECO notes). The plan of the
change was reviewed, and the findings are T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 27 13

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - T1
     - Side-by-side runs of release 4.0 and 4.1 cannot show the ECO's
       scope. Every five-lane case from the reset taps differs between the
       two by design, and runs that agree say nothing about states that
       their cases never reach, so the runs cannot show that nothing
       outside start-up changed.
     - The scope is proved on the netlists. Release 4.0's routed netlist
       is swept against the ECO'd one register by register, every point
       that differs must be reached from the request or mask nets, and
       with the start-up counter held to its reachable states and steps 10
       to 13 left out the two are proved equal. The side-by-side runs keep
       only release 4.0's two workload cases, which write the start taps
       before the first sample, with the SRAM pins compared from core
       cycle 300.
     - ``make eco-scope``: 150 points differ, all expected, none outside
       steps 10 to 13. It fails on a copy with a changed combiner gate (52
       unexpected points) and on a wrong step decode (66 points outside
       steps 10 to 13). ``make compare OLD=3535668 NEW=build/eco1/src``
       on the two workload cases: 8 of 8 runs agree, two- and four-state
       (release 4.1's ECO notes, "Checks, proofs and views").
     - closed
   * - T2
     - A goal of 20,000 symbols on the bench's DD figure cannot tell
       release 4.0 from 4.1. Release 4.0's reset taps bring both outputs
       into DD after 19,968 symbols on one seed, so a run that reverted to
       tap 6 could still pass.
     - The sign-off goal ``bench_dd_entry_symbols`` is at most 16,384, and
       the specification gives both measures of DD entry for all eight
       seeds, first entry and staying to the end.
     - The bench's figure of 13,056 at the workload's seed on the patched
       copy, and the eight-seed table of the patched
       ``five_lane_convergence.py`` (specification, "Convergence").
     - closed; sign-off's goals check judges the bound in the release run
   * - T3
     - The plan gave the new centre as "the odd tap at or just below the
       middle". Read at ten taps that gives 3, which would change the
       four-lane block as well.
     - The specification states the rule against ``TAPS / 2``:
       ``CENTRE_TAP = (TAPS / 2 - 1) | 1``, which gives 3, 5 and 5 at
       three, four and five lanes. ``make eco-cases`` refuses a patch that
       changes a four-lane case.
     - The specification's size table. Up to commit fb4c988 the four-lane
       netlist's hash was unchanged (``make check-release31`` in ``make
       signoff``), and every four-lane case is byte-identical in the
       patched copy.
     - closed
   * - T4
     - The pending row ``five_lane_acquisition`` records that from the
       reset taps the derivative reaches DD only after 19,968 to 30,208
       symbols. Release 4.1 answers it, but left in the list it would
       describe release 4.0 as if it were current, and taken out without a
       measurement it would rest on the plan alone.
     - The row is removed once the patched model has both outputs in DD
       within 20,000 symbols from the reset taps on all eight seeds.
       Release 4.0's figures stay in run record acquisition-01 and the
       release notes.
     - The patched ``five_lane_convergence.py``, which fails when a seed
       misses the figure: from the reset taps the slowest seed stays in DD
       from symbol 19,456. ``signoff/pending`` has no five-lane acquisition
       row.
     - closed

Release 5.0: the five-lane derivative at 160 MHz
------------------------------------------------

Release 5.0 folds release 4.1 into the RTL and gives the five-lane
derivative the 160 MHz grade on a new layout in release 4.0's outline, as
a drop-in for release 4.1 (plan, "Release 5.0: the five-lane derivative at
160 MHz"). The plan of the change was reviewed, and the findings are V1 to
V5. Release 5.0 is in progress; the status column says what has run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 27 13

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - V1
     - The plan kept the TopMetal1 straps but let the SRAMs move. The
       upright banks take their array supply only from the TopMetal1
       straps over their supply windows, so a bank moved to widen the lane
       strip loses its supply or needs a new strap, which moves the chip's
       feed points.
     - The die, every pin, the SRAMs' positions and orientations and every
       strap stay release 4.0's. The five-lane layout reads release 4.0's
       outline and pins from ``checks/reference/release40_drop_in.json``,
       written by ``checks/drop_in.py --write`` from release 4.0's routed
       DEF.
     - ``make five-lane-check-drop-in`` (CI, on the placement) and
       ``make five-lane-check-drop-in-routed`` (``make five-lane-checks``),
       with a self test that fails on a copy with one pin moved by a track
       and on one with an SRAM moved by a site; LVS and the grid check in
       sign-off.
     - drop-in passed on the placement and the routed block of run record
       pnr-15; sign-off open
   * - V2
     - The two power bounds contradicted each other: on one layout the
       grades scale by 1.133, so a layout that just meets 105.0 mW at
       160 MHz reads 92.65 mW at 140 MHz and fails 92.0, and 92.0 left
       less than a rebuild's drift.
     - One allowance of 5% over release 4.1 at both grades: 106.0 mW at
       160 MHz and 93.5 mW at 140 MHz, goals of
       ``signoff/grundy_xpic_5lane.toml`` and
       ``signoff/grundy_xpic_5lane_140.toml``, with the breakdown by group.
     - Sign-off's ``power`` and ``goals`` in both five-lane configurations
       in the release run, and ``make five-lane-power-report``.
     - open: sign-off at 160 MHz on pnr-15's run 2 read 107.64 mW; the
       140 MHz grade not run
   * - V3
     - The fallback "released only if it meets every goal that release 4.1
       meets" took in the ECO's goals of no cell added, removed, moved or
       resized, which no new layout meets, and the DD bound of 16,384
       symbols would have left main with the ECO's configuration.
     - ``bench_dd_entry_symbols`` at most 16,384 in both five-lane
       configurations; the fallback names its goals.
     - Sign-off's ``goals`` in both five-lane configurations. The bench
       figure is 13,056 symbols on the fold (CI's bench group).
     - goals written; sign-off open
   * - V4
     - Not a fault. Adding four-lane versions of the new cases was said to
       fail the lock, but the lock compares only the files it holds.
     - None needed. The four-lane runs keep their case lists; no four-lane
       versions of the new cases were added.
     - Sign-off's ``lock`` check on both lane counts.
     - closed, no change
   * - V5
     - A fixed die and a bound on routed cell area do not hold the
       specification's 52% starting utilization: a scan-inserted netlist
       34,000 um2 larger starts near 53.4% and still routes under the
       area bound.
     - The five-lane layout's fixed outline counts the planned spares, as
       release 4.0's derived outline did, and the placement check holds
       the floorplan to 52% within 1% (``outline_counts_spares`` in
       ``flow/layout_five_lane.tcl``).
     - ``make five-lane-check-place`` (CI): the 6.25 ns netlist starts at
       52.8% (pnr-15).
     - passed at 52.8%; the check's own self tests do not yet include a
       floorplan over the utilization tolerance
