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
5 on 3bef36d, and the framer mutant 31 is no longer drawn.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - 5
     - ``output_serializer.sv`` line 81, bit 1 of ``remaining - 3'd1``
       inverted
     - Equivalent with one engine. The count runs 4, 1, 2, 3, 0, so each
       word still gives five symbols, but the read pointer advances two
       symbol slots early, when the word is already in the shift register.
       Only the framer's room flag reads the pointer, and it changes only at
       253 words in use. The queue never held more than 38 words in any
       run, and one engine cannot keep it fuller. With a held queue or more
       engines the mutant would move the back-pressure by four core cycles.
   * - 14
     - ``clock_gate.sv`` line 9, SCE of lane 3's clock gate stuck at 0
     - Equivalent in operation. SCE opens the gate only while ``scan_en``
       is 1, which operation never applies, and the RTL has no chains. In
       shift mode it would stop lane 3's flops, which the scan flush on the
       netlist can see. That flush was not run here.
   * - 23
     - ``sync_2ff.sv`` line 13, lane 3's core-side copy of the write pointer
       never reset
     - Equivalent in operation. The flop takes its cleared first stage at
       every core edge, and both resets of the read side (the core reset
       synchronizer and the lane reset of at least 16 cycles) last at least
       two core edges, so it is 0 when the reset ends. Only test mode
       releases the read side without a core edge. The new reset with
       ``core_clk`` stopped, 50 samples into a lane 3 event
       (``+test=resets +seed=4``), passes with this mutant.
   * - 113
     - ``coder_engine.sv`` line 530, the engine's gate enable stuck at 1
     - Equivalent, power only. When the whole enable is 0 the engine is
       idle and drained (state IDLE, input FIFO empty, no SPI access, no
       port A write or history, packer quiet), and every flop behind the
       gate would load its own value again.
   * - 31 (70b9f0b)
     - ``framer.sv`` line 129, the state constant of the W1 step inverted
     - Equivalent with one engine. W1 is loaded one cycle early, in the
       idle state, with the engine index of the previous frame, which is
       always 0 with one engine.

None of these was proved. The tool's own proof did not finish for any of
them, and the verdicts rest on the reasoning above and on every run passing
with each mutant.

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
