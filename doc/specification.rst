Grundy-XPIC specification
=========================

Grundy-XPIC separates two cross-polar or line-of-sight MIMO receive branches,
H and V, into two symbol streams. It is a 2x2 butterfly of fractionally spaced
subfilters. Each output acquires blindly with a constant-modulus error, switches
to decision-directed LMS on 256-QAM once its windowed slicer error is small
enough, and is kept away from the other output's stream by a decorrelation
penalty. The block works in slots of 12 clocks, one symbol pair each, at
160 MHz, or at 140 MHz in the slower grade and in the five-lane derivative.
This document defines what the block computes, symbol by symbol, and the
order in which configuration and data meet. The ports, beat formats and registers are in the interface
description, and the floorplan and clocking in the floorplan document.

The reference model in ``model/`` follows this document bit for bit. Every
figure that the testbench compares comes from it.

Sizes
-----

``LANES`` sets the size. The block has four lanes, and the five-lane
derivative of release 4.0 has five. The RTL also builds at three. The top
takes its default lane count from the define ``GRUNDY_XPIC_LANES`` and has
four lanes when the define is absent, so a build at five lanes sets
``GRUNDY_XPIC_LANES=5`` and overrides no parameter.

=====================  =============================  ============  ============
name                   value                          LANES = 4     LANES = 5
=====================  =============================  ============  ============
``TAPS``               floor(10 x LANES / 4)          10            12
``CENTRE_TAP``         (TAPS / 2 - 1) | 1             5             5
``MAC_CYCLES``         ceil(4 x TAPS / LANES)         10            10
``TAP_WORDS``          ceil(MAC_CYCLES / 2)           5             5
``LINE_DEPTH``         TAPS + 12 samples per branch   22            24
SRAMs                  LANES + 3                      7             8
=====================  =============================  ============  ============

``CENTRE_TAP`` is (TAPS / 2 - 1) | 1 in integer arithmetic, tap 3, 5 and
5 at three, four and five lanes. It is odd because an odd tap reads the
sample on the symbol time ("Convergence"). The rule is stated against
TAPS / 2, since a rule in words such as "the odd tap at or just below the
middle" can be read as 3 at ten taps. The RTL (``tap_update.sv``) and the
model set the centre tap by this rule at every lane count. Release 4.0 had
floor(TAPS / 2), which gives the same tap at three and four lanes but tap 6
at five. Release 4.1 moved the five-lane centre to tap 5 with patches of
its ECO, which the release 5.0 fold applied to main's RTL and model. The
centre tap is the only change since release 4.0 to what the block computes.

Each lane has a tap bank of its own, beside the correlation bank and the
two history banks. At five lanes the 48 products of a symbol take 10 MAC
cycles on 50 lane-cycles, so the slot keeps its 12 clocks and its 10 MAC
cycles. Each tap bank's one port then takes 5 reads, at most 3 update
writes and 1 snapshot write a slot, 9 of its 12 cycles.

The delay line holds TAPS + 2 x 5 + 2 samples per branch because the update
of slot n reads the samples of symbol n-5 (below), down to sample
2n - 8 - TAPS, while the two samples of symbol n+1 (up to 2n+3) are being
written. With fewer, the update of the last tap would read a sample that has
already been overwritten.

