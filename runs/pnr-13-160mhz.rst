pnr-13: 160 MHz in release 2.0's outline
=========================================

Release 3.0 closes the block at a core period of 6.25 ns (160 MHz) as a
drop-in for release 2.0: same die, pins, SRAMs and straps, and the same
insertion delays within 25 ps (fast) and 60 ps (slow). The netlist is
release 2.1's function folded into ``rtl/``, synthesized at 6.25 ns (39,972
cells, 5,236 registers; 38,709 at 7.1428 ns for release 2.0). All figures
below are at the slow corner with OCV, uncertainty, scan flops and clock
gates in, from three builds of one netlist with four and eight threads.

Reading the released layout at 6.25 ns
--------------------------------------

Release 2.0's routed block (rebuilt from 91f4064), timed with its own
extraction against the 6.25 ns constraints, by class of endpoint:

==================================  ==============  ===================
class                               release 2.0     release 3.0 (run 3)
==================================  ==============  ===================
tap write-back into ``bank_data``   -0.322 ns       +0.534 ns
lane multipliers                    -0.394 ns       +0.366 ns
correlation multiplier              -0.328 ns       +0.445 ns
correlation write-back              -0.105 ns       +0.585 ns
penalty multiplier                  -0.321 ns       +0.389 ns
update products                     -0.319 ns       +0.445 ns
SRAM read into its register         +1.346 ns       +1.405 ns
==================================  ==============  ===================

Release 2.0's repair stopped at its margin over 7.1428 ns, so every class
that had 0.4 to 0.7 ns at 140 MHz reads about -0.3 ns at 160 MHz. None of
them is far from what repair closes on its own.

Run 1: the netlist through the 2.0 flow at 6.25 ns
---------------------------------------------------

Placement with ideal clocks: setup -0.030 ns (penalty multiplier), within
5% of the period. After the tree and its repair +0.296 ns, after global
route and repair +0.311 ns, routed +0.300 ns (flow extraction), hold +0.078
ns, routed standard cells 781,202 um2. So no RTL stage was needed, and none
was added: the schedule, the latency and the ports' timing stay release
2.1's. The write-back regions beside the bank channels that the plan
proposed for the first class were not tried, since that class had +0.53 ns.

Three findings stopped this run from being the release:

- ``make check-drop-in`` on the placement: 102 stream pins were not where
  release 2.0 had them. The pin placer picks them within their stretch of
  edge from the netlist. The floorplan now places every signal pin from the
  drop-in reference.
- The clock report: ``tx_clk`` arrived 109 ps late at the slow corner and 38
  ps at the fast one. The tree builder now keeps to the ``sg13g2_buf_16``
  family unless ``-buf_list`` names other cells (CTS-0934, and CTS-0946
  warns that this adds 20% of latency); release 2.0's tree had ``inv_16``
  and ``inv_8`` where run 1's had ``buf_16`` and ``buf_8``, 154 against 82
  ps on the first level alone.
- No keep-out over the spare outputs yet (design review G3).

Run 2: inverters in the trees, keep-outs, pins from the reference
------------------------------------------------------------------

With ``-buf_list`` of ``buf_16``, ``buf_8``, ``buf_4``, ``inv_16``,
``inv_8`` and ``inv_4``, ``tx_clk`` came to +8.7 ps (slow) and +2.8 ps
(fast) of release 2.0, but ``core_clk`` to 2.001 and 0.881 ns, 179 and 73
ps early. A stage of the root delay chain (``sg13g2_buf_2``) is 0.090 ns
slow and 0.039 ns fast, so two stages more should give about +11 and +9 ps.
``core_clk`` was one Metal3 track off release 2.0's pin, since it was placed
at the middle of the core and snapped; the pins now all come from the
reference. Setup +0.386 ns, hold +0.053 ns in the flow.

Run 3: eight root stages (development build of commit 472311c)
---------------------------------------------------------------

==================================  ==============================  ===========
figure                              run 3                           release 2.0
==================================  ==============================  ===========
placement, ideal clocks             +0.100 ns                       
after the tree and repair           +0.355 ns / hold +0.051 ns
global route, after repair          +0.361 ns, 104 gcell edges
                                    over the derated capacity, all
                                    with free tracks
routed, flow extraction             +0.366 ns / hold +0.054 ns
sign-off setup / hold               +0.222 / +0.040 ns              +0.389 ns at 7.1428 ns
``core_clk`` insertion slow/fast    2.208 / 0.970 ns                2.180 / 0.954 ns
``tx_clk`` insertion slow/fast      0.664 / 0.306 ns                0.656 / 0.304 ns
SRAM clock advance, slow            1.133 ns                        1.117 ns
SRAM hold slack, slow / fast        0.555 / 0.238 ns
skew ``core_clk`` slow / fast       0.226 / 0.090 ns                0.161 / 0.070 ns
routed standard cells               781,228 um2                     756,438 um2
power on the workload               84.7 mW at 160 MHz              72.4 mW
==================================  ==============================  ===========

``signoff run signoff/grundy_xpic.toml`` on it: 29 passed, ``record``
failed only because the recorded rows were release 2.0's (7.1428 ns).
``make checks``: every check passes; the drop-in check finds the die, 386
pins, 7 SRAMs and 94 straps unchanged; the spare access check finds 0 of
3,660 spare pins shut in and at least 16 free AND2 within 100 um of every
configuration register (exactly 16 at ``u_config_regs.penalty_shift[2]``).

Area
----

``make area-classes AREA_REFERENCE=`` release 2.0's routed DEF, run 3:

========================  ===========  ===========  ==========
class                     release 3.0  release 2.0  growth
========================  ===========  ===========  ==========
flops                     336,207      335,345      +862
synthesized logic         308,698      321,441      -12,743
logic rebuilt by repair   37,926       3,329        +34,597
repair buffers            50,424       49,016       +1,408
port buffers              3,647        3,482        +165
hold buffers              2,957        4,269        -1,312
clock tree                17,636       16,687       +949
ties                      6,750        6,735        +15
spares                    16,983       16,134       +849
total                     781,228      756,438      +24,790
========================  ===========  ===========  ==========

Pipeline flops add nothing, since no stage was added. Sizing and
restructuring by setup repair at 6.25 ns take +21,854 um2, buffering
+1,573 um2, the clock trees +949 um2 and the spares +849 um2 (60 groups for
57, with the register margin of the spare plan at 25 um). Hold buffers fall
by 1,312 um2. The total is 3.3% over release 2.0, under the 5% of the area
goal (794,000 um2). Starting utilization is 52.5% of the fixed core against
the 52% that sized it; the routed utilization is 56.5%.
