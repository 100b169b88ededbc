Flat timing agreement of release 2.0
====================================

``make handoff-docs`` of the release 2.0 build (commit f3ef65a) stopped in
its agreement check, so ``doc/timing.rst`` was not written::

   func_typ: worst  setup      2.1448
   FAIL the flat timing differs from sign-off's by 32.7 ps, more than 5 ps

The figure is the recovery check of the core reset's release
(``u_core.u_core_rst.synced$_DFF_PN0_/Q``) into the forwarded clock flop
(``u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B``) at the typical corner. It
launches on the rising ``core_clk`` edge and is checked on the falling one.
The two timers' arrival and capture clock differ by 1.5 ps in all (2.6948
against 2.6961 ns at the pin, 5.0815 against 5.0813 ns at the clock pin),
but the router's timer credits 0.0911 ns of common clock path and sign-off's
timer 0.1254 ns. The common path runs from the clock pad down to
``clkbuf_4_0__f__00490_``, where the capture edge turns at the flop's
inverter. The other eleven worst figures agreed within 2.0 ps.

Settings
--------

We compared the timing script that sign-off ran at that corner (``sta.tcl``
of its ``timing/func/typ_1p20V_25C`` folder, with its command line and log)
with ``scripts/flat_timing.tcl`` line by line.

.. list-table:: Timer settings, sign-off and flat timing
   :header-rows: 1
   :widths: 22 39 39

   * - Setting
     - Sign-off
     - Flat timing
   * - Timer, threads
     - OpenROAD's, 1 thread
     - the router's, 4 threads
   * - Libraries
     - platform cells, kit pads, kit SRAMs of the corner
     - the same four files, in another order
   * - Database
     - its own, written from ``build/pnr/final.def``
     - ``build/pnr/final.odb``
   * - Parasitics
     - sign-off's SPEF of the corner, read before the constraints and again
       after them, with the file's own divider
     - the same SPEF, read once after the constraints
   * - Constraints
     - ``constraints/kumara_func.sdc``, sourced, pin latencies dropped
     - the same file by ``read_sdc`` (it holds no pin latency)
   * - Clocks
     - every clock that is not virtual is propagated
     - every clock is propagated (none is virtual)
   * - Analysis, derates
     - on-chip variation, 0.95 and 1.05 from the constraints
     - the same
   * - Common path credit
     - the timer's default, on, same-pin mode
     - the same, and we found no threshold setting in either timer
   * - Other checks
     - recovery, removal and clock gating checks on
     - the same

Each difference was tried alone in the router's timer on the typical
corner: sign-off's order of reading (parasitics, sourced constraints,
parasitics again), one thread, and the layout read from the DEF instead of
the database. Every try gave 0.0911 ns of credit and 2.1448 ns of slack.
OpenROAD, run with the set-up of ``scripts/flat_timing.tcl`` on sign-off's
database and SPEF, gave 0.1254 ns and 2.1775 ns, sign-off's own figures.
The router's other timer variables (joint inputs, min and max order, the
variation mode) changed nothing. Same-transition mode takes the credit away
in both timers (2.0536 and 2.0522 ns), far from sign-off's figure, which is
made in same-pin mode.

Cause
-----