The planned size is the count that synthesis gives for the four-lane RTL of
release 2.0 (commit 642aef1): 38,716 cells, 5,236 of them registers, and
950,164 um2 including the seven SRAMs. It is counted before the layout adds
scan, the clock tree, repair buffers and spare cells. Each unit's count
includes the SRAM wrappers and clock gates inside it. Release 1.0 (commit
325ce17) synthesized to 44,730 cells, and the area recovery for release 1.1
took the count down by 6,620 cells and 790 registers without changing what
the block does at its ports. The run record area-01 gives the report that
each change answers. The penalty floor of release 1.2 adds 606 cells in
all: 559 in the decorrelator (the floor's copies, the compare and the flags)
and 57 in the configuration registers (the register and its readback),
while the other units move by 40 cells or less either way.

==================  ========  ========  ========  ========  ============================================
unit                2.0       1.1       1.0       saving,   reason for the saving
                    cells     cells     cells     1.1
==================  ========  ========  ========  ========  ============================================
``decorrelator``    11,115    10,556    12,941    2,385     three real products in each complex
                                                            multiplier, one adder per penalty rail,
                                                            13-bit penalty rails
``mac_lane``, each  3,085 to  3,105     4,439     1,334     three real products, accumulator moved to the
                    3,127                                   combiner, first tap held in the write
                                                            register, no sample operand register
``tap_update``      3,930     3,941     4,008     67        product stage folded into the sum stage,
                                                            clock gates on the error entries
``delay_line``      3,774     3,806     3,982     176       clock gate on the broadcast registers
``error_unit``      2,207     2,167     2,769     602       no copies of y1 and y2, one error register
``combiner``        2,583     2,572     1,132     -1,440    one accumulator per output for all lanes
``stream_out``      576       580       580       0
``config_regs``     560       503       524       21
top level           1,042     1,066     463       -603      lane pre-adds shared at the top
``tx_bus_pipe``     257       257       257       0
``slot_control``    184       176       195       19
``stream_in``       56        56        111       55        clock gate on the data register
``reset_sync`` x2   4         4         4         0
total               38,716    38,110    44,730    6,620
==================  ========  ========  ========  ========  ============================================

Synthesis at its highest effort, which the recovery also took up, gives 1.5%
less area on the release 1.0 RTL by itself. Each lane's complex product is
now formed from three real products, k1 = a(c + d), k2 = d(a + b) and
k3 = c(b - a) with real part k1 - k2 and imaginary part k1 + k3, which is
exact in integer arithmetic at one more bit on one operand. The decorrelator
takes its conjugates by swapping the rails of y and of the product, so no
sign is chosen after the product registers. Registers still dominate: the
delay line's 880 flops of samples, the snapshot words and read registers of
the banks, and the decorrelator's rounded sums and waiting configuration
values are what the schedule needs.

The requirements give about 30,000 cells, and the first estimate matched
that. No lane count from 3 to 5 reaches it (run record synth-01 to synth-03).
The recovered four-lane RTL of release 1.1 is 27% above it, and release 2.0
with the penalty floor 29%.

Five-lane size
~~~~~~~~~~~~~~

The five-lane derivative was planned at about 50,000 to 52,000 cells and
6,000 registers: release 3.1's four-lane RTL plus a fifth lane, the next
broadcast pair of the delay line, the second update product and the
five-lane combiner. Its first synthesis, at 140 MHz with the same script
(run record synth-04), gave 52,814 cells, 5,829 of them registers, and
1,159,654 um2 with the eight SRAMs, before scan. That is 1.6% over the upper
end of the estimate. The four-lane column is release 3.1's netlist,
synthesized at 160 MHz:

====================  ===================  ===================  =======  ==================================================
unit                  five lanes           four lanes           growth   reason
                      (140 MHz)            (release 3.1)
====================  ===================  ===================  =======  ==================================================
``mac_lane``, lanes   3,558 to 3,641       3,185 to 3,200       +1,634   each lane chooses its sample among both branches
0 to 3, each                                                             and two broadcast pairs by MAC cycle, where at
                                                                         four lanes each lane's source is fixed
``mac_lane``, lane 4  3,608                                     +3,608   the fifth lane itself
``combiner``          5,190                2,638                +2,552   the adder tree of five lanes, each of which feeds
                                                                         both outputs in different cycles
``delay_line``        7,022                3,802                +3,220   the next broadcast pair to five lanes, and 24
                                                                         samples deep in place of 22
``tap_update``        6,945                3,989                +2,956   the second update product
``decorrelator``      11,178               11,808               -630     less upsizing at 140 MHz
top level             637                  1,104                -467     less upsizing at 140 MHz
``error_unit``        2,188                2,237                -49
``config_regs``       571                  584                  -13
``stream_out``        583                  584                  -1
``slot_control``      172                  175                  -3
``stream_in``         56                   56                   0
``tx_bus_pipe``       257                  257                  0
``reset_sync`` x2     4                    4                    0
total                 52,814               40,007               +12,807
====================  ===================  ===================  =======  ==================================================

The first five rows add 13,970 cells, against the 10,500 to 11,600 that the
estimate gave them. The estimate left out the lanes' sample choice, and the
units that shrank at the slower clock give back 1,163.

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

The clamp at -8 acts on every rail below -1024, and every one-bit change of
it that alters the slicer changes outputs of several test cases in the model
(``model/slicer_mutants.py``). Changing the bound to -7 alters nothing,
because q = -8 is then clamped to -8 again, so no input can tell that mutant
from the design.

The mode error is ``cm`` in CMA mode and ``dd`` in DD mode. The total error is

.. code-block:: text

   e1(n) = sat(mode error of y1(n) + pen1(n), 12)
   e2(n) = sat(mode error of y2(n) + pen2(n), 12)

with the penalties below, or zero penalty while ``CONTROL.DECORR_EN`` is 0.
The sum of the two 12-bit terms takes 13 bits before it saturates. The mode
error of symbol n is formed in the slot of symbol n, with the mode then in
effect, and waits two slots for its penalty. R, ``PENALTY_SHIFT``,
``PENALTY_FLOOR`` and ``DECORR_EN`` are the values in effect for symbol n, even though the penalty
is formed in the slot of symbol n+2.

Decorrelation
-------------

The decorrelator keeps five complex sums, one for each lag l from -2 to +2.
The sum at lag l pairs output 1 with output 2 taken l symbols earlier:

.. code-block:: text

   C_l  =  sum over the last 256 pairs of  y1(m) * conj(y2(m-l))

So if output 2 carries output 1's stream d symbols ahead, y2(k) = y1(k+d),
the sum peaks at lag l = +d. For example, with y2(k) = y1(k+1) every term of
C_+1 is y1(m) conj(y1(m)) = abs(y1(m))^2, while the other lags pair unrelated
symbols. With output 2 one symbol behind, the peak is at l = -1.

A pair enters the sum when the later of its two symbols is produced and leaves
256 symbols later, so nothing waits for a symbol that does not exist yet:

.. code-block:: text

   p_l(j) = y1(j) * conj(y2(j-l))      for l = 0, 1, 2   (pair m = j)
   p_l(j) = y1(j+l) * conj(y2(j))      for l = -1, -2    (pair m = j+l)
   C_l(n) = C_l(n-1) + p_l(n) - p_l(n-256)

Both lines are the pair y1(m) conj(y2(m-l)) above, written at the symbol j
that completes it. Outputs of symbols before symbol 0 are zero, and start-up
clears every C_l. A product takes 24 bits per rail (at most 2 x 2047^2), and
C_l is 32 bits per rail and never wraps.

A write of W to one rail of C_l replaces that rail's update in slot s (the
interface description, "Registers", gives which slot). The written value
stands for the window that it replaced, so the rail starts again after it and
drops no leaving product until every pair of that window has left:

