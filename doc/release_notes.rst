========================
Kumara-SCC release notes
========================

Kumara-SCC was released first as the chip with one coder engine, in the
2,254 um die fixed at RTL freeze (releases 1.0 to 2.2), and then as the
derivative with two coder engines in a 2,453 um die of its own (release
3.0), whose registers release 3.1 clock gates in a 2,408 um die (releases
3.1 to 3.3). Releases 2.3 and 3.3, both of revision 4, are current, and the
earlier ones stay buildable from their commits. Each release is a commit from
which ``make signoff``, on a clean checkout with an empty build folder,
rebuilds every layout of that release and judges each by its own sign-off
configuration. The newest release comes first below.

.. list-table:: Releases
   :header-rows: 1
   :widths: 9 9 26 30 26

   * - Release
     - Commit
     - Chip
     - ``make signoff`` at that commit builds
     - Run record
   * - 2.3 and 3.3
     - 15013d2
     - revision 4, both chips laid out anew with the core ring's TopMetal2
       rails 5 um apart
     - the layouts of 2.3 and 3.3
     - TopMetal2 space beside wide lines
   * - 2.2 and 3.2
     - 6e3453f
     - revision 4, both chips laid out anew, 2.2 in the outline of 2.0 and
       3.2 in that of 3.1
     - the layouts of 2.2 and 3.2
     - Revision 4: calibration sharing, overrun count and rst_n during a
       calibration write
   * - 3.1
     - a7171fe
     - revision 3, two engines, registers clock gated by synthesis, outline
       fixed again
     - the 2.0 layout, its ECO and the derivative
     - Release 3.1
   * - 3.0
     - b320aaf
     - revision 3, two engines, new base layout (that of commit 1b363de)
     - the 2.0 layout, its ECO and the derivative
     - Release 3.0
   * - 2.1
     - 2f3cbeb
     - revision 3, metal-only ECO on the 2.0 layout
     - the 2.0 layout and its ECO
     - Release 2.1
   * - 2.0
     - f3ef65a
     - revision 2, new base layout in the outline of RTL freeze
     - the 2.0 layout
     - Release 2.0
   * - 1.1
     - 0c6e195
     - revision 1, functional ECO on the 1.0 layout
     - the 1.0 layout and its ECO
     - Release 1.1: the restart change as an ECO on the 1.0 layout,
       section Release run
   * - 1.0
     - a6a832d
     - first release
     - the 1.0 layout
     - Release 1.0

The README holds the targets against the measured figures of the current
releases. The integration notes give what each revision changed for the
integrating team (sections Revision 1 to Revision 4 and Derivative with two
engines).


Releases 2.3 and 3.3
====================

Releases 2.3 and 3.3 are revision 4 as 2.2 and 3.2 are, from the same
sources, with the same ID values, outlines, pads and bonding. The core
ring's TopMetal2 rails on each side stand 5 um apart, as the kit's rule
TM2.bR asks beside lines wider than 5 um over a run of more than 50 um. The
inner rails stand 7 um from the core, and the outer rails and the pad feeds
stay where 2.2 and 3.2 had them (specification, section Power grid). Both
chips were laid out anew, so their pin timing, clock figures and scan
chains are their own, and host software needs no change.

Sign-off's drc check also runs a rule of the project's own for TM2.bR
(``rules/topmetal2.drc``), because the kit's deck does not mark two wide
lines that break it. Every earlier release, 1.0 to 3.2, has its ring rails
4 um apart over the south and north core edges and breaks TM2.bR twice
(``kumara:drc:rule/TM2.bR``), which its release run did not check (run
record TopMetal2 space beside wide lines).

Release run
-----------

One ``make signoff`` with ``--record`` from a clean checkout of commit
15013d2, with an empty build folder and an empty HOME, built both layouts and
ended with exit 0 after 3,469 s: kumara SIGNOFF PASS (29 passed) and
kumara_two_engines SIGNOFF PASS (29 passed), ``record`` not applicable as
the run wrote the rows of ``runs/signoff.csv``, with every project script
passing on both layouts and the lane reset, FIFO storage and calibration
tests passing on both copies. ``signoff run CONFIG --release`` on the same
build passed for both, kumara SIGNOFF PASS (30 passed, ``lock`` compared,
``record`` 18 of 18) and kumara_two_engines SIGNOFF PASS (30 passed,
``record`` 19 of 19, the core power goal among its goals). The rows of
``runs/signoff.csv`` that the run wrote are committed at fbe5af9, which
differs from 15013d2 in documents and records only. The stricter antenna
count found no marker on either GDS, and the hand-off views and documents of
both chips were built from the same build (run record TopMetal2 space beside
wide lines).

Figures of 2.3: setup +1.073 ns, hold +0.044 ns at the fast corner, skew
0.352 ns and insertion delay 2.257 ns at the slow corner, hold buffers 0.62%,
IR drop 0.27% on VDD, decaps 922.4 pF, 29,832 cells after synthesis, core
power 18.14 mW on the workload. Figures of 3.3: setup +0.872 ns (recovery),
hold +0.072 ns, skew 0.407 ns, insertion delay 2.822 ns, hold buffers 1.09%,
IR drop 0.14%, decaps 1,030 pF, 29,813 cells with 1,295 clock gates, core
power 10.98 mW against the goal of 15 mW. No DRC marker, LVS clean and no
antenna violation on either.


