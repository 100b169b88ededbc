Testbench of revision 2
=======================

Revision 2 takes the function of revision 1 into the sources, so the restart
runs of release 1.1 join the sign-off bench with the rest. The cases below
close the bench gaps that release 1.1 left, and the receiver follows the new
output link. They were written from the specification (sections Dispatcher,
Coder engine, Output serializer and Output link) and the interface
specification (RESTART, Decoding, Output link and Resets), not from the RTL.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``+test=restart_passes +seed=11``
     - review finding C1: with INTERVAL 16 and an event at position 15,
       INTERVAL 64 is written in nine one-cycle steps around the event's end
       marker. The steps must change once from no restart to restart (steps
       0 to 2, then 3 to 8), and every later frame must decode.
       Finding C5 and the STATUS idle gap: a restart request taken by an
       event without clusters, then a context read of address 3 and a STATUS
       read in 26 steps of 2 cycles each. The read returns the word written
       before, then 0 (counted in SPI_REFUSED), then the initial word, in that
       order, and the refused steps match the steps in which STATUS shows the
       engine busy (38 to 42 cycles, within the 32 to 48 that the bench allows).
       A restart command during an update pass: the request's trigger moves
       in 8 steps of 60 ns across the previous event's update pass. The
       previous event decodes as usual, and the next is marked and decodes
       from the initial words.
   * - ``+test=restart_intervals +seed=8``
     - now runs INTERVAL 1,024 as well, and expects the mark on event 1,349.
   * - every run
     - the receiver checks that ``out_data`` is stable from 11.25 ns before
       each rising ``out_clk`` edge to 3.75 ns after it (0.01 ns tolerance),
       that ``out_clk`` is low through a reset, and that it first rises half a
       core cycle after the third rising ``core_clk`` edge after ``rst_n``
       rises. ID reads 0x4B5302NN.

Each check was seen to fail once on a faulty copy of the RTL or the model,
none of them committed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Failure
   * - position cleared with the interval at description time
     - a wrong cluster decoded on the frame after the write
   * - SPI context access allowed during a restart pass
     - the refused steps do not span the restart pass
   * - idle bit of STATUS at 1 during the pass
     - the same
   * - restart command dropped while the engine is busy
     - decode mismatch on event 208
   * - INTERVAL 1,024 counted to 1,023
     - expected mark on event 1,348, not 1,349
   * - forwarded clock phase inverted
     - ``out_data`` changed 3.750 ns before the ``out_clk`` edge
   * - forwarded clock flop on the rising edge
     - ``out_data`` changed 0.000 ns after the edge, and the first rise
       after 4 rising edges
   * - forwarded clock flop reset to 1
     - ``out_clk`` is 1 in reset at 80.010 ns
   * - model at revision 1
     - ID register reads 0x4b530201

Results
-------

The sign-off bench passed all 11 runs in Verilator, and all 11 passed in
the four-state simulator. The runs' CPU times add up to 36.0 and 36.6 s on a
lightly loaded machine (33.1 s before these cases), against the 40 s that the
bench aims for. INTERVAL 1,024 adds about 2.4 s, so it stays in the sign-off
bench. A run made while the machine carried a load of 32 on 15 cores added up
to 49.0 s and still passed.

``signoff run --only lock,design,bench,coverage,mutants`` passed: line
coverage 98.18% (1,509 of 1,537), branch coverage 95.16% (649 of 682). The
main mutant draw caught 26 of 30 (86.7%, against 85%), with one proved
equivalent and one set aside, and the control draw 19 of 20 with two proved
equivalent. Survivors 5, 14 and 23 are the ones of release 1.0, which
``make mutant-tests`` kills. Survivor 24 is new: link 1's clock mux with its
test input stuck at 0, which only test mode shows, and the bench resets the
chip after its test-mode case. The unit bench ``tests/mutants/link_clocks_tb.sv``
checks each link clock mux (no edge from ``core_clk`` outside test mode, one
per ``core_clk`` cycle in it) and kills mutant 24 in both simulators. Survivor
97 of the control draw is the one that ``make mutant-proof`` proves
equivalent.

Not run
-------

Gate-level simulation and the overload run were not part of this run. The
sign-off run of the release candidate runs the bench on the netlists.
The sweep offsets of the new cases were set by sweeping across the RTL's
timing, as the older request sweeps were, so a change of the RTL's cycle
timing needs them measured again.