.. code-block:: text

   C_l(s) = W
   C_l(t) = sum over j = s+1 to t of p_l(j)      for s+1 <= t <= s+256

From slot s+256 on the rail is again the sum over the last 256 pairs, and
the recurrence above holds. A later write to the rail starts it again by the
same rule, and the other rail of the lag keeps its own.

Both errors take all five lags. The penalty of symbol m is formed in the slot
of symbol m+2, when y1(m+2) and y2(m+2) exist, from the sums through symbol
m+1:

.. code-block:: text

   c_l     = sat((C_l(m+1) >> 16 with rounding), 16)                          per rail
   pen1(m) = sat((sum over l = -2 to 2 of c_l       * y2(m-l)) >> P with rounding, 12)
   pen2(m) = sat((sum over l = -2 to 2 of conj(c_l) * y1(m+l)) >> P with rounding, 12)

P is ``STEP.PENALTY_SHIFT``. Each product c_l y takes 28 bits per rail (at
most 2 x 32767 x 2047) and the five-term sums are exact in 31 bits.

A lag whose rounded sum is small drops out of both sums (from release 1.2).
With F(m) the ``PENALTY_FLOOR`` in effect for symbol m, c_l is taken as zero
in pen1(m) and pen2(m) when

.. code-block:: text

   abs(Re c_l) < F(m)  and  abs(Im c_l) < F(m)