Releases 2.2 and 3.2
====================

Releases 2.2 and 3.2 are revision 4 of the chip, with one and two coder
engines, and ID reads 0x4B530401 and 0x4B530402. Revision 4 mends three
faults that every earlier release carries:

- Two lanes that share a calibration SRAM alternate only when both ask, and
  a lane may ask in every cycle. Before, a lane could lose every collision
  with a partner at another legal link rate, read one calibration word per
  22.5 ns against a 20 ns link and overflow its link FIFO in every event. At
  equal rates the loss came and went with the links' phase (8 of 99 events
  of lane 0 in the bench's sweep of the phase).
- An overrun adds 1 to FRAME_ERRORS, as every other error does. It added 2.
- ``rst_n`` falling during a calibration write changes no word but the one
  addressed, which keeps its old value or takes the new one. The arbiters'
  SRAM request registers were cleared by the core reset and could write a
  word at a partly cleared address. The SPI access path and the calibration
  write path now have a synchronous reset of their own, and SPI goes first
  at the calibration arbiters.

Host software reads revision 4 in ID and needs no other change. Both chips
were laid out anew from the revised sources, 2.2 in the outline, die, pads
and bonding of 2.0 and 3.2 in those of 3.1, so their pin timing and scan
chains are their own. The metal-only ECO of 2.1 is no longer built, and its
scripts run at commit aa5a61a. The plan was read by a reviewer who had
written none of it, which gave R4-1 to R4-10 (design review, section Review
of revision 4). ``make calibration-tests``, ``make cal-reset`` and ``make
cal-reset-final`` cover the three mends (run record Revision 4: calibration
sharing, overrun count and rst_n during a calibration write).

Release run
-----------

One ``make signoff`` with ``--record`` from a clean checkout of commit
6e3453f, with an empty build folder and an empty HOME, built both layouts and
ended with exit 0 after 4,431 s: kumara SIGNOFF PASS (29 passed) and
kumara_two_engines SIGNOFF PASS (29 passed), ``record`` not applicable as
the run wrote the rows of ``runs/signoff.csv``, with every project script
passing on both layouts and the lane reset, FIFO storage and calibration
tests passing on both copies. ``signoff run CONFIG --release`` on the same build passed for both, kumara
SIGNOFF PASS (30 passed, ``lock`` compared, ``record`` 18 of 18) and
kumara_two_engines SIGNOFF PASS (30 passed, ``record`` 19 of 19, the core
power goal among its goals). The rows of ``runs/signoff.csv`` that the run
wrote are committed at c3824ea, which differs from 6e3453f in documents and
records only. The stricter antenna count found
no marker on either GDS, and the hand-off views and documents of both chips
were built from the same build (run record Revision 4).

Figures of 2.2: setup +1.066 ns, hold +0.041 ns at the fast corner, skew
0.361 ns and insertion delay 2.265 ns at the slow corner, hold buffers 0.62%,
IR drop 0.27% on VDD, decaps 922.5 pF, 29,832 cells after synthesis, core
power 18.14 mW on the workload. Figures of 3.2: setup +0.858 ns (recovery),
hold +0.068 ns, skew 0.401 ns, insertion delay 2.813 ns, hold buffers 1.09%,
IR drop 0.14%, decaps 1,031 pF, 29,813 cells with 1,295 clock gates, core
power 10.98 mW against the goal of 15 mW. No DRC marker, LVS clean and no
antenna violation on either.


Release 3.1
===========

Release 3.1 is the derivative with two coder engines with its registers'
clocks gated by their own enables. Its RTL, model, bench, workload and
function sign-off are those of 3.0. Synthesis infers 1,297 gates on the
kit's ``sg13g2_slgcp_1`` over 6,766 register bits, in groups of four bits
or more that share an enable, and the layout joins each gate's test enable
to ``scan_en`` (specification, section Clock gating at two engines). The
netlist shrinks from 43,090 to 29,874 cells, so the outline was fixed again
at the starting utilization of 56%: a 2,408 um die (5,798,464 um2) against
2,453 um. Both engine memories now stand a band and a halo below the north
edge, which closes review finding D1, and the bands between memories keep
rows for their clock taps. On the locked workload the core takes 10.65 mW
at the typical corner against 25.41 mW, and the chip 21.89 mW against
36.65 mW, within the derivative's new sign-off goal of 15 mW for the core.
The plan was read by a reviewer who had written none of it, which gave
findings G1 to G8 (design review, section Review of clock gating at two
engines).

The layout is that of the release commit. Its closure is in the run record
Clock gating and outline of release 3.1, and its release run in the run
record Release 3.1. The scan flush, the chain polarity trace and the
four-state run also run on the final netlist of every layout from this
release on (run record Scan and four-state runs on the final
netlists), and ``make two-engines-power-report`` breaks the power down by
kind and by unit (run records Power report of release 3.0 and Clock gating
and outline of release 3.1).

Release run
-----------

