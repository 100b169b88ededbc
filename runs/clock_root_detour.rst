Core clock insertion delay of the 1.0 layout
============================================

The slow-corner insertion delay of ``core_clk`` was 2.532 ns in the run
recorded for commit 91047c7 and 3.072 ns in the closing layout of commit
6adb454, which release 1.0 carries, with the same trunk. We rebuilt both
layouts and traced the clock from the pad to the registers. The extra 0.54 ns
comes from the clock tree builder, which in the 1.0 netlist hangs the output
clock divider on its root net and places its root buffer beside the divider,
580 um east of the trunk.

Every layout below was built from an empty build folder at
``PNR_THREADS=4``, with ``make backend`` (the one on the RTL of f70be97 with
``make final``). Figures are at the slow corner from ``make clock-report`` on the
routed layout with the layout flow's own extraction, unless named otherwise.

Which layout made 2.532 ns
--------------------------

Commit 91047c7 as it stands on the main line does not build. Its placement
stops in the scan stitcher::

   synchronizer u_core.u_overflow_sync.meta\[0\]$_DFF_PN0_ has 0 second stages

That is the fault that commit 92d7b7f mended, and it comes from the review's
RTL changes (858397a to 3bef36d), which the main line holds below 91047c7.
The recorded run was made before they were integrated, and the input hashes
that its synthesis recorded match the RTL of commit 5a73b01. With that RTL, the flow
of 91047c7 rebuilds the recorded layout exactly (the same final DEF, 2.532 ns
and 1.094 ns), and the flow of 6adb454 gives the same DEF again. The one flow
change between the two commits (the synchronizer nets held through global
placement) therefore moves nothing, and neither does the frozen outline,
which the recorded run did not have but which gives the same core box. The
rise comes with the netlist. Our rebuild of 6adb454 gave the release's final DEF
exactly, with 3.072 ns.

Where the delay grows
---------------------

