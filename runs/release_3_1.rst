Release 3.1
===========

Release 3.1 is the derivative with two coder engines with its registers
clock gated by synthesis, built beside releases 2.0 and 2.1 from one
checkout. The release run was made from a clean clone of commit a7171fe
with an empty build folder and an empty HOME, beside the limits of the
specification, so that ``lock`` was compared. ``make signoff`` built the
three layouts and ran the sign-off command and every project script on each
in two lanes side by side, the 2.0 layout, the ECO and their scripts in one
and the derivative in the other, and ended with the lane reset and FIFO
storage checks. The derivative's ``--release`` run was started by a script
in the same clone when the derivative's lane had ended, beside the ECO's
lane, so no more than two sign-off runs shared the machine, and its hand-off
build after ``make signoff``. CI of commit 0d9e9be, which differs from
a7171fe in the record's row alone, passed in 977 s.

In the release build the 2.0 final DEF had the SHA-256 a1f8b72f... of
release 2.0, and the derivative's final DEF the bf345fef... of the candidate
layout of the run record Clock gating and outline of release 3.1.

Results
-------

``make signoff`` ended with exit 0 after 6,169 s (05:33 to 07:16 UTC)::

   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults
   derivative lane: exit 0
   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults
   released lane: exit 0
   eco, lanes released early: lane 0 reset released at 5134000 before its first enable
   two_engines, lanes released early: lane 0 reset released at 5134000 before its first enable
   FIFOs written in every cycle: 736 words, the first kumara_tb.dut.u_core.u_lane0.u_events.fifo_check: word 0 written at 1550445000 without an accepted push

The last three lines are the faulty copies that the lane reset and FIFO
storage checks must fail, and did. The derivative's lane ended at 06:49 UTC.
Its sign-off run passed ``goals`` (the core's power, 10.652 mW against at
most 15 mW, the die area and the bench's 8.00 clusters per engine) and
``record`` with 19 of 19 figures. The project's scripts printed on its
layout::

   PASS insertion delay 2.659 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.411 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS insertion delay 1.140 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.158 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS hold buffer share 0.89 % of the standard cell area, target under 8 %
   PASS utilization 56.00 % at the floorplan, target 56.0 % +- 0.5
   PASS outline: die 2408.00 um square, core 375.84 374.22 2031.84 2029.86 as fixed
   clock gates 1304, shut in a shift cycle 0 times
   SCAN PASS: 6 chains, 7045 shift cycles
   chain polarity: 8405 hops in 6 chains, each from the previous flop, none inverted
   ID 0x4b530302, STATUS 0x00000f33, 6208 output samples, 0 unknown
   clock gates 1304, unknown at a rising clock 0 times
   XPROP PASS
   chains of build/two_engines/pnr/final.v: 6 chains, 8411 flops, 15 lockup latches, 1304 clock gates
   pad check of build/two_engines/pnr/placed.def with doc/bonding.csv: 0 failed

The scan flush, the polarity trace and the four-state run passed on the
placed and on the final netlist of every layout, and on the 2.0 and 2.1
layouts the scripts gave the figures of release 2.1.

The derivative's ``--release`` run, started at 06:49 UTC when its lane had
ended, beside the ECO's lane, ended at 07:30 after 2,455 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 2451 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra rules ran, with no marker, in the derivative's run of
``make signoff`` of the same build (3,773 s).

The hand-off build (``make two-engines-handoff two-engines-handoff-docs``)
built and checked the views: the abstract (``PASS outline: 2408 x 2408 um``),
the Liberty of each corner in its own session with the output link's arcs
within 0.030 ns of flat timing (receiver setup +2.421, +3.418 and
+3.914 ns, hold +2.418, +1.935 and +1.753 ns at the slow, typical and fast
corners), the netlists and the SPEF of each corner. Its documents step then
failed on purpose, as it must when the integration notes do not hold the pad
tables of the layout::

   doc/integration.rst lacks this table of build/two_engines/pnr/final.def:

since at a7171fe they still held the bond pad centres of 3.0. Once commit
2a2c6d6 wrote the new tables into the integration notes and gave the clock
report its section on the clock gates, ``make two-engines-handoff-docs
RUN_COMMIT=a7171fe`` in the same clone and build passed with exit 0 and
wrote the documents Kumara-SCC with two engines flat timing and clock
report from the release run's layout and sign-off run. The flat timing
agrees with sign-off's worst figures within 2.4 ps once the recovery path
into the forwarded clock flop gets sign-off's credit for its common clock
path.

The stricter antenna count (``make antenna-strict``) of the derivative's
release GDS, run beside the release run with two threads, found no marker
in 1,278 s, as it had on the candidate's GDS in 1,429 s::

   PASS no antenna marker, limit 220

Figures and time
----------------

.. list-table:: Sign-off runs of the release run
   :header-rows: 1

   * - run
     - verdict
     - gatesim (s)
     - bench, command's sum (s)
   * - ``kumara``
     - SIGNOFF PASS, 30 passed
     - 565
     - 42
   * - ``kumara_eco``
     - SIGNOFF PASS, 31 passed
     - 367
     - 46
   * - ``kumara_two_engines``
     - SIGNOFF PASS, 30 passed
     - 3,025
     - 55
   * - ``kumara_two_engines --release``
     - SIGNOFF PASS, 30 passed (``lock``, ``record`` 19 of 19)
     - 1,962
     - n/a

The derivative's gate-level runs took 3,025 s against 725 s in the release
run of 3.0: the simulator runs the 1,304 gates' latches and the trees behind
them on every clock edge. Its mutants were caught at 86.7% overall and 90.0%
in the control logic, with the survivors 5, 14, 23, 24, 99 and 109 of the
runs before, and the lines and branches of the RTL at 98.2% and 95.5%.
