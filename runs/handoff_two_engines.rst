Hand-off of the two-engine derivative
=====================================

The derivative got hand-off targets of its own. ``make two-engines-handoff``
runs ``make handoff-views`` through the derivative's make (``BUILD`` of
``build/two_engines``, its sources, layout settings and
``signoff/kumara_two_engines.toml``), so the GDS, LEF, Liberty per corner,
netlists, SPEF per corner and SDC come from the rules and checks of the chip
with one engine. ``make two-engines-handoff-docs`` runs the clock report,
checks that both corners time 16 SRAM clock pins, and then runs ``make
handoff-docs`` on the derivative's layout. Two variables of the hand-off
rules, ``TIMING_DOC_OUT`` and ``CLOCK_DOC_OUT``, send the two generated
documents to ``doc/timing_two_engines.rst`` and
``doc/clock_report_two_engines.rst``, and two more, ``DOC_TARGET`` and
``DOC_CHIP``, give their title and the target named in them. The runs below
wrote them into ``build/two_engines/handoff_docs/`` first. The committed
copies come from the release run (run record Release 3.0). The one-engine targets keep their defaults, and ``make -n handoff``,
``handoff-docs``, ``timing-doc`` and ``handoff-views`` print the same commands
as before the change, apart from one blank in the view stamp's file list.

The runs were made on commit d63f13e with the new targets in the working
tree, at four layout threads, on the layout of the first full pass (commit
1b363de). Every layout stamp of the derivative matched its inputs, so no
stage was rebuilt. The whole sign-off run of the derivative was writing
``build/signoff/kumara_two_engines`` at the time, so the flat timing was held
to a slack run of its own on the same final DEF (SHA-256 93adf3f0...).

::

   signoff run signoff/kumara_two_engines.toml --only slack --out build/two_engines/signoff_slack
       PASS  slack        36 of 36 items passed, 85 s
       figures: period_ns=7.5 setup_slack_ns=0.587 hold_slack_ns=0.045628
   make two-engines-handoff PNR_THREADS=4                                   exit 0, 172 s
   make two-engines-handoff PNR_THREADS=4                                   exit 0, 3 s, nothing rebuilt
   make two-engines-handoff-docs PNR_THREADS=4 \
       TWO_SIGNOFF_OUT=build/two_engines/signoff_slack RUN_COMMIT=d63f13e  exit 2, 57 s (pad tables)
   make two-engines-handoff-docs (same)                                     exit 0, 54 s

Views
-----

The extraction ran as ``signoff run --only parasitics`` into
``build/two_engines/handoff/work/extraction`` (85 s). The GDS copy equals
``build/two_engines/pnr/kumara_chip.gds`` byte for byte. The read-back
printed::

   PASS outline: 2453 x 2453 um, the DEF's die 2453 x 2453 um
   PASS pin names: 47 in the LEF, 47 ports in the DEF
   PASS abstract: kumara_chip, 2453.0 x 2453.0 um, 43 signal and 4 supply pins
   PASS model kumara_chip_slow: 43 pins, as in the abstract
   PASS arcs kumara_chip_slow: 7 output link pins within 0.030 ns of flat timing, worst +0.013 ns
   PASS receiver kumara_chip_slow: out_data against out_clk from the falling core_clk edge, setup +2.167 ns, hold +2.681 ns
   PASS arcs kumara_chip_typ: 7 output link pins within 0.030 ns of flat timing, worst +0.004 ns
   PASS receiver kumara_chip_typ: out_data against out_clk from the falling core_clk edge, setup +3.248 ns, hold +2.108 ns
   PASS arcs kumara_chip_fast: 7 output link pins within 0.030 ns of flat timing, worst +0.002 ns
   PASS receiver kumara_chip_fast: out_data against out_clk from the falling core_clk edge, setup +3.795 ns, hold +1.873 ns
   PASS netlist build/two_engines/handoff/kumara_chip_power.v: 56525 instances, 56747 nets
   PASS supply pins: every one connected
   PASS parasitics build/two_engines/handoff/kumara_chip_slow.spef: every connected net annotated (451 drivers of nets with one pin or of no net have none)

