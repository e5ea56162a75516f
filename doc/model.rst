Grundy-XPIC reference model
===========================

The reference model in ``model/grundy_xpic_model.py`` computes what the block
sends for a given input beat sequence, bit for bit, following the
specification. It takes ``LANES`` (3, 4 or 5, default 4) and works one beat at
a time: a data beat adds a sample, the last sample of a symbol runs that
symbol's slot, and a write, read or spare beat is carried out where it stands
in the stream. Sums are exact Python integers, and only the correlation words
wrap to 32 bits. The lane mapping changes no result except the order in which
a snapshot copies the taps, so the model keeps the taps by (subfilter, tap)
and uses the mapping only to group them into the words that a snapshot copies.

A slot n runs in this order: the snapshot copy of the word read for this
symbol, the butterfly, the slicer and mode errors of symbol n with the window
sums, the penalties and total errors of symbol n-2 from the sums through
symbol n-1, the correlation update with the products of symbol n (or the
correlation write that replaces it), the window end, and the tap update of
subfilter n mod 4 with the error of symbol n-5. The mode error of a symbol is
held with the ``DECORR_EN``, ``PENALTY_SHIFT`` and ``PENALTY_FLOOR`` of its
own slot until its penalty is formed. A correlation write is held until the
slot whose update it replaces, and the read of a correlation register returns
the sum without it. The written rail then starts again from the next slot's
product and drops no leaving product for 256 slots (specification,
"Decorrelation"). The model has no notion of clocks, so stalls, backpressure
and latency are left to the testbench.

Running it
----------

``python3 model/grundy_xpic_model.py --case tests/cases/NAME --trace FIRST:LAST``
runs a case and prints one entry per symbol n: y1 and y2, the slicer errors,
both modes and both running window sums of symbol n, then the penalties and
total errors of symbol n-2, the five correlation sums after the slot, and the
taps of the subfilter that the slot updated. ``--check`` compares the output
with ``expected.hex``. The lane count is read from the case's ``info.txt``.

``python3 model/make_cases.py`` writes every case under ``tests/cases``, and
running it again gives the same files. With ``--five-lane`` it writes the
cases of the five-lane runs at LANES = 5 into ``tests/cases/five_lane``,
release 4.1's ``centre_taps``, ``reset_centre_a`` and ``reset_centre_b``
among them (testbench document, "Release 4.1: the patched five-lane
bench"). ``python3 model/figures.py`` prints the Wiener bounds, acquisition
of eight seeds and the decorrelation runs for LANES = 4 and 3 (about 25 s
on four processes). ``--same-stream`` prints the same-stream starts at
every lag offset and the eight seeds only, and
``--symbols``, ``--release``, ``--measured``, ``--penalty-shift`` and
``--decorr-off`` set the run length, a return of PENALTY_SHIFT to its reset
value, the length over which errors are taken and the seeds' penalty
settings.

Two checks of the model itself stand beside it. ``python3
model/test_lag_convention.py`` builds y2(k) = y1(k+d) for d from -2 to +2,
checks that the correlation peaks at lag +d and that each output's penalty
points along its own symbol, and prints PASS. With ``--flip correlation`` or
``--flip penalty`` it runs against the model with the lag sign reversed in
that place, and fails (eight and four failures). ``python3
model/slicer_mutants.py`` runs every case with each one-bit change of the
slicer's clamp at -8 (each bit of the constant, the condition stuck at 0 or
1, and inverted), as the RTL forms the slicer point. Every change that alters
the slicer for some rail changes outputs of several cases, and the one that
changes none, the bound moved to -7, gives the same slicer point for every
rail. The check fails when a change that alters the slicer leaves every
output as it was, as it does on ``--case reset_a`` alone.

Test cases
----------

