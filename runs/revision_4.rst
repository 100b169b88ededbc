Revision 4: calibration sharing, overrun count and rst_n during a calibration write
===================================================================================

Three faults of the RTL were reported against both laid-out chips (releases
2.1 and 3.1): a lane that shares its calibration SRAM lost events at legal
link rates, an overrun added 2 to FRAME_ERRORS, and ``rst_n`` falling while a
calibration write reached its SRAM could write another word. Revision 4 mends
all three in one patch set (``eco/revision4_rtl.patch``,
``eco/revision4_model.patch`` for the ID, ``eco/revision4_tb.patch`` for the
tests), and both chips were laid out again from it: 2.2 with one engine in
the outline of 2.0, 3.2 with two in the outline of 3.1. The metal-only ECO of
2.1 therefore left the build. Its scripts stay in ``eco/`` and run at commit
aa5a61a.

Causes
------

Calibration sharing. The arbiter moved its preference on every grant,
collisions or not, and a lane took its next sample only while its request was
low, so it asked at most every other cycle and every third once it lost a
cycle. With lane 0 at 20.0 ns and lane 1 at 22.0 ns, lane 1 asks every third
cycle, both ask in the same cycle every third cycle, and lane 0 was always the
lane granted last before the collision. It read one calibration word per
22.5 ns against one sample per 20 ns, and its eight-entry link FIFO overflowed
in every event. At equal rates the same pattern came and went with the two
links' phase.

Overrun count. The lane raised its error and overrun pulses together for an
overrun, and the register bank added 2 when both were high.

``rst_n`` during a calibration write. The arbiters' SRAM request registers were
cleared asynchronously by the core reset and drove A_MEN, A_WEN, A_ADDR and
A_DIN directly. A clear that meets the SRAM's clock edge inside the pins'
setup and hold window can write nothing, the new word, or the word at a
partly cleared address.

Mends
-----

- The preference moves only in a cycle in which both lanes ask and one is
  granted, and a lane takes its next sample in the cycle its request is
  granted, so it can ask in every cycle.
- An overrun raises the overrun pulse alone, and the register bank counts
  one error per lane and cycle.
- The SPI core side, the register bank's calibration requests and both
  arbiters are reset synchronously by ``u_cal_rst``, which samples the core
  reset with two flops without a clear. SPI goes first at the arbiter, so its
  grant never depends on the lanes' requests, which the core reset clears at
  any time. The SPI held words have no reset.

We looked for the same patterns elsewhere. No other arbiter moves a
preference: the context SRAMs refuse an SPI access while their engine is
busy, and the dispatcher's engine index steps with every frame. Of the
other status counters, WINDOW_ERRORS has one source per lane, DROPPED adds
one count per drop, and SPI_REFUSED counts one refusal per access, since an
access goes to one engine. The calibration SRAMs are the only memories whose
words must survive ``rst_n``: the contexts are written anew after every
reset, and the lane stores and the output queue are read only behind
pointers that the reset clears.

The first form of the third mend cleared the calibration path asynchronously
from ``u_cal_rst`` and took ``rst_n`` at the synchronizer's D pin. The
floorplan's constraint check stopped on that D pin as an unconstrained
endpoint::

   Error: floorplan.tcl, 14 constraint check: 1 faults, the first -unconstrained_endpoints u_core.u_cal_rst.meta$_DFF_P_/D

so the synchronizer samples the core reset instead, a timed core clock path.
The review of the change (design review, section Review of revision 4) then
showed that the timer leaves clear-to-output arcs out of its graph, so an
asynchronous clear from ``u_cal_rst`` could still reach A_WEN late (R4-2), and
that the clear check did not cover the address path (R4-1). The path is now
reset in the D logic, and the check walks the address and enable cones too.

Tests and checks
----------------

The bench tests were written from the specification by an engineer who did
not write the mend. ``make calibration-tests`` runs each on the revised
sources of both chips and on a copy without the revision 4 RTL and model
patches, where it must fail. On commit fe91054 (simulator, both copies)::

   pass one_engine +test=cal_sharing,+seed=13
   one_engine +test=cal_sharing,+seed=13 without the mend: frame at 3026872.5 ns, event 0 opened at 3020705.7 ns: lane 0 status 2, expected one of 0001 (codes 3..0)
   pass one_engine +test=overrun_count,+seed=14
   one_engine +test=overrun_count,+seed=14 without the mend: FRAME_ERRORS of lane 1 reads 16 after 8 overruns, expected 8
   pass two_engines +test=cal_sharing,+seed=13
   two_engines +test=cal_sharing,+seed=13 without the mend: frame at 3026872.5 ns, event 0 opened at 3020705.7 ns: lane 0 status 2, expected one of 0001 (codes 3..0)
   pass two_engines +test=overrun_count,+seed=14
   two_engines +test=overrun_count,+seed=14 without the mend: FRAME_ERRORS of lane 1 reads 16 after 8 overruns, expected 8

