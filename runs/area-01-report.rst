area-01: where the area of release 1.0 sits
===========================================

Release 1.0 (commit 325ce17) routes to 842,266 um2 of standard cells. The
area goal is 758,000 um2, so 84,300 um2 has to go without changing what the
block does. We split the routed area of the release build by cell kind, then
synthesized the same RTL (commit bf0122e, the project's synthesis script) and
summed its cells by unit from the flat netlist's hierarchical names, with
the Liberty area of the slow corner. Flops were listed by register name.

=======================================  ==========
routed cells of release 1.0 (6_final)    um2
=======================================  ==========
scan flops (5,968)                       379,602
logic from synthesis                     383,301
repair buffers                           49,958
clock tree buffers (1,066)               17,565
hold buffers                             5,730
=======================================  ==========

Flops are 45% of the routed area. Each one costs about 63.5 um2 as a scan
flop, plus its share of the clock tree, against 49.0 um2 in the synthesized
netlist. The routed area is 1.225 times the synthesized area, so the goal
needs about 69,000 um2 less at synthesis, or about 1,270 flops' worth.

Per unit
--------

==================  ======  =====  ==========  ==========  ==========================================
unit                cells   flops  area um2    of it flops multipliers
==================  ======  =====  ==========  ==========  ==========================================
``decorrelator``    12,941  1,530  192,129     75,022      4 x (12 x 16) penalty, 4 x (12 x 12) correlation
``delay_line``      3,982   956    74,733      46,837      none
``mac_lane``, each  4,439   469    63,854      23,009      4 x (16 x 10)
``tap_update``      4,008   354    55,410      17,386      4 x (12 x 10)
``error_unit``      2,769   435    44,874      21,350      12 x 12 square, 12 x 18 modulus product
``combiner``        1,132   130    16,812      6,369       none
``stream_out``      580     208    13,985      10,190      none
``tx_bus_pipe``     257     256    12,559      12,541      none
``config_regs``     524     111    9,268       5,440       none
other               773     111    12,298      5,487       none
total               44,730  5,968  687,483     292,655
==================  ======  =====  ==========  ==========  ==========================================

Areas include each unit's SRAM wrappers and clock gates, not the macros.

Registers by purpose
--------------------

Each lane holds 470 flops: the SRAM wrapper's read register (64), the write
data register (64), the snapshot word (64), the accumulator of its output
(64), four 26-bit products (104), the tap operand (32), the sample operand
(20), the first tap of a word held for its write (32) and 26 of control. At
four lanes lanes 0 and 2 both register ``mac_h`` and lanes 1 and 3 both
``mac_v``. The combiner adds the two accumulators of each output into four
20-bit rail sums (80) before the outputs (48).

The decorrelator's 1,530 flops are the recent outputs (216), the leaving
outputs (144), the rounded sums (160), the rounded values of configuration
writes waiting for their update (320), the penalty products (112), the
correlation products (96) and the leaving products (50), the penalty sums
(124), the bank write word and read register (128), the history read
registers (48), the penalty (24) and 112 of control.

The delay line holds 22 entries of 40 bits (880) and its three read
registers (60). The tap update holds four 22-bit products (88), the rounded
sums (48) and the correction (34), the errors waiting five symbols (75), the
error operand (24) and the tap read reply (32). The error unit holds the
mode errors of three symbols (144), a copy of both outputs taken at
``y_valid`` (48), its pipeline (130), the window sums (80) and its outputs.

What the slot needs
-------------------

In the twelve-clock slot each lane takes one complex product per MAC cycle
(ten per slot), the decorrelator ten penalty and six correlation products,
and the tap update one correction per MAC cycle. Each therefore needs one
complex multiplier, and none of them can share. A complex product of four
real products can be formed from three (k1 = a(c + d), k2 = d(a + b),
k3 = c(b - a), real = k1 - k2, imag = k1 + k3), exact in integers at one
more bit on one operand. A trial on the lanes alone gave 2,800 um2 less per
lane. The synthesis tool's higher effort alone gave 5,300 um2 less on the
whole block, and its area goal gave nothing.

Candidates
----------

Ordered by area against risk. Savings are estimates at synthesis, where a
flop counts 49 um2.

====  =======================================================  ==========  =====  =====================================
id    change                                                   est. um2    flops  risk
====  =======================================================  ==========  =====  =====================================
S1    synthesis at high effort                                 -5,300      0      none to the function
L1    three real products in each lane                         -11,900     -92    low, bit-exact by algebra
D1    three real products in the penalty multiplier            -4,000      -25    low
D2    three real products in the correlation multiplier        -3,000      -21    low
U1    three real products in the tap update                    -2,500      -22    low
L2    one accumulator per output, formed in the combiner       -10,000     -208   medium, unit borders move
L3    first tap held in the write register's low half          -6,000      -128   medium, bank port plan
E1    error unit reads the combiner's held outputs             -2,300      -48    low
U2    tap update's product stage removed, read a cycle later   -4,300      -88    medium, slow-corner path
L4    lanes' sample operands removed, broadcast a phase later  -3,900      -80    medium, slow-corner path
D3    penalty and correlation terms registered after the sum   -4,000      -80    medium, slow-corner path
L5    lane product sums registered instead of three products   -5,000      -108   high, slow-corner path
====  =======================================================  ==========  =====  =====================================

Left out, because each would change the slot schedule or what a port does:
the SRAM wrappers' read registers (368 flops, every bank's read plan), the
snapshot words (256, the snapshot would take later taps), the rounded
values of configuration writes (320, the bank never returns them in time
for the penalties), the transmit bus stages (256, its latency is the
interface's) and the output places of the stream (150). The delay line's
880 flops are its storage.

All candidates together come to about -62,000 um2 at synthesis, short of
the 69,000 that the ratio asks, before the smaller tree, fewer repair
buffers and the smaller outline that fewer flops bring. Each is judged at
synthesis and at placement before the layout is redone.