that is, when the larger rail lies below the floor. A floor of 0 drops
nothing. Between independent outputs each rail of c_l has an rms of about
120, and a floor of 265 drops a lag that carries only chance correlation 19
times in 20. Real cross-talk is not always above it: while an output leaves
a shared stream its power falls to a few percent and its sums with the other
output lie below 265 for hundreds of symbols. The floor is therefore meant
for separated outputs, and firmware writes it only while both outputs are in
DD (interface, "Registers"). A ``RESTART`` clears it, so each new
acquisition starts at floor 0 (section "Configuration in stream order").
pen1(m) is the direction in which y1(m) raises the sum of
abs(C_l)^2, and pen2(m) the direction for y2(m), so with the error's sign each
output is pushed away from the other at every lag. Output 1 at lag -2 needs
y2(m+2) and output 2 at lag +2 needs y1(m+2), which is why the penalty waits
two slots.

Counted in slots, the penalty formed in slot k uses the sums through symbol
k-1 and shapes the error of symbol k-2. In each slot the decorrelator reads
every C_l once, forms the penalty from it and writes it back with the
products of its own symbol, so the sums through k-1 are the newest that slot
k can use and the correlation loop stays one symbol long. The error that the
update pairs with the samples of symbol k-2 is therefore formed from y(k-2),
y(k) and the sums through k-1. A model that took the sums through n-1 for
the error of symbol n would differ from the first symbol.

The ten penalty products of slot k share one multiplier, and the sums are
written back lag by lag in the same slot. Both products of lag l must
therefore be taken before C_l is written back with the products of symbol k.
A product taken after that write would use the sums through k in place of
k-1. With output 2's products of lags +2 and +1 taken after their write-backs,
the model's ``same_stream`` case differs from symbol 17 on.

An earlier version gave lags 0 to +2 to output 1 and lags -2 to 0 to output 2,
so that no penalty waited for a later symbol. From a start with both outputs
on one stream it let them settle one or two symbols apart on that stream,
because lags +1 and +2 pushed only output 1.

The sums run whatever ``DECORR_EN`` is. The largest value of ``abs(C_l)`` is
256 x 2 x 2047^2, which is below 2^31, because outputs saturate symmetrically.
Configuration can write any value, and the next update drops it, so no sum
wraps.

The correlation bank holds one lag per word and is read and written once per
lag in every slot, which takes 10 of the 12 cycles and leaves 2 for
configuration.

Convergence
-----------

Each output sums ``|ddI| + |ddQ|`` of its slicer error over windows of 256
symbols, symbols 256 w to 256 w + 255, whatever its mode. The sum restarts at
each window and after the ``RESTART`` command. The window sums take only the
slicer error, which is formed in the slot of its own symbol, so the window end
does not wait for the penalty. At the end of a window (symbol n with
n mod 256 = 255), after the slicer error of symbol n is added:

* in CMA mode, a sum below ``CONV_THRESHOLD`` switches the output to DD from
  symbol n+1;
* in DD mode, a sum above ``LOSS_THRESHOLD`` switches it back to CMA from
  symbol n+1.

The completed sum is kept for the status registers. ``RESTART`` puts both
outputs in CMA, clears both running sums and the penalty floor, and leaves
the window boundaries where they are. The first window end after a
``RESTART`` keeps its sums for the
status registers but changes no mode and starts no snapshot. This holds
wherever the ``RESTART`` falls, so after every ``RESTART`` the outputs run in
CMA for at least one whole window before a window end can switch them again:
257 to 512 symbols. A sum over part of a window would also read low and could
switch an output back to DD after a few symbols. Note that a ``RESTART``
before the last sample of the first symbol of a window leaves that window
complete but still unjudged. For example, after a ``RESTART`` that follows
symbol 255, the window end of 511 changes no mode and that of 767 is the
first to judge.