``cal_sharing`` runs two cases. In the first, lanes 0 to 3 run at 20.0, 22.0,
20.0 and 22.0 ns with eight single events. Without the mend lanes 0 and 2
carried status 2 in all 8 frames, STATUS read 0x5011 (0x5033 with two
engines) and FRAME_ERRORS counted 8 for each. In the second, lanes 0 and 1
both run at 20.0 ns with 99 events back to back, and idle link cycles move
lane 1 from 16 link cycles ahead of lane 0 to 16 behind, three events at each
offset. Without the mend lane 0 lost 8 of the 99 events (7 with two
engines), at offsets from three cycles ahead to four behind. ``overrun_count``
runs lane 1 alone at 17 ns, faster than allowed, with 24 events back to back:
8 overruns, and FRAME_ERRORS 16 without the mend and 8 with it. Both tests
take about 6 s each in the simulator and build and pass in Verilator as well.
They run in their own target because sign-off's design check takes at most
12 bench runs, and the list of the one-engine chip holds 12 (the first
sign-off run of the new layout failed ``design`` on 14 runs).

The ``rst_n`` fault needs a timed run or a structural check, and we chose the
check. ``make cal-reset`` (placed netlist) and ``make cal-reset-final`` (final
netlist) read the netlist, find the registers that drive the two
calibration SRAMs' pins and the two register stages behind them, and require
each to have no clear but the calibration reset's, or none, leaving out the
lanes' read requests. On the synthesized netlist of fe91054::

   u_core.u_calram0.u_macro: 42 pin registers, stage 1 46, stage 2 52
   u_core.u_calram1.u_macro: 42 pin registers, stage 1 46, stage 2 52
   PASS 280 registers behind the calibration SRAMs cleared only by u_core.u_cal_rst.u_bypass or tied
   u_core.u_cal0.ram_we on the core reset: FAIL u_core.u_calram0.u_macro: stage 0 register u_core.u_cal0.ram_we$_SDFF_PP0_ RESET_B from u_core.u_core_rst.u_bypass
   u_core.u_spi.core_addr[3] on the core reset: FAIL u_core.u_calram0.u_macro: stage 1 register u_core.u_spi.core_addr[3]$_SDFFE_PP0P_ RESET_B from u_core.u_core_rst.u_bypass

On a synthesis of the revision 3 sources (same script, commit fe91054) it
fails at once::

   FAIL no calibration reset u_core.u_cal_rst.u_bypass in build/syn/kumara_chip.v

At a third stage the walk reaches the SPI shift logic, cleared by ``rst_n`` and
``spi_cs_n`` in the SPI domain, and the register bank's done flag, which only
frees the SPI core side. The specification (section Resets) counts why a
write torn there is lost. Not run: a timed gate-level run with ``rst_n``
falling around the SRAM's write edge.

The first CI run of revision 4 failed the four-state run: the register
bank's clock gate, which opens on calibration requests, was unknown twice
(26.2 and 33.8 ns) before the calibration reset had acted in a run from X.
The run now watches the gates from five core cycles after ``rst_n`` falls,
still finds a gate whose enable is tied to X (at 63.8 ns), and passed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Before (revision 3 sources)
     - After (revision 4)
   * - lanes at 20 and 22 ns, 8 events
     - lanes 0 and 2 status 2 in 8 of 8 frames, STATUS 0x5011
     - every lane joined in 8 of 8, STATUS without overflow
   * - lanes 0 and 1 at 20 ns, 99 events, shifted phase
     - lane 0 lost 8 events (7 with two engines)
     - 99 of 99 on both lanes
   * - lane 1 at 17 ns, 24 events
     - FRAME_ERRORS 16 after 8 overruns
     - 8 after 8 overruns
   * - registers behind the calibration SRAM pins
     - request registers cleared by the core reset
     - 280 registers, none cleared but by the calibration reset

Layouts
-------

The first layouts of revision 4 (commit 3f57181, before the review) met
timing at once in both outlines: +1.37 ns setup and +0.08 ns hold on the core
clock with one engine, +1.01 and +0.05 ns with two, by the layout's own
extraction. Their first sign-off failed ``design`` on 14 bench runs, at most
12, and ``crossings`` on an ``rst_n`` entry for the SPI held words, which no
longer have a reset. Both configurations were corrected (the calibration
tests moved to the extra benches, the held words left the list).

The release candidate at fe91054, with the synchronous calibration clears,
failed the derivative's ``electrical`` check in every mode and corner::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__00590_/X 10 (at most 8)

The tree builder had split the SPI clock's falling-edge inverter into nine,
and the clock stage that moves each port register's inverter to the net
that best aligns its edge put all nine on the root net of the SPI clock.
The move now skips a net with 8 loads, so seven inverters take the root net
and two the clock mux output, with offsets of 0.09 and 0.16 ns against
0.01 to 0.09 ns before (``flow/cts.tcl``, commit 197222c). The one-engine
layout moves no inverter onto a full net, and its final DEF was
byte-identical with and without the rule (SHA-256 cac1da8f...). A sign-off
run of the fixed derivative layout with ``--only electrical,slack`` passed.

