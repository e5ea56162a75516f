Grundy-XPIC reference model
===========================

The reference model in ``model/grundy_xpic_model.py`` computes what the block
sends for a given input beat sequence, bit for bit, following the
specification. It takes ``LANES`` (3, 4 or 5) and works one beat at a time:
a data beat adds a sample, the last sample of a symbol runs that symbol's
slot, and a write, read or spare beat is carried out where it stands in the
stream. Sums are exact Python integers, and only the correlation words wrap to
32 bits. The lane mapping changes no result except the order in which a
snapshot copies the taps, so the model keeps the taps by (subfilter, tap) and
uses the mapping only to group them into the words that a snapshot copies.

A slot runs in this order: the snapshot copy of the word read for this symbol,
the butterfly, the penalties from the sums through the previous symbol, the
errors and window sums, the correlation update, the window end, and the tap
update of subfilter n mod 4 with the error of symbol n-3. The model has no
notion of clocks, so stalls, backpressure and latency are left to the
testbench.

Running it
----------

``python3 model/grundy_xpic_model.py --case tests/cases/NAME --trace FIRST:LAST``
runs a case and prints one entry per symbol: y1 and y2, the slicer errors,
the penalties, the total errors, both modes, both running window sums, the
five correlation sums after the symbol, and the taps of the subfilter that the
slot updated. ``--check`` compares the output with ``expected.hex``. The
lane count is read from the case's ``info.txt``.

``python3 model/make_cases.py`` writes every case under ``tests/cases``, and
running it again gives the same files. ``python3 model/figures.py`` prints
every figure on this page, for LANES = 3 and 4 (about 35 s on four processes),
and ``--lanes`` picks other sizes.

Test cases
----------

