Release 2.0
===========

Revision 2 was built from clean checkouts with empty build folders and an
empty HOME, at four layout threads. The first run, on a clone of commit
9cc0d4d, was ``make signoff-record``, which wrote the sign-off figures into
``runs/signoff.csv``, then ``signoff run signoff/kumara.toml --release``,
``make handoff`` and ``make antenna-strict``. Sign-off and every project
script passed, and so did the release run and the stricter antenna check,
but ``make handoff`` failed in its own view check::

   FAIL build/handoff/kumara_chip_slow.spef: 288 connected nets without parasitics and 0 in part

The timer counts an output pin without a net as an unannotated driver, and
the check only allowed for drivers of nets with one pin. The 288 were the
open outputs of the spare cells (36 groups, eight outputs each, the flop's
Q and Q_N among them). Commit f3ef65a counts an output with no net as having
nothing to annotate, and ``make handoff`` then passed on the same build.
A second clean run, on commit 9cf53d9 (the figures and documents of the
first), was stopped during sign-off once the fault was known, and the
release run was made again on commit f3ef65a: ``make signoff``, ``signoff
run signoff/kumara.toml --release``, ``make handoff``, ``make handoff-docs``
and ``make antenna-strict``. Its clone sat beside the limits of the
specification, so its ``lock`` item was compared. The first clone did not,
so there ``lock`` was not applicable.

Runs
----

::

   9cc0d4d  make signoff-record    SIGNOFF PASS kumara: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
                                   every project script passed, 2,202 s
            signoff --release      SIGNOFF PASS kumara: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
            make handoff           FAIL, 288 spare outputs read as nets without parasitics
            make antenna-strict    PASS no antenna marker, limit 220 (2,026 s)
   9cf53d9  make signoff           stopped during sign-off
   f3ef65a  make signoff           SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                   every project script passed, record 18 of 18, 2,175 s
            signoff --release      SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
            make handoff           exit 0, every view check passed, 3 timing models meet the link
            make handoff-docs      FAIL the flat timing differs from sign-off's by 32.7 ps, more than 5 ps
            make antenna-strict    PASS no antenna marker, limit 220 (1,149 s)

The project scripts of ``make signoff`` printed, on the first run and the
release run alike::

   PASS insertion delay 2.226 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.264 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS clock buffers and inverters: 1631 on the clock nets, each with a load
   PASS insertion delay 0.958 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.139 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS hold buffer share 0.74 % of the standard cell area, target under 8 %
   PASS utilization 56.34 % at the floorplan, target 56.0 % +- 0.5
   SCAN PASS: 6 chains, 5010 shift cycles
   cut chain 2: errors 2485
   ID 0x4b530201, STATUS 0x00000011, 6205 output samples, 0 unknown
   XPROP PASS
   pad check of build/pnr/placed.def with doc/bonding.csv: 0 failed

Release 1.1 against release 2.0
-------------------------------