A snapshot started at the window end of symbol n is not stopped by a
``RESTART`` or ``RESTORE`` that follows symbol n, although its first word is
copied only in slot n+5. The outputs go back to CMA, the snapshot completes,
and ``STATUS`` bit 2 is set. Only a core reset cancels it.

A window end at which both outputs are in DD after the switch above, and both
sums are below ``CONV_THRESHOLD``, starts a snapshot of the taps (below).

With the reset values, on the main scenario of the model document (256-QAM,
cross-talk of -12 and -14 dB, branch phases of 20 and -25 degrees, 32 dB SNR),
both outputs settle in DD, one stream each, within 20,000 symbols (the
slowest of eight seeds at symbol 19,200), and their slicer error is then at
most -30 dB relative to the constellation power. That figure is the error
floor of the block. The 20,000-symbol and -30 dB figures are measured on the
model's eight draws of the main scenario (model document, "Scenario") and
are not a bound for every channel that fits its description.

The 20,000-symbol figure is measured to the symbol from which both outputs
stay in DD until the end of the run. At five lanes it holds from release 4.1
on, whose centre tap is 5. Tap t reads sample 2n+1-t, so an odd centre tap
reads the first sample of a symbol, which falls on the symbol time in the
main scenario. Release 4.0's centre tap 6 reads the sample halfway between
two symbols. Through the pulse that sample holds 0.75 of one symbol and 0.49
of its neighbour, where a sample on the symbol time holds 0.98 and at most
0.10 of a neighbour. CMA must then move the main tap by a whole sample
before the window sums can fall below ``CONV_THRESHOLD``.

Over seeds 1 to 8 and 32,768 symbols from the reset taps
(``model/five_lane_convergence.py``, which runs release 4.0's centre as a
start tap of 6), both outputs are in DD
from these symbols. "First" is the first symbol from which both are in DD
at once, and "to the end" the symbol from which both stay there. An output
can still fall back to CMA after the first, as output 2 does at seed 7.

================================  =========================  ==========================================
start                             first, mean (range)        to the end, mean (range)
================================  =========================  ==========================================
four lanes (tap 5)                13,312 (11,008 to 16,640)  15,072 (11,520 to 19,200)
five lanes, release 4.1 (tap 5)   13,568 (11,264 to 16,384)  15,840 (11,776 to 19,456)
five lanes, release 4.0 (tap 6)   24,672 (19,968 to 30,208)  never on seed 5, 24,576 to 31,232 on the
                                                             other seven
================================  =========================  ==========================================

Release 4.1 at five lanes, seed by seed:

======  ======  ==========
seed    first   to the end
======  ======  ==========
1       13,056  17,664
2       11,776  19,456
3       16,384  16,384
4       14,848  14,848
5       14,080  18,176
6       15,360  15,360
7       11,264  13,056
8       11,776  11,776
======  ======  ==========

The testbench's figure ``dd_entry_symbols`` is the second measure in the
five-lane ``workload`` case at seed 7, 13,056. The case reads ``STATUS``
after every window end, and the bench takes the first symbol of the window
in which its last run of replies with both outputs in DD begins, which is
where a mode change takes effect. Sign-off holds the figure to at
most 16,384. A bound of 20,000 would not tell release 4.1 from release 4.0,
whose reset taps bring both outputs into DD at 19,968 on one seed.

Release 4.0 reaches the four-lane times at five lanes only when the firmware
writes ``TAP`` 0x45 and 0x75 (tap 5 of HH and VV) with the reset value of
the centre tap, 8192, and tap 6 of both with 0, before the first sample,
which gives the release 4.1 figures above. From release 4.1 on those are
the start-up values, so the writes are not needed and do no harm.

Tap update
----------

In the slot of symbol n the update adapts subfilter k = n mod 4 from the error
and samples of symbol m = n - 5:

.. code-block:: text

   e       = e_out(k)(m),  s = STEP.CMA_SHIFT if that error was formed in CMA mode, else STEP.DD_SHIFT
   g[t]    = e * conj(x_in(k)(2m+1-t))             exact, 23 bits per rail
   w[t]   <- sat(w[t] - (g[t] >> s with rounding), 16)