One ``make signoff`` from a clean checkout of commit a7171fe signed off all
three current releases in 6,169 s (kumara SIGNOFF PASS, 30 passed;
kumara_eco SIGNOFF PASS, 31 passed; kumara_two_engines SIGNOFF PASS, 30
passed), with every project script passing on each layout, and the
derivative's ``--release`` run of the same build passed as well (run record
Release 3.1). The 2.0 final DEF stayed byte-identical to that of release
2.0. The derivative's figures of record: setup +0.834 ns (recovery of the
core reset into the forwarded clock flop), register setup +0.956 ns, clock
gating checks +1.004 ns, hold +0.067 ns at the fast corner, skew 0.411 ns
and insertion delay 2.659 ns at the slow corner, hold buffers 0.89% of the
cell area, IR drop 0.14% on VDD, decaps 1,044 pF, no DRC marker, LVS clean,
no antenna violation and no marker in the stricter count.

Figures
-------

The README gave these figures for the three releases that were current from
3.1 on, until 2.2 and 3.2 replaced them. Each column gives the commit and the
run that made its figures. The 2.0 layout of the runs of 2.1 and 3.1 is that
of release 2.0 (its final DEF is byte-identical), and the figures of 3.0 that
3.1 changed stand in brackets.

.. list-table::
   :header-rows: 2
   :widths: 28 24 24 24

   * - Target (measured by)
     - Release 2.0
     - Release 2.1 (ECO on 2.0)
     - Release 3.1 (two engines, clock gated)
   * - commit, run of the figures
     - f3ef65a, release run of 2.1 (2f3cbeb) on the 2.0 layout
     - 2f3cbeb, release run of 2.1
     - a7171fe, release run of 3.1
   * - core clock 133.3 MHz, setup uncertainty 0.2 ns (sign-off slack)
     - met in func and shift at every corner, worst setup +1.091 ns (a
       register path of the coder engine), ``out_data`` +2.667 ns
     - the same worst figures, and +1.440 ns or more on the changed
       registers' paths (``make eco-paths``)
     - met in func and shift at every corner, worst setup +0.834 ns
       (recovery of the core reset into the forwarded clock flop),
       register setup +0.956 ns, clock gating checks +1.004 ns,
       ``out_data`` +2.666 ns
   * - hold uncertainty 0.05 ns, hold at slow and fast (sign-off slack)
     - +0.039 ns fast, +0.081 ns slow, both modes
     - +0.039 ns fast, as 2.0, and +0.211 ns or more on the changed
       registers at the fast corner (``make eco-paths``)
     - +0.067 ns fast, +0.164 ns slow, both modes
   * - insertion delay from the pad at most 3.5 ns (``make clock-report``)
     - 2.226 ns slow, 0.958 ns fast
     - 2.226 ns slow, 0.958 ns fast (tree unchanged)
     - 2.659 ns slow, 1.140 ns fast
   * - skew at most 0.6 ns, registers and SRAM pins (``make clock-report``)
     - 0.264 ns slow, 0.139 ns fast, no clock buffer without a load
     - 0.264 ns slow, 0.139 ns fast
     - 0.411 ns slow, 0.158 ns fast, with 16 SRAM clock pins
   * - hold buffers under 8% of standard-cell area (``make hold-share``)
     - 0.74%
     - 0.74%
     - 0.89%
   * - link inputs valid 3.5 ns around each edge (sign-off slack and clocks)
     - met at every corner, setup +3.119 ns and hold +2.238 ns or more
     - met at every corner
     - met at every corner
   * - output 6.0 ns setup and 2.0 ns hold at the receiver (sign-off slack)
     - ``out_data`` setup +2.667, +3.589 and +4.063 ns, hold +2.518,
       +1.985 and +1.748 ns (slow, typical, fast)
     - met at every corner, with the output link's paths and wires of 2.0
     - ``out_data`` setup +2.666, +3.584 and +4.042 ns, hold +2.519,
       +1.990 and +1.767 ns (slow, typical, fast)
   * - SPI 40 ns in, 35 ns out on 100 ns (sign-off slack)
     - ``spi_mosi`` setup +8.881 ns, ``spi_miso`` +7.808 ns (slow),
       ``spi_cs_n`` removal +0.445 ns (fast)
     - met at every corner
     - met at every corner
   * - starting utilization 56% (``make utilization``)
     - 56.34% at the floorplan, in the core fixed at RTL freeze. Placed,
       58.76% without the spare cells and 59.03% with them
     - the floorplan and placement of 2.0, no cell moved
     - 56.00% at the floorplan, in the core fixed again at 3.1
   * - outline fixed at RTL freeze, die area at most 5,080,516 um2
       (sign-off goals and frozen)
     - 2,254 x 2,254 um (5,080,516 um2), the same core box and pad ring
     - the same, with ports, pins, pin order and outline frozen
     - 2,408 x 2,408 um (5,798,464 um2), 3.6% under the 2,453 um die of
       3.0 (6,017,209 um2), the derivative's goal
   * - static IR drop at most 3% per rail (sign-off ir)
     - 0.26% (3.15 mV) on VDD, 0.21% (2.55 mV) on VSS, fed at the four
       core supply pads
     - 0.26% (3.15 mV) on VDD, 0.21% (2.54 mV) on VSS
     - 0.14% (1.63 mV) on VDD, 0.12% (1.49 mV) on VSS (3.0: 0.30% and
       0.24%)
   * - eight clusters per event per engine at one event every 2.56 us
       (testbench workload run, sign-off goals)
     - 8.00
     - 8.00
     - 8.00, with 16 clusters per event over two engines
   * - about 31,000 cells (sign-off size)
     - 29,885 after synthesis (sign-off's count), 27,934 without buffers
     - 30,204 after synthesis of the patched RTL, and the layout keeps
       every cell of 2.0
     - 29,874 after synthesis, 1,297 of them inferred clock gates (3.0:
       43,090)
   * - DRC, LVS, antennas (sign-off drc, lvs, antenna), stricter antenna
       count at ratio 220 (``make antenna-strict``)
     - 0 markers (IHP main and extra rules, density), LVS clean, 0
       antenna violations, no marker in the stricter count
     - the same
     - 0 markers, LVS clean, 0 antenna violations; stricter count:
       no marker on the release GDS
   * - scan shift through every chain, ``spi_cs_n`` at 1 and 0 (``make
       scan-flush``, ``make scan-polarity``)
     - pass, 6 chains of 994 or 995 flops with every function register
       but the six output registers and the forwarded clock flop
     - pass, the chains of 2.0, and no hop inverted
     - pass, 6 chains of 1,401 or 1,402 flops, no hop inverted, every one
       of the 1,304 clock gates open in every shift cycle, on the placed
       and the final netlist
   * - no unknown control output after reset, four-state (``make xprop``)
     - pass, ID reads 0x4B530201
     - pass, ID reads 0x4B530301, STATUS 0x00000F11
     - pass, ID reads 0x4B530302, no clock gate's latch unknown, placed
       and final netlist
   * - pad list and bonding against 16 leads a side (``make check-pads``)
     - pass (16, 16, 13, 6 leads)
     - pass (16, 16, 13, 6 leads)
     - pass (16, 16, 13, 6 leads) on the 2,408 um die, leads as in 3.0
   * - decaps at least 1 nF between VDD and VSS (layout's decap report)
     - 936 pF, 6% short (open item)
     - 936 pF, as 2.0
     - 1,044 pF (3.0: 1,486 pF in the larger core)
   * - core power at most 15 mW on the workload at the typical corner,
       the derivative's own goal (sign-off power and goals,
       ``make two-engines-power-report``)
     - not a target of this chip (18.41 mW, 29.41 mW with the pads, in
       the power report of 3.0's release build)
     - not a target of this chip
     - 10.65 mW, 21.89 mW with the pads (3.0: 25.41 and 36.65 mW);
       about 13.4 mW with the SRAMs counted from their enable duties, an
       estimate (review finding G1)


Release 3.0
===========

Release 3.0 is the derivative with two coder engines. It is the chip of
revision 3 at ``NUM_ENGINES`` = 2, with nine SRAMs, sixteen SRAM clock pins
and 16 clusters per event over two engines, in a die of its own. Its pads,
ports, package, modes, clocks, constraints and targets are those of the chip
with one engine, and ID reads 0x4B530302.

Its sources are the revision 3 sources with the parameter and one RTL patch
of its own (``two_engines/output_fifo_depth.patch``), which gives the engine
output FIFOs 16 words, because the worst-case workload stalled both engines
on 8. Its bench adds its own cases (``two_engines/bench.patch``). Its
settings, macro placement and build folder are its own (``two_engines/``,
``build/two_engines``). The larger core holds 1,486 pF of decaps between
VDD and VSS, which meets the 1 nF that the specification aims for.

Figures
-------

The README's column of release 3.0 until release 3.1 took its place:

.. list-table:: Targets against the figures of release 3.0 (release run of b320aaf, layout of 1b363de)
   :header-rows: 1
   :widths: 40 60

   * - Target (measured by)
     - Release 3.0
   * - commit, run of the figures
     - b320aaf (layout of 1b363de), release run of 3.0
   * - core clock 133.3 MHz, setup uncertainty 0.2 ns (sign-off slack)
     - met in func and shift at every corner, worst setup +0.587 ns
       (recovery of the core reset into the forwarded clock flop),
       register setup +0.704 ns, ``out_data`` +2.381 ns
   * - hold uncertainty 0.05 ns, hold at slow and fast (sign-off slack)
     - +0.046 ns fast, +0.133 ns slow, both modes
   * - insertion delay from the pad at most 3.5 ns (``make clock-report``)
     - 2.378 ns slow, 1.007 ns fast
   * - skew at most 0.6 ns, registers and SRAM pins (``make clock-report``)
     - 0.474 ns slow, 0.163 ns fast, with 16 SRAM clock pins
   * - hold buffers under 8% of standard-cell area (``make hold-share``)
     - 0.65%
   * - link inputs valid 3.5 ns around each edge (sign-off slack and clocks)
     - met at every corner
   * - output 6.0 ns setup and 2.0 ns hold at the receiver (sign-off slack)
     - ``out_data`` setup +2.381, +3.395 and +3.911 ns, hold +2.750,
       +2.144 and +1.875 ns (slow, typical, fast)
   * - SPI 40 ns in, 35 ns out on 100 ns (sign-off slack)
     - met at every corner
   * - starting utilization 56% (``make utilization``)
     - 55.94% at the floorplan, in the core fixed at RTL freeze
   * - outline fixed at RTL freeze, die area at most 5,080,516 um2
       (sign-off goals and frozen)
     - 2,453 x 2,453 um (6,017,209 um2), the derivative's own goal
   * - static IR drop at most 3% per rail (sign-off ir)
     - 0.30% (3.63 mV) on VDD, 0.24% (2.87 mV) on VSS
   * - eight clusters per event per engine at one event every 2.56 us
       (testbench workload run, sign-off goals)
     - 8.00, with 16 clusters per event over two engines
   * - about 31,000 cells (sign-off size)
     - 43,090 after synthesis, against about 40,000 and a ceiling of
       80,000
   * - DRC, LVS, antennas (sign-off drc, lvs, antenna), stricter antenna
       count at ratio 220 (``make antenna-strict``)
     - the same
   * - scan shift through every chain, ``spi_cs_n`` at 1 and 0 (``make
       scan-flush``, ``make scan-polarity``)
     - pass, 6 chains of 1,401 or 1,402 flops, no hop inverted
   * - no unknown control output after reset, four-state (``make xprop``)
     - pass, ID reads 0x4B530302
   * - pad list and bonding against 16 leads a side (``make check-pads``)
     - pass (16, 16, 13, 6 leads) on the larger die

Layout and closure
------------------

The layout is that of commit 1b363de. The first full pass failed only
``gatesim`` (time-outs on a loaded machine) and ``record`` (run record First
full pass of the two-engine derivative). A whole run with ``--record`` of the
same layout then passed every check but its own pending row, and wrote the
derivative's row of ``runs/signoff.csv`` (run record Closure of the
two-engine derivative).

The bench ties ``scan_en`` low, which made the gate-level runs of a netlist
with scan about forty times faster. Its output monitor runs from static
processes, which took the RTL runs from 79 to 58 s (run record Bench run time
of the derivative).

Before the release the bench gained a case for review finding D6 (context
writes after the lanes are disabled) and the restart request and pass sweeps
at two engines (run record Derivative's bench: context writes after a
disable and restart sweeps), and mutant 99 got a unit test in ``make
mutant-tests``.

``make two-engines-handoff`` builds and checks the derivative's views in
``build/two_engines/handoff``. ``make two-engines-handoff-docs`` writes its
clock report and flat timing (Kumara-SCC with two engines clock report,
Kumara-SCC with two engines flat timing), the pad tables and the bonding
diagram (run record Hand-off of the two-engine derivative). The integration
notes have a section on the derivative.

Release run
-----------

The release run is ``make signoff`` from a clean checkout of commit b320aaf
with an empty build folder. It builds the 2.0 layout, the ECO on it and the
derivative's layout, judges each by its own configuration, and took 5,951 s
in its two lanes. It ended::

   SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kumara_two_engines: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed on all three layouts. Once the derivative's lane
had ended, ``signoff run signoff/kumara_two_engines.toml --release`` ran
beside ``make two-engines-handoff two-engines-handoff-docs
two-engines-image`` in the same build. It ended with SIGNOFF PASS for
``kumara_two_engines`` (30 passed, ``lock`` and ``record`` among them,
record 18 of 18), so all three layouts are signed off at the targets. The
release run leaves out the kit's extra DRC rules for a design of this size,
and they passed in ``make signoff`` of the same build. The hand-off build
checked every view and wrote the derivative's documents from that run.

On the derivative's layout the worst setup slack is +0.587 ns (recovery of
the core reset into the forwarded clock flop) and the worst hold slack
+0.046 ns at the fast corner. The insertion delay is 2.378 ns and the skew
0.474 ns at the slow corner, over the registers and the sixteen SRAM clock
pins (run records Closure of the two-engine derivative and Release 3.0).

