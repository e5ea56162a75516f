compare-01: release 1.0 against 1.1, and 1.1 against the penalty floor ECO, side by side
=========================================================================================

Release 1.1 claims the same function as release 1.0 on the strength of
side-by-side runs that were never kept. ``make compare`` now makes them. It
takes two versions of the RTL, each a commit (its ``rtl/`` and the file list
of its ``design.json``), the ECO copy that ``make eco-sources`` patches, or a
folder, and gives every module and package of each the suffix ``_old`` or
``_new``. Both elaborate in one testbench, with the kit's cell and SRAM models
shared, and get the same inputs. Half a period after every rising edge of
``core_clk`` and of ``tx_clk`` the testbench compares every output port and
seven pins of each of the seven SRAM macros: ``A_MEN``, ``A_WEN``, ``A_REN``,
``A_ADDR``, ``A_DIN``, ``A_BM`` and the read data ``A_DOUT``. The first
difference ends the run and is printed with its signal, cycle and both values.
A run that cannot be built or run, stalls for 20,000 clocks or sends no output
beat is an error, and the target exits non-zero on any error or difference.

Stimulus
--------

The stimuli are every case of the newer version that the older version also
has (its ``tests/cases``; for the ECO, the patched copy's, less the six floor
cases) and three random streams. Each stimulus gets six runs.

==================  ===========  =================  ====================================================
run                 input gaps   ``m_axis_tready``  resets in traffic
==================  ===========  =================  ====================================================
full-rate           none         always high        none
random-1 to 3       random       random             none
resets-1 and 2      random       random             two core resets of 1 to 24 clocks and three transmit
                                                    resets of 1 to 12 clocks, at random beats and at
                                                    random points of the clock period
==================  ===========  =================  ====================================================

The ten four-lane cases run on a four-lane build, and ``lanes3`` and
``lanes5`` on builds at three and five lanes. The random streams are
``random-data`` (6,000 symbols, 600 register beats), ``random-registers``
(2,000 symbols, 2,500 register beats) and ``random-long`` (12,000 symbols,
1,200 register beats). Their samples are full range, and each stream reads
all 256 addresses and writes every address except 0x0C, with random bits
where the block ignores them. No stimulus writes 0x0C, so in the ECO
comparison ``PENALTY_FLOOR`` stays at its reset value of zero.

The transmit bus has no handshake, so there is no transmit-side stall to
draw. ``tx_bus_in`` takes a new random word every ``tx_clk`` cycle, and each
run starts ``tx_clk`` at a phase of its own. ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_tx_in`` are held at 0.

Results
-------

Every comparison ran 90 runs and took every input beat of every stimulus.
The two-state runs use Verilator with the testbench's flags. The four-state
runs start every flop and SRAM word unknown. Times are wall time at four runs
at a time, and in brackets with the three two-state builds.

===========  ===========  ==========  =====  ===============  ===============  ===========  ======
old          new          simulator   runs   core_clk cycles  tx_clk cycles    time         result
===========  ===========  ==========  =====  ===============  ===============  ===========  ======
325ce17 1.0  719eafb 1.1  two-state   90     5,818,426        5,194,350        33 s (62 s)  PASS
719eafb 1.1  ECO          two-state   90     5,818,426        5,194,350        34 s (63 s)  PASS
325ce17 1.0  719eafb 1.1  four-state  90     5,818,427        5,194,350        36 s         PASS
719eafb 1.1  ECO          four-state  90     5,818,427        5,194,350        37 s         PASS
719eafb 1.1  ECO, floor   two-state   90     5,818,426        5,194,350        39 s         PASS
             tied low
===========  ===========  ==========  =====  ===============  ===============  ===========  ======

The rows above ran on the ECO patch as it stood at commit 51bc96f, whose
decorrelator applied the floor on the rounded sums' write path. The patch
was reworked after that, so that the floor is judged a clock after each
write-back and deselects the lag's operand. The comparison was run again on
the final patch at commit 26e8492, two-state, with the floor cases left out:
``make compare OLD=719eafb NEW=eco`` gave COMPARE PASS, 90 runs, 5,818,426
core_clk and 5,194,350 tx_clk cycles, in 41 s. The four-state runs, the bad
inputs and the proof below were not repeated on the final patch.

The longest runs are ``random-long`` (up to 239,858 core clocks) and
``workload`` (up to 215,867). The last row is the proof's tied copy
(below), run against release 1.1 as a check of the tie itself.

Bad inputs
----------