Each line of ``input.hex`` and ``expected.hex`` is one beat,
``{2'b00, tuser[1:0], tdata[47:0]}`` in 13 hex digits, and the last line is
the terminator ``8000000000000``.

==================  ======  =======  ===================================================
case                LANES   symbols  what it exercises
==================  ======  =======  ===================================================
workload            4       13,000   main scenario, seed 7, with reset values, both
                                     outputs reach DD and snapshots are taken
decorrelation       4       4,000    both outputs started on the H stream, penalty on
same_stream         4       4,000    five same-stream starts, output 2 ahead by d = -2
                                     to +2, so the penalty acts at every lag
config              4       1,400    every register class at both slot phases, spare beats,
                                     taps saturating in every lane, C_0 at the rounding
                                     edges, correlation writes in traffic, forced DD, a
                                     snapshot with tap writes, RESTART
restore             4       1,600    RESTORE before any snapshot, a RESTORE during a snapshot
clipped             4       1,900    corner inputs, outputs at +/-2047, correlation bound,
                                     window sums read after every window end
reset_a             4       700      traffic before the core reset
reset_b             4       420      fresh start, correlation reads at symbols 248 to 275
restart_snapshot    4       1,100    RESTART just after a snapshot's window end and at a
                                     window start, SAVED_TAP writes around each copy
correlation_writes  4       700      real samples, correlation writes that change the
                                     outputs through both rails' rounding
correlation_window  4       900      correlation writes of the value read and of 0, a
                                     second write within 256 symbols, both rails of one
                                     lag, and every register read within and past the
                                     256 symbols after each write
correlation_edge    4       338      outputs held at the rails bring the imaginary sum of
                                     C_0 to 0x7FBF4E17 in the 256th slot after a write
                                     of 0, just below the saturation of c_l, and the
                                     taps that its penalty moves are read back
lanes3              3       600      taps, tap reads, a snapshot and a saturating tap in
                                     every lane at TAPS = 7
lanes5              5       600      the same at TAPS = 12
==================  ======  =======  ===================================================

Six cases exercise the penalty floor. Release 1.2 carried them in a patch
of its ECO, and release 2.0 has them in ``tests/cases``, where
``make_cases.py`` writes them together with every case above:

==================  ======  =======  ===================================================
case                LANES   symbols  what it exercises
==================  ======  =======  ===================================================
floor_edges         4       520      register writes of the floor's edge values read back,
                                     floors equal to and one above a lag's larger rail,
                                     and written correlation words at the rounding and
                                     saturation edges of c_l against the floor
floor_timing        4       300      40 floor writes just before and just after a last
                                     sample, each pinned: one symbol earlier or later
                                     would change the outputs
floor_hold          4       300      a floor write, then every beat type that the
                                     configuration bus carries, then its readback
floor_traffic       4       1,200    61 random floor writes in traffic
floor_same_stream   4       1,200    two same-stream starts with the floor at 265
workload_floor      4       13,000   the workload with the firmware's rule, including a
                                     ``RESTART`` with the floor cleared ahead of it
==================  ======  =======  ===================================================

Each floor case is checked when it is written to change an output symbol
against the model with the floor ignored, and its ``info.txt`` names the
first symbol that differs. In the bench they join the ``config``,
``decorrelation``, ``restore`` and ``backpressure`` runs, and the
``workload`` run stays at floor 0 (testbench document, "Runs").

The main cases are built at LANES = 4, the size of the block, and the two lane
cases are for the RTL built at 3 and 5. The set takes about 2.1 MB, 0.75 MB of
it the floor cases. The workload is longer than the others because both
outputs are in DD only after 11,500 to 19,200 symbols, depending on the seed
(below). Its seed is the one whose outputs both settle first at LANES = 4,
output 2 after symbol 11,007 and output 1 for good after 11,519.

The ``same_stream`` case brings the penalty from a same-stream start to every
lag in turn, for the bench to compare bit for bit. Each of its five segments
of 800 symbols begins with RESTART, writes of every working tap that put both
outputs on the H stream with output 2 ahead by d symbols, and writes of zero
to the correlation words. The sum at lag +d then falls from 3.9e7 to 5.2e7
after the first window to 2.6e7 to 2.9e7 at the end of the segment. The case
does not show separation or DD, which take tens of thousands of symbols
(below) and are shown only by the model runs.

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

From symbol 430 the config case writes correlation words in traffic. The word
written before the last sample of symbol 430 still reads as the running sum
after symbol 430 and as the written value after 431, whose update the write
replaces. The case also writes one word before two consecutive symbols
(each write replaces its own slot's update), one word twice before one
symbol (the second counts) and all ten words at once, with the penalty shift
at 9 and CMA_SHIFT at 10 so the written sums reach the taps, which are read
back.

The config case never lets a written rounded value change an output through
both rails, so two mutants of the correlation write path survived it: the
pending rounded value of C_0's real rail clocked at the wrong time, and a
saturation constant in the rounding of the imaginary rail. The
``correlation_writes`` case is made for them. Its samples are real, so with
the initial taps every output, product and imaginary correlation rail stays
exactly real until a penalty has an imaginary part. After symbol 300 both
rails of C_0 are written as 0x7FFF8000, the real rail last, with
PENALTY_SHIFT 12. The written value sets c_0 for the penalty of one symbol,
so the rounding of the written value meets the saturation edge, and the next
update starts both rails again from their own products. Later writes put
C_+1 and C_0 at the negative edge and at 0x7FBF8000. With either mutant
applied to a copy of the RTL of commit 751e1e3, the bench failed on this case (first
differing output beat 317 for the rounding constant, 315 for the pending
value) and passed ``config``.

The ``restart_snapshot`` case forces a snapshot at the window end of symbol
255 (both thresholds at 0xFFFFF) and sends RESTART right after it, before that
symbol's error is complete. The snapshot still completes and ``STATUS`` reads
4 after symbol 270, and because the RESTART fell at a window start, the window
end of 511 changes no mode although its window is complete. SAVED_TAP writes
before and after the copy of their word show which are overwritten. A second
snapshot from the window end of 767 meets a RESTART between the samples of
769 and completes as well.

Release 2.1: RESTART and the floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 a ``RESTART`` also clears the penalty floor, as a write of 0
in its place would (interface document, "Where requests meet"). At release
2.1's commit 0024903 the model and cases were patches of the ECO, which
``make eco-sources`` applied to a copy under ``build/eco2/src``, while
``model/`` and ``tests/cases`` stayed as at release 2.0. Release 3.0 put
them in ``model/`` and ``tests/cases``. The model change is one line, in
which a ``COMMAND`` write with bit 1 sets the floor to 0 along with the modes
and window sums that it already resets. Because the model carries out a write
where it stands in the stream and holds each symbol's floor with its mode
error, this is exactly a write of 0 in the place of the ``RESTART``, and the
penalties of the two symbols before it keep the old floor.

The patched ``make_cases.py`` writes five more cases, each at LANES = 4 with
the floor at 265 (``CMA_SHIFT`` 10 and ``PENALTY_SHIFT`` 12 where the case
sets the shifts):

==================  ======  =======  ===================================================
case                LANES   symbols  what it exercises
==================  ======  =======  ===================================================
restart_floor       4       500      15 ``RESTART`` beats with the floor set and no write
                                     of 0 ahead, in turn the last configuration beat
                                     before a last sample and just after one,
                                     each followed by a floor read and a write back to
                                     265 four to eleven symbols later
command_floor       4       420      every kind of ``COMMAND`` beat with the floor set,
                                     each followed by a floor read: ``RESTORE`` alone
                                     and with the unnamed bits set, both bits,
                                     ``RESTART`` with the unnamed bits set, ``RESTART``
                                     with a floor write in the next beat, release 2.0's
                                     write of 0 ahead of ``RESTART``, and a ``COMMAND``
                                     of 0
reset_floor_a       4       700      the traffic of ``reset_a`` with the floor at 265 and
                                     a ``RESTART`` before the last sample of 60, cut by
                                     the core reset while the floor is set again
reset_floor_b       4       420      the beats of ``reset_b`` after that reset, opened by
                                     a floor read (0), the floor written after 100 and
                                     cleared by a ``RESTART`` after 300
tx_reset_floor      4       600      the floor read after every symbol from 10 on,
                                     through the transmit resets, with a ``RESTART``
                                     after 300 and the floor written back after 320
==================  ======  =======  ===================================================

Each of them is checked when it is written. Its outputs must equal
those of the same beats with a floor write of 0 ahead of every ``RESTART``,
in the patched model and in a model whose ``RESTART`` leaves the floor as
release 2.0 does, and some output symbol must differ between the two models.
The ``info.txt`` names that symbol (37 in ``restart_floor``, 108 in
``command_floor``, 75 and 310 in the reset pair, 307 in ``tx_reset_floor``)
as well as the first symbol that differs with the floor ignored. The writer
moves each clear of ``restart_floor`` one symbol earlier and one later, and
each move must change the outputs, so every clear is pinned to its symbol.
In ``command_floor`` a clear at a ``RESTORE`` or at a ``COMMAND`` of 0, or the
loss of a floor write that follows a ``RESTART``, must each change the
outputs. The clear of ``reset_floor_a`` must show more than 20 symbols before
the earliest core reset that the bench can place (after symbol 209). In the
patched bench the new cases join the ``config``, ``restore``,
``core-reset-backpressure`` and ``tx-reset`` runs (testbench document,
"Release 2.1: the patched bench"). They add 0.14 MB to the set.

Release 2.0's ``floor_same_stream`` writes the floor before the ``RESTART``
that opens each segment, with no write of 0. Under the new rule it would run
at floor 0 throughout, and its outputs would differ from symbol 18 on. The
patched case writes the floor again in the beat after each ``RESTART``, so
its outputs are the same whether or not ``RESTART`` clears the floor. The
writer stops if the two models disagree on it, and at release 2.1 ``make
eco-cases`` checked that its ``expected.hex`` was still release 2.0's.
``workload_floor`` keeps release 2.0's write of 0 ahead of its ``RESTART``,
which gives the same outputs under either rule, and no other case of release
2.0 changes.

Scenario
--------

``model/scenario.py`` builds the 2x2 channel. Two independent 256-QAM streams
(levels +/-1 to +/-15 per rail) pass through a raised-cosine pulse (roll-off
0.25, 0.1 symbol timing offset) sampled at T/2. Each branch sees its own
stream through five T/2 paths with echoes at -19 to -34 dB, and the other
stream through four paths at -12 dB (H) and -14 dB (V) in total. The branches
are turned by 20 and -25 degrees, white noise gives 32 dB SNR, and the result
is scaled to 190 rms per rail and rounded to 10 bits. Draws are made for at
least 32,768 symbols and cut, so a short run of a seed is a prefix of a long
one. The Wiener solution with the block's tap span reaches -32.9 dB with 7
taps (LANES = 3) and -33.4 dB with 10 taps (LANES = 4), as slicer error power
relative to the constellation power, which is 696,320 at the output scale.

The paths are fixed, and a seed draws only the streams and the noise. Seed s
takes both streams and then the noise from ``numpy.random.default_rng(s)``,
and the eight draws behind the acquisition figures are seeds 1 to 8. Path k
of a branch is delayed by k T/2 samples, so each branch's own stream has its
main path at delay 2. The gains are amplitudes, and the four cross paths of
a branch are scaled together to -12 dB (H) or -14 dB (V) in power.

===========  =============  =============  ==========  ==========
delay (T/2)  H, own stream  V, own stream  H, from V   V, from H
===========  =============  =============  ==========  ==========
0            0.03j          0.02j          0.1         -0.15j
1            -0.06 + 0.03j  0.05 - 0.03j   1.0         1.0
2            1.0            1.0            0.3j        0.25
3            0.1 + 0.05j    -0.08 + 0.06j  -0.2        0.1 + 0.1j
4            -0.03j         0.03
===========  =============  =============  ==========  ==========

Reset values
------------

=================  ========  =========================================================
field              value     reason
=================  ========  =========================================================
CMA_SHIFT          13        12 turns the phase faster but leaves the outputs too noisy
                             to pass CONV_THRESHOLD on some seeds, 14 is slower
DD_SHIFT           10        DD has to finish the acquisition that CMA started, a time
                             constant of about 240 symbols, with negligible excess error
PENALTY_SHIFT      15        a same-stream penalty of about 70 (abs(c) = 2,750 at
                             abs(C) = 1.8e8, times an output of rms 834, over 2^15),
                             while the penalty from chance correlation over the five
                             lags has an rms of 9 to 11
MODULUS            2435      E[a^4] / E[a^2] per rail at the DD levels, divided by 256
CONV_THRESHOLD     15200     an unconverged output sums 16,400 +/- 420 per window, a
                             converged one about 6,000
LOSS_THRESHOLD     16000     a lost output returns to CMA within one or two windows
=================  ========  =========================================================

The window sum of an output whose decisions are random is close to
256 x 2 x 32, so CONV_THRESHOLD has to sit only a few standard deviations below
it. We measured that DD with DD_SHIFT = 10 pulls in from a window sum of about
15,000 once the phase is within a few degrees, which is what CMA can deliver.

The values were chosen at LANES = 4 with the split penalty of the earlier
plan and are kept for the five-lag penalty, with which every seed still
acquires at 4 and at 3 lanes (below). The window sums hardly depend on the tap
count or the penalty. Over the eight seeds, CMA windows between symbols 2,560
and 8,000 average 17,040 at LANES = 4 and 17,060 at 3 (standard deviation
about 540), and DD windows after symbol 20,000 average 6,870 and 6,770.

Acquisition and error floor
---------------------------

With the reset values, every seed of the main scenario reaches DD on both
outputs with one stream each, at LANES = 4 and at 3. The tables give the
symbol from which each output stays in DD, the slicer error and symbol errors
over the last 2,000 of 24,000 symbols, abs(C_0) after symbol 255 and the
largest abs(C_l) over the five lags at the end. They come from ``python3
model/figures.py`` with the five-lag penalty.

====  ==============  ==============  =================  ============  ===========  ===========
LANES = 4 (10 taps)
-----------------------------------------------------------------------------------------------
seed  DD from, out 1  DD from, out 2  MSE out 1 / out 2  symbol        abs(C_0)     largest C
                                                         errors        at 255       at end
====  ==============  ==============  =================  ============  ===========  ===========
1     13,312          13,056          -31.4 / -30.8 dB   0 / 3         2.3e7        1.7e7
2     15,104          12,544          -31.3 / -31.2 dB   2 / 0         2.4e7        1.3e7
3     16,640          16,640          -31.2 / -30.5 dB   3 / 0         2.5e7        2.3e7
4     14,336          9,216           -31.3 / -31.3 dB   2 / 0         2.3e7        1.1e7
5     19,200          13,568          -30.4 / -31.0 dB   4 / 2         2.4e7        1.9e7
6     8,448           14,336          -31.4 / -30.9 dB   4 / 0         2.7e7        2.3e7
7     11,520          11,008          -31.2 / -31.0 dB   4 / 1         3.7e7        1.5e7
8     16,128          11,008          -31.1 / -31.2 dB   2 / 0         3.0e7        1.3e7
====  ==============  ==============  =================  ============  ===========  ===========

====  ==============  ==============  =================  ============  ===========  ===========
LANES = 3 (7 taps)
-----------------------------------------------------------------------------------------------
seed  DD from, out 1  DD from, out 2  MSE out 1 / out 2  symbol        abs(C_0)     largest C
                                                         errors        at 255       at end
====  ==============  ==============  =================  ============  ===========  ===========
1     14,848          12,800          -30.6 / -31.3 dB   1 / 0         2.3e7        1.8e7
2     14,080          17,408          -30.9 / -31.2 dB   0 / 3         2.4e7        1.3e7
3     14,336          14,336          -30.9 / -31.3 dB   1 / 0         2.6e7        2.4e7
4     11,776          16,384          -30.7 / -31.4 dB   4 / 1         2.3e7        1.2e7
5     12,800          12,800          -30.7 / -31.5 dB   4 / 1         2.4e7        1.9e7
6     11,776          12,800          -30.8 / -31.1 dB   3 / 0         2.7e7        2.3e7
7     14,336          14,080          -30.7 / -31.4 dB   4 / 0         3.7e7        1.6e7
8     13,056          12,800          -30.9 / -31.5 dB   3 / 0         3.0e7        1.3e7
====  ==============  ==============  =================  ============  ===========  ===========

=====================================  ===================  ===================
figure (eight seeds, 32 dB SNR)        LANES = 4            LANES = 3
=====================================  ===================  ===================
Wiener bound, stream 1 / stream 2      -33.3 / -33.5 dB     -32.7 / -33.0 dB
both outputs in DD from, mean          15,100               14,500
both outputs in DD from, worst seed    19,200               17,408
mode changes per run                   2 to 6               4 to 8
slicer error, mean / worst output      -31.1 / -30.4 dB     -31.1 / -30.6 dB
symbol errors in 32,000 symbols        27 (8.4e-4)          25 (7.8e-4)
slicer error with the noise removed    -38.2 to -39.0 dB    -35.7 to -39.4 dB
=====================================  ===================  ===================

At the start, the cross-talk gives abs(C_0) of about 2.5e7 over the first
window. After separation every lag falls to the level of chance correlation
between independent streams over 256 symbols, 1.1e7 to 2.3e7 for the largest
of the five at the end of the run.

The 16-bit taps stop about 2 dB short of the Wiener bound, and reach -38 to
-39 dB with the noise removed at LANES = 4. We take -30 dB on the main
scenario at 32 dB SNR as the error floor of the block, which leaves 0.4 dB in
hand on the worst output of 24,000 symbols and 1.1 dB over the last 6,000 of
32,000 (below). The taps are not what limits it. At the floor the update
term e x* is about 4,000 per rail, so with DD_SHIFT = 10 a tap still moves by
about 4 LSB per update and updates do not stall.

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

Five-lag penalty: before and after
----------------------------------

The earlier plan split the lags, 0 to +2 to output 1 and -2 to 0 to output 2.
The model now gives every lag to both errors, forms the penalty of symbol m in
the slot of m+2 and updates at a lag of 5. The figures below compare the two
at LANES = 4, each run as ``python3 model/figures.py --same-stream --lanes 4``
with the options named below. "Before" is the model of commit ea4379d, run
with the figures script of commit a11620d (e41455e for the rms penalty) and
with the ``release`` argument of ``decorrelation_beats`` added to its case
script. "After" is the model of commit 1b687d3.

The same-stream runs use seed 2 and the set-up of the decorrelation case:
both outputs on the H stream (VH tap 4096 at t = CENTRE_TAP - 2d, VV zero),
so that output 2 carries output 1's stream d symbols ahead, with
PENALTY_SHIFT 10 up to symbol 2,000 and 13 after. The stream columns give
the normalized correlation of each output with the H and V streams over the
last 2,000 of 24,000 symbols. The lag at which the sums peak after symbol 255
is +d in every run, before and after, as the lag convention says.

==  ======  =================  =================  ================  ===================  ==========
d   model   out 1 with H / V   out 2 with H / V   DD from, out 1/2  MSE out 1 / out 2    largest C
                                                                                         at end
==  ======  =================  =================  ================  ===================  ==========
-2  before  0.78 / 0.40        0.95 / 0.18        none / none       -22.5 / -22.9 dB     7.0e7
-2  after   1.00 / 0.08        0.05 / 1.00        none / none       -23.9 / -24.0 dB     1.8e7
-1  before  1.00 / 0.04        0.05 / 1.00        none / none       -24.2 / -23.6 dB     2.0e7
-1  after   1.00 / 0.06        0.05 / 1.00        23,808 / none     -24.2 / -24.0 dB     1.9e7
0   before  0.88 / 0.20        0.77 / 0.26        none / none       -22.1 / -21.9 dB     6.0e7
0   after   0.99 / 0.06        0.05 / 1.00        none / none       -24.1 / -24.0 dB     1.6e7
+1  before  0.05 / 1.00        1.00 / 0.04        none / none       -24.0 / -24.2 dB     1.5e7
+1  after   1.00 / 0.06        0.03 / 1.00        none / none       -24.1 / -23.7 dB     1.8e7
+2  before  0.05 / 0.99        1.00 / 0.05        none / none       -23.9 / -24.0 dB     2.2e7
+2  after   1.00 / 0.06        0.06 / 0.99        none / none       -24.0 / -23.8 dB     2.2e7
==  ======  =================  =================  ================  ===================  ==========

Before, the outputs stayed on one stream at d = -2 and 0, with the sum at lag
+1 growing to 6e7 to 7e7, which is the fault that led to the change. At
d = +1 and +2 they separated, but output 1 went over to the V stream, since
only output 1 was pushed at positive lags. After, every offset separates with
output 1 on H and output 2 on V, and the largest sum at the end (1.6e7 to
2.2e7) is at the level of the main scenario's end (1.1e7 to 2.3e7).

Neither model brings both outputs into DD within 24,000 symbols from these
starts, so that criterion fails. The outputs sit at about -24 dB, the level
that CMA alone reaches (see above). Two runs outside the criterion show where
the time goes. With PENALTY_SHIFT returned to its reset value of 15 after
symbol 8,000 (``--release 8000``), output 1 reaches
DD at 13,800 to 18,400 after the change, but output 2 still does not within
24,000. Over 48,000 symbols with the same release (``--symbols 48000
--release 8000 --measured 6000``, a different draw of the noise and data,
because the scenario draws 32,768 symbols only for runs up to that length):

==  ======  ==================  ===================  ===================================
d   model   DD from, out 1 / 2  MSE out 1 / out 2    outputs at the end
==  ======  ==================  ===================  ===================================
-2  before  28,160 / 47,616     -31.7 / -24.2 dB     H and V
-2  after   21,504 / 41,984     -31.4 / -28.3 dB     H and V
-1  before  none / none         -24.0 / -24.1 dB     both on H, abs(C_+2) = 1.6e8
-1  after   21,504 / 32,768     -31.4 / -31.5 dB     H and V
0   before  none / 31,744       -24.0 / -31.8 dB     both on H, abs(C_+1) = 1.6e8
0   after   20,224 / 43,776     -31.3 / -27.8 dB     H and V
+1  before  44,032 / 22,528     -27.1 / -32.0 dB     V and H
+1  after   14,336 / 34,560     -31.3 / -31.6 dB     H and V
+2  before  none / 38,400       -24.2 / -26.1 dB     V and H
+2  after   21,504 / 45,312     -31.3 / -25.0 dB     H and V
==  ======  ==================  ===================  ===================================

So after the change every same-stream start ends with one stream per output
and both outputs in DD, but output 2, which has to build its VV taps from
zero, takes 33,000 to 45,000 symbols. Before, two of the five starts ended
with both outputs on the H stream, one or two symbols apart.

The eight seeds of the main scenario still reach DD within 24,000 symbols
after the change, at 8,448 to 19,200 against 9,472 to 17,152 before. Their
slicer error over the last 2,000 symbols is within 0.5 dB of the earlier
figure on 13 of the 16 outputs, and 0.6, 0.9 and 1.3 dB worse on output 2 of
seed 1, output 2 of seed 3 and output 1 of seed 5, so that criterion fails
as stated. Those outputs settle late (seed 5's output 1 at 19,200), and over
the last 6,000 of 32,000 symbols (``--symbols 32000 --measured 6000``) every
output is within 0.1 to 0.4 dB of its figure before:

=============================================  ===================  ===================
figure (eight seeds, LANES = 4)                before               after
=============================================  ===================  ===================
both outputs in DD from, mean / worst          13,000 / 17,152      15,100 / 19,200
slicer error, 24,000 symbols, mean / worst     -31.4 / -31.0 dB     -31.1 / -30.4 dB
slicer error, 32,000 symbols, mean / worst     -31.6 / -31.4 dB     -31.3 / -31.1 dB
largest C at the end of 24,000 symbols         1.1e7 to 2.4e7       1.1e7 to 2.3e7
=============================================  ===================  ===================

The steady cost of about 0.25 dB most likely comes from the penalty of
chance correlation, which now takes five lags on each output where it took
three. Its rms over the last 2,000 symbols rises from 6.7 to 9.0 before to
8.6 to 10.9 after, close to the ratio sqrt(5/3). With
PENALTY_SHIFT 16 (``--penalty-shift 16``, for comparison only, the reset value
is unchanged) the 24,000-symbol figures are -31.5 dB mean and -30.6 dB worst.
With the penalty off (``--decorr-off``) output 1 of two seeds never settles
in DD within 24,000 symbols and that of three more only after symbol 20,000,
so on the main scenario the penalty also helps acquisition.

Decorrelation
-------------

The decorrelation case writes the VH centre tap to 4096 and the VV centre tap
to 0, so both outputs start on the H stream, and sets PENALTY_SHIFT to 10 for
the first 2,000 symbols and 13 after. The table compares it with the same run
at DECORR_EN = 0, and with a variant in which the VH tap sits one symbol
later (two taps after the centre), so output 2 is one symbol behind and the
sums peak at lag -1. The stream columns give the normalized correlation of
output 2 with each stream over the last 1,000 of 4,000 symbols. Output 1
stays on the H stream in every run (0.94 to 0.98). The figures come from
``python3 model/figures.py`` with the five-lag penalty.

=====  =====  ==========  ======================  ======================  ==============  ==============
LANES  lag    DECORR_EN   output 2 with H stream  output 2 with V stream  abs(C) at 255   abs(C) at end
=====  =====  ==========  ======================  ======================  ==============  ==============
4      0      1           0.16                    0.83                    3.9e7           1.2e7
4      0      0           0.94                    0.23                    4.2e7           1.5e8
4      -1     1           0.45                    0.58                    3.9e7           1.4e7
4      -1     0           0.90                    0.29                    4.2e7           1.4e8
3      0      1           0.17                    0.87                    3.9e7           2.0e7
3      0      0           0.92                    0.28                    4.2e7           1.4e8
3      -1     1           0.20                    0.86                    3.9e7           1.4e7
3      -1     0           0.93                    0.24                    4.3e7           1.5e8
=====  =====  ==========  ======================  ======================  ==============  ==============

Without the penalty both outputs stay on one stream and the correlation grows
to its same-stream value (256 x 696,320 = 1.8e8). With it, output 2 leaves
the H stream and takes the V stream. At lag 0 and LANES = 4 it carries mostly
V after 4,000 symbols (0.83, where the split penalty left 0.39) and a clean V
stream after 16,000 (0.99, with every lag at 4.3e6 to 1.9e7). At lag -1 it
is still a mixture after 4,000 symbols at LANES = 4 (0.45 H, 0.58 V).

Penalty floor
-------------

Release 1.2 added the register ``PENALTY_FLOOR`` (0x0C, reset 0). When the
rounded sum c_l of a lag is below the floor in magnitude, taken as the larger
of its two rails, that lag gives no penalty products. The floor is held with
its symbol as ``PENALTY_SHIFT`` is, and a floor of 0 gives release 1.1
exactly. Firmware writes 265 to the floor after a window end at which
``STATUS`` shows both outputs in DD, 0 after a window end at which either
output is in CMA, and 0 ahead of every ``RESTART``. Release 1.2 made the
change as an ECO, with the model as a patch on release 1.1's (as of commit
e8872dc). Release 2.0 has that patched model in ``model/``, file for file (run
record compare-02), and every figure marked 1.2 below comes from it with this
firmware rule. The model makes the write before the first symbol after the
window end. Firmware that polls ``STATUS`` will write some symbols later,
which the model does not show.

Chance correlation
~~~~~~~~~~~~~~~~~~

Once the outputs carry independent streams, each rail of C_l is a sum of 256
products whose rails have a variance of P1 P2 / 2, so a rail of c_l has a
deviation of sqrt(128 P1 P2) / 2^16. At the outputs' measured powers
(695,099 and 692,648) that is 119.8, or 120.2 at the constellation power of
696,320. We measured c_l on the eight seeds of the main scenario at release
1.1, from one window after both outputs are in DD for good up to symbol
23,999, which gives 69,376 symbols of each lag. The distribution follows the
analytic one closely, and the mean of every rail is within 11 of zero, so
little real cross-talk is left once the outputs have separated.

=================  =============  ======================  ======================
lag                rms of c_l,    larger rail, quantile   sum of both rails,
                   re / im        0.5 / 0.95 / 0.99       quantile 0.5 / 0.95 /
                                                          0.99
=================  =============  ======================  ======================
-2                 116.6 / 117.3  125 / 261 / 322         178 / 364 / 459
-1                 115.9 / 116.6  122 / 261 / 328         171 / 363 / 449
0                  122.6 / 117.3  127 / 270 / 347         179 / 374 / 495
+1                 120.1 / 118.9  129 / 263 / 327         181 / 371 / 470
+2                 117.0 / 127.2  129 / 270 / 346         181 / 387 / 479
every lag          119.0          126 / 265 / 333         178 / 372 / 468
analytic           119.8          126 / 268 / 336         178 / 379 / 475
=================  =============  ======================  ======================

The cross-talk that the penalty has to remove is much larger at first. From
a same-stream start c_l is about 2,750 (abs(C) = 1.8e8). In the main
scenario the largest lag is at 272 to 466 on the larger rail after the first
window and peaks at 612 to 786 between symbols 1,643 and 5,206. It then falls
to the chance level (151 to 435) by symbol 8,191. The exception is the end of
a separation from a same-stream start. There output 2's power drops to 2% to
5% of its final value while it leaves the H stream, so its sums with output 1
are small although it still carries mostly H. In the decorrelation case c_0
is 241 at symbol 1,255, when output 2 still correlates 0.78 with H, and the
largest c_l is 86 at symbol 1,755 (0.35).

Choice of the floor
~~~~~~~~~~~~~~~~~~~

We take the floor as the 95% quantile of the chance magnitude over every lag,
which is 265 on the larger rail (268 analytic) and 372 on the sum of both
rails (379). A lag then passes chance correlation in one symbol of twenty,
and the chance part of the penalty keeps 19% of its power. For comparison,
the split penalty's three lags kept 3/5 of the power of five. The 99%
quantile (333 and 468) is the other rule we tried.

A floor written at start-up, before the first sample, slows the separation
from a same-stream start. This happens because there the real sums lie below
the floor for hundreds of symbols (above). In the decorrelation case output 2
then carries less of the V stream (its correlation with V over the last 1,000
symbols):

=====  =====  ========  ===========  =================  ==============
LANES  lag    symbols   release 1.1  larger rail, 265   sum, 372
=====  =====  ========  ===========  =================  ==============
4      0      4,000     0.83         0.48               0.52
4      -1     4,000     0.58         0.50               0.47
4      0      16,000    0.99         0.77               0.94
3      0      4,000     0.87         0.52               0.47
3      -1     4,000     0.86         0.60               0.52
=====  =====  ========  ===========  =================  ==============

The floor is therefore written only while both outputs are in DD. Until then
the penalty is exactly that of release 1.1, so acquisition and separation are
too, and the decorrelation case and the same-stream starts over 24,000
symbols give the same outputs as release 1.1. If either output drops back to
CMA, the floor goes back to 0, so a new acquisition also runs with the
penalty of release 1.1. Up to release 2.0, ``RESTART`` puts both outputs in
CMA at once but leaves the register as it is, so firmware writes 0 ahead of
it. Without that write the floor stays on until the next window end, and in
a model run with a ``RESTART`` after symbol 16,000 the outputs of six of the
eight seeds changed from about symbol 16,010 on (the design review's scratch
run, not committed). Release 2.1 clears the floor with the ``RESTART`` itself,
which gives the outputs of that write (section "Test cases").

Shape
~~~~~

The table gives the eight seeds at LANES = 4 for each shape and rule, against
the split penalty. "Short" is the largest amount by which an output's slicer
error over the last 2,000 of 24,000 symbols is worse than with the split
penalty, and the error columns give the mean and the worst output.

=========================  ================  ========  ================  ================  ================
penalty                    short, output     outputs   24,000 symbols,   32,000 symbols,   both outputs in
                                             over      last 2,000        last 6,000        DD from, mean /
                                             0.5 dB                                        worst
=========================  ================  ========  ================  ================  ================
split penalty              0                 0         -31.4 / -31.0 dB  -31.6 / -31.4 dB  13,024 / 17,152
release 1.1                1.29, seed 5, 1   3         -31.1 / -30.4 dB  -31.3 / -31.1 dB  15,072 / 19,200
larger rail 265, start     0.74, seed 3, 2   1         -31.6 / -30.7 dB  -31.8 / -31.5 dB  14,144 / 16,640
sum 372, start             0.79, seed 3, 2   1         -31.5 / -30.6 dB  -31.8 / -31.5 dB  14,784 / 18,688
larger rail 265, DD        0.68, seed 3, 2   1         -31.6 / -30.7 dB  -31.8 / -31.5 dB  14,112 / 16,640
sum 372, DD                0.65, seed 3, 2   1         -31.6 / -30.8 dB  -31.8 / -31.5 dB  14,304 / 16,640
larger rail 333, DD        3.47, seed 5, 1   2         -31.4 / -28.2 dB  -31.8 / -31.6 dB  14,656 / 22,016
sum 468, DD                0.63, seed 3, 2   1         -31.6 / -30.8 dB  -31.8 / -31.6 dB  14,016 / 18,176
=========================  ================  ========  ================  ================  ================

Every candidate leaves output 2 of seed 3 0.6 to 0.8 dB short at 24,000
symbols, so the criterion of the specification is not met (see below for the
cause). A shrink toward zero, with each rail reduced by 265 under the same
DD rule (run on a copy of the model), leaves that output 0.61 dB short, with
both outputs in DD from 13,888 on average and 17,664 at worst. Three
candidates make no output settle later than at release 1.1: the larger rail
at 265, the sum at 468 and the shrink. Their worst outputs lie between 0.61
and 0.68 dB, which is within the spread of an error taken over 2,000 symbols
(about 0.1 dB), so they cannot be ranked on it. The larger rail at 265 is the
choice. Its worst acquisition (16,640) is the earliest of the three, against
18,176 and 17,664, it needs no subtractors, and it is the shape that the RTL
builds. The 99% quantile has no margin. At 333 on the larger rail output 1
of seed 5 dropped out of DD and settled only at 22,016.

Output 2 of seed 3 is late for a reason that no floor reaches. It enters DD
at 16,640 with every floor and shape above and also with ``DECORR_EN`` = 0
(``--decorr-off``), against 11,264 with the split penalty's model (13,824
there without the penalty). The delay therefore comes from release 1.1's
update schedule (update lag 5, penalty of symbol m in the slot of m+2) and
not from the penalty. DD then has only about 5,400 symbols to converge before
the measurement starts, and over the last 6,000 of 32,000 symbols the same
output is 0.11 dB better than with the split penalty.

Before and after
~~~~~~~~~~~~~~~~

The slicer error of output 1 / output 2 per seed at LANES = 4, with the split
penalty, at release 1.1 and at release 1.2 with the floor:

====  ===============  ===============  ===============  ===============  ===============  ===============
seed  24,000 symbols, last 2,000                         32,000 symbols, last 6,000
----  -------------------------------------------------  -------------------------------------------------
      split            1.1              1.2              split            1.1              1.2
====  ===============  ===============  ===============  ===============  ===============  ===============
1     -31.3 / -31.4    -31.4 / -30.8    -31.7 / -31.3    -31.6 / -31.6    -31.4 / -31.2    -31.9 / -31.7
2     -31.6 / -31.4    -31.3 / -31.2    -31.9 / -31.6    -31.6 / -31.4    -31.3 / -31.3    -31.8 / -31.7
3     -31.0 / -31.4    -31.2 / -30.5    -31.7 / -30.7    -31.6 / -31.4    -31.4 / -31.1    -31.8 / -31.5
4     -31.8 / -31.4    -31.3 / -31.3    -31.8 / -31.7    -31.6 / -31.5    -31.3 / -31.4    -31.9 / -31.8
5     -31.7 / -31.3    -30.4 / -31.0    -31.5 / -31.5    -31.7 / -31.5    -31.4 / -31.3    -31.8 / -31.7
6     -31.4 / -31.3    -31.4 / -30.9    -31.8 / -31.3    -31.6 / -31.4    -31.4 / -31.2    -31.8 / -31.7
7     -31.6 / -31.3    -31.2 / -31.0    -31.7 / -31.5    -31.7 / -31.5    -31.5 / -31.2    -31.8 / -31.7
8     -31.4 / -31.5    -31.1 / -31.2    -31.7 / -31.5    -31.8 / -31.6    -31.4 / -31.2    -31.9 / -31.7
====  ===============  ===============  ===============  ===============  ===============  ===============

At 24,000 symbols 15 of the 16 outputs are within 0.5 dB of the split
penalty, and 12 of the 16 are better than with it. At 32,000 symbols every
output is 0.07 to 0.33 dB better than with the split penalty. The rms penalty
over the last 2,000 of 24,000 symbols is 2.7 to 6.7, against 8.6 to 10.9 at
release 1.1 and 6.7 to 9.0 with the split penalty.
Both outputs are in DD from 14,112 symbols on average and 16,640 at worst,
against 15,072 and 19,200 at release 1.1 and 13,024 and 17,152 with the split
penalty. On these eight seeds no output settles later than at release 1.1:

====  ===============  ===============  ===============
seed  DD from, output 1 / output 2
----  -------------------------------------------------
      split            1.1              1.2
====  ===============  ===============  ===============
1     16,640 / 9,472   13,312 / 13,056  13,312 / 13,056
2     11,008 / 11,008  15,104 / 12,544  15,104 / 12,544
3     17,152 / 11,264  16,640 / 16,640  16,640 / 16,640
4     10,240 / 10,752  14,336 / 9,216   12,288 / 9,216
5     12,032 / 10,752  19,200 / 13,568  16,128 / 13,568
6     11,264 / 9,472   8,448 / 14,336   8,448 / 14,336
7     11,520 / 11,264  11,520 / 11,008  11,520 / 11,008
8     13,824 / 10,752  16,128 / 11,008  13,568 / 11,008
====  ===============  ===============  ===============

Output 1 of seeds 4, 5 and 8 first enters DD at the same symbol as at
release 1.1 (11,776, 16,128 and 11,264). With the floor, seed 5 stays in DD
from there, and seeds 4 and 8 return to it sooner after dropping out.

The eight seeds do not tell the whole story. With ``--seeds 20`` some later
seeds settle later than at release 1.1: output 1 of seed 20 at 23,808
(18,944 at release 1.1), ending at -24.3 dB with 711 symbol errors in the
last 2,000 against -30.3 dB and 3, output 2 of seed 10 at 15,104 (10,496)
and output 1 of seed 18 at 18,432 (13,312). Over 32 seeds, in the design
review's scratch runs (not committed), the outputs more than 0.5 dB short of
the split penalty fall from 11 of 64 at release 1.1 to 4 or 5 of 64, the
mean error improves from -31.00 dB to -31.41 to -31.54 dB, and the worst
output remains far short at both releases (6.2 dB at release 1.1 on seed 13,
7.2 dB at release 1.2 on seed 20). The model writes the floor in the symbol
after the window end; written one symbol later, output 1 of seed 4 settled
only at 22,016 and ended 4.3 dB short, so 14 of the 16 outputs of the eight
seeds were within 0.5 dB. The floor therefore helps on average and does not
remove the slow tail of acquisition, and an individual run can end worse
than at release 1.1.

From the same-stream starts (seed 2, ``PENALTY_SHIFT`` 10 up to symbol 2,000
and 13 after) output 2 is never in DD within 24,000 symbols, so the floor is
never written and every offset gives release 1.1's figures, with output 1 in
DD from 23,808 at d = -1 only. Over 48,000 symbols, with ``PENALTY_SHIFT``
back at 15 after symbol 8,000, the floor comes in once output 2 reaches DD:

==  ======================  ======================  ===================  ============
d   DD from, out 1 / 2,     DD from, out 1 / 2,     MSE out 1 / out 2,   MSE out 2,
    release 1.1             release 1.2             release 1.2          release 1.1
==  ======================  ======================  ===================  ============
-2  21,504 / 41,984         21,504 / 46,080         -31.8 / -25.6 dB     -28.3 dB
-1  21,504 / 32,768         21,504 / 30,976         -31.8 / -32.0 dB     -31.5 dB
0   20,224 / 43,776         20,224 / 42,496         -31.8 / -26.9 dB     -27.8 dB
+1  14,336 / 34,560         14,336 / 36,608         -31.8 / -31.8 dB     -31.6 dB
+2  21,504 / 45,312         21,504 / 45,312         -31.8 / -25.5 dB     -25.0 dB
==  ======================  ======================  ===================  ============

Output 1 enters DD at the same symbol and ends 0.4 to 0.5 dB better. Output 2
ends up to 2.7 dB worse than at release 1.1 (d = -2), where the floor first
turns on at 37,376 and output 2 then drops out of DD at 42,496; the release
1.1 column comes from the same command with ``--floor 0``. The
runs are those of release 1.1 until output 2 first enters DD. At four offsets
that first entry is short, and the floor that it turns on until output 2
drops back changes the rest of the run, so output 2 settles between 1,792
symbols earlier and 4,096 later. The outputs end on H and V at every offset,
as at release 1.1.

Commands
~~~~~~~~

Every figure of this section at release 1.2 was taken on the patched copy of
the model (commit e8872dc), which is now ``model/`` unchanged, so the commands
below give them on release 2.0. They were not run again after the fold.
``--floor`` sets the floor for every run of the script, ``--floor-shape`` sets
the magnitude (``larger`` or ``sum``) and ``--floor-at`` sets when it is
written (``dd``, the firmware rule above, or ``start``, before the first
sample). A floor of 0 prints the figures of release 1.1.

.. code-block:: text

   python3 model/figures.py --chance --lanes 4
   python3 model/figures.py --chance --lanes 4 --floor 265 --floor-at start
   python3 model/figures.py --same-stream --lanes 4 --floor 265
   python3 model/figures.py --same-stream --lanes 4 --floor 265 --symbols 32000 --measured 6000
   python3 model/figures.py --same-stream --lanes 4 --floor 265 --symbols 48000 --release 8000 --measured 6000
   python3 model/figures.py --floor 265 --floor-at start
   python3 model/figures.py --same-stream --lanes 4 --decorr-off

``--chance`` prints the statistics of c_l once the outputs are separated, the
largest lag over the first 8,192 symbols and c_l with output 2's power in
the decorrelation case. The other rows of the shape table take
``--floor-shape sum --floor 372``, ``--floor 333``, ``--floor-shape sum
--floor 468`` and ``--floor-at start`` in the same commands. The split
penalty's figures come from the model of commit ea4379d run with the figures
script of commit e41455e, with the ``release`` argument of
``decorrelation_beats`` added to its case script, by the same
``--same-stream`` commands without the floor options. The figures print the
errors to 0.1 dB, and the shortfalls above were taken before that rounding.

What the model leaves out
-------------------------

The model has no clock. Frames, ready and valid, stalls, the output queue,
latency and the start-up time are checked by the testbench against the
specification, and the model only fixes the order and content of the output
beats. A core reset is a new model instance, so the bench compares the outputs
received before a reset with the start of the case that was cut. The
transmit bus, scan, clock gating and the unknown contents of the SRAMs before
start-up are outside the model.