for every t. The taps after this update are used from symbol n+1 on. No update
is made while ``CONTROL.ADAPT_EN`` is 0 or while m is negative, and a skipped
update is not made up later. ``ADAPT_EN`` and the shifts are the values in
effect for symbol n, the slot of the update, while the choice between them
follows the mode of symbol m.

The lag is 5 symbols because the error of symbol m is complete only once its
penalty has waited for y(m+2), 28 or 29 clocks after the slot of symbol m+2
starts (28 for output 1, 29 for output 2). Slots start at least 12 clocks
apart, so slot m+4 may start 24 clocks after slot m+2, which is too early.
Slot m+5 starts at least 36 clocks after it, which leaves a margin of 7
clocks. With slots back to back the error is complete at most 53 clocks after
slot m starts, and slots m+4 and m+5 start 48 and 60 clocks after it. An idle
frame between slots m and m+2 delays the error with slot m+2, so 53 clocks
after slot m is no bound. The top level asserts that a slot's penalties come
28 and 29 clocks after it starts and that an error goes to the update only
with a penalty.

Snapshot and restore
--------------------

Each lane's bank holds a working copy and a saved copy of its taps. Start-up
writes the initial taps into both. A snapshot that starts at the window end of
symbol n copies tap word i of every bank, as read for symbol n+5+i, to its
saved place, for i = 0 to TAP_WORDS-1. Word i is copied in the slot of symbol
n+5+i, before that slot's update, and the snapshot completes with the last
word, in the slot of symbol n+4+TAP_WORDS (symbol n+9 at LANES = 4). The
first copy is in the slot whose update takes the error of symbol n, the
first slot after that error is complete. From the completion until the next
core reset ``STATUS`` bit 2 reads 1. A snapshot that is in progress is not
restarted by another window end. The ``RESTORE`` command copies every saved
word to its working place, in a frame of its own, so no symbol is ever
computed from a mixture of restored and earlier taps.

Lane mapping
------------

The 4 x TAPS products of a symbol are numbered p = 4 t + k. Lane
``p mod LANES`` computes product p in MAC cycle ``floor(p / LANES)``, and keeps
its tap at word ``floor(floor(p / LANES) / 2)``, half ``floor(p / LANES) mod 2``
of its bank (half 0 is bits 31:0). With four lanes, lane k computes subfilter
k, and tap t sits in word t/2. The combiner keeps one accumulator per output
and adds the products of every lane that feeds it in each MAC cycle.
Addresses 0 to TAP_WORDS-1 of a bank are the working taps and addresses 32 to
32+TAP_WORDS-1 the saved taps.

Start-up
--------

After a core reset the banks hold unknown data. The start-up sequence writes
the initial taps (``INIT_TAP`` = 8192 at the centre tap of HH and VV, every
other tap zero) into the working and saved words, clears the five correlation
words and clears all 256 words of both history banks. Start-up takes 260
clocks (``STARTUP_CYCLES``), so ``s_axis_tready`` first goes high on the
260th rising edge after the one at which the core reset ends.
``m_axis_tvalid`` stays low until then too, and the symbol count, modes and
window sums start from zero.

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

A configuration beat is carried out in an idle frame of its own, after the
slot of every symbol whose last sample precedes it in the input stream and
before the slot of any later symbol. By then each earlier symbol has its mode
error and its products in the sums, but the errors of the last two of them
are completed later, when their penalties are formed. Hence, for a beat that
precedes the last sample of symbol n:

* a register write takes effect from symbol n. The errors of symbols n-2 and
  n-1, completed after the write, keep the R, ``PENALTY_SHIFT``,
  ``PENALTY_FLOOR`` and ``DECORR_EN`` of their own symbols, and the update of slot n and later
  take ``ADAPT_EN`` and the shifts from the write;
* a tap write replaces the tap for symbol n and later. The updates of slots n
  to n+4, whose errors belong to symbols n-5 to n-1, are then applied to the
  written value, as is every later one;