The 2.0 and 2.1 layouts are those of their releases (the 2.0 final DEF is
byte-identical to that of release 2.0). The README takes their figures from
the release run of 2.1 (commit 2f3cbeb), which this run repeats, and the
derivative's figures from this run and, where the project's scripts give
them, from its scripts on the same layout.

``make antenna-strict`` found no marker on the derivative's GDS in a first
release run of the same layout (commit 67585e4). The derivative's lane of
that run was killed by the kernel when a third sign-off run ran the machine
out of memory, and the lane passed when run again in the same build (run
record Release 3.0).

CI of commit b320aaf took 17 minutes (1,001 s) from a clean checkout with an
empty HOME, beside the first half hour of the release run.


Release 2.1
===========

Release 2.1 is commit 2f3cbeb, revision 3 of the chip. LANE_ENABLE (0x0800)
now resets to 0x0, every lane is held in reset from ``rst_n`` until the host
enables it (STATUS [11:8] reads 0xF), and ID reads 0x4B530301. The reason is
the calibration tables, which are undefined after power-up. With 0xF, every
event that arrived before the host's first SPI write was processed with
undefined pedestals, thresholds and masks.

Host software must change its power-up order to: release ``rst_n``, load
the 512 calibration words (and CM_WINDOW and RESTART if needed), then write
LANE_ENABLE. No frame is sent and no event is counted before that write.
Software that relied on the lanes running without any SPI write must now
enable them. The interface specification gives the order (section
Power-up) and the revisions (section Revisions).

