Testbench of revision 1: context restart
========================================

Revision 1 adds the RESTART register (INTERVAL, NOW and PENDING), puts the
revision into ID and moves the first unmapped address to 0x080A. The
reference model and the testbench follow it through the patches
``eco/02-model.patch`` and ``eco/03-tb.patch``, which make applies to a copy
of the released sources with the RTL patch. The model and the new cases were
written from the specification (section Dispatcher, with its table of writes
to RESTART, and section Coder engine, Restart) and from the interface
specification (register map, section Decoding and the table of shared
resources).

With no RESTART write the model keeps each engine's position modulo 64, as
release 1.0 did, so it gives the release's frames. The receiver model also
loses step on an engine whose contexts were written over SPI, until that
engine's next frame with the restart mark.

Cases
-----

The sign-off bench allows twelve runs and about 40 s for all of them, so the
new cases share three runs. Each restart case enables and calibrates lane 0
alone and keeps the other link clocks stopped, which shortens the runs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``workload`` (unchanged) and ``make eco-bench-compare``
     - Without a RESTART write, and with writes of INTERVAL 1 and NOW 0 in
       mid traffic, every frame word leaves ``out_data`` in the same core
       cycle as on release 1.0.
   * - ``restart_intervals +seed=8``
     - INTERVAL 1, then 16 written with the position at 20 (past 15), so
       event 20 ends with a restart and events 21, 37 and 53 are marked.
       Then 256 written at position 7, so the position keeps counting and
       event 309 is marked, and 16 written at position 13, which marks
       event 325. Readback of each value. With ``+interval_long`` (``make
       eco-bench-long``) INTERVAL 1,024 follows and event 1,349 is marked.
   * - ``restart_requests +seed=9``
     - NOW while idle and written twice (one mark), NOW taken with an event
       without clusters (the next event with clusters is marked once), and
       three sweeps of a request's arrival, listed below. Last, contexts
       written over SPI, three frames that the receiver drops, then NOW,
       after which the receiver decodes all four frames from the mark on.
   * - ``restart_register +seed=10``
     - ID reads 0x4B530101, RESTART reads 0x1 after reset, each INTERVAL
       reads back with the other bits written as 1, NOW reads 0, a write with
       NOW set leaves INTERVAL and shows PENDING until the next event, writes
       to 0x080A are ignored and unmapped addresses read 0. Then a request
       that lands 20 cycles into the initialization after reset (core_clk is
       held low for the length of the transfer, which a 10 MHz transfer
       cannot do otherwise): PENDING reads 1, and the first event is marked
       once.

The existing runs now expect ID 0x4B530101, unmapped reads from 0x080A, and
RESTART in every settled register check and in the first transfers after
each reset of the ``resets`` run.

Request sweeps
--------------

The sign-off bench may not reach inside the chip, so the sweeps time the
last ``spi_sclk`` edge from the pins. Identical events of eight clusters on
lane 0 run on a 2,580 ns grid, which the core and link 0 clocks divide, so
every step sees the same phase. The times in the bench were taken once, in a
run of the same bench with a probe of the dispatcher and engine states that
is not part of the project. Relative to the event's trigger, the dispatcher
leaves its wait for the engine at about 2,340 ns, the end marker is sent at
4,901.2 ns, the update pass runs from 4,991 to 5,231 ns, and a write lands
28.8 ns after its last rising ``spi_sclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Sweep
     - Steps
     - Outcome on the pins
   * - event at position 15, end marker with the restart bit
     - 9, one cycle apart, the fifth in the end marker's cycle
     - every request is taken with the next event, which is the only one
       marked, and the count starts from it
   * - event at position 7, take of the flag
     - 9, one cycle apart
     - steps 0 to 4 are taken with the event itself, steps 5 to 8 with the
       next one, so a request is never lost at the take
   * - event at position 7, update pass
     - 6, four cycles apart
     - every request is taken two events later, because the next event left
       the wait before the update pass began

The checker accepts a swept request at its event or one of the next two,
decides from the marks which one took it, and the bench requires the
outcome to move only forward along the sweep.

Runs
----

The sign-off runs, coverage, mutants and the long run are at commit
89f1346. The frame compare and its failing case ran at commit 52eb4d1, whose
workload is the same as that of 89f1346.

``signoff run signoff/kumara_eco.toml --only lock,design,bench --out
build/signoff/eco_bench``::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 35 s
   SIGNOFF PARTIAL kumara_eco (not signed off): 2 passed; not applicable: lock

The ten runs took 29.5 s of simulation in all (``rtl_simulation_s``) on a
loaded machine, between 22.6 s and 34.4 s in earlier runs of the same check.
The seven release runs took 24.0 s in the first release run below.