* a correlation write replaces the correlation update of slot n+1, whose
  result is the first that reaches the error of symbol n. The sum after slot
  n+1 is the written value, the errors of symbols n-2 and n-1 still use the
  sums through n-1 and n, and the products of symbol n+2 on are added to the
  written value. Of several writes to one register before the same last
  sample, the last one counts;
* ``RESTART`` puts both outputs in CMA from symbol n. The errors of earlier
  symbols keep the mode in which they were formed, and so does the choice of
  shift for their updates. It also clears ``PENALTY_FLOOR`` exactly as a
  write of 0 in its place would: symbol n and later take the floor 0, and the
  penalties of symbols n-2 and n-1 keep their own floor. A floor write in any
  later beat, even the next one, takes effect as written. ``RESTORE`` alone
  leaves the floor as it is, and a beat with both bits set clears it. Release
  2.0 leaves the floor as it is at a ``RESTART``;
* a read returns the state after the slot of symbol n-1: the taps that symbol
  n will use, the correlation through symbol n-1 (a correlation write that
  waits for slot n+1 is not seen), and the modes, window sums and status
  after the window end of symbol n-1, if it was one.

Every read gets exactly one reply, in stream order with the symbols: a reply
leaves after every symbol whose last sample preceded the read and before every
later one. Writes get no reply. An output place is reserved for each symbol
when its last sample is accepted and for each read when it is accepted, so an
output stall of any length loses nothing.

Resets
------

``core_rst_n`` and ``tx_rst_n`` each pass a reset synchronizer in their own
domain, which asserts and releases on a clock edge. The width that a reset
pulse needs is given in the integration notes ("Resets"). A core reset
empties the core: symbols in flight and unsent replies are dropped, the
registers return to their reset values and start-up runs again. It never
touches the transmit bus. A transmit reset clears both bus stages, so
``tx_bus_out`` is low while it lasts and for two ``tx_clk`` cycles after, and
it never touches the core.

The end of a transmit reset is the synchronizer's release, not the pin's.
The synchronizer has no asynchronous release, so when ``tx_rst_n`` rises
between ``tx_clk`` edges E-1 and E0, the bus stages leave reset at E1, the
second edge after the pin rises. The words sampled at E0 and E1 are dropped.
The word on ``tx_bus_in`` in the cycle after E1 is the first that is passed
on, and it appears on ``tx_bus_out`` two cycles later.

Transmit bus
------------

``tx_bus_out`` is ``tx_bus_in`` delayed by two ``tx_clk`` cycles, bit for bit.

Freeze
------

The RTL was frozen at commit 6c8cc52 with ``LANES = 4`` for release 1.1. The
freeze at commit b4fa304 (release 1.0) was lifted for the area recovery of
release 1.1, whose changes each answer the area report (run record area-01)
and keep every port and every SRAM pin cycle-exact. The last change, at
6c8cc52, made the tap update's error entries named registers, since
sign-off's RTL reader could not map them as an array, and added the
error-arrival assertions of design review R36. A later change to the RTL
needs a reason from a report, a review or a failing test.

Release 1.2 made the penalty floor as an ECO on release 1.1's frozen design,
with its RTL as a patch on release 1.1's. Release 2.0 has it in the RTL:
commit 642aef1 puts release 1.2's patched RTL, model, cases and bench run
list in place, and adds one assertion at the top level, which synthesis does
not read, that the error unit's copy of the subfilter count equals the tap
update's at every stored error (design review R37). The RTL of release 2.0
is that of commit 642aef1. It is release 1.2's text apart from that
assertion, and side-by-side runs of both versions agree at every port and
SRAM pin in 126 runs, and in 127 with a floor written (run record
compare-02). No equivalence proof of the two was tried. The testbench,
unchanged since release 1.1, and its eighteen cases, release 1.2's, are
locked.

