Grundy-XPIC units
=================

The core is split into units that meet at the signals below. Every unit runs
on ``core_clk`` (or a gated copy of it) and resets on ``rst_n``, the
synchronized core reset, asynchronously. Complex values are packed as
``{Q, I}``, I in the low half. ``LANES`` is a parameter of the top and of each
unit that depends on it.

Hierarchy
---------

==========================  ======================  =========================================
instance                    module                  contents
==========================  ======================  =========================================
``u_core_reset``            ``reset_sync``          core reset synchronizer
``u_tx_reset``              ``reset_sync``          transmit reset synchronizer
``u_stream_in``             ``stream_in``           input register slice and type decode
``u_slot_control``          ``slot_control``        frames, start-up, ready, output credits, configuration order
``u_config_regs``           ``config_regs``         registers, indirect access, replies
``u_delay_line``            ``delay_line``          LINE_DEPTH samples of each branch, broadcast and update read ports
``gen_lane[k].u_mac_lane``  ``mac_lane``            complex multiplier, tap adaptation, tap bank ``u_bank``
``u_combiner``              ``combiner``            output accumulators, rounding and saturation
``u_tap_update``            ``tap_update``          update products, bank write-back, snapshot, restore
``u_error_unit``            ``error_unit``          slicer, CMA and DD errors, windows, modes
``u_decorrelator``          ``decorrelator``        correlation sums and penalties, banks ``u_history1``, ``u_history2``, ``u_correlation_bank``
``u_stream_out``            ``stream_out``          four-place output queue and output register
``u_tx_bus_pipe``           ``tx_bus_pipe``         two stages of the transmit bus
==========================  ======================  =========================================

