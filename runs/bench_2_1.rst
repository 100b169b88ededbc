Testbench of revision 3
=======================

Revision 3 (release 2.1) resets LANE_ENABLE to 0 and holds every lane
reset asserted from ``rst_n`` until the host first enables the lane, and ID
reads revision 3. The frozen revision 2 sources stay as they are, and the
change reaches the bench as three patches in ``eco/`` that ``make
eco-sources`` applies to one copy: the RTL, the reference model (revision,
LANE_ENABLE reset value, lane resets after ``rst_n``) and the testbench.
The bench side was written from the interface specification (sections
Registers, Resets, Power-up and Revisions) and the specification (section
Dispatcher, Lane enable), not from the RTL.

Bench changes
-------------

Every bring-up now follows the host's power-up order. The tables are
loaded, STATUS is read with all four lane resets asserted, and only then
is LANE_ENABLE written. The restart runs enable lane 0 alone. Because
calibration survives ``rst_n``, each later reset is followed by the usual
first transfers, a STATUS read and a LANE_ENABLE write of the lanes in use.
With background traffic running, that write lands half a trigger interval
away from the lanes' starts, so no start falls in the 200 ns wake-up
allowance and the existing runs keep their outcomes.

The checker starts every lane disabled and not live after ``rst_n``. Until
the first LANE_ENABLE write with a lane set, STATUS [11:8] must read 0xF in
every read, settled or not. The staggered first event after a reset was
removed, since no lane can run then. The wake-up case is still covered, by
the enable sweep of ``+test=resets``. An ID with the wrong revision is now
reported and the run goes on, so that a chip of another revision shows its
other differences too.

One new run was added, which brings the bench to twelve runs, the most the
sign-off command accepts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=power_up +seed=12``
     - Junk on every link and a cut SPI transfer from the start state, then
       ``rst_n`` for 60 ns. LANE_ENABLE is read in the first transfer (0),
       then ID (revision 3) and STATUS ([11:8] = 0xF). Lanes 0 and 1 get
       their tables, and all four links send events through the first 16
       writes, each with a misplaced frame bit on one lane. No frame may
       leave the chip. EVENT_COUNT,
       FRAME_ERRORS and WINDOW_ERRORS must read 0 and STATUS 0xF in [11:8].
       Lane 0 is then enabled with the event table empty. The first frame
       must be event 0 with the reset mark and lane status 0x54. Lane 1 is
       enabled while lane 0 runs, and within five trigger intervals its
       frames must show it joined at least twice, in the last frame too.
       Last, ``rst_n`` in mid traffic cuts a LANE_ENABLE write
       of 0xF. STATUS is read in the first transfer ([15:8] = 0x0F while
       the engines still initialize), LANE_ENABLE must read 0, and no frame
       may leave before lanes 0 and 1 are enabled again on the kept tables.
       The first frame after that is event 0 with the reset mark and lane
       status 0x50.

Revision 2 sources
------------------

The new run fails on the revision 2 RTL with the revision 3 model and
bench. Verilator stops at the first error (LANE_ENABLE reads 0xF). Run with
no error limit, it counts 171 errors, and the four-state simulator counts
168. The first of each kind:

::

   read of 0x0800 gave 0x0000000f, expected 0x00000000
   ID register reads 0x4b530201, revision 2, expected 3
   read of 0x0802 gave 0x00000011, expected 0x00000f11
   frame at 28462.5 ns: event 0 was never opened
   37 frames sent while the tables loaded, before any lane was enabled
   read of 0x0803 gave 0x00000025, expected 0x00000000
   read of 0x0804 gave 0x0a0a0a0a: lane 0 counts 10, expected 0 to 0
   first frame after enabling lanes 0001: event 37, reset mark 0, 0 skipped, lane status 0x00, expected event 0 with the reset mark and lane status 0x54
   STATUS reads 0x00000000 in the first transfer after rst_n, expected [15:8] 0x0f
   4 frames sent after rst_n in mid traffic, before any lane was enabled

