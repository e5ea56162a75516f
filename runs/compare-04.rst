compare-04: release 4.0's derivative against release 4.1's patched copy
=======================================================================

Release 4.1 changes only what start-up steps 10 to 13 write into the tap
banks at five lanes. Release 4.0's two five-lane workload cases write the
start taps (tap 5 of HH and VV, tap 6 cleared) before the first sample and
have no reset, so from the first sample both versions hold the same taps and
must agree on every port in every cycle. Every other case starts from
different taps in the two versions, or resets the core and runs start-up
again, so it is not compared (design review T1).

We ran, in both simulators, with the patched copy of the development build
under ``build/eco1/src``::

   make compare OLD=3535668 NEW=build/eco1/src COMPARE_DESIGN=design_5lane.json \
     COMPARE_CASE_SET=five_lane COMPARE_CASES_FROM=old COMPARE_RESET_RUNS=0 \
     COMPARE_RUNS='workload/* workload_floor/*' COMPARE_PLUSARGS=+sram_from=300 \
     COMPARE_SIMULATOR=two-state   # and four-state

``COMPARE_CASES_FROM=old`` takes release 4.0's cases, since the patched copy
rewrote both without the start-tap writes. The SRAM pins are compared from
core cycle 300 on: start-up ends at core cycle 272, and its steps 10 to 13
write the banks differently in the two versions, which is the change itself.
Each case runs at full rate and with three seeds of random gaps.

=============  =====  ===============  =============  ======  ===========
simulator      runs   core_clk cycles  tx_clk cycles  time    result
=============  =====  ===============  =============  ======  ===========
two-state      8      1,599,165        1,427,651      17 s    8 PASS
four-state     8      1,599,165        1,427,651      22 s    8 PASS
=============  =====  ===============  =============  ======  ===========

.. code-block:: text

   COMPARE PASS: 3535668 against src, 8 runs, 1,599,165 core_clk and 1,427,651 tx_clk cycles compared, 17 s

The comparison was seen to fail twice. With the SRAM pins compared from
cycle 0, all eight runs stop at core cycle 24 or 25 on lane 0's bank enable
(``A_MEN``, 0 in release 4.0 and 1 in release 4.1), the first start-up write
that moved. With the patched copy's own cases, which leave the start taps
as reset, both full-rate runs stop at core cycle 304 on lane 0's bank output
(``A_DOUT`` 'h0 against 'h2000, the new centre tap's 8192).
