Grundy-XPIC interface
=====================

This page gives what is seen at the ports and in the registers, with the
outcome wherever two requests meet on one address or resource. The arithmetic
and the order rules behind it are in the specification. It describes the block
as of release 2.1. Release 2.0 differs in one point only, the effect of
``RESTART`` on ``PENALTY_FLOOR``, which is given under "Registers".

Ports
-----

====================== =====  ==========  ============================================
port                   dir    clock       function
====================== =====  ==========  ============================================
``core_clk``           in                 core clock, 140 MHz
``core_rst_n``         in     async       core reset, active low
``tx_clk``             in                 transmit bus clock, 125 MHz
``tx_rst_n``           in     async       transmit bus reset, active low
``s_axis_tdata[47:0]`` in     core_clk    receive stream data
``s_axis_tuser[1:0]``  in     core_clk    receive beat type
``s_axis_tvalid``      in     core_clk    receive valid
``s_axis_tready``      out    core_clk    receive ready, registered
``m_axis_tdata[47:0]`` out    core_clk    output stream data
``m_axis_tuser[1:0]``  out    core_clk    output beat type
``m_axis_tvalid``      out    core_clk    output valid
``m_axis_tready``      in     core_clk    output ready
``tx_bus_in[127:0]``   in     tx_clk      transmit bus from the framer
``tx_bus_out[127:0]``  out    tx_clk      transmit bus to the modulator
``scan_en``            in                 scan shift enable, 0 in functional mode
``test_mode``          in                 bypasses the reset synchronizers, 0 in functional mode
``scan_in[7:0]``       in     core_clk    core scan chain inputs
``scan_out[7:0]``      out    core_clk    core scan chain outputs
``scan_tx_in``         in     tx_clk      transmit scan chain input
``scan_tx_out``        out    tx_clk      transmit scan chain output
====================== =====  ==========  ============================================

Both streams follow AXI4-Stream: a beat moves in a cycle in which valid and
ready are both high, and a source holds its beat and valid until then. Every
output comes straight from a flop.

Beat types
----------

==============  ========  ===================================================
``tuser``       name      ``tdata``
==============  ========  ===================================================
0               data      input: one T/2 sample pair; output: one symbol pair
1               write     ``[47:40]`` register address, ``[31:0]`` data
2               read      input: ``[47:40]`` address; output: the reply
3               spare     input: accepted and dropped, which holds
                          ``s_axis_tready`` low in the next cycle only;
                          never sent
==============  ========  ===================================================

Bits not named are zero when sent and ignored when received.

=============  ==================  ==================  ==================  ==================
beat           ``[47:36]``         ``[35:24]``         ``[23:12]``         ``[11:0]``
=============  ==================  ==================  ==================  ==================
input data     0                   see below           see below           see below
output data    y2 Q                y2 I                y1 Q                y1 I
=============  ==================  ==================  ==================  ==================

An input data beat carries H I in ``[9:0]``, H Q in ``[19:10]``, V I in
``[29:20]`` and V Q in ``[39:30]``. A reply carries the address in ``[47:40]``
and the data in ``[31:0]``.

Handshake timing
----------------

The core runs frames of 12 clocks once start-up has ended. ``s_axis_tready``
is high when the block can take any beat that may come next:

* while no first sample is held: in every cycle, if an output place is free;
* after a first sample: only in the last two cycles of a frame, if an output
  place is free;
* never while a configuration beat is waiting to be carried out, during
  start-up, in reset or in the cycle after a beat is taken.

With a source that always has data, the block takes the first sample in the
first cycle of a frame and the last in its eleventh, one symbol every 12
clocks. A configuration beat costs one idle frame, plus the time that the last
earlier symbol takes to reach the correlation sums (under 36 clocks). With
an output place free, ``s_axis_tready`` is high again at most 43 clocks after
the rising edge at which a configuration beat is taken. The longest case is a
``TAP`` or ``SAVED_TAP`` read taken in the first cycle of the last earlier
symbol's slot.

