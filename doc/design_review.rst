Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had no
part in it and worked concrete cases through it. Each row below is a fault they
could show, with the fix that went into the specification or the plan and the
test or run that covers it. Bench runs are named by their ``+test`` argument.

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
     - TAPS + 8 samples per branch.
     - RTL builds at 4 and 5 lanes compared with the model
       (``make bench-lanes4``, ``make bench-lanes5``)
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
       (``model/figures.py --same-stream``), and the ``same_stream`` case,
       which is not yet in the bench's run list
   * - R23
     - The delay line kept TAPS + 8 samples, sized for an update lag of 3. At
       lag 5 and TAPS = 10 the update of tap 9 in slot n would read x(2n) in
       place of x(2n-18).
     - serious
     - TAPS + 12 samples per branch (22 at four lanes), and an assertion that
       the update port never reads an overwritten sample.
     - that assertion in every bench run, and every case compared bit for bit
       with the model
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
