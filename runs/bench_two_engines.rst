Derivative's bench: context writes after a disable and restart sweeps
=====================================================================

The derivative's bench had two gaps. Review finding D6 (a context write
refused while an event opened under the old enables still codes) had no
test, and the request and pass sweeps of ``+test=restart_requests`` and
``+test=restart_passes`` were left out with two engines. The changes are in
``two_engines/bench.patch``, which touches only the derivative's copy of
``tb/kumara_tests_pkg.sv``. No run was added, and no case or check was
removed.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Added
   * - ``+test=review2``
     - D6. A dense event (6, 5 and 5 clusters on lanes 0 to 2) goes to
       engine 1, and LANE_ENABLE is written to 0 500 ns after its trigger.
       A context write of engine 1 then lands 5.8 us after the disable while
       the event codes. It must be refused (SPI_REFUSED from 0 to 1), and the model
       keeps its contexts, so the frame and a later read back show that
       nothing was written. The host then reads STATUS until [11:8] is 0xF
       and [5:4] is 3 (23.3 us after the disable), writes three contexts of
       engine 1 and reads them back with SPI_REFUSED unchanged, writes NOW
       and enables the lanes again for four events.
   * - ``+test=restart_requests``
     - The three request sweeps (end marker, take and update pass) with two
       engines. A request restarts both engines, so each step targets the
       first event at the swept position on either engine, which keeps the
       other engine's next event off a scheduled mark.
   * - ``+test=restart_passes``
     - The context read and STATUS sweeps over a restart pass with two
       engines, each step on the engine that takes its event without
       clusters. Context reads were refused in steps 4 to 22 and STATUS
       showed the engine busy in steps 4 to 23, within the one step that
       the case allows.

The sweep times of the one-engine bench were taken again at two engines
from the dispatcher and engine states, with a probe in a scratch copy of the
bench. Both engines gave the one-engine take (2,340 ns) and end marker
(4,901 ns). The update pass of the update sweep's event ran from 4,924 to
5,164 ns at either engine count, which holds the six steps at 4,991 to
5,141 ns. With two engines the next event's take comes about five cycles
after the end marker and goes to the other engine, so the end marker sweep
went from one event late to two at its last two steps, which the case
allows.

Two sweeps stay one-engine only. The interval sweep settles each step on
the frame that follows its event, which is that engine's next frame only
with one engine, and the model of ``tb/kumara_tb_pkg.sv`` would have to
wait for the same engine's next frame instead. The update command sweep
needs the same engine's next event to be loaded while the update pass
runs, which lane 0 alone on the 2,580 ns grid cannot give with two
engines.

The D6 check was seen to fail on a scratch copy of the RTL whose engine 1
takes context accesses while busy::

   %Error: ... context write during the dense event: SPI_REFUSED went from 0 to 0, expected one refusal

Mutant 99 (engine 1's input FIFO writing its storage in every cycle) was not
killed. A scratch copy of the RTL with the mutation on engine 1 passed all
12 runs, and a probe saw at most 14 of 17 entries in engine 1's FIFO
(``+test=random``). The mutant record gives the reason, in section Mutation
run on the two-engine derivative.

Results
-------

``signoff run signoff/kumara_two_engines.toml --only design,bench -j 4``,
one run before and one after, on the same machine. Wall times are the
simulator's own for each run, with four runs at a time.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Run
     - simulated before (us)
     - simulated after (us)
     - wall before (s)
     - wall after (s)
   * - ``+test=workload``
     - 3,506
     - 3,506
     - 5.2
     - 5.2
   * - ``+test=random +seed=1``
     - 4,389
     - 4,389
     - 7.7
     - 7.6
   * - ``+test=overload +seed=3``
     - 5,370
     - 5,370
     - 9.6
     - 10.1
   * - ``+test=resets +seed=4``
     - 4,159
     - 4,159
     - 6.6
     - 7.0
   * - ``+test=reset_sweep +seed=5``
     - 4,144
     - 4,144
     - 6.3
     - 6.3
   * - ``+test=review +seed=6``
     - 3,717
     - 3,717
     - 6.4
     - 5.1
   * - ``+test=review2 +seed=7``
     - 3,607
     - 3,785
     - 4.6
     - 5.3
   * - ``+test=restart_intervals +seed=8``
     - 7,825
     - 7,825
     - 11.4
     - 11.1
   * - ``+test=restart_requests +seed=9``
     - 1,164
     - 2,502
     - 1.3
     - 3.3
   * - ``+test=restart_register +seed=10``
     - 1,019
     - 1,019
     - 1.3
     - 1.1
   * - ``+test=restart_passes +seed=11``
     - 875
     - 1,682
     - 1.3
     - 2.0
   * - ``+test=power_up +seed=12``
     - 1,705
     - 1,706
     - 3.2
     - 2.2
   * - all 12 runs
     - 41,480
     - 43,802
     - 62 (bench check 60)
     - 62 (bench check 62)

The runs add 2.3 ms of simulated time, about six minutes more for each
netlist in the gate-level runs at 150 s per simulated millisecond. Most of
it is the request sweeps, whose steps are twice as many events apart with
two engines. ``--only coverage`` passed with 98.2% of lines and 95.5% of
branches, and ``--only mutants`` passed in 876 s with 26 of 30 caught and 18
of 20 in the control logic, the same survivors as before (5, 14, 23 and 24
of the chip with one engine, 99, and 109, which is proved equivalent
outside the command)::

   note: survivor 99 (control): ../build/two_engines/src/rtl/sync_fifo.sv:45: 'push && !full' stuck at 1, in the logic of u_core.gen_engine[1].u_engine.u_in_fifo.storage

With the released sources the same patch leaves the one-engine runs as they
were. ``+test=restart_requests``, ``+test=restart_passes`` and
``+test=review2`` passed on a copy at ``NUM_ENGINES`` = 1, with the request
sweeps taken at the same events as before.