and the same lines for the other two models and SPEF files. Each model was
written in a session of its own. The faulty cases failed as they must::

   tests/cases/abstract_pin_covered.sed: FAIL pins free of obstructions on their own layer; 28 covered, the first lnk0_clk on Metal5
   tests/cases/abstract_pin_dropped.sed: FAIL pin names: 46 in the LEF, 47 ports in the DEF, missing spi_miso
   tests/cases/abstract_pin_layer.sed: FAIL pin shapes: every port on its layer and bond pad, with its direction and use; 1 faults, the first: core_clk: the DEF's Metal5 shape at (1144.0, 2313.0, 1214.0, 2383.0) is not in the LEF
   tests/cases/model_out_clk_no_arc.sed: FAIL arc out_clk: the model gives no arrival_max_rise after core_clk
   tests/cases/model_out_clk_rising.sed: FAIL arc out_clk arrival_max_rise: model 7.016 ns, flat 10.766 ns
   tests/cases/model_out_data_falling.sed: FAIL arc out_data[0] arrival_max_rise: model 12.759 ns, flat 8.996 ns
   without the port nets: FAIL build/two_engines/handoff/work/extraction/parasitics/slow_1p08V_125C.spef: 43 connected nets without parasitics and 0 in part

Flat timing against sign-off
----------------------------

In the first full pass the flat setup of the functional mode at the slow
corner read +0.531 ns, against sign-off's +0.587 ns (recovery) and +0.704 ns
(setup). ``make two-engines-checks`` only ran the flat timing there, so the
agreement check did not compare them. The +0.531 ns path is the recovery
check of the core reset's release into the forwarded clock flop, the path
that the agreement check of release 2.0 already names:

- startpoint ``u_core.u_core_rst.synced$_DFF_PN0_/Q``, rising ``core_clk``
- endpoint ``u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B``, recovery
  against the falling ``core_clk`` edge
- mode ``func``, slow corner, path group ``asynchronous``