The pad and trunk are the same in both layouts to within 8 ps (0.836 and
0.828 ns at the last trunk buffer's output). The difference is in place from
the tree step on, so no later step adds it:

.. list-table:: Insertion delay after each stage, slow corner (ns)
   :header-rows: 1

   * - stage
     - 91047c7 flow, RTL of 5a73b01
     - 6adb454 (1.0)
   * - clock tree built (estimated wires)
     - 2.673
     - 3.213
   * - after the repair of the clock tree stage
     - 2.673
     - 3.221
   * - global route
     - 2.657
     - 3.169
   * - routed, extracted
     - 2.532
     - 3.072

The clock paths below the trunk, from the routed layouts (cell, place in um,
fanout, routed wire out in um, output arrival in ns)::

   91047c7 flow, RTL of 5a73b01
   clock_trunk13907        sg13g2_buf_16  1260.5 1126.4  2   699.8  0.836
   clkbuf_1_1__f__00488_   sg13g2_buf_16  1245.6 1202.0  2   848.3  0.985
   clkbuf_1_0_0__00488_    sg13g2_buf_16  1045.0  718.2  2   985.7  1.007

   6adb454 (1.0)
   clock_trunk13857        sg13g2_buf_16  1274.9 1122.7  1   589.4  0.828
   clkbuf_0__00489_        sg13g2_buf_16  1853.3 1122.7  1   125.6  0.960
   clkbuf_2_0_0__00489_    sg13g2_buf_16  1729.4 1111.3  1   168.3  1.069
   clkbuf_3_0_0__00489_    sg13g2_buf_16  1567.2 1096.2  1   153.9  1.178
   clkbuf_4_0_0__00489_    sg13g2_buf_16  1415.5 1084.9  1   127.6  1.286
   clkbuf_5_0_0__00489_    sg13g2_buf_16  1289.8 1073.5  2   431.5  1.408

In the earlier layout the last trunk buffer drives two level-1 buffers and
the tree branches at once. In 1.0 it drives one root buffer at the east edge
of the core, and four ``sg13g2_buf_16`` of fanout 1 then walk back west to
x = 1,290 um, about 50 um south of the trunk's end, where the tree first
branches. Those five stages cost 0.58 ns, and every register sits 19 or 20
cells from the pad instead of 13 to 15. Below the first branch the two trees take about the same
time (the registers' mean arrival is 1.80 ns after it in both).

Why the root went east
----------------------

The divider flop (``u_divider.div_phase``) stands at x = 1,856 um, y =
1,119 um in both layouts, beside the ``out_clk`` pad. We ran the clock tree
stage of 1.0 again up to the tree builder and read the root net at once. The
builder had put the divider straight on the trunk's net and its root buffer
beside the divider::

   divider flop at 1855.68 1118.88 on net _00489_
   clkbuf_0__00489_ sg13g2_buf_16 at 1853.3 1122.7 fanout 1 arrival 1.135
   after the builder the divider flop is on _00489_, driven by clock_trunk13857, arrival 0.971

In the earlier netlist the builder hung the divider on a leaf net
(``clknet_leaf_0__00488_``, 1.270 ns). The builder's own summary of the core
clock shows the deeper tree: 21 levels and a latency of 2.84 to 3.89 ns in
1.0, against 17 levels and 2.36 to 3.23 ns in the earlier layout.

The clock tree stage then moves the divider to a late leaf net anyway
(``divider u_core.u_divider.div_phase$_DFF_PN0_ moved from 0.971 ns to 3.478
ns``), so the root buffer at the east edge serves nothing by the end of the
stage. Which netlist makes the builder do this cannot be told in advance.
With the RTL of eec8990 and of f70be97, two of the review commits, the
builder left the divider lower in the tree (1.135 and 1.138 ns) and put no
root buffer at the east edge. f70be97 is the last commit before 3bef36d, so
the root moves with that one-file change to the framer's descriptor FIFO.
The RTL of 858397a and 1b949c6 was not built.

Fix for the next base release
-----------------------------

The clock tree stage should keep the divider flop's clock pin off the core
clock while the tree is built, as it already does with the memory clock pins,
and connect it to the last trunk buffer's net just before the divider step,
which then moves it to a leaf as it does now. This changes ``flow/cts.tcl``,
which is frozen for 1.0, so it waits for the next base release. We tried it
on a scratch copy of 6adb454 (eight lines around ``clock_tree_synthesis``,
not committed). The tree then branched at the trunk's end, where the last
trunk buffer drives two tree buffers, one of them beside it with a fanout of
4 (13 levels, latency 2.22 to 2.94 ns by the builder's summary), and the
divider step moved the divider from 0.997 to 2.560 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 91047c7 flow, RTL of 5a73b01
     - 6adb454 flow, RTL of eec8990
     - 6adb454 flow, RTL of f70be97
     - 6adb454 (1.0)
     - trial, 6adb454 with the divider held off
   * - insertion delay, slow and fast (ns)
     - 2.532, 1.094
     - 2.335, 1.009
     - 2.537, 1.095
     - 3.072, 1.344
     - 2.248, 0.950
   * - skew, slow and fast (ns)
     - 0.375, 0.160
     - 0.349, 0.148
     - 0.437, 0.193
     - 0.278, 0.161
     - 0.333, 0.133
   * - cells from the pad to a register
     - 13 to 15
     - not counted
     - not counted
     - 19 or 20
     - 11 or 12
   * - divider after the builder (arrival, ns)
     - on a leaf (1.270)
     - lower in the tree (1.135)
     - lower in the tree (1.138)
     - on the root net (0.971)
     - put back on the trunk's net (0.997)
   * - ``core_clk`` and ``out_clk`` setup WNS (ns, layout flow)
     - 1.070, 0.150
     - 0.980, 0.100
     - 0.840, 0.140
     - 1.100, 0.080
     - 1.100, 0.210
   * - hold WNS (ns, layout flow)
     - 0.050
     - 0.050
     - 0.060
     - 0.060
     - 0.090
   * - standard-cell area (um2)
     - 664,856
     - 682,746
     - 682,573
     - 676,314
     - 667,256

What was not checked
--------------------

- Sign-off was not run on any of these layouts. The 1.0 figures stand as
  signed off. The trial's figures are the layout flow's own, and its skew at
  the slow corner is 0.055 ns above that of 1.0.
- The paths and the root net were read with short traversal scripts in the
  layout tool on the final DEF with the flow's parasitics, which are not part
  of the repository.
- The runs on the RTL of eec8990 and f70be97 took the flow of 6adb454 rather
  than that of 91047c7, which stops on the review's RTL, and are only there
  to find which change moved the root.
- The rebuilt 2.532 ns layout reads 1.094 ns at the fast corner against
  1.093 ns in the recorded run, whose extraction left out eight port nets
  (commit 4d9c9a2 keeps them).
- The record of the trunk column and the runs table name commit 91047c7 for
  the 2.532 ns layout, which was that flow with the RTL of 5a73b01.
