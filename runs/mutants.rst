Mutation run on the one-engine design
=====================================

The function checks (``signoff run signoff/kumara.toml --only
design,bench,coverage,mutants``) were run with the testbench of commit
c565bad on two versions of the RTL: commit 70b9f0b, which predates the new
header fields, and commit 3bef36d, which has them.

On 70b9f0b every run fails at its first frame, so coverage and mutants do
not run. That is the expected outcome, since that RTL has neither marks nor
the new W2::

   fail run/test=workload: frame at 3015753.8 ns, event 0 opened at 3009074.5 ns: reset mark 0, expected 1
   fail run/test=overload,seed=3: frame at 3015483.8 ns, event 0 opened at 3009074.5 ns: lane drop count 4 and engine drop count 48, expected 8 and 11

Run on past their first error, the checks of the new review cases fail there
as well (the 4, 4, 0, 3 event and the lost frame of the workload)::

   4, 4, 0 and 3 clusters: count 8, lane drops 0, engine drops 48, cut flags 0000, lane status 0x00
   receiver: 1 losses, 149 frames dropped, 0 decoded wrongly by stale contexts

On 3bef36d every run passes::

   PASS  bench        15 of 15 items passed
   mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - RTL and testbench
     - runs passing
     - mutants caught
     - control mutants caught
     - lines
     - branches
   * - 70b9f0b, testbench of 70b9f0b
     - 8 of 8
     - 26 of 30
     - 19 of 20
     - 98.56%
     - 95.04%
   * - 70b9f0b, testbench of c565bad
     - 0 of 7
     - not run
     - not run
     - not run
     - not run
   * - 3bef36d, testbench of c565bad
     - 7 of 7
     - 27 of 30
     - 19 of 20
     - 98.11%
     - 94.95%

Coverage fell because the new refusal branches of the dispatcher
(``dispatcher.sv`` lines 90, 139 and 142) are not reached. The framer's
branches without queue room and the link FIFO's full branch stay unreached
as before. With one engine no legal traffic reaches them (Link FIFO occupancy
and output overload).

Survivors
---------

The draw changed with the RTL. The survivor numbered 4 on 70b9f0b is number
5 on 3bef36d, and the framer mutant 31 is no longer drawn. The same four
survive on release 1.0 (commit a219c13, run ``--only
design,bench,coverage,mutants``)::

   mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
   survivor 5 (all): rtl/output_serializer.sv:81: bit 1 of 'remaining - 3'd1' inverted, in the logic of u_core.u_serializer.remaining
   survivor 14 (all): rtl/clock_gate.sv:9: u_core.gen_engine[0].u_engine.u_cg.scan_en stuck at 0 at pin SCE of u_core.u_lane3.u_cg.u_icg
   survivor 23 (all): rtl/sync_2ff.sv:13: u_core.u_lfifo3.u_sync_wr_ptr.q is never reset
   survivor 113 (control): rtl/coder_engine.sv:530: 'state != IDLE || !in_empty || event_busy || spi_req || spi_busy' stuck at 1