``signoff run signoff/kumara.toml --only lock,design,bench --out
build/signoff/bench_10``, the release bench on the release sources, run at
commit dd6d393 (24.0 s of simulation) and again at 52eb4d1::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 41 s
   SIGNOFF PARTIAL kumara (not signed off): 2 passed; not applicable: lock

``signoff run signoff/kumara_eco.toml -j 3 --only coverage,mutants --out
build/signoff/eco_cov``::

   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 450 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (commit 3bef36d)
     - Revision 1
   * - lines
     - 98.11 %
     - 98.17 %
   * - branches
     - 94.95 %
     - 95.15 %
   * - mutants caught (all)
     - 27 of 30
     - 27 of 30 (90 %)
   * - control mutants caught
     - 19 of 20
     - 19 of 20 (95 %)

In the mutant list of revision 1, one of the 30 is proved equivalent and one
is set aside, and two of the 20 in control logic are proved equivalent. The
command also redrew 26 mutants that it set aside by rule::

   note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The run that first caught 23 of the 46 caught mutants is one of the three
new ones.

``make eco-bench-compare`` gives 1,583 frame words in each of the three
runs and ``frame words identical to release 1.0``. ``make
eco-bench-compare-case`` writes INTERVAL 16 in mid traffic, and the compare
fails at the frame of event 16, whose restart mark moved::

   175,176c175,176
   < FRAME_WORD 407455 2d0af500
   < FRAME_WORD 407465 00040000
   ---
   > FRAME_WORD 407455 2d0cf300
   > FRAME_WORD 407465 00040004
   the compare fails on the moved restart marks, as it must

``make eco-bench-long`` passes with the marks on events 0, 21, 37, 53, 309,
325 and 1,349 in 1,352 events, in 10.6 s with one simulator thread.

Survivors
---------

Survivors 5, 14 and 23 are those of release 1.0, each killed by its own test
under ``tests/mutants``. Survivor 97 is new::

   survivor 97 (control): dispatcher.sv:282: '!out_valid' stuck at 1, in the logic of u_core.u_dispatch.engine_ready

The dispatcher reaches its wait for the engine only through its idle state,
and it leaves the description step only once ``out_valid`` has fallen, while
neither the idle state nor the wait sets it. The term is therefore always 1
where ``engine_ready`` is read (the wait and the take of a restart request,
both in the wait state), and no input can kill the mutant. The term is
redundant in the RTL, and harmless. The proof ran out of time, so the command
still counts it.

We prove it equivalent instead with ``make mutant-proof``. The target makes
the patched copy, takes its ``dispatcher`` with one engine as the original,
and applies ``tests/mutants/mutant_97.patch`` to a second copy of that file.
The equivalence checker then compares the two from a reset with their
registers free, so every output must agree in every cycle for any input
sequence. The checker does not take a second RTL design as it stands, so the
mutant is lowered to single-bit gates by Yosys first (Tools, section
Files). To show that the proof can fail, the same target ties the term low
(``tests/cases/mutant_proof_stuck_at_0.patch``), which keeps the dispatcher
waiting for its engine, and fails unless a difference is found there.

At commit e5313a6 the target passed in 10 s of wall time, with a budget of
300 s for each proof::

   mutant_97: exit 0, 131 outputs compared, 341 and 341 registers, 2.923060564 s
   stuck_at_0: exit 1, 131 outputs compared, 341 and 341 registers, 4.670168566 s

.. list-table::
   :header-rows: 1

   * - Case
     - Term in ``engine_ready``
     - Verdict
     - Proof time
   * - mutant 97
     - tied high
     - equivalent (exit 0)
     - 2.9 s
   * - failing case
     - tied low
     - not equivalent (exit 1), first suspect ``restart_take``
     - 4.7 s

The target was also seen to fail both ways, with each patch swapped in turn
in the work tree. With the tied-low term in place of mutant 97 it stops at
the first proof, which ends in exit 1. With mutant 97 in place of the
failing case it stops with ``the proof passed engine_ready tied low``.

The proof covers the dispatcher alone, with one engine. The sign-off command
was not rerun, and the mutant draw stays as it is.

What was not checked
--------------------

* No case disagreed with the specification on the patched RTL.
* INTERVAL written between an end marker and its description.
* The 40-cycle STATUS idle gap of a restart pass taken with an event without
  clusters. The bench checks only the marks and the decoded frames there.
* A restart command that reaches an engine while it runs its update pass.
  In this traffic the next event leaves the wait before the pass begins, so
  the command always finds the engine coding or idle.
* The restart cases are written for one engine and fail on another count.
* INTERVAL 1,024 stays out of the sign-off bench for its run time.
