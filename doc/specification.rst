Grundy-XPIC specification
=========================

Grundy-XPIC separates two cross-polar or line-of-sight MIMO receive branches,
H and V, into two symbol streams. It is a 2x2 butterfly of fractionally spaced
subfilters. Each output acquires blindly with a constant-modulus error, switches
to decision-directed LMS on 256-QAM once its windowed slicer error is small
enough, and is kept away from the other output's stream by a decorrelation
penalty. The block works in slots of 12 clocks, one symbol pair each, at
140 MHz. This document defines what the block computes, symbol by symbol, and
the order in which configuration and data meet. The ports, beat formats and
registers are in the interface description, and the floorplan and clocking in
the implementation plan.

The reference model in ``model/`` follows this document bit for bit. Every
figure that the testbench compares comes from it.

Sizes
-----

``LANES`` sets the size. It is 3, the value at which the first synthesis came
nearest 30,000 cells, and the RTL also builds at 4 and 5.

=====================  =============================  ==================
name                   value                          LANES = 3
=====================  =============================  ==================
``TAPS``               floor(10 x LANES / 4)          7
``CENTRE_TAP``         floor(TAPS / 2)                3
``MAC_CYCLES``         ceil(4 x TAPS / LANES)         10
``TAP_WORDS``          ceil(MAC_CYCLES / 2)           5
``LINE_DEPTH``         TAPS + 8 samples per branch    15
=====================  =============================  ==================

Number formats
--------------

All values are two's complement. A right shift by k "with rounding" adds
2^(k-1) and then shifts arithmetically, so halves round up. A shift by 0
leaves the value unchanged. ``sat(v, b)`` limits v to the symmetric range
-(2^(b-1)-1) to 2^(b-1)-1. Intermediate sums are exact and only C wraps, so
the rounding of a correlation sum near 2^31 needs a 33-bit adder.

=========================  ==========================================
quantity                   format
=========================  ==========================================
input sample x             10 bits per rail
tap w                      16 bits per rail, 4096 is a gain of one
output symbol y            12 bits per rail, sat(., 12)
error e                    12 bits per rail, sat(., 12)
correlation C              32 bits per rail, wraps modulo 2^32
history word               one output symbol
=========================  ==========================================

Samples and symbols
-------------------

Sample beats alternate between the two T/2 instants of a symbol, starting with
the first sample beat after a core reset. Symbol n is made of samples 2n (its
first sample) and 2n+1 (its last). Samples before sample 0 are zero.

The four subfilters are numbered k = 0 (HH), 1 (HV), 2 (VH) and 3 (VV).
Subfilter k reads branch ``in(k)`` (H for HH and VH, V for HV and VV) and
feeds output ``out(k)`` (1 for HH and HV, 2 for VH and VV):

.. code-block:: text

   acc1(n) = sum over t of  w0[t] * xH(2n+1-t) + w1[t] * xV(2n+1-t)
   acc2(n) = sum over t of  w2[t] * xH(2n+1-t) + w3[t] * xV(2n+1-t)
   y1(n)   = sat((acc1(n) >> 12 with rounding), 12)
   y2(n)   = sat((acc2(n) >> 12 with rounding), 12)

for t = 0 to TAPS-1, in full complex arithmetic with no intermediate rounding.
The accumulators need 32 bits. The taps used for symbol n are those left by
the update of symbol n-1's slot, after any configuration that precedes the last
sample of symbol n in the input stream.

Errors
------

Each output j has a mode, CMA or DD, which starts as CMA. For output symbol y
(one rail at a time, yr standing for the real or the imaginary rail):

.. code-block:: text

   slicer      q  = clamp(floor(yr / 128), -8, 7)
               d  = 128 q + 64                       levels +/-64 ... +/-960
   DD error    dd = sat(yr - d, 12)
   CMA error   s  = (yr * yr) >> 8                   no rounding, 14 bits
               cm = sat((yr * (s - R)) >> 12 with rounding, 12)

R is the ``MODULUS`` register. The constant-modulus error is taken on each
rail separately (the modified constant-modulus error). Its cost is not
invariant to rotation, so the taps also remove the carrier phase, to a
multiple of 90 degrees, while they acquire. A plain modulus error would leave
the phase where the channel put it, and decisions would then be wrong for any
channel phase other than a multiple of 90 degrees. The remaining ambiguity of
90 degrees is that of every blind 256-QAM receiver and is resolved downstream.

