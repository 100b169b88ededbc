Closure of the two-engine derivative
====================================

The first full pass of the derivative (run record First full pass of the
two-engine derivative, layout of commit 1b363de) ended SIGNOFF FAIL with 28
checks passed. ``gatesim`` had no verdict on the final netlist's runs within
their time on a loaded machine, and ``record`` had no row of
``kumara_two_engines`` in ``runs/signoff.csv``. Every layout, timing and
physical check had passed, so the closure needed no change to the layout:
the work went into a whole run with every check, the time of the
gate-level runs, and the tests that the review and the mutant draw had left
open. The layout stayed that of 1b363de throughout (final DEF SHA-256
93adf3f0...).

Whole run with the record
-------------------------

With the outline goal copied into the derivative's limits (commit d63f13e),
``signoff run signoff/kumara_two_engines.toml --record`` ran from 20:37 to
22:03 UTC on the working build, beside the hand-off and bench work below.
It ended::

   PASS  gatesim      24 of 24 items passed, 4094 s
   PASS  drc          3 of 3 items passed, 4914 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kumara_two_engines:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kumara_two_engines (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, ``gatesim`` among them with the time that the
configuration gives since the first pass. ``record`` failed only because
its pending row no longer had a failing item, so the 16 figures that the
run wrote went into ``runs/signoff.csv`` and the row left
``signoff/pending`` (commit 7472e60), which is now empty. The figures that
the run recorded and the margins it read:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - first full pass
     - whole run with the record
   * - worst setup (func, slow), recovery into the forwarded clock flop
     - +0.587 ns
     - +0.587 ns
   * - register setup (func, slow)
     - +0.704 ns
     - +0.704 ns
   * - hold, fast and slow (both modes)
     - +0.046 ns, +0.133 ns
     - +0.046 ns (0.045628), +0.133 ns
   * - ``out_data`` setup and hold (slow)
     - +2.381 ns, +2.750 ns
     - +2.381 ns, +2.750 ns
   * - link port skew (slow, at most 0.6 ns)
     - not read
     - 0.089 ns or less
   * - power (workload, typical)
     - 36.65 mW
     - 36.65 mW
   * - static drop VDD, VSS
     - 0.30%, 0.24%
     - 0.3025%, 0.2392%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - mutants caught, control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The project's scripts measure the same layout, so their figures of the
first full pass stand: skew 0.474 ns and insertion delay 2.378 ns at the
slow corner over the registers and the sixteen SRAM clock pins with their
internal delays (0.163 and 1.007 ns fast), hold buffers 0.65% of the cell
area, and 1,486 pF of decaps. The release run repeats every one of them.
``make antenna-strict`` on the derivative's GDS found no marker (1,979 s,
``PASS no antenna marker, limit 220``). No violation was left, so no ECO
stage ran.

Gate-level time
---------------

Two causes made the derivative's bench slow (run record Bench run time of
the derivative). At RTL, the output monitor's four waits on pins from
class tasks were resumed in every evaluation pass. Static processes in the
bench module took the twelve runs from 79 s to 58 s of the command's sum
(commit a382bbd), with every line and figure unchanged. At gate level the
final netlist ran about fifty times slower than the synthesized one, because
the simulator cannot schedule the scan multiplexer of every flop, which
reads the ``scan_en`` port through its buffer tree. No test shifts, so the
bench now ties ``scan_en`` to a constant 0 (commit 0e85d33), and the
simulator folds the multiplexers away:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - final netlist of 1b363de
     - ``scan_en`` driven by the tests
     - ``scan_en`` tied low
   * - ``+test=restart_passes``, 0.88 ms simulated
     - 95.4 s
     - 2.45 s
   * - ``+test=restart_intervals``, 7.8 ms simulated, one start
     - 1,258 s (first full pass)
     - 46 to 55 s (release run, four starts)
   * - sign-off ``gatesim``, every run of both netlists from four starts
     - 4,094 s (whole run with the record)
     - 725 s (release run, beside a second sign-off run)

The first two columns were read on a scratch build of the final netlist's
bench and in the sign-off runs named; the third in the release run (run
record Release 3.0). No case, check or traffic pattern was dropped. The RTL
runs still take more than the 40 s that the command asks for (58 s before
the new cases, 50 s with them in the release run on a shared machine), and
two test sequences hold most of the simulated time: the 512 calibration
words loaded over SPI in seven runs (21 of 41.5 ms) and the 1,024 events
per engine at INTERVAL 1,024 in the restart interval run (5.3 of 7.8 ms).
Both were left as they are.

Tests before release
--------------------

The derivative's own bench patch (``two_engines/bench.patch``, on the
revision 3 bench, commit 3acac1e) adds, within the existing twelve runs
(run record Bench of the derivative: D6 case and restart sweeps):

- review finding D6 in ``+test=review2``: a dense event on engine 1 opened
  just before LANE_ENABLE is written to 0, a context write refused while it
  codes (SPI_REFUSED from 0 to 1, and the model unchanged), then the
  procedure of the interface specification and three writes accepted and
  read back with SPI_REFUSED unchanged. A copy of the RTL whose engine 1
  takes context writes while busy fails it.
- the restart request sweeps in ``+test=restart_requests`` and the context
  read and STATUS sweeps over a restart pass in ``+test=restart_passes``,
  now at two engines.

The interval marker sweep and the update command sweep still run with one
engine only, and the D6 case switches off the bench's check of context
writes during events for its one refused write, because the shared checker
has no notion of a refused write. Both are listed in the bench record.

Mutant 99 (engine 1's input FIFO writing its storage in every cycle)
cannot be reached from the pins: the dispatcher always waits for the
lanes' records, never for the engine, and at most 14 of the FIFO's 17
words were seen filled over the twelve runs. It now has a unit test in
``make mutant-tests`` (case ``sync_fifo:99``), which fills the FIFO, holds
it full while the producer's word changes and empties it, and kills the
mutant in both simulators. A check bound into every single-clock FIFO
(``tb/kumara_fifo_check.sv``) fails when a storage word changes without an
accepted push. ``make fifo-storage-check`` shows it passing on the
derivative and failing on a copy that writes every cycle (736 words), and
it runs in the derivative's extra bench. A sign-off mutant run with it
(``--only mutants`` at commit 67585e4, 610 s) still counted 99 as a
survivor, because the mutant runs build the bench on a flattened netlist
where a bind finds no module. The same holds for the lane reset check and
the stall probes, which bind only in the coverage runs. The configurations'
comments say so since commit 64fad11.

Not done
--------

- Review finding D1 stays as it was: ``test_mode`` and ``scan_en`` stand
  25.6 and 15.8 um inside an engine memory's halo, held against the
  memory bodies only.
- The bench's RTL time stays above the 40 s aim, as above.
- Mutant 99 is killed only outside the sign-off draw.
