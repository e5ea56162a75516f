acquisition-01: the five-lane workload stays in CMA
===================================================

The first five-lane cases were the four-lane scenarios written again at
five lanes. On them the bench's twelve runs passed, but neither output of
the workload case reached decision-directed mode within its 13,000 symbols.
At four lanes output 1 enters DD after symbol 9,983 and output 2 after
11,007. So at five lanes the workload took no snapshot and the firmware's
floor rule never wrote ``PENALTY_FLOOR``, and the snapshot and floor paths
ran in no five-lane workload. The RTL matches the model cycle by cycle, so
we looked for the cause in the model.

Cause
-----

Tap t of a subfilter multiplies sample 2n+1-t. At three and four lanes the
centre tap (3 or 5) is odd and reads the first sample of a symbol, which in
the main scenario falls on the symbol time. At five lanes it is tap 6, which
reads the sample halfway between two symbols. Through the raised-cosine
pulse that sample holds 0.75 of one symbol and 0.49 of its neighbour, where
a sample on the symbol time holds 0.98 and at most 0.10 of a neighbour. CMA
then has to move the main tap by a whole sample before the window sums can
fall below ``CONV_THRESHOLD``, and that takes about twice as long.

``python3 model/five_lane_convergence.py`` runs the main scenario for 32,768
symbols on seeds 1 to 8, with the start tap moved by tap writes before the
first sample and the model unchanged:

==================================  ========================  ===============  ===============
start                               both outputs in DD from,  seed 7, output   CMA window sums
                                    mean (range)              1 / output 2     from 2,560 to
                                                                               DD, mean
==================================  ========================  ===============  ===============
four lanes, reset taps (tap 5)      13,312 (11,008-16,640)    9,984 / 11,008   16,656
four lanes, start tap 4             27,136 (24,832-29,696)    20,736 / 24,832  16,971
four lanes, start tap 6             24,000 (18,944-29,440)    15,616 / 23,552  17,008
five lanes, reset taps (tap 6)      24,672 (19,968-30,208)    18,432 / 22,272  16,965
five lanes, start tap 5             13,568 (11,264-16,384)    10,240 / 11,264  16,696
five lanes, start tap 7             16,000 (11,264-24,832)    15,104 / 11,264  16,612
five lanes, CMA_SHIFT 14            output 2 never            24,320 / never   17,307
five lanes, CONV_THRESHOLD 16,000   15,904 (12,032-19,712)    12,288 / 13,312  17,393
==================================  ========================  ===============  ===============

Moving the four-lane start tap onto a sample between symbols slows it as
much as the five-lane reset taps, and moving the five-lane start tap to 5
gives back the four-lane times. The window sums hardly change with the tap
count, so neither the twelve taps nor the threshold is the cause. A smaller
CMA step never brings output 2 into DD within the run, and a higher
threshold switches early but the outputs fall back to CMA and stay in DD
for good only from symbols 20,224 to 32,512. From the reset taps, output 2
of seed 5 is still changing mode at symbol 32,768.

Fix
---

The RTL keeps ``CENTRE_TAP`` at floor(TAPS / 2) = 6, the size that the plan
gave, and the five-lane cases change instead. In ``workload`` and
``workload_floor`` four tap writes before the first sample start HH and VV
on tap 5 (``INIT_TAP``) and clear tap 6. Output 1 then enters DD after
symbol 10,239 and output 2 after 11,263, where a snapshot starts, and the
floor rule writes 265 after 11,263 and 12,287. The case writer now stops if
the floor rule writes no floor in ``workload_floor``, and it was seen to
stop with the start tap set back to 6. The four-lane cases are unchanged
byte for byte, and ``signoff lock`` passes. ``make bench-5lane`` passes all
twelve runs on the new cases, at 12.00 clocks a symbol pair and a latency
of 20 clocks.

The specification's "within 20,000 symbols" therefore holds at five lanes
only when the firmware starts the main taps on tap 5 by tap writes
(specification, "Convergence"). Whether the derivative should start there
from reset, which would change ``CENTRE_TAP`` or ``INIT_TAP``'s place in
the RTL, is a product decision that is still open.

Not checked: the other scenarios of the model document (same-stream start,
other channels) at five lanes, and any start tap on the RTL other than by
the cases' tap writes. In ``restart_snapshot`` only one of the five
saved-tap writes lands before the copy of its word at five lanes (three at
four lanes), so that case is weaker there. The change of the ``config``
case in the same commit, which catches mutant 24, is described in the
testbench notes ("Five-lane survivors").
