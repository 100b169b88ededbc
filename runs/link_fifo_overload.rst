Link FIFO occupancy and output overload
=======================================

The review of the one-engine design asked for two figures that the pins do
not show: how full the link FIFOs get, and what the dispatcher does when the
output queue is full. Both were first measured on the RTL with the new
header fields (commit 3bef36d) with two additions that reach inside the
design, which the sign-off testbench may not do: a monitor bound to every
``link_fifo``, and a force on the serializer's committed pointer. Both are
now committed as ``make overload`` (tests/overload and flow/overload.mk),
which runs the seven testbench runs with the monitor and two stalled runs
in the four-state simulator, and fails on a run that does not pass or a
FIFO that overflows. Its run at commit 6adb454 gave the same figures as
below (1 minute 24 seconds).

Link FIFOs
----------

The monitor counted the entries in use, as the read side and as the write
side see them, and the longest run of core cycles in which the read side
saw an entry and did not take it. Over the seven runs no FIFO overflowed::

   FIFOWATCH kumara_tb.dut.u_core.u_lfifo1 true_max 6 writer_view_max 7 longest_stop_with_data 9 overflow 0

.. list-table::
   :header-rows: 1

   * - run
     - most entries, read side
     - most entries, write side
     - longest stop (core cycles)
   * - ``+test=workload``
     - 5
     - 6
     - 9
   * - ``+test=overload +seed=3``
     - 5
     - 6
     - 9
   * - ``+test=review +seed=6``
     - 5
     - 6
     - 9
   * - ``+test=review2 +seed=7``
     - 6
     - 7
     - 9
   * - the other three runs
     - 5
     - 6
     - 9

The write side decides when the FIFO is full, so the worst case leaves one
of the 8 entries free. The stop of 9 cycles agrees with the review, and the
specification's figure of 15 cycles (Buffer depths) does not.

The testbench reads STATUS after every traffic phase and fails on any of
bits [15:12]. To see that check fail, the workload was run once with every
link sending back to back at its own clock, which is faster than one event
per 2.56 us on lanes 1 (19.93 ns) and 3 (19.88 ns). Lane 3 lost samples
from its sixth event on, and the reads at the end failed::

   frame at 3030678.8 ns, event 6 opened at 3024342.3 ns: lane 3 status 2, expected one of 0001 (codes 3..0)
   read of 0x0802 gave 0x0000a011: the link FIFO of lane 1 overflowed
   read of 0x0802 gave 0x0000a011: the link FIFO of lane 3 overflowed

Output overload
---------------

The overload run ends with the longest frames that the links can cause:
eight clusters of width 5, 59 strips apart (184 bins), with every context
first set against its bins. The first frame has 38 words, more than the
34.1 that the link sends per event, but each update moves the probabilities
by up to 32 and the next frames are much shorter::

   longest frame 38 words, longest time from an opening to its frame 9209 ns, 0 triggers refused

With one engine the queue therefore never fills from the pins, and no
testbench run refuses a trigger, and the queue never held more than 38
words in any run. To reach the refusal, the committed pointer seen by the
serializer was held for a number of triggers of 8 clusters each, and then
released.

.. list-table::
   :header-rows: 1

   * - RTL
     - triggers held
     - queue peak (words)
     - refused
     - outcome
   * - commit 70b9f0b
     - 30
     - 254
     - not numbered
     - fails: frame 29 carries the clusters of trigger 30
   * - commit 3bef36d
     - 30
     - 254
     - 1
     - passes
   * - commit 3bef36d
     - 100
     - 254
     - 71
     - passes, the next frame has 63 skipped events (saturated)

The failing line on the older RTL was::

   frame at 3107268.8 ns, event 29 opened at 3083306.4 ns: cluster 0 is strip 46 width 6 charge 161, expected strip 37 width 2 charge 98

On the new RTL every frame's number, skipped events and clusters matched the
model, and EVENT_COUNT, WINDOW_ERRORS and FRAME_ERRORS matched at the end.
After 71 refusals the event number steps by 72 while the skipped events say
63, so the testbench's receiver treats the frame as lost and waits for the
next restart mark, as the interface specification requires.

Not checked: the occupancy and the refusal are not part of the sign-off
testbench, only of ``make overload``, which CI does not run. A lane overrun
under a held queue did not occur in these runs.