Before the model and bench patches, the ECO copy with only the RTL patch
failed all eleven runs in the sign-off bench, at ``ID register reads
0x4b530301``.

The checks of the two enable paths were also seen to fail on faulty copies
of the revision 3 RTL. None of these copies is committed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Failure
   * - lane reset released only with the event table empty
     - ``lane 1 enabled while lane 0 runs: 0 events joined in five
       triggers, last status 3``, and status 3 where 0 was expected
   * - effective mask not loaded while the table is empty (it stays 0xF
       after reset)
     - STATUS 0x00000011 where 0x00000f11 was expected, FRAME_ERRORS
       counting while every lane is disabled
   * - lane resets cleared by ``rst_n`` (released until the dispatcher
       asserts them a few cycles later)
     - none, all twelve runs pass (see below)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - revision 2 sources, bench of release 2.0
     - ECO copy, all three patches
   * - sign-off bench (Verilator)
     - 11 of 11 runs
     - 12 of 12 runs
   * - sustained clusters per engine (workload run)
     - 8.00
     - 8.00
   * - simulated time of all runs
     - 35.59 ms
     - 38.07 ms (``power_up`` 1.71 ms)
   * - four-state simulator
     - 11 of 11 (release 2.0 record)
     - 12 of 12
   * - line coverage
     - 98.18% (1,509 of 1,537)
     - 98.18% (1,509 of 1,537)
   * - branch coverage
     - 95.16% (649 of 682)
     - 95.16% (649 of 682)
   * - mutants, main draw
     - 26 of 30
     - 26 of 30, one proved equivalent, one set aside
   * - mutants, control draw
     - 19 of 20
     - 19 of 20, two proved equivalent

The figures of the right column come from ``signoff run
signoff/kumara_eco.toml`` with ``--only lock,design,bench``, ``--only
coverage`` and ``--only mutants``, each with its own output folder. In the
left column, the bench and the simulated time come from ``--only bench`` on
``signoff/kumara.toml``, run on the same day, and coverage and mutants from
the release 2.0 record. The survivors are those of release 2.0: mutants 5,
14, 23 and 24, in files that the RTL patch does not touch, and 97 in the
dispatcher. The proof of mutant 97 was repeated on the patched dispatcher in
a scratch copy and gave the same verdicts (equivalent, and the stuck-at-0
case not equivalent).

In the four-state simulator the new run also passed from eight random start
states of the chip (seeds 1 to 8), which leave ``out_data`` toggling before
the first reset. Its frames and counters were the same in every one.

The sign-off command timed the runs at 42, 44 and 58 s in all in three
bench runs, against the bench's 40 s. Each was made while other layout runs
held the machine at a load of 5 to 10 on 15 cores. The revision 2 bench took 47 s under the same
load, and repeated sets of either revision's runs took from 34 to 54 s of
CPU in that time. The simulated time grew by 7.0%, so the release 2.0
figure of 36.0 s on a lightly loaded machine would become about 38.5 s.
This is an estimate, and the budget needs measuring again on a quiet
machine.

Not checked
-----------

The pins cannot show that no lane leaves reset between ``rst_n`` and its
first enable, nor that the first release comes 16 core cycles after the
core leaves reset at the earliest. A write at 10 MHz reaches the core more
than 5 us after the release, and a faulty copy that released the lanes for a
few cycles after ``rst_n`` passed every run. Neither is checked by the
bench, and the mutant draw did not place a mutant on the lane resets.

Gate-level simulation of the ECO netlist, ``make mutant-tests`` and the lock
check were not part of these runs, and the lock check is not counted as
passed. The first enable after ``rst_n`` is tested for lanes 0 and 1 in the
new run, and for all four lanes at every bring-up of the other runs.

In Verilator, ``background_running`` set inside the forked background task
reads 0 from the other tasks, so ``background_stop`` does not wait for the
task to end. The lane enable after a reset therefore keys on the
``background`` flag, which the main thread sets.