At the common pins the early and late arrivals differ by more than the
derates. The clock pad's input pin has a capacitance range (0.195 to
0.242 pF for a rising edge in the typical pad view), and the timers load the
``core_clk`` port with its low end for early arrivals and its high end for
late ones, so the board driver's delay reads 0.140 ns early and 0.189 ns
late. Sign-off's timer credits the whole spread between the late and early
arrival of the launch edge at the last common pin. The router's timer does
so too where both edges pass that pin with the same transition (the rising
recovery path from the same flop into ``u_core.u_outq.b_rdata[7]`` gets
0.0836 ns in both). Where they pass it with opposite transitions, it credits
only what the derates make of the early arrival, early times 0.10/0.95. The
figures at ``clkbuf_4_0__f__00490_/X`` (rising edge, arrivals as the
router's timer reads them) bear this out at every corner:

.. list-table:: Credit on the reset path into the forwarded clock flop (ns)
   :header-rows: 1

   * - corner
     - late arrival
     - early arrival
     - spread (sign-off's credit)
     - early x 0.10/0.95
     - router's credit
     - slack, flat and sign-off
   * - slow
     - 1.5618
     - 1.3612
     - 0.2006
     - 0.1433
     - 0.1433
     - 1.2298, 1.2871
   * - typ
     - 0.9910
     - 0.8656
     - 0.1254
     - 0.0911
     - 0.0911
     - 2.1448, 2.1775
   * - fast
     - 0.6660
     - 0.5839
     - 0.0821
     - 0.0615
     - 0.0615
     - 2.6239, 2.6444

This is a difference between the two timers, and no setting of either
removes it. The path is the worst figure only at the typical corner, so the
check met it there alone.

Fix
---

``scripts/timing_doc.py`` names the path, with its check, as one that is
launched and captured on opposite edges of a shared clock path. Where the
worst flat path of a mode, corner and check is a named one, the check reads
the router's credit from the flat path report and sign-off's credit from
sign-off's own report of the same path (``setup.rpt`` or ``hold.rpt`` of the
corner), gives the flat slack sign-off's credit, takes the next flat path
if that is then lower, and holds the result to the same 5 ps. Every other
figure is compared as read, as before. It prints both credits, and the
document gives them in a paragraph under the agreement table, whose flat
column keeps the figure as read::

   func typ setup: u_core.u_core_rst.synced$_DFF_PN0_/Q -> u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B has a common clock credit of 0.091 ns here and 0.1254 ns in sign-off, so 2.1448 ns compares as 2.1792 ns with sign-off's 2.1775 ns

A failure now names the mode, corner and check. The new target
``make timing-doc`` (which ``make handoff-docs`` runs first) runs three
faulty cases of ``tests/cases`` before it writes the document, each a
change to one flat report, and the check without reports. Each must fail
with its expected line::

   tests/cases/agreement_credit_lost.sed: FAIL the flat setup slack of func at typ, given sign-off's credit of 0.1254 ns for the common clock path of u_core.u_core_rst.synced$_DFF_PN0_/Q -> u_core.u_divider.fwd_phase$_DFF_NN0_/RESET_B (here 0.000 ns, so 2.2702 ns), differs from sign-off's by 92.7 ps, more than 5 ps
   tests/cases/agreement_hold_off.sed: FAIL the flat hold slack of func at fast differs from sign-off's by 960.6 ps, more than 5 ps
   tests/cases/agreement_other_path.sed: FAIL the flat setup slack of func at typ differs from sign-off's by 32.7 ps, more than 5 ps
   missing flat reports: FAIL cannot read build/handoff/docs/timing/cases/missing/func_slow.txt: No such file or directory

The second case is an ordinary figure off by far. The first takes the named
path's credit away, and the third moves the same figure onto a path that is
not named, so the credit must not rescue either.

.. list-table:: Agreement check on the release 2.0 build
   :header-rows: 1

   * - run
     - typical setup, flat and sign-off (ns)
     - compared as (ns)
     - largest difference
     - result
   * - release run, ``make handoff-docs``
     - 2.1448, 2.1775
     - 2.1448
     - 32.7 ps
     - FAIL
   * - this change, ``make timing-doc``
     - 2.1448, 2.1775
     - 2.1792, with 0.1254 ns of credit for 0.091 ns
     - 2.0 ps (setup of func at fast)
     - pass, document written

Runs
----

All on the release 2.0 build of commit f3ef65a, from a checkout of commit
c9912ed (whose build sources are those of f3ef65a) with this change. The
build's ``build/signoff/kumara`` held no sign-off report, so the release
run's sign-off output (``build/signoff/release``, from ``signoff run
signoff/kumara.toml --release`` on the same layout) stood in for it through
``SIGNOFF_OUT``::

   make flat-timing PNR_THREADS=4 SIGNOFF_OUT=build/signoff/release
   make timing-doc PNR_THREADS=4 SIGNOFF_OUT=build/signoff/release RUN_COMMIT=f3ef65a

The six flat reports came out identical to those of the release run
except for the path of the SPEF. ``make flat-timing PNR_THREADS=4`` with the
default ``SIGNOFF_OUT`` failed, as it must, on ``FAIL cannot read
'build/signoff/kumara/parasitics/slow_1p08V_125C.spef'``. The credits and
arrivals above come from short sessions of both timers with the set-up of
``scripts/flat_timing.tcl``, reading ``report_checks -format
full_clock_expanded`` and the pins' arrival properties.

What was not run
----------------

- The rest of ``make handoff-docs`` (the clock document, the pad check and
  the bonding diagram). The document that ``make timing-doc`` wrote was not
  kept, so ``doc/timing.rst`` still gives release 1.0.
- The sign-off slack check was not run again. Its figures are those of the
  release run.
- Paths between opposite clock edges other than the worst figures still read
  lower in the flat group tables by the same credit, for example the setup
  of ``u_core.u_divider.div_phase$_DFF_PN0_`` into the forwarded clock
  flop's D input, the worst of group ``core_clk`` at the typical corner
  (2.914 ns flat, 2.948 ns in sign-off). The check compares only the worst
  figure of each mode, corner and check.