The layout adds 57 groups of spare cells at the top level, named
``spare_gNN_...``, which are not in the RTL (floorplan document, "Spare
cells"). In release 2.1, 16 spare AND2 and two spare inverters carry the
floor clear of ``config_regs``.

Signals between units
---------------------

=================================  ==================  ===============================  ==========================================
signal                             from                to                               meaning
=================================  ==================  ===============================  ==========================================
``startup``                        slot_control        all                              start-up in progress (level)
``startup_count[8:0]``             slot_control        all                              0 to STARTUP_CYCLES-1 during start-up
``frame_phase[3:0]``               slot_control        datapath                         0 to 11, 0 starts a frame
``slot_start``                     slot_control        datapath                         frame phase 0 of a symbol slot
``symbol_count[31:0]``             slot_control        config_regs                      slots started since start-up
``sample_valid``                   stream_in           delay_line, slot_control         one input sample pair, one cycle; a slot's last sample
                                                                                        comes in frame phase 11 or with ``slot_start``
``sample_h[19:0]``, ``sample_v``   stream_in           delay_line                       the pair, ``{Q, I}``
``handshake``                      stream_in           slot_control                     a beat is taken at ``s_axis`` in this cycle
``config_valid``, ``config_read``  stream_in           slot_control                     a configuration beat reached the input slice, one cycle
``config_write``,                  stream_in           config_regs                      the held configuration beat, stable until ``cfg_done``
``config_address[7:0]``,
``config_data[31:0]``
``y_valid``                        combiner            error_unit, decorrelator,        one symbol pair, one cycle
                                                       stream_out
``y1[23:0]``, ``y2[23:0]``         combiner            same                             ``{Q, I}``, 12 bits a rail
``err_valid``                      error_unit          tap_update                       error of symbol n-2, one cycle, in the slot of symbol n
``err1[23:0]``, ``err2[23:0]``     error_unit          tap_update                       total error ``{Q, I}`` of the output whose error is stored, on both,
                                                                                        valid with ``err_valid`` only
``err_cma1``, ``err_cma2``         error_unit          tap_update                       1 if that error was formed in CMA mode
``snapshot_start``                 error_unit          tap_update                       with ``err_valid`` of a window end that starts a snapshot;
                                                                                        held with that symbol's mode errors, and not cleared by RESTART
``symbol_done``                    error_unit          slot_control                     one slot has left the error unit and the
                                                                                        decorrelator
register fields                    config_regs         datapath                         ``adapt_en`` to ``loss_threshold``
``penalty_floor[15:0]``            config_regs         decorrelator                     ``PENALTY_FLOOR``, release 1.2; a plain register
                                                                                        whose load enable is on the data side. A ``RESTART``
                                                                                        beat loads 0 at ``cfg_go``, as a write of 0 would
                                                                                        (release 2.1)
``cfg_go``                         slot_control        config_regs                      carry out the held configuration beat now
``cfg_done``                       config_regs         slot_control                     it has been carried out
``tap_req``, ``tap_write``,        config_regs         tap_update                       indirect tap access, in an idle frame
``tap_saved``, ``tap_subfilter``,                                                       ``tap_req`` is held up to and including the ``tap_ack`` cycle
``tap_index``, ``tap_wdata``
``tap_ack``, ``tap_rdata[31:0]``   tap_update          config_regs
``restore_req``                    config_regs         tap_update                       RESTORE, in an idle frame
``corr_req``, ``corr_write``,      config_regs         decorrelator                     indirect correlation access
``corr_address[3:0]``,                                                                  ``corr_req`` is held up to and including the ``corr_ack`` cycle
``corr_wdata``
``corr_ack``, ``corr_rdata``       decorrelator        config_regs                      one cycle, 3 clocks after ``corr_req`` is taken; ``corr_rdata`` valid with it
``restart_req``                    config_regs         error_unit                       RESTART, one cycle after ``cfg_go``. Its data input,
                                                                                        the ``RESTART`` decode, also clears ``penalty_floor``
                                                                                        from release 2.1
``symbol_position[7:0]``           error_unit          decorrelator                     n mod 256 of the symbol in flight, advancing one clock after its ``y_valid``
``penalty_valid``,                 decorrelator        error_unit                       one output's penalty of symbol n-2 in the slot of symbol n, one cycle,
                                                                                        output 1 (``penalty_output`` 0) first;
``penalty_output``, ``penalty``                                                         zero if ``decorr_en`` was 0 for symbol n-2
``correlation_done``               decorrelator        error_unit                       cycle of the last correlation write of a symbol
``mode_dd``, ``window_error*``     error_unit          config_regs                      status
``snapshot_taken``                 tap_update          config_regs                      a snapshot has completed
``reply_valid``, ``reply_data``    config_regs         stream_out                       one reply beat, ``reply_data[47:0]`` as sent, before or with ``cfg_done``
``beat_sent``                      stream_out          slot_control                     a beat left ``m_axis`` in the cycle before
=================================  ==================  ===============================  ==========================================

Timing between units
---------------------

=========================================================  =======================
event                                                      at most, after slot n starts
=========================================================  =======================
``y_valid`` of symbol n                                    17 clocks
``err_valid`` of symbol n-2                                29 clocks
``symbol_done`` of slot n (correlation written back)       30 clocks
=========================================================  =======================

Each bound counts from the start of slot n, the slot of symbol n. So the
error of symbol n comes at most 29 clocks after the slot of symbol n+2 starts,
however many idle frames fall between slots n and n+2. Only with slots n to
n+2 back to back is that 53 clocks after slot n starts. The update of slot n
needs ``err_valid`` of symbol n-5, which comes at least 7 clocks before slot
n starts, because slot n starts at least 36 clocks after slot n-3.

The error unit and the decorrelator take a new symbol every 12 clocks. The
delay line holds TAPS + 12 samples of each branch, so the update port can
still read the samples of symbol n-5 while those of symbol n+1 come in.

MAC datapath
------------

In a symbol slot the delay line broadcasts the sample pair of one MAC cycle
per clock, every lane multiplies it with one of its taps, and the combiner
adds the lane products into one complex accumulator per output. Product
p = c x LANES + k of MAC cycle c is computed by lane k and belongs to
subfilter p mod 4, which feeds output 1 for subfilters 0 and 1 and output 2
for subfilters 2 and 3. At four lanes, lanes 0 and 1 feed output 1 and lanes
2 and 3 feed output 2 in every MAC cycle. At three and five lanes a lane
feeds both outputs in different cycles, and the combiner picks each lane's
output by the MAC cycle.

Counting from ``slot_start`` in cycle 0, MAC cycle c moves through the units
as follows.

=====  ==================================================================
cycle  MAC cycle c
=====  ==================================================================
c+3    the delay line reads the pair of MAC cycle c
c+4    ``mac_valid``, ``mac_cycle``, ``mac_h`` and ``mac_v`` hold it, and each
       lane's tap operand arrives from its bank (operand stage)
c+5    each lane's product registers hold k1, k2 and k3, and the combiner
       adds them to the accumulators
c+6    the accumulators hold the sum through MAC cycle c
=====  ==================================================================

With MAC_CYCLES = 10 the last read falls in frame phase 0 of the next frame.
That read still counts back from the slot's own last sample, because
``symbol_base`` moves only at the end of a ``slot_start`` cycle. The
accumulators are final in cycle 15, ``y1`` and ``y2`` are loaded in cycle 16,
and ``y_valid`` is high in cycle 17. The next slot's first product is added
in cycle 17 at the earliest, so the accumulators still hold when ``y`` is
formed.

Each lane forms the complex product of tap a + jb and sample c + jd from
three real products, k1 = a(c + d), k2 = d(a + b) and k3 = c(b - a). The
real part ac - bd is k1 - k2 and the imaginary part ad + bc is k1 + k3,
exactly. For example, with a = 3, b = 2, c = 5 and d = -1 we get k1 = 12,
k2 = -5 and k3 = -5, so the product is 17 + 7j. The largest magnitude of a
product is 2^25 (a = -32768 with c + d = -1024), which needs 27 bits.
``model/check_complex_product.py`` checks the identity and these widths.

The combiner adds the lane products of a MAC cycle and the accumulator in
one multi-operand adder per rail. Everything wraps modulo 2^32, so the sum
equals that of the specification's accumulators bit for bit. The first
product of a slot is added to 2048 instead of the old sum, which puts the
rounding half into the accumulator, and each rail of ``y`` is
sat(acc[31:12], 12).

A tap that the update adapts is written back with the other half of its
word after the odd MAC cycle. The even cycle's adapted tap waits in the low
half of ``bank_data``, which takes the adapted tap in every cycle that
issues no bank write. The lane asserts that the cycle before an update write
issues none. The low half of the macro's write data is gated with the
registered write, so the macro sees zero data whenever it is not written, as
it did when the tap had a register of its own.

=====================================  =========  ==================================================
register                               flops      contents
=====================================  =========  ==================================================
delay line ``mac_h``, ``mac_v``        40         broadcast pair; three and five lanes add the next pair
lane ``tap_operand``                   32         tap of the operand stage
lane ``product_k1`` to ``product_k3``  81         k1, k2, k3 of the last operand stage
lane ``bank_data``                     64         bank write data, low half also the waiting adapted tap
lane ``snapshot_word``                 64         word read for a snapshot, until its write in phase 4
lane ``u_bank`` read data              64         the macro's output, registered in the cycle
                                                  after each read (release 3.1: gated by the
                                                  wrapper's own read, registered)
combiner ``acc_real``, ``acc_imag``    128        one complex accumulator per output
combiner ``y1``, ``y2``                48         the rounded, saturated outputs
=====================================  =========  ==================================================

Penalty and correlation schedule
--------------------------------

The mode error of symbol n waits in the error unit for its penalties, which
the decorrelator forms in the slot of symbol n+2 from the sums through n+1.
The error unit keeps the mode errors of the last three symbols, each in entry
n mod 3 with the mode it was formed in and, for a window end, its snapshot
start. ``RESTART`` clears none of this, and the penalties that the
decorrelator sends in the first two slots after start-up belong to symbols -2
and -1 and are dropped.

Step s is s clocks after ``y_valid`` of symbol k. One multiplier takes the
ten penalty products of symbol k-2, both products of a lag before that lag's
sum is written back with the products of symbol k. The other multiplier takes
the leaving and then the entering correlation product of each lag.

====  ================  =====================  =====================
step  penalty product   correlation bank       correlation product
====  ================  =====================  =====================
0     lag +2, output 1  read lag +2            leaving, lag +2
1     lag +2, output 2                         entering, lag +2
2     lag +1, output 1  read lag +1            leaving, lag +1
3     lag +1, output 2  write lag +2           entering, lag +1
4     lag 0, output 1   read lag 0             leaving, lag 0
5     lag 0, output 2   write lag +1           entering, lag 0
6     lag -1, output 1  read lag -1            leaving, lag -1
7     lag -1, output 2  write lag 0            entering, lag -1
8     lag -2, output 1  read lag -2            leaving, lag -2
9     lag -2, output 2  write lag -1           entering, lag -2
10    output 1 sent
11    output 2 sent     write lag -2
====  ================  =====================  =====================

Each penalty is shifted, rounded and saturated in its step and reaches the
error unit one clock later.

The penalty products read c_l from flops that hold the rounded sum of each
lag and follow its write-back, so they never wait for a bank read. Both
outputs take symbols k-4 to k from recent-output registers. Output 1 reads
y2(k-4) at step 0, before the registers shift, so four registers serve y2 and
five serve y1. ``DECORR_EN``
and ``PENALTY_SHIFT`` are shifted into a three-deep register at each
``y_valid`` (18 flops), and the penalty of symbol k-2 is shifted, rounded or
forced to zero with the values of its own symbol.

The penalty floor came with release 1.2. ``PENALTY_FLOOR`` is shifted into
two registers at each ``y_valid``, so that in the slot of symbol k the second
of them holds the floor of symbol k-1, whose penalty reads the sums that slot k
writes. In the clock after each write-back the written lag's rounded rails
are taken through a one-hot select (``written_word``) and compared with that
floor, and a flag per lag (``floored``) records whether both rails lie below
it. The flag clears the lag's bit of ``factor_select`` as it is set a step
ahead, so the penalty multiplier reads zero for that lag and its products are
zero. The compare stays off the rounding path into the flops and off the
multiplier path, and an assertion holds that no product selects a lag
between its write-back and the clock that judges it. A negative rail never
holds -32768, so its magnitude is its bits inverted plus one, and the compare
is against F - 1 for a negative rail and F for a positive one.

Both multipliers are instances of ``complex_multiplier``, which forms a * b
from three real products and registers them:

.. code-block:: text

   shared    = b_re (a_re + a_im)
   real_part = a_im (b_re + b_im)      re = shared - real_part
   imag_part = a_re (b_re - b_im)      im = shared - imag_part

The differences are taken after the registers. Taking them before made the
multiplier paths miss the clock at the slow corner, and synthesis grew the
multipliers by far more than the flops saved.

Neither multiplier negates a rail for a conjugate. Swapping the rails of both
the operand and the product turns c times y into y conj(c). For example,
y = 1 + 2j and c = 3 + 4j give c times (2 + 1j) = 2 + 11j, and swapped back
11 + 2j, which is y conj(c). So the symbols of output 2 enter the penalty
multiplier with their rails swapped, and the correlation multiplier takes y2
on b and y1 on a with swapped rails. Its product rails are crossed in the
wiring, and those of output 2 stay crossed in the penalty sum until the rail is
rounded.

============================  ===========  ============  =============
multiplier                    a            b             products kept
============================  ===========  ============  =============
``u_penalty_multiplier``      y, 12 bits   c_l, 16 bits  3 x 28 bits
``u_correlation_multiplier``  y1, 12 bits  y2, 12 bits   3 x 25 bits
============================  ===========  ============  =============

The products are kept modulo 2^28 and 2^25, which is exact because re and
im fit. round_sum limits c_l to +-32767, so a penalty term is at most
2 x 2048 x 32767 < 2^27 in size, and five of them fit the 31-bit sum. Any
12-bit y1 and y2 give correlation products within +-2^23.
``python3 model/check_decorrelator_products.py`` checks both multipliers and
the penalty rail against the model and prints the range of every term with
``--verbose``. It fails on three wrong forms of the products and one of the
rail, which ``--form`` selects.

The two penalty sums share one adder per rail. At each of steps 1 to 10 the
adder adds the term of the step before to the sum held two steps earlier, and
the two sums swap places, so output 1 is complete in ``penalty_sum`` at step
10 and output 2 at step 11. Steps 1 and 2 start from zero.

==============================================  =====  ==============================
register                                        flops  contents
==============================================  =====  ==============================
``penalty_sum_re``, ``penalty_sum_im``          62     the sum that the adder just formed
``penalty_other_re``, ``penalty_other_im``      62     the sum of the other output
``leaving_re``, ``leaving_im``                  50     leaving product of the lag in update
==============================================  =====  ==============================

The penalty rail forms only the 13 bits of the doubled and shifted sum that
can reach it, bits 11 + shift down to shift - 1 of the sum. If the sum bits
from 11 + shift up to 30 are not all equal to its sign, the rail saturates.

A correlation write before the last sample of symbol n replaces the update of
slot n+1, while reads and the update of slot n still see the old sum. Two such
writes to one rail, before consecutive last samples, must wait at the same
time. Each sum therefore has three places in the correlation bank, at
addresses w, w+8 and w+16 for word w, and a pointer to the one that holds it.
The write is carried out in its idle frame, with ``corr_ack`` as for a read,
into a place that holds neither the sum nor a write already due. The update of
slot n marks it due, and the update of slot n+1 writes only the other rail
into that place and moves the pointer there. No extra bank cycle is needed.
The rounded value of the written rail is kept in flops from the write until
the update that takes it (160 flops pending and 160 due), because the bank
cannot return it in time for the penalties.

A written value stands for the window that it replaced, so the rail must not
lose the pairs of that window again as they leave. Each rail keeps a restart
flag and the symbol position of its replaced slot (90 flops). The update that
takes a due rail sets the flag and loads the position. While the flag is set,
the update of that rail subtracts no leaving product, and in the slot after
the replaced one it also drops the stored sum, so the rail starts again from
that slot's product. The flag clears with the update 256 slots after the
replaced one, found by the position's match. Only the word in update is
compared, so one pair of comparators a rail serves all five words.

Tap update
----------

The tap update adapts subfilter n mod 4 in the slot of symbol n with the
error of symbol n-5. It stores the error of symbol m in entry m mod 3 of
``error_store`` at its ``err_valid``, and copies it to ``error_operand``,
with its shift, when the slot starts. One complex multiplier in
``update_product`` (two with five lanes) takes the taps of one MAC cycle each
clock, and the rounded, shifted correction reaches the lanes together with
the tap they have just used.

For MAC cycle c, counted in frame phases (a phase past 11 falls in the next
frame), the update runs as follows:

=====  ===========================================  ===========================================
phase  four lanes                                   three and five lanes
=====  ===========================================  ===========================================
c                                                   ``update_offset`` names the sample
c+1    ``update_offset`` names the sample           ``update_sample`` holds it
c+2    ``update_sample`` holds it, and the          ``update_product`` holds it, and the
       products and rounding bit are summed         products and rounding bit are summed
c+3    ``rounded_real``, ``rounded_imag``           same
c+4    ``update_delta`` with ``update_lanes``       same
=====  ===========================================  ===========================================

With four lanes every read of a slot feeds a product, and no read reaches
further back than TAPS + 9 samples, so the two samples of the next symbol
that may already be written never overwrite it. With three or five lanes the
last MAC cycle also names places beyond the last tap, whose products no lane
takes. At five lanes the next symbol's first sample can overwrite such a
place in any clock, and a read one clock later would then change the write
data of a bank half that the lane masks off. At three lanes the place is
overwritten only by the next symbol's second sample, in phase 11 or 0, so
either read time would do there. Both side builds read in phase c and
register the sample in ``update_product``, so they share one schedule. Between slots their read is primed with the next
slot's first sample, so that MAC cycle 0 can be named in phase 0. In both
forms the lanes and the banks see the same data in every clock.

Each rail of the gradient is one sum of two products of a 12-bit error rail
and a 10-bit sample rail, plus the rounding bit, and synthesis builds each
rail as one adder tree. The three-product form, which shares c(a+b) between
the rails, saved 1,954 um2 while the products had their own register stage.
In a single stage it came out 922 um2 larger than four products, because the
shared product is built into both trees. ``model/check_update_product.py``
checks the arithmetic and every width of the RTL against the model at each
shift, with sample rails of -512 included.

======================================  ====  ================================================
register                                bits  holds
======================================  ====  ================================================
``error_store``                         75    three errors, each with its CMA flag
``error_operand``                       24    the error of the slot
``step_shift``                          5     the shift of the slot, at most 23
``rounded_real``, ``rounded_imag``      48    gradient plus rounding bit
``delta``                               34    clamped correction, ``update_delta``
``product_sample``                      20    the sample, three and five lanes only
``product_lanes`` to ``update_lanes``   12    lanes that take the correction, a register
                                              per stage
``tap_rdata``                           32    word of an indirect tap read
======================================  ====  ================================================

The rest is slot, snapshot, restore and tap access state. At four lanes the
tap update and its multiplier hold 266 registers after synthesis.

Error unit
----------

The error unit takes the four rails of y(k) in turn from the clock after
``y_valid`` (output 1 I and Q, then output 2). It reads them straight from
the combiner's ``y1`` and ``y2`` registers, which hold a symbol from its
``y_valid`` until the next symbol's, at least 12 clocks later. An assertion
checks that ``y1`` and ``y2`` do not change while the rails are issued, so a
combiner that gives up this hold fails the testbench.

=========  ================================  ==================================================
stage      registers                         work
=========  ================================  ==================================================
issue      ``issue_valid``, ``issue_rail``   selects the rail, squares it and subtracts the
                                             modulus
distance   ``distance``, ``distance_y``      slicer error of ``distance_y``, window sums
product    ``product``, ``product_dd``       mode error, written to entry k mod 3
=========  ================================  ==================================================

The slicer error is formed from ``distance_y`` in the distance stage, so it
needs no register of its own there.

The tap update stores one output's error a symbol, the one of subfilter
(m + 5) mod 4, and counts that subfilter from 1 (``UPDATE_LAG`` mod 4) at
each ``err_valid``. The error unit keeps the same count in
``kept_subfilter``, advanced after output 2's penalty, and raises
``err_valid`` in the clock of the stored output's penalty. ``err1`` and
``err2`` both carry that output's total error, formed in the same clock from
the penalty and the entry, and the tap update registers it in
``error_store``. For example, with slots back to back the penalties of
symbol n-2 come 28 and 29 clocks after slot n starts (frame phases 4 and 5),
and ``err_valid`` falls in the first of them when subfilter (n + 3) mod 4
belongs to output 1 (HH or HV).

Both counts reset only with the core. The top level asserts that
``kept_subfilter`` equals the tap update's ``error_subfilter`` at every
``err_valid`` (design review R37), so a copy that slips fails the bench at
the first stored error after it.

======================================  ====  ================================================
register                                bits  holds
======================================  ====  ================================================
mode error entries                      144   three symbols, four rails of 12 bits
``entry_cma``, ``entry_snapshot``       9     modes and snapshot start of each entry
window sums                             40    running slicer error sum of each output
``window_error1``, ``window_error2``    40    sums of the last complete windows
pipeline                                70    issue, distance and product stages, of which
                                              synthesis keeps 19 bits of ``product``
counts and modes                        22    symbol position, entry pointers,
                                              ``kept_subfilter``, modes, window flags
======================================  ====  ================================================

The error unit holds 325 registers after synthesis.
