Bench run time of the derivative
================================

The sign-off bench of the two-engine derivative ran its twelve runs in 79 s
(the sign-off command's own sum), against the 40 s that the bench aims for,
and its gate-level runs of the final netlist went about 50 times slower than
those of the synthesized netlist. Gate-level and mutant runs repeat the bench
many times, so both figures matter. All figures here were taken while other
sign-off runs held the machine at a load of 15 to 20 on 15 cores, so wall
times are loose. CPU times are given beside them.

Where the RTL time went
-----------------------

We profiled the RTL bench binary (``perf record -e cpu-clock``) on the
restart interval run, which is the longest at 7.83 ms of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Share of CPU time
     - before
     - after
   * - design (evaluation regions of the simulator, the RAM models)
     - 56.8%
     - 67.4%
   * - trigger computation, every evaluation pass
     - 12.6%
     - 15.0%
   * - output monitor (four waiting class tasks)
     - 10.9%
     - 0.4%
   * - scheduler of the waiting tasks and delays
     - 10.7%
     - 6.7%
   * - checker, traffic maker and reference model
     - 3.4%
     - 3.9%
   * - link and SPI drivers, memory allocation, other
     - 3.1%
     - 3.6%

The monitor waited on ``out_data``, ``rst_n``, ``out_clk`` and the rising
``core_clk`` through its virtual interface, each in a task forked from a
class. The simulator cannot schedule such a wait from the netlist, so it
resumes each waiting task in every evaluation pass to test its expression.
That is about three passes per time step, and a time step comes with every
``core_clk`` edge, every link edge and data change, and every wake-up of the
testbench. The four tasks and their scheduling took about a fifth of the
run.

The monitor's checks now live in functions of ``frame_receiver``, which five
``always`` blocks of the bench module call on the same edges. The
``EDGE_TOLERANCE_NS`` step after ``rst_n`` falls is kept as a delay in one of
them, so the out_clk check in reset starts 10 ps after the fall as before.
Each check was seen to fail in a scratch copy whose expected value was
shifted (out_clk low in reset, the third core edge before the first out_clk
rise, and the 0.5 and 1.5 core cycle hold and setup of ``out_data``).

Results
-------

Every run prints the same lines as before, apart from the simulator's
closing report, and ends at the same simulated time. The workload figures
are unchanged: ``traffic_from_ns`` 3020700, ``traffic_to_ns`` 3412840 and
``sustained_clusters_per_engine`` 8.00 on the derivative.

.. list-table:: Derivative, ``signoff run signoff/kumara_two_engines.toml --only design,bench``
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Run
     - simulated (ms)
     - CPU before (s)
     - CPU after (s)
     - wall before (s)
     - wall after (s)
   * - ``workload``
     - 3.506
     - 5.99
     - 4.26
     - 8.04
     - 6.03
   * - ``random``
     - 4.389
     - 9.46
     - 6.57
     - 12.14
     - 8.18
   * - ``overload``
     - 5.370
     - 11.09
     - 10.12
     - 13.22
     - 11.73
   * - ``resets``
     - 4.159
     - 8.08
     - 5.69
     - 10.94
     - 8.38
   * - ``reset_sweep``
     - 4.144
     - 8.86
     - 5.92
     - 10.75
     - 8.20
   * - ``review``
     - 3.717
     - 6.84
     - 4.79
     - 9.55
     - 6.91
   * - ``review2``
     - 3.607
     - 5.38
     - 5.06
     - 6.80
     - 6.84
   * - ``restart_intervals``
     - 7.825
     - 16.50
     - 10.70
     - 18.92
     - 11.77
   * - ``restart_requests``
     - 1.164
     - 1.55
     - 1.27
     - 2.35
     - 1.51
   * - ``restart_register``
     - 1.019
     - 1.40
     - 0.93
     - 1.80
     - 1.69
   * - ``restart_passes``
     - 0.876
     - 1.27
     - 0.87
     - 2.59
     - 1.59
   * - ``power_up``
     - 1.705
     - 3.05
     - 1.96
     - 5.42
     - 3.73
   * - all runs
     - 41.48
     - 79.5
     - 58.1
     - 102.5
     - 76.5

The sign-off command reported ``the runs took 79 s in all`` before and
``58 s`` after. The other two benches gained less, since their monitor
waited through fewer evaluation passes per simulated microsecond.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bench, all runs
     - CPU before (s)
     - CPU after (s)
     - command's sum before (s)
     - command's sum after (s)
   * - released chip (11 runs, 36.49 ms)
     - 47.6
     - 40.8
     - 48
     - 41
   * - revision 3 (12 runs, 38.97 ms)
     - 50.0
     - 42.5
     - 50
     - 43
   * - derivative (12 runs, 41.48 ms)
     - 79.5
     - 58.1
     - 79
     - 58

Coverage of the derivative (``--only coverage``) is unchanged at 98.18% of
lines (1,509 of 1,537) and 95.45% of branches (651 of 682).

What the bench still spends
---------------------------

After the change the design takes about 82% of the RTL run, so the rest has
to come from the test sequences and the link timing. Three parts stand out.

- Every bring-up loads all 512 calibration words over SPI, 5.8 us each, so
  traffic starts 3.02 ms into the run. Seven runs do this (21 of the
  41.5 ms). In the workload run the bring-up takes 3.07 of 3.60 s of CPU,
  and in the random run 2.53 of 5.77 s.
- The restart interval run sends 1,352 events per engine. The last 1,024
  per engine run at INTERVAL 1,024 to reach its restart mark at event 1,349,
  which is 5.3 of its 7.8 ms and about 6.5 of its 9.6 s of CPU. At the
  final netlist's gate-level speed that part alone is about 14 minutes of
  each of its four runs.
- A link whose clock the test stops checks every 100 ns whether it may run
  again, and its clock resumes on that grid. These wake-ups are time steps
  of their own, and a scratch copy that checked every 1 us ran the first
  3 ms of the workload run in 2.15 s of CPU instead of 2.76 s. The grid sets
  when the link clock starts again, so it stays.

The first two are test sequences and were not changed here.

Gate-level runs of the final netlist
------------------------------------

We rebuilt the sign-off command's gate-level bench of the final netlist in a
scratch folder and profiled it. The simulator spent 94.5% of the time in its
active region, and counting calls gave the same number of evaluation passes
per time step on both netlists (3.2), but 34,000 instructions per active
pass on the final netlist against 2,300 on the synthesized one. The active
region of the final netlist's model is split into 105 functions with about
6,400 separately guarded blocks, and the synthesized netlist's into three.
Every pass walks all of them, in every time step of the run.

The difference between the netlists is the scan chains. Every scan flop of
the final netlist computes its next state as a multiplexer of ``scan_en``
between the functional input and the previous flop of its chain, and the
chains cross clock and reset groups with 15 lockup latches between them.
Scratch copies of the final netlist gave these active regions:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Netlist
     - functions of the active region
     - restart interval run
   * - synthesized
     - 3
     - 24.4 s (321 us/s)
   * - final, as built
     - 105
     - 1,258 s (6.2 us/s)
   * - final, lockup latches without their data input in the event list
     - 105
     - no verdict in 120 s
   * - final, lockup latches replaced by wires
     - 105
     - not compiled
   * - final, ``scan_en`` held at 0 inside every flop
     - 3
     - not compiled
   * - final, both
     - 3
     - 27 s (289 us/s), BENCH PASS

So the scan multiplexer in the flops' next-state logic, and not the lockup
latches, is what the simulator schedules badly. Driving ``scan_en`` from a
separate process in the bench module left 106 functions. The bench change
above does not move the gate-level figure (restart pass run 90.4 s before
and 90.8 s after, the first 150 us of the restart interval run 14.4 and
14.5 s), because the active region dominates there.

The bench's own ``scan_en``
---------------------------

No test shifts, so the bench module now ties the chip's ``scan_en`` input
to a constant 0 (commit 0e85d33) in place of the variable that the tests set
to 0. The simulator then folds the multiplexer of every scan flop at build
time, through the ``scan_en`` buffer tree, and the active region of the
final netlist's model shrinks as in the scratch copy that held ``scan_en``
inside the flops. The same gate-level bench of the final netlist of the
first full pass, built once with each testbench, gave:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``+test=restart_passes +seed=11``, final netlist
     - bench with ``scan_en`` driven
     - bench with ``scan_en`` tied
   * - wall time (876 us simulated)
     - 95.4 s (9.2 us/s)
     - 2.45 s (358 us/s)
   * - printed lines
     - BENCH PASS
     - the same lines, BENCH PASS

The lines differ only in the simulator's closing report and the path of
the bench file. The RTL benches of the released chip and of revision 3
passed with the tied input, with their workload figures unchanged
(``traffic_from_ns`` 3.0091e+06 and 3.0207e+06). The gate-level figures of
the whole sign-off runs with the tied input are in the run record Closure
and release 3.0 of the derivative.

Not checked
-----------

Gate-level runs of the changed bench went only through the two scratch
measurements above, and the mutant run was not repeated. In the four-state
simulator, only the derivative's power-up and reset runs were repeated, with
the lane reset check bound in (``make lane-reset-check`` on that copy). Both
passed, and the copy that releases the lanes early still failed on the
check. Why the simulator fragments the active region when every flop reads
one common input was not settled, and the netlist copies above are scratch
experiments that no check uses.