Release 2.1 changes one register of release 2.0: a ``RESTART`` clears the
penalty floor (design review R42). At its commit 0024903 the RTL change was
a patch in ``eco/``, applied to a copy of release 2.0's sources, and the
synthesized copy was proved equal to the patched RTL. Release 2.0's RTL,
testbench and cases stayed locked. The patched bench ran the copy's cases,
release 2.0's eighteen with ``floor_same_stream`` writing the floor again
after each ``RESTART``, so its outputs are unchanged, and five new cases of
the rule (model document, "Release 2.1: RESTART and the floor").

The outline that 52% starting utilization gives for the scan netlist of
release 2.0 and its planned spare cells is a die of 1802.88 x 1126.44 um
(2,030,836 um2), within the specification's 2,200,000 um2. Release 1.1 and
1.2 had 1778.40 x 1111.32 um (1,976,371 um2).

Release 3.0 is a 160 MHz grade (6.25 ns) of release 2.1, and the same layout
serves the 140 MHz grade. Its function and slot schedule are release 2.1's.
The ``RESTART`` clear of the floor is folded into ``rtl/config_regs.sv``,
with release 2.1's model, cases and run list, and release 2.1 rebuilds from
commit 0024903. No pipeline stage is added, since the netlist closes at
6.25 ns by placement and repair alone (run record pnr-13), so the latency of
20 clocks and every port's cycle timing stay as they are. The one other RTL
change is not synthesized: the top level's stream port assertion is
disabled by the synchronized core reset in place of the pin (run record
reset-pulse-01, design review, "Eighth review: RESTART clears the floor").

The budgets that a faster release could spend stand as they are derived
for release 2.1, and release 3.0 uses none of them:

============================  ==============  ==============================================
path                          in hand         because
============================  ==============  ==============================================
output path                   4 clocks        latency is 20 clocks against the 24 allowed
penalty, in the error unit    2 clocks        symbol m+3 takes symbol m's mode-error entry
                                              32 clocks after slot m+2 starts, and m's
                                              penalties arrive at 28 and 29
penalty, in the decorrelator  1 clock         output 2 is rounded 11 clocks after
                                              ``y_valid``, and the next ``y_valid`` shifts
                                              its settings 12 clocks after it at the earliest
correlation writes            none            the bank's one port is read at steps 0, 2, 4, 6
                                              and 8 and written at the odd steps 3 to 11
tap write-back                up to the next  taps written in slot n are read from symbol
                              slot's read     n+1 on (section "Tap update")
============================  ==============  ==============================================

The steps are those of the units description ("Penalty and correlation
schedule", "Error unit"). Run record probes-01 holds the penalty and write
budgets with patched copies of the RTL. One clock more than each budget
fires an assertion or fails the bench, and a delay of exactly the budget
passes once the top level's penalty time check is moved by the same
delay. More than these needs a fourth mode-error entry and deeper settings
registers, derived here first.

Release 4.0 adds the five-lane derivative. Its one RTL change is the top's
default lane count, which the define ``GRUNDY_XPIC_LANES`` sets (commit
62de201). Without the define the four-lane netlist and routed layout came
out byte for byte as release 3.1's, the netlist was proved equal to release
3.1's RTL, and side-by-side runs of release 3.1 and 62de201 agreed at every
port and SRAM pin in 156 runs, two- and four-state. The derivative closes
140 MHz by placement and repair alone, so it adds no combiner stage, its
latency is 20 clocks and the top level's penalty time checks stay at 28 and
29 clocks.

Release 4.1 changes only the five-lane centre tap ("Sizes"). It was made as
a metal-only ECO on release 4.0's routed derivative, with the RTL, model,
cases, testbench and bench run list as patches applied to a copy of release
4.0's sources, and it rebuilds from commit c7138a0. Release 5.0, in
progress, folds those patches into main's sources. Up to commit fb4c988
the four-lane netlist was still release 3.1's byte for byte, the five-lane
netlist was byte for byte the one that release 4.1 synthesized from its
patched copy, and ``make equivalence-release41`` proved it equal to release
4.1's patched RTL, read from c7138a0 with its RTL patch applied. The
correlation write rule ("Decorrelation") changes the function at both lane
counts, so neither netlist is a released one now, and neither comparison is
part of the build.