.. image:: kumara_layout_2_1.png
   :width: 360
   :alt: Routed layout of kumara_chip, release 2.1, from the release run of commit 2f3cbeb

The change is a metal-only ECO on the routed database of 2.0, made by
``make eco`` from the patches in ``eco/`` on a copy of the sources, so
``rtl/``, ``tb/`` and ``model/`` are those of 2.0 and ``make`` rebuilds the
2.0 layout. Eight registers hold the other polarity in their flops, with two
spare inverters each, and one spare AND-OR gate adds the ID bit. The changed
nets route on Metal1 to Metal3 with every other wire held, and the ECO
netlist is proved equal to the synthesized patched RTL (``make eco-lec``).
The design review (section Review of revision 3) and the run records
Release 2.1: the revision 3 change as a metal-only ECO on the 2.0 layout,
Testbench of revision 3 and Release 2.1 give the details.

The ECO keeps every cell of 2.0 and every mask from Via3 upward, with the
base layers. Sign-off's frozen check passed against the routed 2.0 layout,
and the per-layer comparison of the two GDS (``make eco-gds-compare``) lists
Metal2, Metal3, Via1 and Via2 with their fill as the only layers that differ.
Of the 36 groups of spare cells that release 2.0 added, the ECO used 17
cells in five groups.

