Release 3.0
===========

Release 3.0 is the derivative with two coder engines, built beside releases
2.0 and 2.1 from one checkout. Each release run was made from a clean
checkout with an empty build folder and an empty HOME, in a clone beside
the limits of the specification, so that ``lock`` was compared. ``make
signoff`` builds the three layouts and runs the sign-off command and every
project script on each in two lanes side by side: the 2.0 layout, its
sign-off, its scripts, the ECO, its sign-off and its scripts in one, the
derivative's layout, sign-off and scripts in the other. It ends with the
lane reset and FIFO storage checks. The derivative's ``--release`` run and
its hand-off build were started by hand in the same clone.

The three layouts are those of the earlier runs. In both release builds the
2.0 final DEF had the SHA-256 a1f8b72f... of release 2.0, and the
derivative's final DEF the 93adf3f0... of its first full pass.

Release run, commit b320aaf
---------------------------

The release run started ``make signoff`` alone, and the derivative's
``--release`` run and hand-off build only once the derivative's lane had
ended, so no more than two sign-off runs shared the machine. CI of the same
commit (``.ci/run`` in a clean clone with an empty HOME) ran beside its first
17 minutes and passed in 1,001 s. The machine did not run out of memory.

::

   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults
   released lane: exit 0
   derivative lane: exit 0
   make signoff exit 0, 5951 s

The lane reset and FIFO storage checks at its end passed on every copy and
failed each faulty copy as they must::

   eco, lanes released early: lane 0 reset released at 5134000 before its first enable
   two_engines, lanes released early: lane 0 reset released at 5134000 before its first enable
   FIFOs written in every cycle: 736 words, the first kumara_tb.dut.u_core.u_lane0.u_events.fifo_check: word 0 written at 1550445000 without an accepted push

The project's scripts printed on the derivative's layout::

   PASS insertion delay 2.378 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.474 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS internal delays read inside the Liberty tables at 16 of 16 SRAM clock pins
   PASS insertion delay 1.007 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.163 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS hold buffer share 0.65 % of the standard cell area, target under 8 %
   PASS utilization 55.94 % at the floorplan, target 56.0 % +- 0.5
   PASS outline: die 2453.00 um square, core 376.80 374.22 2076.00 2075.22 as fixed
   SCAN PASS: 6 chains, 7045 shift cycles
   chain polarity: 8405 hops in 6 chains, each from the previous flop, none inverted
   ID 0x4b530302, STATUS 0x00000f33, 6208 output samples, 0 unknown
   XPROP PASS
   pad check of build/two_engines/pnr/placed.def with doc/bonding.csv: 0 failed

and on the 2.0 and 2.1 layouts the figures of release 2.1 (insertion delay
2.226 ns and skew 0.264 ns at the slow corner, hold buffers 0.74%,
utilization 56.34%, the scan flush and polarity, the four-state run and the
pad check).

.. list-table:: Sign-off runs of the release run (UTC)
   :header-rows: 1

   * - run
     - from
     - to
     - verdict
     - gatesim (s)
     - bench, command's sum (s)
   * - ``kumara``
     - 00:15
     - 00:53
     - SIGNOFF PASS, 30 passed
     - 486
     - 43
   * - ``kumara_two_engines``
     - 00:13
     - 01:10
     - SIGNOFF PASS, 30 passed
     - 725
     - 50
   * - ``kumara_eco``
     - 00:54
     - 01:29
     - SIGNOFF PASS, 31 passed
     - 343
     - 45
   * - ``kumara_two_engines --release``
     - 01:11
     - 01:43
     - SIGNOFF PASS, 30 passed (``lock``, ``record`` 18 of 18)
     - 577
     - n/a

The release run of the derivative, started when its lane ended, beside the
ECO's sign-off and the derivative's hand-off build, ended with::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1906 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra rules ran, with no marker, in the derivative's run of
``make signoff`` of the same build. The hand-off build of the derivative
ended with exit 0 in 336 s (run record Hand-off of the two-engine
derivative). The whole release run took from 00:01 to 01:43 UTC.

The derivative's sign-off run recorded the figures of its row in
``runs/signoff.csv`` within the record check's 2%: setup +0.587 ns, hold
+0.046 ns, power 36.65 mW, 43,090 cells, and the bench's 8.00 clusters per
engine. Its mutants were caught at 86.7% overall and 90.0% in the control
logic, with the survivors 5, 14, 23, 24, 99 and 109 of the runs before.
The gate-level runs of the final netlists took 486 s (``kumara``) and 725 s
(the derivative) for all their items, against 4,094 s for the derivative in
the record run before the bench tied ``scan_en`` low.


First release run, commit 67585e4
---------------------------------

The first run started the derivative's ``--release`` run and its stricter
antenna count as soon as the derivative's layout was built, beside the two
lanes of ``make signoff``, so three sign-off runs shared the machine. The
kernel ran out of memory and killed the sign-off process of the derivative's
lane at about 22:52 UTC and that of the ``--release`` run at 22:56, each
holding about 8 GB::

   Out of memory: Killed process 4491 (python3) total-vm:14960804kB, anon-rss:8374968kB
   Out of memory: Killed process 4872 (python3) total-vm:13434956kB, anon-rss:7597872kB

The derivative's lane then ran its project scripts, which passed, and ended
with exit 1. The other lane went on, and ``make signoff`` ended after
6,645 s with exit 2 for the killed lane alone::

   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults
   released lane: exit 0
   derivative lane: exit 1

``make signoff-derivative``, the derivative's lane on its own in the same
clone and build, then ended with::

   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff-derivative exit 0, 2882 s

The lane reset and FIFO storage checks at the end of ``make signoff``
passed, and each failed its faulty copy as it must. ``make antenna-strict``
on the derivative's GDS of this build found no marker in 2,962 s, and ``make
two-engines-handoff two-engines-handoff-docs two-engines-image`` ended with
exit 0 in 86 s once the sign-off report was back (a first try, started by
the run's script when the killed lane ended, stopped at the agreement check
for want of that report). The derivative's second ``--release`` run was
stopped by hand after 633 s to leave the machine to the second release run.

.. list-table:: Sign-off runs of the first release run (UTC)
   :header-rows: 1

   * - run
     - from
     - to
     - verdict
     - gatesim (s)
   * - ``kumara``
     - 22:27
     - 23:15
     - SIGNOFF PASS, 30 passed
     - 1,058
   * - ``kumara_eco``
     - 23:15
     - 23:48
     - SIGNOFF PASS, 31 passed
     - 364
   * - ``kumara_two_engines`` in ``make signoff``
     - 22:25
     - 22:52
     - killed by the kernel (out of memory)
     - 1,379
   * - ``kumara_two_engines --release``
     - 22:25
     - 22:56
     - killed by the kernel (out of memory)
     - 1,357
   * - ``kumara_two_engines`` in ``make signoff-derivative``
     - 23:02
     - 23:50
     - SIGNOFF PASS, 30 passed
     - 459

The gate-level runs took 459 to 1,379 s where the record run of the same
layout had taken 4,094 s, with the bench's ``scan_en`` tied low.