Both timers give the same arrival (5.174 ns flat, 5.175 ns in sign-off) and
the same capture clock at the flop (6.023 and 6.022 ns). Only the common
clock path credit differs, 0.089 ns in the router's timer against 0.146 ns
in sign-off's. The two edges share the trunk from the pad down to
``clock_trunk19166/X``, where the rising launch edge and the falling capture
edge part. A short session of the router's timer with the set-up of
``scripts/flat_timing.tcl`` read the rising arrivals there as 0.9882 ns late
and 0.8421 ns early. Sign-off credits the whole spread, 0.1460 ns. The
router's timer, where the two edges pass the pin with opposite transitions,
credits only what the derates make of the early arrival, 0.8421 x 0.10/0.95
= 0.0886 ns. The spread is wider than the derates alone make, because the
timers load the ``core_clk`` port with the low end of the clock pad's input
capacitance range for early arrivals and the high end for late ones (at the
pad's output 0.4317 ns late and 0.3395 ns early). This is the difference between the two timers found on release 2.0
(run record Flat timing agreement of release 2.0), and the flat script
misses nothing that sign-off counts, so there is nothing to close in it.
The path is the worst setup figure of the functional mode at every corner
of the derivative, and the agreement check gives it sign-off's credit at
each:

::

   func slow setup: u_core.u_core_rst.synced$_DFF_PN0_/Q -> u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B has a common clock credit of 0.089 ns here and 0.1460 ns in sign-off, so 0.5311 ns compares as 0.5881 ns with sign-off's 0.5870 ns
   func typ setup: u_core.u_core_rst.synced$_DFF_PN0_/Q -> u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B has a common clock credit of 0.056 ns here and 0.0907 ns in sign-off, so 1.6924 ns compares as 1.7271 ns with sign-off's 1.7239 ns
   func fast setup: u_core.u_core_rst.synced$_DFF_PN0_/Q -> u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B has a common clock credit of 0.038 ns here and 0.0584 ns in sign-off, so 2.2905 ns compares as 2.3109 ns with sign-off's 2.3104 ns

.. list-table:: Worst slack of the derivative, flat and sign-off (ns)
   :header-rows: 1

   * - figure
     - first full pass
     - this run
   * - func slow setup, flat as read
     - 0.5311
     - 0.5311
   * - the same with sign-off's credit
     - not compared
     - 0.5881
   * - sign-off, recovery and register setup
     - 0.587, 0.704
     - 0.5870, 0.704
   * - largest difference over the twelve worst figures
     - not compared
     - 3.2 ps (func typ setup, with credit)

The other nine figures agreed as read, within 2.5 ps. The agreement cases
failed as they must on the derivative's reports::

   tests/cases/agreement_credit_lost.sed: FAIL the flat setup slack of func at typ, given sign-off's credit of 0.0907 ns for the common clock path of u_core.u_core_rst.synced$_DFF_PN0_/Q -> u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B (here 0.000 ns, so 1.7831 ns), differs from sign-off's by 59.2 ps, more than 5 ps
   tests/cases/agreement_hold_off.sed: FAIL the flat hold slack of func at fast differs from sign-off's by 954.4 ps, more than 5 ps
   tests/cases/agreement_other_path.sed: FAIL the flat setup slack of func at typ differs from sign-off's by 31.5 ps, more than 5 ps
   missing flat reports: FAIL cannot read build/two_engines/handoff_docs/timing/cases/missing/func_slow.txt: No such file or directory

The same credit makes the flat ``out_data`` setup read +2.324 ns at the slow
corner against sign-off's +2.381 ns. It is not a worst figure, so the check
does not compare it, and the integration notes give sign-off's.

Clock report, pads and bonding
------------------------------

The clock report of the final layout (layout's own extraction) timed 7,739
flip-flops and 16 SRAM clock pins at both corners::

   PASS insertion delay 2.378 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.474 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS insertion delay 1.007 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.163 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS internal delays read inside the Liberty tables at 16 of 16 SRAM clock pins
   PASS 16 SRAM clock pins in the clock report of each corner

The pin count check was seen to fail with the one-engine count given in
its place (``TWO_SRAM_PINS=14``)::

   FAIL build/two_engines/pnr/reports/clock_slow.txt does not time 14 SRAM clock pins: sinks        7739 flip-flops and 16 SRAM clock pins (3 latches left out)

Every item of the pad check passed on the final DEF with
``doc/bonding.csv``, which the derivative shares, and each pad case failed
on its own item (``wire_order``, ``leads_per_side``, ``pad_edges``, and
without a layout). The bonding diagram drew 51 wires to leads and 8
down-bonds. The first documents run stopped on the tables, because the
bond pad centres of the larger die were not yet in the integration notes::

   doc/integration.rst lacks this table of build/two_engines/pnr/final.def:

The notes now hold the derivative's four bonding tables (section Derivative
with two engines), and the second run ended with
``pad tables of build/two_engines/pnr/final.def: each one as in
doc/integration.rst``. The one-engine tables of ``build/pads`` and
``build/eco/pads`` still stand in the notes as written.

Not run, and open
-----------------

- The one-engine ``make handoff`` and ``make handoff-docs`` were not run,
  since their extraction and documents go outside the derivative's build
  folder. They were compared as printed commands only.
- The derivative is not signed off, and no release run of it was made. The
  flat timing was held to the slack run above, not to a whole sign-off run.
- The stricter antenna count was not run on the derivative's GDS here.
- The generated documents stay in ``build/two_engines/handoff_docs``. Their
  generators were written for the chip with one engine, so the clock
  document names ``build/pnr/reports`` as its source and both call the run a
  sign-off run of commit d63f13e, which here means the slack run and the
  hand-off run of that commit.
- The package was checked for lead count and wire order only. No lead
  frame or paddle has been chosen for the 2,453 um die.

Release build
-------------

In the release run of commit b320aaf (run record Release 3.0), ``make
two-engines-handoff two-engines-handoff-docs two-engines-image`` ran in the
clean build once the derivative's lane of ``make signoff`` had ended, and
ended with exit 0 in 336 s. Every view check and faulty case gave the lines
above, the flat timing agreed with that run's sign-off as above (3.2 ps at
most, with sign-off's credit on the named path), and the two documents
``doc/timing_two_engines.rst`` and ``doc/clock_report_two_engines.rst`` were
written from that run and committed as they came out.