Release run
-----------

From a clean checkout of 2f3cbeb, ``make signoff`` built the 2.0 layout and
the ECO on it and ended with SIGNOFF PASS for ``kumara`` (30 passed) and
``kumara_eco`` (31 passed), with every project script passing on both
layouts. ``signoff run signoff/kumara_eco.toml --release`` ended with SIGNOFF
PASS for ``kumara_eco`` (31 passed, ``lock`` compared, record 18 of 18). In
the same run ``make handoff`` built and checked the views of both layouts
(those of 2.1 in ``build/handoff_eco/``), with the timing models meeting the
output link, ``make antenna-strict`` found no marker on the 2.1 GDS, and
``make handoff-docs`` wrote Kumara-SCC flat timing and Kumara-SCC clock
report from the 2.1 layout, with the flat timing within 2 ps of sign-off
(run record Release 2.1).


Release 2.0
===========

Release 2.0 is commit f3ef65a (later commits change only records and
documents), revision 2 of the chip, a new base layout in the outline fixed
at RTL freeze. It carries the function of revision 1 (the RESTART register)
as ordinary sources, and ID reads revision 2. Its changes come from the
findings on release 1.1 (design review, section Review of revision 2):

- ``out_clk`` is forwarded from a flop on the falling core clock edge after
  ``out_div_clk``, so ``out_data`` changes 11.25 ns before the rising edge
  that samples it. The clock tree stage evens out the receiver's margins
  with delay cells ahead of the divided clock's functional mux (run record
  Output link of revision 2).
- Every function register is in the scan chains but the six output
  registers and the forwarded clock flop.
- The clock tree stage holds the divider off the core clock while the tree
  is built, puts the forwarded clock flop where its falling-edge arrival
  meets the registers' mean, and deletes the clock buffers that the port
  register balance leaves without a load. The clock report fails on any
  such buffer (run record Clock tree of revision 2).
- Decap cells go in before detailed routing, and spare cell groups after
  global placement (run record Spare cells and decaps in revision 2). The
  core holds 936 pF of decoupling between VDD and VSS (38,445 decap cells,
  6% under the 1 nF that the specification aims for) and 36 groups of spare
  cells.
- The bench covers the restart cases that release 1.1 left open (run record
  Testbench of revision 2).

Release run
-----------

From a clean checkout of f3ef65a with an empty build folder, ``make
signoff`` ended with SIGNOFF PASS for ``kumara`` (30 checks passed, among
them ``lock`` and ``record``, whose 18 figures equal those recorded) and
every project script passed. ``signoff run signoff/kumara.toml --release``
ended with SIGNOFF PASS for ``kumara`` (30 checks passed). ``make handoff``
built and checked every view, with the timing models meeting the output link
at every corner, and ``make antenna-strict`` found no marker on the GDS (run
record Release 2.0). The release gave ``out_data`` +2.667 ns of setup and
+1.748 ns of hold or more at the receiver, +1.091 ns on the worst register
path, and an insertion delay of 2.226 ns with 0.264 ns of skew at the slow
corner.

``make handoff-docs`` stopped there on a 32.7 ps difference between the
layout tool's flat timing and sign-off's on one recovery path. The cause is
the two timers' common-path credit on a path that launches on the rising
and is checked on the falling clock edge, and the agreement check now names
that path with both credits (run record Flat timing agreement of release
2.0). The worst hold path of 2.0 (+0.039 ns into an SRAM's write data at
the fast corner) has +0.089 ns without the hold uncertainty and +0.104 ns
without the derates (run record Worst hold path of release 2.0).


Release 1.1
===========

Release 1.1 is commit 0c6e195, revision 1 of the chip. It adds the RESTART
register at 0x0809 and a revision field in ID, which reads 0x4B530101.
RESTART sets a restart interval of 16, 64, 256 or 1,024 coded frames (64
after reset) and has a NOW bit that makes every engine restart with its next
frame, so that a receiver follows again at once after a context write.
Without a RESTART write every frame leaves ``out_data`` in the same cycle as
in 1.0. The specification (sections Dispatcher and Coder engine) and the
interface specification (registers, section Decoding) describe it.

