Clock gating and outline of release 3.1
=======================================

Release 3.1 gates the derivative's registers by their own enables and fixes
its outline again from the smaller netlist (specification, section Clock
gating at two engines). This record follows the runs from the first
synthesis with gating to the candidate layout. The runs were made in a
working build, not from a clean checkout; the release run is recorded on its
own.

Synthesis took no enable
------------------------

Synthesis with clock gating on the kit's ``sg13g2_slgcp_1`` and groups of
four bits first gave no gate at all::

   Note: [SEQ-011] module kumara_chip: no clock gates: no enable can be taken; 54 register bits are kept

The dispatcher, framer, a lane and an engine, each synthesized alone, got
gates (60, 44, 105 and 247), and ``kumara_core`` alone got none, so the cause
sat in the core. With the reset synchronizers read as black boxes the core
got 344 gates, and with the reset synchronizer's test-mode bypass taken out
348, which pointed at the clears. Giving ``rst_n`` and ``test_mode`` input
delays of the core clock brought 856 gates in the core. At the top, the
constraints' maximum delay on paths from ``rst_n`` (an exception) was the
last stop: with it removed for synthesis and both pins timed as inputs of
``core_clk``, the chip got its gates. The synthesis script now does that when
gating is on, which gives the recovery paths the same 7.5 ns.

.. list-table:: Synthesis of the derivative (``make two-engines-synth``)
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - cells
     - 43,115
     - 29,899
   * - clock gates
     - 7
     - 1,304 (1,297 inferred over 6,766 bits)
   * - buffers, inverters, logic
     - 3,181, 8,358, 23,081
     - 1,071, 3,018, 16,018
   * - standard-cell area
     - 721,411 um2
     - 640,143 um2
   * - with flops at scan size
     - 843,950 um2
     - 762,480 um2

Of the other bits with an enable, 203 stay in groups of fewer than four and
204 keep their multiplexer because synthesis found their enable late.

First gated layout in the outline of 3.0
----------------------------------------

To judge the gating before the outline changed, the gated netlist was laid
out in the 3.0 outline (53.1% at the floorplan, outside the utilization
target, so this layout was never a candidate) and run through sign-off's
power, slack, clocks and electrical checks, which all passed. The power came
to 21.80 mW against 36.65 mW in 3.0::

   figures: power_mw=21.8 period_ns=7.5 setup_slack_ns=1.0782 hold_slack_ns=0.032168

.. list-table:: Power by cell kind on the workload, typical corner (mW), from sign-off's instance table
   :header-rows: 1

   * - Kind
     - 3.0 (release run)
     - gated, 3.0 outline
   * - flops and latches
     - 16.04
     - 3.30
   * - clock gates
     - 0.02
     - 1.10
   * - clock buffers
     - 7.98
     - 5.46
   * - logic
     - 0.97
     - 0.34
   * - SRAMs
     - 0.36
     - 0.36
   * - pads
     - 11.24
     - 11.24

The activity of that run gives each gate's share of open cycles: a median of
0.02% and a mean of 1.6% over the 1,297 inferred gates, with 792 open in
under 0.1% of cycles, 247 under 1%, 187 under 5%, 58 under 10%, 4 under 25%
and 9 above half. The unit gates were open 5.5% (engines), 11.0% (lanes) and
0.7% (register bank) of the time.

The north edge in the smaller core
----------------------------------

The floorplan from the gated netlist at 56% (core 1,656.00 x 1,655.64 um,
die 2,408 um) stopped in the derivative's macro script::

   Error: floorplan.tcl, 112 no room for the trunk: core_clk must lie between x 1163.67 and 1149.01

The gap between the engine memories' bodies had shrunk to 250.3 um, less
than the 255 um between the pins of ``test_mode`` and ``scan_en``. Both
engine memories now stand 120 um (the band and a halo) below the north edge,
ENG0 still against the west edge and ENG1 against the east edge, where only
supply pads face them, and the floorplan check holds every signal pad's pin
clear of macro halos as well as bodies. The north pads keep their order and
leads, the pad check passes with the same bonding table, and review finding
D1 is closed.

Clock tree and decaps in the new outline
----------------------------------------

The first layouts in the new outline showed two faults: the decaps fell
short of 1 nF, because a 16x root buffer stood behind each gate (928 of them,
42,100 um2), and with smaller roots the output queue's clock pins took slow
edges. The table gives the layout's own figures after routing at the slow
corner (``make two-engines``).