The RTL and testbench of 1.0 stay as they are. Each survivor now has a test
of its own in ``tests/mutants/``, which ``make mutant-tests`` runs in the
simulator and in Verilator, first on the RTL and then on a copy of ``rtl/``
with the mutant's patch (``tests/mutants/mutant_<n>.patch``). A run on the
RTL passes when it ends in TEST PASS with exit 0, and a mutant counts as
killed only when the bench itself reports the error.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - test
   * - 5
     - ``output_serializer.sv`` line 81, bit 1 of ``remaining - 3'd1``
       inverted
     - Harmless in operation with one engine. The count runs 4, 1, 2, 3, 0,
       so each word still gives five symbols, but the read pointer advances
       when the third symbol is loaded instead of the fifth. The word is
       already in the shift register then, so the framer gets its slot four
       core cycles early and nothing is overwritten. Only the framer's room
       flag reads the pointer, and the queue never held more than 38 words
       in the chip's runs.
     - ``serializer_tb``: the serializer alone, with a framer model that
       commits each word as it is written and keeps the queue at 253 words
       for 700 words. In the core cycle in which ``out_data`` changes, the
       read pointer must count the words whose five symbols have all gone
       out. Killed at the third symbol of the first word.
   * - 14
     - ``clock_gate.sv`` line 9, SCE of lane 3's clock gate stuck at 0
     - Not seen in operation, where ``scan_en`` is 0. In shift it stops lane
       3's flops. The RTL has no chains and ``out_data`` shows the tied scan
       tails in test mode, so no pin of the RTL shows it. The scan flush on
       a netlist with this change would, and was not run.
     - ``clock_gates_tb``: the core in test mode at 25 MHz, reset by
       ``rst_n`` alone, then 40 cycles with ``scan_en`` at 1, as the
       specification's section Test allows. Every one of the six gated
       clocks must give 40 pulses. Lane 3's gave none.
   * - 23
     - ``sync_2ff.sv`` line 13, lane 3's core-side copy of the write pointer
       never reset
     - Not seen at the chip's pins. The flop takes its cleared first stage
       at every core edge, and both resets of the read side last at least
       two core edges. At the FIFO the read side shows the old pointer
       until the first core edge of the reset, and after a reset with the
       core clock stopped it reads entries that the reset should have
       dropped.
     - ``link_fifo_tb``: the FIFO alone, with both sides reset together
       in mid-traffic, once with the core clock running and once with it
       stopped from before the reset until after it. ``rd_empty`` must be 1
       from 0.5 ns into the reset, the FIFO must stay empty until a new
       write, and every read must match the scoreboard. Killed at the first
       reset. Run on in the simulator, the mutant also gave twelve reads
       after the stopped-clock reset with nothing written, and then seven
       words out of order.
   * - 113
     - ``coder_engine.sv`` line 530, ``state != IDLE || !in_empty ||
       event_busy || spi_req || spi_busy`` stuck at 1, so the engine's gate
       enable is always 1
     - Power only. When the whole enable is 0 the engine is idle and
       drained, and every flop behind the gate would load its own value
       again.
     - ``clock_gates_tb``: after reset and the engine's initialization the
       core is left idle for 40 cycles, in which no gated clock may pulse.
       The engine's pulsed 40 times.

Every case ran on commit a6b57ba::

   killed  mutant 5 by serializer (sim): after 3 symbols the read pointer is 1, expected 0
   killed  mutant 14 by clock_gates (sim): u_lane3 gate gave 0 pulses in 40 shift cycles
   killed  mutant 23 by link_fifo (sim): rd_empty is 0 0.5 ns into a read-side reset
   killed  mutant 113 by clock_gates (sim): gen_engine[0].u_engine gate pulsed 40 times while idle

.. list-table::
   :header-rows: 1

   * - bench
     - RTL, simulator
     - RTL, Verilator
     - mutants killed, simulator
     - mutants killed, Verilator
   * - ``serializer_tb``
     - pass
     - pass
     - 5
     - 5
   * - ``clock_gates_tb``
     - pass
     - pass
     - 14, 113
     - 14, 113
   * - ``link_fifo_tb``
     - pass
     - pass
     - 23
     - 23

The whole target took 51 s. Given a case that cannot kill its mutant
(``MUTANT_CASES=serializer:23``), it reports the survivor in both simulators
and fails::

   FAIL    mutant 23 survives serializer (sim), see build/mutants/mutant_23/serializer.sim.log

The sign-off command still lists the four as survivors, because it counts
only benches of the chip's top and these are unit and core benches. The function checks' bars are met without them.

Tests 5 and 23 hold the units to behaviour that the chip does not show at
its pins, namely the read pointer's exact cycle and the FIFO's empty flag
during a read-side reset. Tests 14 and 113 read the gated clocks inside the
core. In test mode the link, SPI and output clocks are replaced by
``core_clk``, so the bench ties those clock inputs low.

A proof of 113 by the equivalence checker was tried as well and gave no
answer. The engine with both clock pins on ``core_clk`` (one engine) was
taken as the original RTL's reference and as the mutant's synthesized
netlist, and compared after a reset of two cycles with the registers free.
The run ended with exit 2 after 952 s, with the clock gate as its undecided
point and 437 registers left without a relation. An RTL reference on both
sides is refused, because the candidate must hold library registers. A
candidate lowered to Yosys's single-bit gates is taken, and survivor 97 of
revision 1 was proved that way (Testbench of revision 1, section Survivors).