The chip was changed as a functional ECO on the routed database of 1.0. At
commit 0c6e195, ``rtl/``, ``tb/``, ``model/``, ``constraints/`` and the
flow's scripts are those of 1.0, ``make`` rebuilds the 1.0 layout exactly,
and the change is a set of patches in ``eco/`` that ``make eco`` applies to
a copy and carries into the layout with ``eco/layout.tcl``. No cell of 1.0
moved. ``signoff/kumara_eco.toml`` of that commit judges the ECO layout with
the same limits and a ``[frozen]`` table against the routed 1.0 DEF (run
records Release 1.1: the restart change as an ECO on the 1.0 layout and
Testbench of revision 1: context restart). Release 2.0 took the patches into
the sources, and the patches and the ECO configuration left the tree.
Release 2.1 replaced that functional ECO flow by a metal-only one, and the
scripts of 1.1 are in the tree of commit 0c6e195.

Release run
-----------

From a clean checkout of 0c6e195 with an empty build folder, ``make
signoff`` built both layouts and ended with SIGNOFF PASS for ``kumara`` (30
checks) and for ``kumara_eco`` (31 checks, ``frozen`` and the ECO goals
among them). Every project script passed on both layouts, and ``make
handoff`` built and checked the views of both. ``signoff run
signoff/kumara_eco.toml --release`` ended with SIGNOFF PASS for
``kumara_eco`` (31 checks). The release run leaves out the kit's extra DRC
rules, which passed in ``make signoff`` of the same run (run record Release
1.1: the restart change as an ECO on the 1.0 layout, section Release run).
``make antenna-strict`` found no marker on the ECO GDS. Release 1.0 stays as
it was, and its configuration still passes from the same checkout with every
figure unchanged.


Release 1.0
===========

Release 1.0 is commit a6a832d. Its design, constraints and flow are those of
commit 6adb454, whose closing run from a clean checkout, made by ``make
signoff-record``, ended with SIGNOFF PASS for the level ``kumara`` (29
checks passed, among them ``rtl``, which pairs every register by name since
the register arrays are packed). Every project script passed: insertion
delay 3.072 ns and skew 0.278 ns at the slow corner, hold buffers 0.79% of
the cell area, utilization 56.33% on the frozen core, the scan flush, the
four-state run and the pad list check. The worst setup slack is +0.069 ns on
``out_data`` and the worst register path +1.087 ns, at the slow corner (run
record Closing sign-off from a clean checkout).

Release run
-----------

From a clean checkout of a6a832d, ``make signoff`` and ``signoff run
signoff/kumara.toml --release`` both ended with SIGNOFF PASS for ``kumara``
(30 checks passed), every project script passed with the closing run's
figures, and ``make handoff`` built every view (run record Release 1.0). The
release run leaves out the kit's extra DRC rules, which passed in the
closing run of the same layout. The hand-off documents of 1.0 are the
integration notes, Kumara-SCC flat timing, Kumara-SCC clock report and the
bonding table (``doc/bonding.csv``).