The mode error is ``cm`` in CMA mode and ``dd`` in DD mode. The total error is

.. code-block:: text

   e1(n) = sat(mode error of y1(n) + pen1(n), 12)
   e2(n) = sat(mode error of y2(n) + pen2(n), 12)

with the penalties below, or zero penalty while ``CONTROL.DECORR_EN`` is 0.
R, ``PENALTY_SHIFT`` and ``DECORR_EN`` are the values in effect for symbol n.

Decorrelation
-------------

The decorrelator keeps five complex sums, one for each lag l from -2 to +2:

.. code-block:: text

   p_l(j) = y1(j) * conj(y2(j-l))      for l = 0, 1, 2
   p_l(j) = y1(j+l) * conj(y2(j))      for l = -1, -2
   C_l(n) = C_l(n-1) + p_l(n) - p_l(n-256)

so each product enters when the later of its two symbols is produced and
leaves 256 symbols later. Outputs of symbols before symbol 0 are zero, and
start-up clears every C_l. The penalties of symbol n use the sums through
symbol n-1 and only symbols already produced:

.. code-block:: text

   c_l     = sat((C_l(n-1) >> 16 with rounding), 16)          per rail
   pen1(n) = sat((sum over l = 0, 1, 2   of c_l       * y2(n-l)) >> P with rounding, 12)
   pen2(n) = sat((sum over l = -2, -1, 0 of conj(c_l) * y1(n+l)) >> P with rounding, 12)

P is ``STEP.PENALTY_SHIFT``. The sums are exact (31 bits suffice). Output 1 is
pushed away from output 2 at lags 0 to +2 and output 2 away from output 1 at
lags -2 to 0, so every lag acts on one of the outputs.

The sums run whatever ``DECORR_EN`` is. The largest value of ``|C_l|`` is
256 x 2 x 2047^2, which is below 2^31, because outputs saturate symmetrically.
Configuration can write any value, and the sum then wraps.

Convergence
-----------

Each output sums ``|ddI| + |ddQ|`` of its slicer error over windows of 256
symbols, symbols 256 w to 256 w + 255, whatever its mode. The sum restarts at
each window and after the ``RESTART`` command. At the end of a window (symbol n
with n mod 256 = 255), after the error of symbol n is formed:

* in CMA mode, a sum below ``CONV_THRESHOLD`` switches the output to DD from
  symbol n+1;
* in DD mode, a sum above ``LOSS_THRESHOLD`` switches it back to CMA from
  symbol n+1.

The completed sum is kept for the status registers. ``RESTART`` puts both
outputs in CMA and clears both running sums; the window boundaries stay where
they are. The first window end after a ``RESTART`` keeps its sums for the
status registers but changes no mode and starts no snapshot, because those
sums cover only part of a window.

A window end at which both outputs are in DD after the switch above, and both
sums are below ``CONV_THRESHOLD``, starts a snapshot of the taps (below).

With the reset values, on the main scenario of the model document (256-QAM,
cross-talk of -12 and -14 dB, branch phases of 20 and -25 degrees, 32 dB SNR),
both outputs settle in DD, one stream each, within 18,000 symbols, and their
slicer error is then at most -30 dB relative to the constellation power. That
figure is the error floor of the block.

Tap update
----------

In the slot of symbol n the update adapts subfilter k = n mod 4 from the error
and samples of symbol m = n - 3:

.. code-block:: text

   e       = e_out(k)(m),  s = STEP.CMA_SHIFT if that error was formed in CMA mode, else STEP.DD_SHIFT
   g[t]    = e * conj(x_in(k)(2m+1-t))             exact, 23 bits per rail
   w[t]   <- sat(w[t] - (g[t] >> s with rounding), 16)

for every t. The taps after this update are used from symbol n+1 on. No update
is made while ``CONTROL.ADAPT_EN`` is 0 or while m is negative, and a skipped
update is not made up later. ``ADAPT_EN`` and the shifts are the values in
effect for symbol n, the slot of the update, while the choice between them
follows the mode of symbol m. The lag of 3
symbols leaves the error about 30 clocks after its own slot starts, and the
next slot that may use it starts at least 36 clocks after that.

Snapshot and restore
--------------------