Release run
-----------

The release run was made from a clean clone of commit 6e3453f with an empty
build folder and an empty HOME: ``make signoff SIGNOFF_FLAGS=--record``,
which ended with exit 0 after 4,431 s (20:23 to 21:37 UTC)::

   SIGNOFF PASS kumara: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   released lane: exit 0
   SIGNOFF PASS kumara_two_engines: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   derivative lane: exit 0

``record`` is not applicable in a run that writes the record, and the rows
it wrote are those of ``runs/signoff.csv`` (committed at c3824ea). The
project's scripts printed on the layout of 2.2::

   PASS insertion delay 2.265 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.361 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS insertion delay 0.969 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.152 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS hold buffer share 0.62 % of the standard cell area, target under 8 %
   PASS utilization 56.32 % at the floorplan, target 56.0 % +- 0.5
   PASS outline: die 2254.00 um square, core 375.84 374.22 1877.76 1874.88 as fixed
   SCAN PASS: 6 chains, 5010 shift cycles
   chain polarity: 5960 hops in 6 chains, each from the previous flop, none inverted
   ID 0x4b530401, STATUS 0x00000f11, 6207 output samples, 0 unknown
   XPROP PASS
   PASS 280 registers behind the calibration SRAMs cleared only by u_core.u_cal_rst.u_bypass or tied
   pad check of build/pnr/placed.def with doc/bonding.csv: 0 failed

and on the layout of 3.2::

   PASS insertion delay 2.813 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.401 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS insertion delay 1.216 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.184 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS hold buffer share 1.09 % of the standard cell area, target under 8 %
   PASS utilization 55.98 % at the floorplan, target 56.0 % +- 0.5
   PASS outline: die 2408.00 um square, core 375.84 374.22 2031.84 2029.86 as fixed
   clock gates 1295, shut in a shift cycle 0 times
   SCAN PASS: 6 chains, 7045 shift cycles
   chain polarity: 8403 hops in 6 chains, each from the previous flop, none inverted
   ID 0x4b530402, STATUS 0x00000f33, 6208 output samples, 0 unknown
   XPROP PASS
   PASS 280 registers behind the calibration SRAMs cleared only by u_core.u_cal_rst.u_bypass or tied
   pad check of build/two_engines/pnr/placed.def with doc/bonding.csv: 0 failed

The scan flush, polarity trace, four-state run and clear check passed on the
placed and on the final netlist of both layouts, each with its faulty copy
failing. The lane reset, FIFO storage and calibration tests ended the run
with every pass and every faulty copy failing. The derivative's goals
passed: core power 10.983 mW (at most 15), die area 5,798,464 um2, 8
clusters per engine.

In the same build, after the run: ``make handoff handoff-docs readme-image``
built and checked the views of 2.2 (receiver setup +2.139, +3.251 and
+3.821 ns, hold +2.740, +2.132 and +1.871 ns at slow, typical and fast) and
wrote its flat timing, within 1.2 ps of sign-off; ``make two-engines-handoff
two-engines-handoff-docs two-engines-image`` did the same for 3.2 (receiver
setup +2.413, +3.408 and +3.904 ns, hold +2.424, +1.938 and +1.755 ns), with
both chips' pad tables as in the integration notes; ``make antenna-strict``
found no marker on the GDS of 2.2 (1,368 s). It found none on the GDS of 3.2 either (1,376 s).

Then ``signoff run CONFIG --release --out build/signoff/NAME_release`` ran
on the same build for both configurations, side by side, with the rows that
the run had written::

   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 1,635 s and 3,574 s, with ``lock`` compared, ``goals`` passed and ``record``
18 of 18 and 19 of 19. Neither ran the kit's extra DRC rules, which the
command leaves out of a release of over 10,000 cells, and the extra rules
had run with no marker in ``make signoff``. The derivative's drc check notes
720 markers inside black boxes, where a bond pad meets its I/O cell, which it
does not count. CI of commit c3824ea passed in 1,618 s, and of bdf89b7, with
the documents of the release, in 940 s.

.. list-table:: Before and after, release run figures
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 2.1 (2f3cbeb)
     - 2.2
     - 3.1 (a7171fe)
     - 3.2
   * - setup slack (ns)
     - +1.091
     - +1.066
     - +0.834
     - +0.858
   * - hold slack, fast (ns)
     - +0.039
     - +0.041
     - +0.067
     - +0.068
   * - skew, slow (ns)
     - 0.264
     - 0.361
     - 0.411
     - 0.401
   * - insertion delay, slow (ns)
     - 2.226
     - 2.265
     - 2.659
     - 2.813
   * - cells after synthesis
     - 30,204
     - 29,832
     - 29,874
     - 29,813
   * - power, whole chip (mW)
     - 29.41 (2.0)
     - 29.14
     - 21.89
     - 22.22
   * - decaps (pF)
     - 936
     - 922.5
     - 1,044
     - 1,031