The kit's antenna deck takes a net as protected once any diode joins it, on
whatever layer. ``make antenna-strict`` runs a stricter copy of that deck,
which counts each layer's metal until a diode joins the gate on that layer,
and fails on a ratio above 220 (the deck's limit is 200). On the GDS of the
release build it found no marker in 1,033 s, with the check at commit
c80d3bb. The highest ratio by this count is 199.7, and ``make
antenna-strict-case`` sees the check fail on planted long wires (run record
Stricter antenna check on the release layout).


RTL freeze
==========

Chip with one engine
--------------------

The RTL was frozen at commit 6f4c949 with a die of 2,254 x 2,254 um
(die_area_um2 5,080,516) and the core box from (375.84, 374.22) to
(1877.76, 1874.88) um, 1,501.92 x 1,500.66 um (core_area_um2 2,253,871).
The floorplan takes that outline from its settings.

The RTL was changed after the freeze, with the outline kept, for the
findings A1, A2 and A5 of the review of the one-engine design and for the
failing sign-off check ``rtl`` (packed register arrays). The design review
lists the findings (section Review of the one-engine design). Revision 1
(the RESTART register) and revision 2 (the forwarded clock flop) changed the
RTL again within the same outline, each after its own review (sections
Review of the restart change and Review of revision 2). Revision 3
(LANE_ENABLE reset) is a patch on the revision 2 RTL, carried into the 2.0
layout as a metal-only ECO after its review (section Review of revision 3).

Derivative with two engines
---------------------------

The derivative's RTL was frozen at commit c99db62 with a die of 2,453 x
2,453 um (6,017,209 um2, now a goal of its limits) and the core box from
(376.80, 374.22) to (2076.00, 2075.22) um, 1,699.20 x 1,701.00 um. The core
was sized from that netlist at 56%, with 843,950 um2 of cells at scan size
and 772,843 um2 of macros. The design review lists the derivative's findings
(section Review of the derivative with two engines).


Open items
==========

The README lists each of these in one line. None of them is a sign-off
miss, and ``signoff/pending`` is empty.

- The grid generator draws the pad feeds on TopMetal2 with the 2 um space
  of the technology LEF alone, and it moves the feeds of the pads next to
  the south corners when the ring moves. Only sign-off's own TopMetal2 rule
  holds them to the kit's 5 um beside wide lines. In 2.3 and 3.3 the
  closest feeds stand 5.04 um apart (run record TopMetal2 space beside wide
  lines).

- That no lane leaves reset for even one cycle between ``rst_n`` and its
  first enable cannot be seen at the pins. A check bound into the dispatcher
  now covers it in the extra bench of the ECO's and the derivative's
  sign-off, and ``make lane-reset-check`` shows it failing on a copy that
  releases the lanes 16 cycles after ``rst_n``. The check binds in the
  coverage runs only. The mutant runs build the extra bench on a flattened
  netlist, where it finds no dispatcher, and the sign-off command's own
  testbench check does not run it, since a bench there may not reach into
  the design. The FIFO storage check of the derivative's extra bench is held
  the same way (``make fifo-storage-check``). Run records Testbench of
  revision 3 and Closure of the two-engine derivative.
- The bench aims for 40 s for its twelve runs together, and their time
  follows the machine's load. They took 24 s for release 2.3 and 34 s for
  3.3 in their release run (28 s and 32 s in its ``--release`` runs), but
  51 s for 2.2 and 55 s for 3.2 in theirs, and 41 s for 2.0, 43 s for the
  ECO's copy and 58 s for the derivative before its new cases on a loaded
  machine. In the derivative's runs the design takes about 82% of it, and
  the calibration load of each bring-up and the long restart interval run
  take most of the simulated time. The gate-level runs of the final
  netlists went about 50 times slower than those of the synthesized
  netlists until the bench tied ``scan_en`` low (run record Bench run time
  of the derivative).
- The ``rst_n`` guarantee of revision 4 rests on the clear check of the
  placed and final netlists (``make cal-reset``, ``make cal-reset-final``)
  and on the specification's count of the stages between the SPI held
  words and the SRAM request registers. No timed gate-level run drops
  ``rst_n`` around an SRAM write edge (run record Revision 4).
- The calibration sharing and overrun count tests run in the extra benches
  of both sign-off configurations and in ``make calibration-tests``, not in
  the bench lists of sign-off's own bench check, which take 12 runs at most
  (the one-engine list is full, and the derivative's is fixed) (run record
  Revision 4).
- The core of the chip with one engine holds 922.4 pF of decoupling in
  release 2.3 (922.5 pF in 2.2, 936 pF in 2.0), 8% under the 1 nF that the specification aims
  for, because every gap of four sites or more already holds a decap. More needs a larger core than the outline fixed at RTL
  freeze (run record Spare cells and decaps in revision 2).
- The forwarded clock flop and the six output registers stay out of the scan
  chains, so the stuck-at faults of the forwarded clock flop are covered only
  by the functional output link (interface specification, section Test
  mode).
- Other paths that launch on the rising and are checked on the falling
  ``core_clk`` edge also read about 34 ps lower in the layout tool's flat
  timing than in sign-off. The agreement check compares only the worst
  figure of each mode, corner and check (run record Flat timing agreement of
  release 2.0).
- Hold slacks into the SRAMs at the fast corner rest on the kit's SRAM view
  at -55 C, the only fast view it has, so they are estimates (run record
  Worst hold path of release 2.0). In 2.3 the worst fast hold path ends at a
  scan data pin (+0.044 ns), so every SRAM pin has at least that.
- The refusal of a trigger under a full output queue cannot be reached from
  the pins with one engine. ``make overload`` covers it by holding the
  serializer inside the design, and CI does not run it (run record Link FIFO
  occupancy and output overload).
- Mutants 5, 14, 23 and 24 survive the sign-off draw, and so does the
  derivative's mutant 99, which the pins cannot reach. Each is killed by a
  unit or core bench of ``make mutant-tests``, which the sign-off command
  does not count. Control survivor 97 is proved equivalent by ``make
  mutant-proof`` at module level, which the command does not count either
  (run record Mutation run on the one-engine design).
- Nothing is checked against a real package body, lead frame or paddle
  (integration notes, section Not checked).
- Review finding D1 held ``test_mode`` and ``scan_en`` of release 3.0 against
  the engine memories' bodies, not their halos, 25.6 and 15.8 um inside an
  engine memory's halo. Release 3.1 closes it, and the floorplan check now
  holds every signal pad's pin clear of halos too (design review, sections
  Review of the derivative with two engines and Review of clock gating at
  two engines).
- Sign-off's SRAM power (0.36 mW) weighs the SRAM Liberty's conditional
  access energies by the pins' separate probabilities. Counted from each
  port's enable duty and its access energy, the SRAMs take about 3.2 mW on
  the workload, and the derivative's core about 13.4 mW rather than
  10.65 mW. It is an estimate, and both releases are measured by sign-off's
  rule (review finding G1, run record Clock gating and outline of release
  3.1).
- No run simulates scan capture (``test_mode`` at 1, ``scan_en`` at 0) on a
  netlist, and the check that every clock gate is open in shift reads a net
  inside the kit's gate model, which a new kit version may rename (run
  record Scan and four-state runs on the final netlists).
- With two engines the restart request sweeps and the context read and
  STATUS sweeps over a restart pass run, but the interval marker sweep and
  the update command sweep still run with one engine only. The D6 case
  turns off the bench's check of context writes during events for its one
  refused write (run record Derivative's bench: context writes after a
  disable and restart sweeps).
- The bench's RTL runs take more than the 40 s that the sign-off command
  aims for (run record Bench run time of the derivative).
- Mutant 99 is killed only by its unit test, since the sign-off draw cannot
  reach it from the pins and builds its bench on a flattened netlist, where
  bound checks find no module (run record Closure of the two-engine
  derivative).
- The released survivors 5, 14, 23 and 24 have their unit tests on the
  released sources only (run record Mutation run on the one-engine design).