Each line of ``input.hex`` and ``expected.hex`` is one beat,
``{2'b00, tuser[1:0], tdata[47:0]}`` in 13 hex digits, and the last line is
the terminator ``8000000000000``.

===============  ======  =======  ===================================================
case             LANES   symbols  what it exercises
===============  ======  =======  ===================================================
workload         3       13,000   main scenario with reset values, both outputs reach DD
decorrelation    3       4,000    both outputs started on the H stream, penalty on
config           3       1,400    every register class at both slot phases, spare beats,
                                  taps saturating in every lane, C_0 at the rounding
                                  edges, forced DD, a snapshot with tap writes, RESTART
restore          3       1,600    RESTORE before any snapshot, a RESTORE during a snapshot
clipped          3       1,900    corner inputs, outputs at +/-2047, correlation bound,
                                  window sums read after every window end
reset_a          3       700      traffic before the core reset
reset_b          3       420      fresh start, correlation reads at symbols 248 to 275
lanes4           4       600      taps, tap reads, a snapshot and a saturating tap in
                                  every lane at TAPS = 10
lanes5           5       600      the same at TAPS = 12
===============  ======  =======  ===================================================

The main cases are built at LANES = 3, the size of the block, and the two
lane cases are for the RTL built at 4 and 5. The set takes about 1.2 MB. The
workload is longer than the others because the outputs need about 12,000
symbols to reach DD at LANES = 3 (below).

Two parts of the config case reach saturation logic that ordinary traffic
never does. After symbol 200 both shifts are set to 24, so every correction
rounds to zero, and two taps of each lane are written. One of them holds
-32768 on both rails and must read back as -32767 once its subfilter has been
updated, because the update saturates symmetrically. Both taps are then
written at -32767 and +32767 and adapted with ordinary shifts, which
saturates about half of the rails. From symbol 300 the imaginary rail of C_0
is written with 16 values at the edges of c_l (for example 0x7FFF8000, which
rounds up past 32767, and 0x7FBF8000, just below it) before each of four
symbols, with the penalty on and CMA_SHIFT at 8, so a change of one in c_l
changes the penalty, and every tap is read back three symbols later.

Scenario
--------

``model/scenario.py`` builds the 2x2 channel. Two independent 256-QAM streams
(levels +/-1 to +/-15 per rail) pass through a raised-cosine pulse (roll-off
0.25, 0.1 symbol timing offset) sampled at T/2. Each branch sees its own
stream through five T/2 paths with echoes at -19 to -24 dB, and the other
stream through four paths at -12 dB (H) and -14 dB (V) in total. The branches
are turned by 20 and -25 degrees, white noise gives 32 dB SNR, and the result
is scaled to 190 rms per rail and rounded to 10 bits. Draws are made for at
least 32,768 symbols and cut, so a short run of a seed is a prefix of a long
one. The Wiener solution with the block's tap span reaches -32.9 dB with 7
taps (LANES = 3) and -33.4 dB with 10 taps (LANES = 4), as slicer error power
relative to the constellation power, which is 696,320 at the output scale.

Reset values
------------

=================  ========  =========================================================
field              value     reason
=================  ========  =========================================================
CMA_SHIFT          13        12 turns the phase faster but leaves the outputs too noisy
                             to pass CONV_THRESHOLD on some seeds, 14 is slower
DD_SHIFT           10        DD has to finish the acquisition that CMA started, a time
                             constant of about 240 symbols, with negligible excess error
PENALTY_SHIFT      15        a same-stream penalty of about 70 per rail, while the
                             penalty from chance correlation stays near 4
MODULUS            2435      E[a^4] / E[a^2] per rail at the DD levels, divided by 256
CONV_THRESHOLD     15200     an unconverged output sums 16,400 +/- 420 per window, a
                             converged one about 6,000
LOSS_THRESHOLD     16000     a lost output returns to CMA within one or two windows
=================  ========  =========================================================

The window sum of an output whose decisions are random is close to
256 x 2 x 32, so CONV_THRESHOLD has to sit only a few standard deviations below
it. We measured that DD with DD_SHIFT = 10 pulls in from a window sum of about
15,000 once the phase is within a few degrees, which is what CMA can deliver.

The values were chosen at LANES = 4 and are kept at 3, where every seed still
acquires (below). The window sums hardly depend on the tap count. Over the
eight seeds, CMA windows between symbols 2,560 and 8,000 average 17,060 at
LANES = 3 and 17,045 at 4 (standard deviation 570), and DD windows after
symbol 20,000 average 6,660 and 6,510.

Acquisition and error floor
---------------------------

With the reset values, every seed of the main scenario reaches DD on both
outputs with one stream each, at LANES = 3 and at 4. The tables give the
symbol from which each output stays in DD, and the slicer error and symbol
errors over the last 2,000 of 24,000 symbols. LANES = 3 comes first, since it
is the size of the block.

====  ==============  ==============  =================  ============  ===========  ===========
LANES = 3 (7 taps)
-----------------------------------------------------------------------------------------------
seed  DD from, out 1  DD from, out 2  MSE out 1 / out 2  symbol        abs(C_0)     abs(C_0)
                                                         errors        at 255       at end
====  ==============  ==============  =================  ============  ===========  ===========
1     17,152          16,640          -30.7 / -31.5 dB   0 / 0         2.3e7        1.3e7
2     14,080          14,592          -30.9 / -31.5 dB   1 / 2         2.4e7        2.9e6
3     15,616          14,592          -30.9 / -31.3 dB   1 / 0         2.6e7        1.8e7
4     10,496          14,848          -30.8 / -31.5 dB   4 / 0         2.3e7        7.5e6
5     11,776          12,800          -30.8 / -31.7 dB   3 / 1         2.4e7        1.2e7
6     12,288          13,568          -30.9 / -31.6 dB   4 / 0         2.7e7        1.4e7
7     16,896          11,520          -30.7 / -31.5 dB   4 / 0         3.7e7        2.0e6
8     12,544          16,896          -31.1 / -31.6 dB   2 / 0         3.0e7        7.8e6
====  ==============  ==============  =================  ============  ===========  ===========

====  ==============  ==============  =================  ============  ===========  ===========
LANES = 4 (10 taps)
-----------------------------------------------------------------------------------------------
seed  DD from, out 1  DD from, out 2  MSE out 1 / out 2  symbol        abs(C_0)     abs(C_0)
                                                         errors        at 255       at end
====  ==============  ==============  =================  ============  ===========  ===========
1     16,640          9,472           -31.3 / -31.4 dB   0 / 2         2.2e7        1.1e7
2     11,008          11,008          -31.6 / -31.4 dB   2 / 1         2.3e7        2.6e6
3     17,152          11,264          -31.0 / -31.4 dB   4 / 0         2.7e7        1.7e7
4     10,240          10,752          -31.8 / -31.4 dB   2 / 0         2.4e7        8.7e6
5     12,032          10,752          -31.7 / -31.3 dB   3 / 2         2.3e7        1.1e7
6     11,264          9,472           -31.4 / -31.3 dB   4 / 0         2.6e7        1.3e7
7     11,520          11,264          -31.6 / -31.3 dB   4 / 0         3.6e7        2.7e6
8     13,824          10,752          -31.5 / -31.5 dB   2 / 0         3.0e7        9.4e6
====  ==============  ==============  =================  ============  ===========  ===========

=====================================  ===================  ===================
figure (eight seeds, 32 dB SNR)        LANES = 3            LANES = 4
=====================================  ===================  ===================
Wiener bound, stream 1 / stream 2      -32.7 / -33.0 dB     -33.3 / -33.5 dB
both outputs in DD from, mean          15,300               13,000
both outputs in DD from, worst seed    17,152               17,152
mode changes per run                   4 to 6               2 to 4
slicer error, mean / worst output      -31.2 / -30.7 dB     -31.4 / -31.0 dB
symbol errors in 32,000 symbols        22 (6.9e-4)          26 (8.1e-4)
slicer error with the noise removed    -36.0 to -40.4 dB    -39.1 to -41.2 dB
=====================================  ===================  ===================

With 7 taps the outputs take about 2,300 symbols longer on average to settle,
and an output more often drops back to CMA for a window or two before it
stays in DD. The slowest seed settles at symbol 17,152 at both sizes. After
convergence the slicer error is 0.2 to 0.3 dB worse, in line with the
0.5 dB that the Wiener bound loses, and the symbol error rate is the same
within its scatter.

At the start, the cross-talk gives abs(C_0) of about 2.5e7 over the first
window. After separation it falls to the level of chance correlation between
independent streams over 256 symbols, about 1e7. The workload case is seed 5,
the seed whose outputs settle first at LANES = 3.

The 16-bit taps stop about 2 dB short of the Wiener bound, and reach -36 to
-41 dB with the noise removed. We take -30 dB on the main scenario at 32 dB
SNR as the error floor of the block at either size, which leaves 0.7 dB in
hand at LANES = 3. The taps are not what limits it. At the floor the update term
e x* is about 4,000 per rail, so with DD_SHIFT = 10 a tap still moves by about
4 LSB per update and updates do not stall.

Why acquisition takes 10,000 symbols
------------------------------------

Acquisition within 3,000 symbols is out of reach for the algorithm in the
specification, whatever the register values, and the fixed-point rules are
not the cause. The floating-point version of the same algorithm behaves the
same way. Three measured facts set the time:

* The constant-modulus error is noisy on 256-QAM. Each rail carries 16
  levels, so at perfect equalization the error is only about 4 dB below the
  signal. A step large enough to turn 20 to 25 degrees within 2,000 symbols
  (CMA_SHIFT 11 or 12) leaves the outputs at -20 to -23 dB, where the window
  sum cannot be told from that of random decisions.
* DD on 256-QAM pulls in only from a phase error of about 4 degrees or less
  and a window sum of about 15,000 or less. Started from the Wiener taps turned
  by 8 degrees, or perturbed to -24 dB, DD had not recovered after 3,000
  symbols.
* Each subfilter is updated once in four symbols, which divides the rate of
  every adaptation by four at the same excess error.

With CMA_SHIFT = 13, CMA takes 9,000 to 17,000 symbols to bring both outputs
into the DD pull-in range. A shorter acquisition needs either a carrier phase
loop ahead of the slicer or a blind error with less self-noise than the
constant-modulus error, both of which change the specification.

Decorrelation
-------------

The decorrelation case writes the VH centre tap to 4096 and the VV centre tap
to 0, so both outputs start on the H stream, and sets PENALTY_SHIFT to 10 for
the first 2,000 symbols and 13 after. The table compares it with the same run
at DECORR_EN = 0, and with a variant in which the VH tap sits one symbol
later (two taps after the centre, t = 5 at LANES = 3 and t = 7 at 4), so the
two outputs meet at lag -1. The stream columns give the normalized
correlation of output 2 with each stream over the last 1,000 of 4,000
symbols. Output 1 stays on the H stream in every run (0.94 to 0.98).

=====  =====  ==========  ======================  ======================  ==============  ==============
LANES  lag    DECORR_EN   output 2 with H stream  output 2 with V stream  abs(C) at 255   abs(C) at end
=====  =====  ==========  ======================  ======================  ==============  ==============
3      0      1           0.49                    0.52                    4.0e7           2.4e7
3      0      0           0.91                    0.28                    4.3e7           1.4e8
3      -1     1           0.43                    0.70                    4.0e7           1.6e7
3      -1     0           0.93                    0.24                    4.2e7           1.4e8
4      0      1           0.59                    0.39                    4.0e7           1.1e7
4      0      0           0.93                    0.24                    4.2e7           1.5e8
4      -1     1           0.47                    0.69                    4.0e7           2.3e7
4      -1     0           0.92                    0.28                    4.2e7           1.5e8
=====  =====  ==========  ======================  ======================  ==============  ==============

Without the penalty both outputs stay on one stream and the correlation grows
to its same-stream value (256 x 696,320 = 1.8e8). With it, output 2 leaves
the H stream at lag 0 and picks up part of the V stream, but within 4,000
symbols, and still after 16,000, it ends as a mixture rather than a clean V
stream (at 16,000 symbols, 0.71 H and 0.48 V at LANES = 3, 0.61 and 0.35 at
4). At the end of the lag-0 run at LANES = 4, output 2 carries the H stream
one to two symbols ahead of output 1 (abs(C_1) = 5.5e7, abs(C_2) = 4.6e7,
the other lags near 1e7). At LANES = 3 the correlation is spread over lags -1
to +1 (2.4e7 to 3.1e7) after 4,000 symbols and gathers at lag +1 (7.3e7)
after 16,000. Lags +1 and +2 push only output 1, which holds on to the H
stream, so the pair settles there instead of separating. A penalty shift
below 10 moves output 2 faster but leaves both outputs noisy, and one of 14
or more hardly moves it in this time.

What the model leaves out
-------------------------

The model has no clock. Frames, ready and valid, stalls, the output queue,
latency and the start-up time are checked by the testbench against the
specification, and the model only fixes the order and content of the output
beats. A core reset is a new model instance, so the bench compares the outputs
received before a reset with the start of the case that was cut. The
transmit bus, scan, clock gating and the unknown contents of the SRAMs before
start-up are outside the model.