Release 1.1 figures are those of its ECO configuration (record Functional
ECO of revision 1). Timing is sign-off's, with extracted parasitics and the
5% derates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``out_data`` setup at the receiver, slow, typical, fast (ns)
     - +0.068, +0.519, +0.768
     - +2.667, +3.589, +4.063
   * - ``out_data`` hold at the receiver, slow, typical, fast (ns)
     - +5.219 or more
     - +2.518, +1.985, +1.748
   * - worst register path setup, slow (ns)
     - +0.612
     - +1.091
   * - worst hold, fast and slow (ns)
     - +0.068, +0.141
     - +0.039, +0.081
   * - core clock insertion delay, slow and fast (ns)
     - 3.074, 1.342
     - 2.226, 0.958
   * - skew over registers and SRAM clock pins, slow and fast (ns)
     - 0.274, 0.159
     - 0.264, 0.139
   * - clock buffers without a load
     - 0 (the ECO removed the seven of 1.0)
     - 0
   * - hold buffers, share of standard-cell area
     - 0.78%
     - 0.74%
   * - utilization at the floorplan
     - 56.33% (the floorplan of 1.0)
     - 56.34%
   * - utilization placed, without and with spares
     - not measured
     - 58.76%, 59.03%
   * - cells after synthesis (sign-off's count)
     - 29,784
     - 29,885
   * - standard-cell area (sign-off, decap and fill left out) (um2)
     - 681,973
     - 677,717
   * - decap capacitance, VDD and VSS each
     - none
     - 936.0 pF (14,076 ``sg13g2_decap_8``, 24,369 ``sg13g2_decap_4``)
   * - spare cells
     - none
     - 36 groups, 252 gates and flops and 108 tie cells, 6,205 um2
   * - scan chains
     - 6 of 992 or 993 flops, 11 registers outside
     - 6 of 994 or 995 flops, every function register but the six output
       registers and the forwarded clock flop
   * - static IR drop, VDD and VSS
     - 0.22% (2.69 mV), 0.20%
     - 0.26% (3.15 mV), 0.21% (2.55 mV)
   * - power, workload run, typical corner
     - 29.00 mW
     - 29.41 mW
   * - output delay cells ahead of the divided clock's mux
     - none
     - 1

The output link moved from a setup margin of 0.068 ns to margins of 1.75 ns
or more on both sides. Hold is now the smaller margin at the fast corner,
because the clock tree stage evens the two out at the slow corner. The
insertion delay fell by 0.85 ns at the slow corner. The worst hold slack fell
from 0.068 to 0.039 ns, on a two-port SRAM's data pin at the fast corner
(``u_store2``, ``A_DIN[18]``). It stays above zero with the 0.05 ns hold
uncertainty taken off, and its cause was not looked into.

Flat timing document
--------------------

``make handoff-docs`` runs the flat timing of both modes at three corners in
the layout tool, on the final database with sign-off's extraction, and
writes ``doc/timing.rst`` only when its worst figures agree with sign-off's
within 5 ps. Eleven of the twelve agreed within 2 ps. The worst setup of the
functional mode at the typical corner did not::

   func_typ: worst  setup      2.1448
   FAIL the flat timing differs from sign-off's by 32.7 ps, more than 5 ps

That figure is the recovery check of the core reset's release into the
forwarded clock flop, which launches on the rising ``core_clk`` edge and is
checked on the falling one. Both timers take the same arrival (2.696 ns)
and the same required time before credit, but the layout tool credits
0.090 ns of common clock path and sign-off 0.125 ns, the trunk and tree down
to ``clkbuf_4_0__f__00490_`` being common to both edges. Sign-off's figure
stands. The document was not written, so ``doc/timing.rst`` still gives
release 1.0. The clock report document was written by
``scripts/clock_doc.py`` from the release build's clock reports, the next
step of the same target, run by hand.

Timing models
-------------

``make handoff`` wrote the timing model of each corner in a layout session
of its own and read each back. The read-back compares the output link's
arcs with flat timing and then times the receiver at the model's pins, with
``out_clk`` generated on edges 2, 4 and 6 of ``core_clk`` and the multicycle
pair that the integration notes give (section Output link of revision 2)::

   PASS arcs kumara_chip_slow: 7 output link pins within 0.030 ns of flat timing, worst +0.013 ns
   PASS receiver kumara_chip_slow: out_data against out_clk from the falling core_clk edge, setup +2.476 ns, hold +2.472 ns
   PASS receiver kumara_chip_typ: out_data against out_clk from the falling core_clk edge, setup +3.458 ns, hold +1.965 ns
   PASS receiver kumara_chip_fast: out_data against out_clk from the falling core_clk edge, setup +3.959 ns, hold +1.758 ns

Release 1.0's models missed the link by 0.444 ns of setup at the slow
corner. The models carry no common clock path and read within 0.19 ns of
sign-off's flat figures, and they meet the 1.0 ns aim on both sides.

What was not checked
--------------------

- The decap capacitance is counted from a simulation of one cell of each
  kind at the typical corner. No dynamic drop was simulated.
- The release run leaves out the kit's extra DRC rules, which passed in
  ``make signoff`` of the same build.
- The 1.1 column's IR drop and power come from its own run, with the same
  workload.
