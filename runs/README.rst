Runs
====

Each row is one run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty; before the clock
tree the core, link and SPI clocks are ideal and the forwarded clocks are
propagated. Hold before the tree is listed for information only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, 1 to 3 engines
     - 31815d0
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 568,348 (1 engine)
     - first_synthesis.rst
   * - placement, output link before the fix
     - 31815d0
     - detailed placement
     - -0.445 (forwarded)
     - -1.9
     - -0.974
     - 0.099
     - n/a
     - n/a
     - placement_output_link.rst
   * - placement, output link fixed
     - 5d72f47
     - detailed placement
     - 0.252
     - 0
     - -0.534
     - 0.099
     - n/a
     - n/a
     - placement_output_link.rst
   * - placement, scan false path
     - 2693a89
     - detailed placement
     - 0.174 (recovery)
     - 0
     - -0.609
     - 0.099
     - n/a
     - n/a
     - scan_in_paths.rst
   * - placement, chains from capture flops
     - ef65e69
     - detailed placement
     - 0.246 (forwarded)
     - 0
     - -0.549
     - 0.099
     - n/a
     - 625,540
     - scan_in_paths.rst
   * - first whole sign-off
     - 89ab6d5
     - GDS, sign-off
     - 0.000 (latch borrowing), +1.02 register paths
     - 0
     - +0.078
     - 6 edges at capacity, with free tracks
     - 0
     - 652,128
     - first_signoff.rst
   * - whole sign-off after the fixes
     - 6f4c949
     - GDS, sign-off (28 of 29 checks pass)
     - 0.000 (latch borrowing), +1.09 register paths
     - 0
     - +0.064
     - 6 edges at capacity, with free tracks
     - 0
     - 648,790
     - first_signoff.rst, signoff.csv
   * - no lockup latch from falling into rising flops, old floorplan
     - d36471f
     - final views, sign-off slack
     - 0.113 (out_data[1]), +1.049 register paths
     - 0
     - +0.066
     - 6 edges at capacity
     - 0 router violations (sign-off DRC not run)
     - 650,150
     - trunk_and_lockups.rst
   * - trunk column and one tie per constant pin
     - 91047c7
     - GDS, sign-off slack, clocks and electrical
     - 0.139 (out_data[5]), +1.047 register paths
     - 0
     - +0.048
     - 1 edge at capacity
     - 0 router violations (sign-off DRC not run)
     - 664,856
     - trunk_and_lockups.rst
   * - function checks with the new header fields
     - 3bef36d (RTL)
     - testbench, coverage and mutants on the RTL (27 of 30 and 19 of 20 mutants caught)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - link FIFO occupancy and output overload
     - 3bef36d (RTL)
     - RTL simulation with a bound monitor and a held output (``make overload``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - link_fifo_overload.rst
   * - review changes integrated, sign-off without the function checks
     - a5130ea
     - GDS, sign-off (power and ir stopped on the older testbench)
     - 0.069 (out_data[3]), +1.087 register paths
     - 0
     - +0.063
     - 4 edges at capacity
     - 0
     - 676,314
     - closing_signoff.rst
   * - closing run from a clean checkout
     - 6adb454
     - SIGNOFF PASS, every project script passing
     - 0.069 (out_data[3]), +1.087 register paths
     - 0
     - +0.063
     - 4 edges at capacity
     - 0
     - 676,314
     - closing_signoff.rst, signoff.csv
   * - release 1.0 from a clean checkout, with the release bars
     - a6a832d
     - SIGNOFF PASS in make signoff and in the release run, make handoff
     - 0.069 (out_data[3]), +1.087 register paths
     - 0
     - +0.063
     - 4 edges at capacity
     - 0 (main rules and density; extra rules in the closing run)
     - 676,314
     - release_1_0.rst
   * - 91047c7 rebuilt as committed, to trace the insertion delay
     - 91047c7
     - placement (the scan stitcher stops on a synchronizer split by the
       review's RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_root_detour.rst
   * - the 2.532 ns layout again, insertion delay 2.532 ns
     - 91047c7 flow, RTL of 5a73b01
     - GDS, clock report
     - 0.150 (``out_clk``), +1.070 ``core_clk`` (layout flow)
     - 0
     - +0.050 (layout flow)
     - 1 edge at capacity
     - 0 router violations (sign-off not run)
     - 664,856
     - clock_root_detour.rst
   * - which RTL change moved the tree's root, insertion delay 2.335 and
       2.537 ns
     - 6adb454 flow, RTL of eec8990 and of f70be97
     - GDS and final views, clock report
     - 0.100 and 0.140 (``out_clk``), +0.980 and +0.840 ``core_clk``
       (layout flow)
     - 0
     - +0.050 and +0.060 (layout flow)
     - 7 and 3 edges at capacity
     - 0 router violations (sign-off not run)
     - 682,746 and 682,573
     - clock_root_detour.rst
   * - 1.0 layout rebuilt, insertion delay 3.072 ns, seven clock buffers
       without a load
     - 6adb454
     - GDS, clock report (final DEF equal to the release run's)
     - 0.080 (``out_clk``), +1.100 ``core_clk`` (layout flow)
     - 0
     - +0.060 (layout flow)
     - 4 edges at capacity
     - 0 router violations (sign-off not run)
     - 676,314
     - clock_root_detour.rst, unloaded_clock_leaves.rst
   * - hand-off timing models, and the views of a second layout folder
     - f3232ef
     - make handoff and make handoff-eco on the release layout
     - n/a (layout of a6a832d)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - timing_models.rst
   * - stricter antenna check on the release layout
     - c80d3bb (layout of a6a832d)
     - ``make antenna-strict`` on the release GDS, ``make antenna-strict-case``
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 antenna markers above ratio 220
     - n/a
     - antenna_strict.rst
   * - mutant tests for the survivors of release 1.0
     - a6b57ba (RTL)
     - unit and core benches on the RTL and on each mutant (``make mutant-tests``), 4 of 4 survivors killed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - trial: divider flop off the core clock while the tree is built,
       insertion delay 2.248 ns
     - 6adb454 with a scratch change to the clock tree stage, not committed
     - GDS, clock report
     - 0.210 (``out_clk``), +1.100 ``core_clk`` (layout flow)
     - 0
     - +0.090 (layout flow)
     - 1 edge at capacity
     - 0 router violations (sign-off not run)
     - 667,256
     - clock_root_detour.rst
   * - ECO of revision 1, new cells placed at centroids and legalized
     - dd6d393
     - GDS, sign-off frozen, equiv and slack
     - -0.424 (a_wdata_q[5], sign-off)
     - n/a
     - +0.063
     - n/a
     - 0 router violations
     - n/a
     - eco_1_1.rst
   * - ECO of revision 1, incremental placement of the new cells
     - 9a7bff5
     - GDS, sign-off (electrical failed: 25 outputs over fanout 8)
     - +0.065
     - 0
     - +0.068
     - n/a
     - 0 markers
     - n/a
     - eco_1_1.rst
   * - ECO of revision 1 with fanout buffers, sign-off record
     - c16d46e, recorded at 0c6e195
     - SIGNOFF PASS kumara_eco (30 passed) and every project script
     - +0.068
     - 0
     - +0.068
     - n/a
     - 0 markers
     - 681,973
     - eco_1_1.rst
   * - testbench of revision 1 on the patched copy
     - 89f1346
     - bench 18 of 18, coverage, mutants 27 of 30 (survivor 97 proved equivalent by ``make mutant-proof``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_1_1.rst
   * - release 1.1 from a clean checkout
     - 0c6e195
     - ``make signoff`` (both layouts), ``make handoff``, ``signoff run signoff/kumara_eco.toml --release``: SIGNOFF PASS for both
     - +0.068
     - 0
     - +0.068
     - n/a
     - 0 markers
     - 681,973
     - eco_1_1.rst
   * - spare cells and decaps of revision 2, against the same netlist without them
     - f7acdc2 and the spare and decap scripts
     - GDS, Metal1 rules of the kit's DRC
     - +1.160 (+1.390 without)
     - 0
     - +0.060 (+0.090 without)
     - 1 edge (9 without)
     - 0 router, 0 Metal1 markers
     - 680,875
     - decap_spares.rst
   * - first sign-off of the revision 2 RTL with the 1.0 clock tree stage
     - 810fd18
     - GDS, sign-off: all passed but ``record`` (figures of 1.0)
     - +1.127 (``out_data`` +3.849, its hold +1.271)
     - 0
     - +0.079
     - 9 edges
     - 0 markers
     - 671,167
     - output_link_2_0.rst
   * - clock tree stage of revision 2, divider and forwarded clock flop on one leaf
     - 7c9552b and the clock tree scripts
     - final, ``make clock-report`` failed on skew (0.881 ns)
     - n/a
     - 0
     - n/a
     - 2 edges
     - 0 router
     - n/a
     - clock_tree_2_0.rst
   * - revision 2 from a clean checkout, sign-off record
     - 9cc0d4d
     - SIGNOFF PASS kumara (28 passed) and every project script
     - +1.091
     - 0
     - +0.039
     - 3 edges
     - 0 markers
     - 677,717
     - release_2_0.rst
   * - release candidate of revision 2, release run
     - 9cc0d4d
     - ``signoff --release`` SIGNOFF PASS (29 passed), ``make antenna-strict`` no marker, ``make handoff`` failed in the view check (spare outputs)
     - +1.091
     - 0
     - +0.039
     - 3 edges
     - 0 markers
     - 677,717
     - release_2_0.rst
   * - release 2.0 from a clean checkout
     - f3ef65a
     - ``make signoff`` SIGNOFF PASS (30 passed) and every project script, ``signoff --release`` SIGNOFF PASS (30), ``make handoff`` and ``make antenna-strict`` passed, ``make handoff-docs`` failed (flat timing 32.7 ps from sign-off)
     - +1.091
     - 0
     - +0.039
     - 3 edges
     - 0 markers
     - 677,717
     - release_2_0.rst
   * - GDS comparison for a metal-only ECO, on the release 2.0 GDS
     - working tree on c9912ed (release 2.0 GDS)
     - ``make eco-gds-compare`` of the GDS against itself, ``make eco-gds-compare-case``
     - n/a
     - n/a
     - n/a
     - n/a
     - no layer differs
     - n/a
     - gds_compare.rst
   * - flat timing agreement on the release 2.0 build
     - working tree on c9912ed (release 2.0 build)
     - ``make timing-doc``: agreement within 2 ps but the named recovery path, three faulty cases failing
     - +1.091
     - 0
     - +0.039
     - n/a
     - n/a
     - 677,717
     - flat_timing_agreement.rst, hold_2_0.rst
   * - revision 3 bench on the patched copy
     - working tree on 780c201 (RTL patch)
     - sign-off bench (12 runs), coverage and mutants pass; the new case fails on the revision 2 RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_2_1.rst
   * - revision 3 ECO, first sign-off trial without the function checks
     - 9aa2e2c
     - ECO layout and GDS; frozen, equiv, rtl, slack, lvs passed; routing (Metal2 spacing) and DRC (M2.b) failed on one notch of a joined net
     - +1.091
     - 0
     - +0.039
     - 0 (ECO routing passes)
     - 2 markers (M2.b)
     - 677,717
     - eco_2_1.rst
   * - revision 3 ECO, record run
     - 119f294 (layout of 788547c)
     - ``signoff run signoff/kumara_eco.toml --record`` SIGNOFF PASS (30 passed), ``make eco-checks`` passed but utilization (read the ECO folder), fixed in ef06797
     - +1.091
     - 0
     - +0.039
     - 0 (ECO routing passes)
     - 0 markers
     - 677,717
     - eco_2_1.rst, signoff.csv
   * - release 2.1 from a clean checkout
     - 2f3cbeb
     - ``make signoff`` SIGNOFF PASS for ``kumara`` (30 passed) and ``kumara_eco`` (31 passed) with every project script on both layouts, ``signoff --release`` SIGNOFF PASS (31), ``make antenna-strict`` no marker on the ECO GDS
     - +1.091
     - 0
     - +0.039
     - 0 (ECO routing passes)
     - 0 markers
     - 677,717
     - release_2_1.rst, eco_2_1.rst
   * - two-engine derivative, first synthesis
     - 753ea06
     - synthesis (40,955 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 681,376
     - first_synthesis_two_engines.rst
   * - derivative floorplan and trial placement, 8-word output FIFO
     - d681458
     - detailed placement, die 2,427 um
     - -0.295 (forwarded)
     - -1.719
     - -0.550
     - 0.0985
     - n/a
     - 796,598 (scan size)
     - floorplan_two_engines.rst
   * - derivative with 16-word output FIFO, outline fixed at RTL freeze
     - c99db62
     - detailed placement, die 2,453 um
     - -0.294 (forwarded)
     - -1.712
     - -0.553
     - n/a
     - n/a
     - 843,950 (scan size)
     - floorplan_two_engines.rst
   * - derivative, first backend pass (layout's own timing)
     - c99db62
     - GDS; skew 0.625 ns over the 0.6 ns target, divider on an early branch
     - +0.520
     - 0
     - -0.040
     - 0
     - n/a
     - n/a
     - full_pass_two_engines.rst
   * - derivative, first full pass
     - fa02fcc (layout of 1b363de)
     - ``signoff run`` SIGNOFF FAIL (28 passed; gatesim time-outs on the final netlist, no record row), every project script passed
     - +0.587
     - 0
     - +0.046
     - 0
     - 0 markers
     - 957,610
     - full_pass_two_engines.rst
   * - released layouts after the derivative's changes
     - fa02fcc rebuild, sign-off with the configurations of 8bbfdb7
     - 2.0 final DEF byte-identical to the 2.1 release build's; ``kumara`` SIGNOFF PASS (30), ``kumara_eco`` SIGNOFF PASS (31), every project script and ``make eco-checks`` passed; a first ``kumara`` run failed gatesim on time-outs alone
     - +1.091
     - 0
     - +0.039
     - 0
     - 0 markers
     - 677,717
     - released_layouts_recheck.rst
   * - derivative, gate-level runs with three times the time
     - 5512a6e (layout of 1b363de)
     - ``signoff run --only gatesim`` passed 24 of 24 items in 42.6 minutes; its only failure was the pending row that no longer had a failing item, now removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full_pass_two_engines.rst
   * - derivative, bench run time
     - a382bbd
     - sign-off bench of all three benches and derivative coverage pass with the output monitor in static processes; the derivative's runs take 58 s of CPU instead of 80, the same lines at the same simulated times
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_time_two_engines.rst
   * - derivative's bench, D6 case and restart sweeps at two engines
     - 3acac1e
     - sign-off bench (12 runs), coverage and mutants pass; mutant 99 still survives
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_two_engines.rst
   * - derivative, whole run with the record
     - d63f13e (layout of 1b363de)
     - ``signoff run --record`` SIGNOFF FAIL (29 passed, gatesim in 4,094 s among them); record failed only on its own pending row, and the row of 16 figures was committed in 7472e60
     - +0.587
     - 0
     - +0.046
     - 0
     - 0 markers
     - 957,613
     - closure_two_engines.rst
   * - derivative, stricter antenna count
     - d63f13e (layout of 1b363de)
     - ``make antenna-strict`` PASS, no marker (1,979 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure_two_engines.rst
   * - derivative, mutant run with the FIFO storage check bound in
     - 67585e4
     - ``signoff run --only mutants`` passed (26 of 30, 18 of 20 in control); mutant 99 still survives, since binds find no module in the flattened mutant netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure_two_engines.rst
   * - first release run of 3.0
     - 67585e4
     - ``make signoff``: kumara SIGNOFF PASS (30), kumara_eco SIGNOFF PASS (31), every project script on both; the derivative's sign-off and ``--release`` runs killed by the kernel for want of memory with three sign-off runs on the machine; ``make signoff-derivative`` in the same build SIGNOFF PASS (30)
     - +0.587
     - 0
     - +0.046
     - 0
     - 0 markers
     - 957,613
     - release_3_0.rst
   * - release 3.0
     - b320aaf
     - ``make signoff`` exit 0 in 5,951 s: kumara SIGNOFF PASS (30), kumara_eco SIGNOFF PASS (31), kumara_two_engines SIGNOFF PASS (30), every project script on all three layouts; ``--release`` of the derivative SIGNOFF PASS (30, lock and record 18 of 18); hand-off build exit 0
     - +0.587
     - 0
     - +0.046
     - 0
     - 0 markers
     - 957,613
     - release_3_0.rst
   * - power report of release 3.0, both levels
     - f6770ae (release build of b320aaf)
     - ``make power-report`` and ``make two-engines-power-report`` passed: 36.647 mW for the derivative and 29.412 mW for the chip with one engine, each equal to its sign-off run's figure, register clock pins 15.697 and 11.036 mW; ``make power-report-case`` failed both cases as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_3_0.rst
   * - scan flush, chain polarity and four-state runs on the final netlists
     - 343cb5c (layouts of b320aaf)
     - ``make scan-flush-final``, ``scan-polarity-final`` and ``xprop-final`` PASS on 2.0, 2.1 and 3.0 with their planted cases failing; chains read from each final netlist equal the stitched lists; ``make scan-flush-timed`` PASS at the fast and slow corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan_final_netlist.rst
   * - derivative, synthesis with clock gating
     - fea73ac
     - synthesis: no gate until the reset's maximum-delay exception was taken out of its constraints; then 1,297 inferred gates over 6,766 bits, 29,899 cells (43,115 without)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 640,143 (synthesis)
     - clock_gating_3_1.rst
   * - derivative, gated netlist in the 3.0 outline
     - fea73ac, outline of 3.0 (53.1%, never a candidate)
     - final; sign-off power, slack, clocks, electrical passed; 21.80 mW (36.65 in 3.0)
     - +1.078
     - 0
     - +0.032
     - 6 edges
     - n/a
     - n/a
     - clock_gating_3_1.rst
   * - derivative, 3.1 outline with 16x roots behind the gates
     - a3383c5 with the 3.0 root and band settings
     - final (layout's extraction); skew 0.549 ns; decaps 991.4 pF, under 1 nF
     - +0.54
     - 0
     - +0.05
     - 4 edges
     - 0 router
     - n/a
     - clock_gating_3_1.rst
   * - derivative, 3.1 outline with 8x roots, bands by cell area
     - a3383c5 without the band rows
     - final (layout's extraction); skew 0.909 ns from the output queue's slow clock pins
     - +0.57
     - 0
     - +0.05
     - n/a
     - 0 router
     - n/a
     - clock_gating_3_1.rst
   * - derivative 3.1 candidate, whole sign-off run
     - a3383c5
     - SIGNOFF FAIL on record only (29 passed, its row held 3.0's figures), then ``--only ... --record`` wrote the new row (a7171fe); every project script passed; core power 10.652 mW
     - +0.834
     - 0
     - +0.067
     - 2 edges
     - 0 markers
     - 917,027
     - clock_gating_3_1.rst
   * - release 3.1
     - a7171fe
     - ``make signoff`` exit 0 in 6,169 s: kumara SIGNOFF PASS (30), kumara_eco SIGNOFF PASS (31), kumara_two_engines SIGNOFF PASS (30), every project script on all three layouts; ``--release`` of the derivative SIGNOFF PASS (30, lock and record 19 of 19); hand-off views built, documents after the pad tables were updated (2a2c6d6); stricter antenna count of the release GDS: no marker
     - +0.834
     - 0
     - +0.067
     - 2 edges
     - 0 markers
     - 917,027
     - release_3_1.rst
   * - revision 4, first layouts of both chips (asynchronous calibration clears)
     - 3f57181
     - final (layout's extraction), one engine and derivative
     - +1.37 / +1.01 (core clock)
     - 0
     - +0.08 / +0.05
     - n/a
     - 0 router
     - n/a
     - revision_4.rst
   * - revision 4, first sign-off of those layouts
     - 3f57181
     - stopped after the quick checks: design (14 bench runs, at most 12) and crossings (an rst_n entry for the held words, which no longer have a reset) failed, the rest passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - revision_4.rst
   * - CI of revision 4
     - a03fd83
     - FAIL four-state run: the register bank's clock gate unknown twice before the calibration reset acted; fixed by watching from five cycles on (fe91054)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - revision_4.rst
   * - release candidate of revision 4, synchronous calibration clears
     - fe91054
     - stopped: the derivative's sign-off failed electrical (a clock buffer of the SPI clock driving 10 loads, at most 8); the one-engine run had passed every check but drc when stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - revision_4.rst
   * - releases 2.2 and 3.2
     - 6e3453f
     - ``make signoff --record`` exit 0 in 4,431 s: kumara SIGNOFF PASS (29), kumara_two_engines SIGNOFF PASS (29), every project script on both layouts; ``--release`` on the same build: kumara SIGNOFF PASS (30, record 18 of 18), kumara_two_engines SIGNOFF PASS (30, record 19 of 19); stricter antenna count clean on both GDS; hand-off views and documents of both
     - +1.066 / +0.858
     - 0
     - +0.041 / +0.068
     - n/a
     - 0 markers
     - 681,026 / 922,466
     - revision_4.rst
   * - release 2.2 layout with the project's TopMetal2 rule in sign-off's drc
     - 0814d9a
     - FAIL drc: own/topmetal2/TM2.bR, 2 markers where the ring's TopMetal2 rails stand 4 um apart (south and north edges); the kit's rules passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 2 markers
     - n/a
     - topmetal2_spacing.rst
   * - ring rails 5 um apart, core offset 8 um
     - 0814d9a with the ring setting changed
     - GDS of both chips; the project's TopMetal2 rule: 1 marker on the chip with one engine (the feeds of ``spi_miso`` 4.95 um apart over 53.2 um), none on the derivative
     - +1.090 / +1.070 (flow)
     - 0
     - +0.050 / +0.060 (flow)
     - 0
     - 1 marker / 0
     - n/a
     - topmetal2_spacing.rst
   * - releases 2.3 and 3.3
     - 15013d2
     - ``make signoff --record`` exit 0 in 3,469 s: kumara SIGNOFF PASS (29), kumara_two_engines SIGNOFF PASS (29), every project script on both layouts, no TM2.bR marker; ``--release`` on the same build: kumara SIGNOFF PASS (30, record 18 of 18), kumara_two_engines SIGNOFF PASS (30, record 19 of 19); stricter antenna count clean on both GDS; hand-off views and documents of both
     - +1.073 / +0.872
     - 0
     - +0.044 / +0.072
     - n/a
     - 0 markers
     - 681,086 / 922,956
     - topmetal2_spacing.rst