Run time
--------

The testbench has seven runs. The two random runs, which differed only in
their seed, became one of six bursts, because the calibration load of 512
SPI words at the start of each run takes about 2.4 s of it. The SPI driver
also wakes every 50 ns instead of every 10 ns. In the run above the seven
runs took 31.4 s together.

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
   * - ``+test=workload``
     - 4.08
   * - ``+test=random +seed=1``
     - 6.20
   * - ``+test=overload +seed=3``
     - 3.77
   * - ``+test=resets +seed=4``
     - 5.01
   * - ``+test=reset_sweep +seed=5``
     - 4.24
   * - ``+test=review +seed=6``
     - 4.13
   * - ``+test=review2 +seed=7``
     - 3.93
   * - total
     - 31.4

The machine's speed varied by half during this work, so the totals are
compared only side by side. Run one after the other with four runs at a
time, the previous testbench on 70b9f0b took 44.8 and 46.4 s, and this one
on 3bef36d 38.1 and 39.8 s. Under such load the total comes close to the
40 s that the testbench must stay under.

Mutation run on the two-engine derivative
-----------------------------------------

The first full pass of the derivative (``signoff run
signoff/kumara_two_engines.toml`` at commit fa02fcc) drew its mutants from
the derivative's sources. 26 of 30 were killed overall and 18 of 20 in the
control logic, within the bars, so ``mutants`` passed. Six survived.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - mutant
     - verdict
   * - 5, 14, 23, 24
     - the serializer's ``remaining - 1`` with bit 1 inverted, a clock gate's
       ``scan_en`` at 0, ``u_lfifo3``'s write pointer synchronizer without
       reset, a clock mux input at 0
     - the survivors of the chip with one engine in the same modules, which
       the derivative does not change. ``make mutant-tests`` kills each on
       the released sources, and has not been run on the derivative's copy.
   * - 99
     - engine 1's input FIFO writes its storage in every cycle
       (``push && !full`` at 1)
     - not proved, and not reached from the pins. The write lands on the
       slot after the last entry and is overwritten by the next push, so it
       matters only when the FIFO holds all 17 entries (16 clusters and the
       end marker) before the engine takes the first cluster. The engine
       takes it in the cycle after it arrives, unless it is still in the
       update pass of its previous event, its packer still holds that
       event's words, or a restart pass runs. Engine 1 gets every other
       event, at least 554 cycles apart, and the lanes deliver an event's
       records about 697 cycles after it opens, so the dispatcher is always
       waiting for records, never for the engine. A restart request is
       taken when loading starts, about 600 cycles before the records.
       Only a full output queue could hold the engines back for longer,
       and the pins cannot fill it at two engines (specification, section
       Overload at two engines). A probe in a scratch copy of the bench
       saw at most 14 entries in engine 1's FIFO over the 12 runs
       (``+test=random``), and a copy of the RTL with the mutation on
       engine 1 passed all 12 runs. ``make mutant-tests`` kills it at unit
       level (case ``sync_fifo:99``): the FIFO with the engine's width and
       depth is filled, held full for 20 cycles while the producer's word
       keeps changing, and emptied, and the mutant returns a changed first
       word in both simulators. The check bound into every FIFO of the extra
       bench (``make fifo-storage-check``) cannot kill it in the sign-off
       draw, because the mutant runs build the bench on a flattened
       netlist, where a bind finds no module, so the sign-off command still
       counts it as a survivor.
   * - 109
     - the dispatcher takes an engine as ready with its output still valid
       (``!out_valid`` at 1 in ``engine_ready``)
     - proved equivalent. It is the same term as control survivor 97 of the
       chip with one engine, read only while gathering waits for an engine,
       when ``out_valid`` is low. ``make two-engines-mutant-proof`` proves the
       derivative's dispatcher with the term tied high equal to its own at
       ``NUM_ENGINES`` = 2 (exit 0, 353 registers), and finds the term tied
       low different (exit 1). The sign-off command does not count the
       proof.