=====================================================  ==========================================================
new version                                            result
=====================================================  ==========================================================
ECO, with ``COMPARE_FLOOR=0x0100``, which adds a run   FAIL, 1 of 91 runs: ``floor-written/0x0100`` at
that writes 0x0C before its first beat and never       ``gen_lane[0].u_mac_lane.u_bank A_DIN``, core cycle 559,
reads it back                                          old 'hfff01fecfff1fff1, new 'hfff01fedfff1fff1
scratch copy of the ECO with ``==`` made ``!=`` in     FAIL, 36 of 90 runs, first ``config/full-rate`` at
the word select of the decorrelator's new              ``gen_lane[0].u_mac_lane.u_bank A_DIN``, core cycle 8,800,
``next_re`` loop                                       old 'hc9ffee00c70033, new 'hd7ffe300dc002d
``deadbee``                                            ERROR, neither eco, a folder nor a commit
scratch copy with one ``endmodule`` removed            ERROR, the build at 3 lanes failed
=====================================================  ==========================================================

The floor write shows up first as a tap written back 559 clocks in, well
before any output differs, which is what the SRAM pins are compared for. The
changed select only matters while a correlation write waits for its slot, so
it failed all six runs of exactly the stimuli that write correlation
registers (``config``, ``correlation_writes``, ``same_stream`` and the three
random streams) and passed the other 54.

Proof of the ECO with the floor at zero
---------------------------------------

This section describes the proof attempts on the patch of commit 51bc96f.

``make floor-zero-proof`` copies the patched RTL and ties the floor register
low, so that a write to 0x0C is dropped and a read returns zero, as in
release 1.1. The copy is synthesized with the release script and proved
against the release 1.1 RTL from a core and transmit reset on, within 900 s.
It has 38,638 cells, 5,210 registers and 944,710 um2 against release 1.1's
38,110, 5,178 and 939,872 um2, and its synthesis timing (worst and total)
is -0.99 / -269 ns against -0.98 / -220 ns. The 32 extra registers are the
floor's two pipeline stages in the decorrelator, which hold zero only after a
reset, so the job names the reset.

The proof was undecided. The search ran out after 782 s (exit 2, no
difference found), so the target fails, and an earlier run of the same job
ended the same way at 778 s. The checker left 160 compare points uncompared
because they rest on registers it could not pair, which is the count of the
decorrelator's rounded-sum bits (five words, two rails, 16 bits) whose inputs
now pass the floor compare. It also could not decide bits 3 and 4 of the
correlation bank's address. We also tried by hand, each within 900 s:

==============================================================  =========  ==========
golden against candidate                                        time       verdict
==============================================================  =========  ==========
release 1.1 RTL against the tied netlist, power-up as in         113 s      undecided
``make equivalence``
release 1.1 netlist against the tied netlist, after reset        490 s      undecided
tied RTL against the release 1.1 netlist, power-up               754 s      undecided
decorrelator alone, patched with floor 0 against release 1.1,   349 s      undecided
power-up
the same, after reset                                           734 s      undecided
the same, power-up, clock gates as enables                      354 s      undecided
release 1.1 decorrelator against its own netlist (control)      3 s        equivalent
==============================================================  =========  ==========

The unit runs used a scratch wrapper that ties the floor input low and is
not kept. The control passing in seconds shows that the obstacle is the new
compare-and-zero path and its pipeline, not the decorrelator itself. With the
floor at zero the new path always keeps the value that release 1.1 writes,
but the checker would need to see that the pipeline stays zero and that a
word's register takes its input only in its own update cycle. So no proof
holds the ECO equal to release 1.1, and the evidence is the side-by-side runs
above. The checker's lines are kept in ``tools/logs/eco_proof.txt``.

Not checked
-----------

* Scan shift and test mode, since the scan inputs are held at 0.
* Netlists and timing: both sides are RTL.
* Any floor other than zero in the ECO comparison, which is meant to differ.
* The random streams at three and five lanes.
* The bench's placing of configuration beats at every frame phase. The
  random gaps are relied on instead.

Commands
--------

::

   make compare OLD=325ce17 NEW=719eafb
   make compare OLD=719eafb NEW=eco
   make compare OLD=325ce17 NEW=719eafb COMPARE_SIMULATOR=four-state
   make compare OLD=719eafb NEW=eco COMPARE_SIMULATOR=four-state
   make compare OLD=719eafb NEW=eco COMPARE_FLOOR=0x0100
   cp -r build/eco1/src build/compare/scratch/eco_mutant
   sed -i "s/      if (update_address == 3'(word)) begin/      if (update_address != 3'(word)) begin/" \
       build/compare/scratch/eco_mutant/rtl/decorrelator.sv
   make compare OLD=719eafb NEW=build/compare/scratch/eco_mutant
   make floor-zero-proof
   make compare OLD=719eafb NEW=build/eco1/floor_zero/src

``COMPARE_RUNS`` takes name patterns (``'workload/*'``), ``COMPARE_SEEDS``
and ``COMPARE_RESET_RUNS`` set the runs per stimulus (3 and 2), and
``FLOOR_BUDGET_S`` the proof's budget. Reports go to ``build/compare`` and
``build/eco1/floor_zero``.