The output holds four places. A place is free again from the second cycle
after the one in which its beat is taken at ``m_axis``. ``m_axis_tdata`` and
``m_axis_tuser`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready``
low.

Registers
---------

Addresses are eight bits. A write to a read-only or unused address is
dropped, and a read of an unused address returns zero.

=========  ==================  ====  ===========  =============================================
address    name                type  reset        fields
=========  ==================  ====  ===========  =============================================
0x00       ``VERSION``         RO    see fields   ``[31:16]`` 0x5850, ``[15:8]`` LANES, ``[7:0]`` TAPS
0x01       ``CONTROL``         RW    0x3          ``[0]`` ADAPT_EN, ``[1]`` DECORR_EN
0x02       ``STEP``            RW    0x0F0A0D     ``[4:0]`` CMA_SHIFT, ``[12:8]`` DD_SHIFT, ``[20:16]`` PENALTY_SHIFT
0x03       ``MODULUS``         RW    0x0983       ``[15:0]`` R, unsigned
0x04       ``CONV_THRESHOLD``  RW    0x03B60      ``[19:0]``
0x05       ``LOSS_THRESHOLD``  RW    0x03E80      ``[19:0]``
0x06       ``COMMAND``         WO    0            ``[0]`` RESTORE, ``[1]`` RESTART, which also clears ``PENALTY_FLOOR``. Reads return 0
0x07       ``STATUS``          RO    0            ``[0]`` output 1 in DD, ``[1]`` output 2 in DD, ``[2]`` a snapshot has completed
0x08       ``WINDOW_ERROR1``   RO    0            ``[19:0]`` last completed window sum of output 1
0x09       ``WINDOW_ERROR2``   RO    0            ``[19:0]`` last completed window sum of output 2
0x0A       ``SYMBOL_COUNT``    RO    0            ``[31:0]`` symbols computed since start-up, modulo 2^32
0x0C       ``PENALTY_FLOOR``   RW    0            ``[15:0]`` F, unsigned: a lag whose rounded sum c_l has both rails below F in magnitude gives no penalty. Reset and ``RESTART`` clear it
0x40-0x7F  ``TAP``             RW                 working tap: address ``[5:4]`` subfilter k, ``[3:0]`` tap t
0x80-0xBF  ``SAVED_TAP``       RW                 saved tap, laid out as ``TAP``
0xC0-0xC9  ``CORRELATION``     RW    0            lag l at 0xC0 + 2 (l+2) real part, +1 imaginary part
=========  ==================  ====  ===========  =============================================

Bits outside a register's fields read as zero, and writes to them are
dropped.

``PENALTY_FLOOR`` came with release 1.2, and 0 gives the penalty of release
1.1 exactly. Address 0x0B stays unused. The firmware writes 265 once
``STATUS`` shows both outputs in DD after a window end, and 0 once it shows
either in CMA. The floor is off during acquisition because a floor near the
level of chance correlation also cuts the real cross-talk of an output that
is still being separated (see the model document, "Penalty floor").
``RESTART`` puts both outputs in CMA and also clears the floor, so a new
acquisition starts at floor 0 with no write of its own. Release 2.0 leaves
the floor as it is at a ``RESTART``, and there the firmware must write 0
ahead of every ``RESTART``. That write is not needed on release 2.1 and does
no harm there.

The firmware holds ``ADAPT_EN`` low from a ``RESTORE`` until 256 symbols
after it, because until then the tap updates and the penalty still use
outputs of the earlier taps. The updates of the five slots after a
``RESTORE`` take errors formed with those taps, and the correlation sums hold
their outputs for 256 symbols.

A tap reads and writes as ``[15:0]`` real and ``[31:16]`` imaginary. Taps with
t at or above TAPS read as zero and drop writes. A correlation register is one
32-bit rail of C_l, the sum of y1(m) conj(y2(m-l)) over the last 256 pairs. If
output 2 carries output 1's stream d symbols ahead, y2(k) = y1(k+d), the sum
peaks at lag l = +d, so 0xC6 and 0xC7 (lag +1) grow when output 2 is one
symbol ahead and 0xC2 and 0xC3 (lag -1) when it is one symbol behind.

A write to a correlation register that precedes the last sample of symbol n
in the input stream replaces the correlation update whose result first shapes
the error of symbol n. That is the update in the slot of symbol n+1, so the
sum after symbol n+1 is the written value. The errors of symbols before n
never see the write, because their samples came before it. A read before that
slot still returns the sum as updated, without the write.

The written value stands for the window that it replaced, and it shapes the
error of symbol n only. The update of slot n+2 starts the rail again from the
product of symbol n+2 alone, and the updates up to slot n+257 subtract no
leaving product, because the pairs that leave then were in the replaced
window. So after slot t the rail reads the sum of the products of symbols n+2
to t, and from slot n+257 on it reads the sum over the last 256 pairs again.
A write of 0 therefore clears the rail, and a write of the value just read
holds it for one symbol. Each rail follows the rule on its own, so a write to
one rail of a lag leaves the other as it is.

Where requests meet
-------------------

================================================  ===================================================
requests                                          outcome
================================================  ===================================================
tap write and the update of that tap              the tap is used from the symbol whose last sample
                                                  follows the write, symbol n; the updates of slots
                                                  n to n+4, whose errors belong to symbols n-5 to
                                                  n-1, are applied after it, to the written value
``TAP`` write or read and a snapshot in progress  the snapshot copies each word as the MAC reads it
                                                  in its slot, so a word written before its slot is
                                                  saved with the written value
``SAVED_TAP`` write and a snapshot in progress    for a snapshot from the window end of symbol n,
                                                  a write to word i that precedes the last sample
                                                  of symbol n+5+i is overwritten by the copy of
                                                  that word; a later write stays. Either reads back
                                                  at once
``RESTORE`` and the update                        the restore fills the working taps in its own
                                                  frame; later updates apply to the restored taps
``RESTORE`` and a snapshot in progress            the restore copies the saved words as they stand;
                                                  the snapshot goes on with its remaining words
correlation write and the correlation update      the write replaces the update of slot n+1 (above);
                                                  the update of slot n is made as usual, that of
                                                  n+2 starts the rail again from its own product,
                                                  and those up to n+257 subtract nothing
two correlation writes to one register            before the same last sample: the last one counts;
                                                  before later ones: each replaces its own slot's
                                                  update and starts the rail again from the next,
                                                  so the 256 updates without a leaving product
                                                  count from the last write
writes to both rails of one lag                   each rail starts again from its own write's slot
correlation read and the correlation update       the read returns the sum through the last symbol,
                                                  without a write that waits for its slot
two configuration beats                           carried out in the order received
reply and symbol                                  sent in stream order
register write and the error of earlier symbols   earlier errors keep the old value, including
                                                  the two whose penalties are formed after it
``PENALTY_FLOOR`` write and the penalty           a write that precedes the last sample of symbol n
                                                  sets the floor of symbol n and later; the
                                                  penalties of n-2 and n-1, formed in slots n and
                                                  n+1 after the write, keep the old floor. A write
                                                  that arrives in the middle of a slot waits in the
                                                  input slice for the idle frame after that slot,
                                                  so it counts for the next symbol whose last
                                                  sample follows it, as a write just before that
                                                  sample would
``RESTART`` and ``PENALTY_FLOOR``                 a ``RESTART`` acts on the floor exactly as a
                                                  write of 0 in its place in the input stream
                                                  would (row above). One that precedes the last
                                                  sample of symbol n gives symbols n and later
                                                  the floor 0, and the penalties of n-2 and n-1
                                                  keep the old floor. A floor write in any later
                                                  beat, even the next one, takes effect as
                                                  written. ``RESTORE`` alone leaves the floor as
                                                  it is, and a beat with both bits set clears it
``RESTART`` and a window end                      the windows keep their boundaries; the running
                                                  sums restart from zero; the next window end
                                                  judges nothing, even when the ``RESTART`` came at
                                                  a window start and that window is complete
``RESTART`` or ``RESTORE`` and a new snapshot     a snapshot started at the window end of symbol n
                                                  goes ahead when a ``RESTART`` or ``RESTORE``
                                                  follows symbol n and sets ``STATUS`` bit 2; a
                                                  ``RESTART`` puts the outputs in CMA all the same
================================================  ===================================================

Five-lane derivative
--------------------

The five-lane derivative of releases 4.0 and 4.1 has the same ports, beat
formats, handshake timing and register map as the four-lane block. Only the
sizes change (specification, "Sizes"), and with them what the registers
show:

=================  ======================================================
item               five lanes
=================  ======================================================
``VERSION``        0x5850050C: LANES 5, TAPS 12
``TAP``            taps 0 to 11 of each subfilter; taps 12 to 15 read as
                   zero and drop writes
``SAVED_TAP``      laid out as ``TAP``
centre tap         tap 5 from release 4.1, tap 6 in release 4.0
=================  ======================================================

The two releases differ only in the centre tap, and so in the values that
``TAP`` and ``SAVED_TAP`` read after start-up:

=============================  ====================  ====================
tap of HH and VV, after reset  release 4.0           release 4.1
=============================  ====================  ====================
tap 5                          0                     ``INIT_TAP``, 8192
tap 6                          ``INIT_TAP``, 8192    0
every other tap                0                     0
=============================  ====================  ====================

Every tap of HV and VH reads 0 in both.

The lane count is not a port or a register. The RTL takes it from the
define ``GRUNDY_XPIC_LANES``, so a simulation of the five-lane RTL must
compile every file with ``GRUNDY_XPIC_LANES=5``. Without the define the RTL
is the four-lane block. The derivative's netlists have their lane count
built in.

The derivative is a block of its own, with a die of 1988.16 x 1239.84 um,
and its pins are placed by the edge rules rather than at release 2.0's
places. Each port keeps its edge and layer: the bus on the north and south
edges in the middle third in bit order, the receive stream and the core's
clock, reset and scan pins on the west edge and the output stream on the
east edge. The places are in the integration notes ("Release 4.0: the
five-lane derivative") and in the abstract.

On release 4.0, firmware that needs the specification's acquisition time
at five lanes moves the main taps of HH and VV from tap 6 to tap 5 with four
``TAP`` writes before the first sample (specification, "Convergence").
Release 4.1 starts there from reset, so the writes are no longer needed.
They write the start-up values again and do no harm, so firmware that
serves both releases can keep them.
