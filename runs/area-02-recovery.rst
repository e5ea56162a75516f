area-02: area recovery, judged at synthesis, placement and routing
================================================================

The candidates of area-01 were made unit by unit on the release 1.0 RTL
(commit bf0122e), each followed by every bench run at four lanes and the
three- and five-lane side builds, and by the equivalence of its synthesized
netlist with its RTL. All fourteen runs stayed bit-exact with the model after
every step. The units were then joined (RTL at c53326d), synthesized
and laid out with the unchanged flow, whose floorplan sizes the core from the
new scan netlist at 52% starting utilization.

=====  ==================================================  ===========================
id     outcome                                             synthesis
=====  ==================================================  ===========================
S1     kept, highest synthesis effort                      -15,200 um2 on the 1.0 RTL
L1     kept, three real products a lane                    -2,800 um2 a lane, -23 flops
L2     kept, one accumulator per output in the combiner    -208 flops
L3     kept, first tap in the write register's low half    -32 flops a lane
L4     kept, lanes fed straight from the broadcast         -20 flops a lane
L5     dropped                                             -108 flops but +13,900 um2
D1/D2  kept, three real products, conjugates by rail swap  -9,316 um2, -49 flops
D3     dropped                                             +33,000 um2, -0.29 ns
D4     kept, one penalty adder per rail, 13-bit rails      -9,100 um2
U1     dropped once U2 folded the stages                   +922 um2 against four products
U2     kept at four lanes, product stage folded            -88 flops
E1/E2  kept, no copies of y, one error register            -110 flops
G1     kept, clock gates for hold multiplexers             about 370 multiplexers
=====  ==================================================  ===========================

Synthesis builds wide, fast adder trees where a register stage is removed
from a multiplier path, so L5 and D3, which register a sum of products in
place of the products, grew the area by more than the flops they saved. U2
gained because the update product's four products and their sum fit one
stage; there the three-product form came out larger than four, so the
update product keeps four. At three and five lanes the update read stays in
cycle c, since the last MAC cycle there also names places beyond the taps,
which the next symbol can overwrite in the cycle of a later read.

We judged the effort setting at placement, on the joined RTL before G1:

======================================  =============  =============
figure at placement                     medium effort  highest effort
======================================  =============  =============
placed standard cells                   744,466 um2    733,099 um2
core_clk setup (ideal clocks)           -0.010 ns      +0.101 ns
======================================  =============  =============

The tightest placed paths were then the update product's single stage
(+0.101 ns from ``update_sample`` to ``rounded_imag``) and the penalty
multiplier's operand select (+0.316 ns). Both were left, since the tree and
repair gain more than that, as the routed figures below show.

=======================================  ==============  ==============
figure                                   release 1.0     recovered RTL
=======================================  ==============  ==============
synthesized cells                        44,730          38,110
registers                                5,968           5,178
synthesized area with SRAMs              1,038,906 um2   939,872 um2
scan netlist cells at floorplan          774,110 um2     663,610 um2
die                                      1875.36 x       1778.40 x
                                         1171.80 um      1111.32 um
placed standard cells                    810,313 um2     717,760 um2
core_clk setup at placement (ideal)      +0.559 ns       +0.056 ns
core_clk setup after routing (flow)      +0.574 ns       +0.601 ns
gcell edges over the derated capacity    130             93
detailed route violations                0               0
routed standard cells (sign-off)         842,266 um2     731,942 um2
setup at sign-off, slow corner           +0.484 ns       +0.339 ns
hold at sign-off, fast corner            +0.059 ns       +0.043 ns
=======================================  ==============  ==============

The sign-off figures of the recovered RTL come from ``signoff run ... --only
placement,slack,electrical,goals`` on the layout of c53326d. The routed
standard-cell area is 13.1% under release 1.0, against the 10% asked. The
whole sign-off run on the final RTL (signoff-04, after the tap update's error
entries became named registers for sign-off's RTL reader) gives 728,844 um2,
13.5% under release 1.0, with setup at +0.488 ns and hold at +0.034 ns.

Proofs
------

``make equivalence`` proved every synthesized netlist equal to its RTL. We
also tried to prove each unit's new RTL equal to its old RTL with the
equivalence checker, registers free, with budgets of up to 900 s. None
passed. At the top level every attempt ran out of budget without a
difference (exit 2, undecided). At unit level the lane (L3) and the tap
update with the delay line (U2) gave differences at unit pins, in traces that
the units' own assertions rule out (a port write beside an update write,
corrections in cycles where no lane takes them), and the decorrelator alone
differed on its penalty bus in cycles where ``penalty_valid`` is low. So no
old-against-new proof stands. In its place the old and new RTL were run side
by side through all fourteen bench runs, comparing every cycle of the
output ports, the transmit bus and every SRAM pin. They were identical.
That comparison was a scratch harness and is not in the repository. The
rewritten products are checked against the model's arithmetic, with their
widths, by model/check_complex_product.py, model/check_decorrelator_products.py
and model/check_update_product.py, each of which fails on a wrong form.