.. list-table:: Layouts in the 3.1 outline
   :header-rows: 1

   * - Change
     - skew (ns)
     - insertion (ns)
     - setup (ns)
     - decaps (pF)
     - result
   * - 16x roots, as in 3.0
     - 0.549
     - 2.826
     - +0.54
     - 991.4
     - decaps under 1 nF
   * - roots behind gates cut to 2x or 4x after the tree
     - 1.007 (after the tree)
     - 3.411
     - n/a
     - n/a
     - stopped: the builder's balance was lost
   * - 4x roots from the tree builder
     - 0.434
     - 3.105
     - +0.82
     - 1,051.2
     - registers' mean 0.45 ns later than with 16x
   * - 8x roots
     - 0.909
     - 3.107
     - +0.57
     - 1,030.8
     - output queue's B_CLK 2.284 ns plus 1.120 ns internal delay
   * - 8x roots, bands keep 40 um of rows
     - 0.411
     - 2.659
     - +1.09
     - 1,044.0
     - the candidate

With the bands sized by cell area alone, the output band between L0 and the
output queue kept 11 um of rows between the halos. The queue's clock pins
took their taps 326 and 355 um away and their trims were legalized out of
the halo, so the pins saw slow edges, and the SRAM's internal clock delay,
which follows the input slew, grew from about 0.65 to 1.12 ns. Every band now
keeps 40 um of rows for the memories' taps and trims.

Sign-off of the candidate
-------------------------

A whole sign-off run of the candidate layout (commit a3383c5, working build)
passed every check but ``record``, whose row still held the figures of 3.0::

   FAIL  record       9 of 18 items passed, 0 s
           fail power_mw: 21.894, recorded as 36.647 (within 0.733)
           fail setup_slack_ns: 0.83352, recorded as 0.587 (within 0.15)
   SIGNOFF FAIL kumara_two_engines (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Runs with ``--only`` and ``--record`` of the checks that make those figures
(size, placement, slack, constrained, power, goals, exceptions) wrote the
derivative's new row of ``runs/signoff.csv`` (commit a7171fe). The goal on
the core's power read 10.652 mW against its maximum of 15. The project's own
checks (``make two-engines-checks``) all passed: skew 0.411 ns and insertion
2.659 ns at the slow corner, 0.158 and 1.140 ns at the fast one, hold buffers
0.89% of the cell area, utilization 56.00% at the floorplan, the scan flush
through all six chains of the placed and the final netlist with every one of
the 1,304 gates open in every shift cycle, no unknown control output or gate
latch after reset, and the pad check. The worst setup is the recovery of the
core reset into the forwarded clock flop (+0.834 ns, +0.587 ns in 3.0), the
worst register setup +0.956 ns, the worst clock gating check +1.004 ns
(engine 0's packer into an inferred gate), and hold +0.067 ns at the fast
corner. The equivalence check of the gated netlists (``make
two-engines-lec``) proved the RTL equal to the synthesized netlist and that
to the placed one.

Power before and after
----------------------

``make two-engines-power-report`` on the candidate, against the baseline of
3.0 (run record Power report of release 3.0), in mW at the typical corner on
the locked workload. Both totals equal sign-off's.

=====================  ======  ======
kind                   3.0     3.1
=====================  ======  ======
register clock pins    15.697  2.858
registers, other       0.331   0.400
clock tree cells       8.617   5.625
clock gates            0.017   1.082
logic                  0.349   0.303
decaps and diodes      0.033   0.023
SRAMs                  0.360   0.360
pads                   11.242  11.242
total                  36.647  21.894
core (total - pads)    25.405  10.652
=====================  ======  ======

========================  ======  ======
unit                      3.0     3.1
========================  ======  ======
clock tree                8.608   6.684
u_core.gen_engine[*]      6.515   0.459
u_core.u_lane*            2.071   0.737
u_core.u_dispatch         1.961   0.414
u_core.u_framer           1.497   0.206
u_core.u_store*           0.946   0.303
u_core.u_cal*             0.583   0.190
u_core.u_regs             0.556   0.305
u_core.u_lfifo*           0.538   0.542
u_core.u_spi              0.501   0.084
u_core.u_serializer       0.492   0.155
u_core.u_calram*          0.464   0.127
u_core.u_outq             0.265   0.099
========================  ======  ======

The register clock pins fell from 15.7 to 2.9 mW, and the clock tree by
3.0 mW, since the buffers behind closed gates are still, while the 1,304
gates themselves take 1.1 mW. The core power is 42% of that of 3.0. The
link FIFOs, whose registers sit behind the link clock muxes and get no gate,
are the one unit that did not fall.

The SRAM figure is sign-off's, whose timer weighs the SRAM Liberty's
conditional access energies by the product of the pins' separate
probabilities (review finding G1). Counted instead from the duty of each
port's enable in the same activity run (4.1% to 8.3% of cycles for the lane
and calibration memories, 4.4% for the engine memories, 0.5% for the output
queue) and the energy of one access (26.0 pJ read, 33.4 pJ write), the nine
SRAMs take about 3.2 mW, so the core would take about 13.4 mW. This is an
estimate, not a sign-off figure, and it meets the 15 mW target as well.

Not run here
------------

The release run from a clean checkout is recorded on its own. The stricter
antenna count was not run on the candidate.