Each lane's bank holds a working copy and a saved copy of its taps. Start-up
writes the initial taps into both. A snapshot that starts at the window end of
symbol n copies tap word i of every bank, as read for symbol n+3+i, to its
saved place, for i = 0 to TAP_WORDS-1. Word i is copied in the slot of symbol
n+3+i, before that slot's update, and the snapshot completes with the last
word, in the slot of symbol n+2+TAP_WORDS. From then until the next core reset
``STATUS`` bit 2 reads 1. A snapshot that is in progress is not
restarted by another window end. The ``RESTORE`` command copies every saved
word to its working place, in a frame of its own, so no symbol is ever
computed from a mixture of restored and earlier taps.

Lane mapping
------------

The 4 x TAPS products of a symbol are numbered p = 4 t + k. Lane
``p mod LANES`` computes product p in MAC cycle ``floor(p / LANES)``, and keeps
its tap at word ``floor(floor(p / LANES) / 2)``, half ``floor(p / LANES) mod 2``
of its bank (half 0 is bits 31:0). With four lanes, lane k computes subfilter
k, and tap t sits in word t/2. Each lane keeps one accumulator per output.
Addresses 0 to TAP_WORDS-1 of a bank are the working taps and addresses 32 to
32+TAP_WORDS-1 the saved taps.

Start-up
--------

After a core reset the banks hold unknown data. The start-up sequence writes
the initial taps (``INIT_TAP`` = 8192 at the centre tap of HH and VV, every
other tap zero) into the working and saved words, clears the five correlation
words and clears all 256 words of both history banks. It takes
``STARTUP_CYCLES`` clocks, about 260. ``s_axis_tready`` and ``m_axis_tvalid``
stay low until it ends, and the symbol count, modes and window sums start
from zero.

The symbol slot
---------------

Once start-up ends, the core runs frames of 12 clocks without pause. A frame
either carries one symbol (a symbol slot) or is idle. The input stream is
held so that

* the first sample of a symbol can be accepted in any cycle;
* the last sample of a symbol is accepted only in the last two cycles of a
  frame, so its slot starts one or two clocks later, and only if an output
  place is reserved for it;
* a configuration beat is accepted under the same rule as the beat it
  replaces in the stream, and ``s_axis_tready`` then stays low until it has
  been carried out.

``s_axis_tready`` is one registered signal for every beat type, so a source
never sees a beat type refused that another would have got. A source that runs
ahead is held, and an output stall holds the source instead of building a
backlog.

Latency is counted from the handshake of a symbol's last sample to the first
cycle in which ``m_axis_tvalid`` shows that symbol. It is at most 24 clocks.

Configuration in stream order
-----------------------------

A configuration beat is carried out after every symbol whose last sample
precedes it in the input stream has left the error unit and the decorrelator,
and before any later symbol's slot starts. It takes an idle frame of its own.
Hence:

* a register write takes effect from the first symbol whose last sample
  follows it;
* a tap write replaces the tap for every later symbol, and the pending
  updates of earlier errors are then applied to the written value;
* a correlation write replaces the sum after the products of every earlier
  symbol have entered and left, and before those of any later one;
* a read returns the state after every earlier symbol and before any later
  one: the taps that the next symbol will use, the correlation through the
  last symbol, the modes and sums after the last symbol's error.

Every read gets exactly one reply, in stream order with the symbols: a reply
leaves after every symbol whose last sample preceded the read and before every
later one. Writes get no reply. An output place is reserved for each symbol
when its last sample is accepted and for each read when it is accepted, so an
output stall of any length loses nothing.

Resets
------

``core_rst_n`` and ``tx_rst_n`` each pass a reset synchronizer in their own
domain, which asserts and releases on a clock edge. A core reset empties the
core: symbols in flight and unsent replies are dropped, the registers return
to their reset values and start-up runs again. It never touches the transmit
bus. A transmit reset clears both bus stages, so ``tx_bus_out`` is low while it
lasts and for two ``tx_clk`` cycles after, and it never touches the core.

Transmit bus
------------

``tx_bus_out`` is ``tx_bus_in`` delayed by two ``tx_clk`` cycles, bit for bit.

Freeze
------

The RTL is frozen at commit 441e76a with ``LANES = 3``. The outline that 52%
starting utilization gives for it is a die of 1747.68 x 1092.42 um
(1,909,201 um2) around a core of 1723.68 x 1077.30 um. A later change to the
RTL or the outline is made as an ECO.
