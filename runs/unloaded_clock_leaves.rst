Clock buffers without a load in the 1.0 layout
==============================================

The 1.0 layout (commit 6adb454, release commit a6a832d) holds four clock leaf
buffers whose output drives nothing, and three buffers above them that feed
only those dead buffers. All seven are on the link and SPI clocks. They
are made by the flow's own port register balance in the clock tree stage,
not by the tree builder and not by a later step. We read every stage database
of the release build after the tree (``cts``, ``groute``, ``routed`` and
``final``) and found the same seven in each, then ran the clock tree stage
again on the release placement up to the end of the balance step.

.. list-table:: Buffers that reach no sink in 1.0
   :header-rows: 1

   * - buffer
     - cell
     - place (um)
     - clock
     - load before the balance step
   * - ``clkbuf_leaf_0__00496_``
     - ``sg13g2_buf_8``
     - 383.0, 480.1
     - ``lnk1_clk``
     - inverter ``_38666_``
   * - ``clkbuf_leaf_7__00497_``
     - ``sg13g2_buf_8``
     - 575.5, 381.8
     - ``lnk2_clk``
     - inverter ``_38667_``
   * - ``clkbuf_2_1__f__00497_``
     - ``sg13g2_buf_8``
     - 582.7, 385.6
     - ``lnk2_clk``
     - ``clkbuf_leaf_7__00497_`` alone
   * - ``clkbuf_leaf_27__00498_``
     - ``sg13g2_buf_4``
     - 1053.1, 374.2
     - ``lnk3_clk``
     - inverter ``_38700_``
   * - ``clkbuf_leaf_16__00519_``
     - ``sg13g2_buf_16``
     - 1357.9, 1111.3
     - ``spi_sclk``
     - inverter ``_45531_`` and its five copies
   * - ``clkbuf_5_4__f__00519_``
     - ``sg13g2_buf_8``
     - 1362.7, 1122.7
     - ``spi_sclk``
     - ``clkbuf_leaf_16__00519_`` alone
   * - ``clkbuf_4_2_0__00519_``
     - ``sg13g2_buf_8``
     - 1372.8, 1115.1
     - ``spi_sclk``
     - ``clkbuf_5_4__f__00519_`` alone

How they are made
-----------------

Each link clock and the SPI clock has a group of falling-edge port registers
behind a clock inverter. The tree builder drives that inverter from a leaf
buffer, and in most cases it is the leaf's only load. The port register
balance that follows the builder in ``flow/cts.tcl`` then moves each
inverter's input from its leaf net up to the root of its clock, so that the falling registers land
level with the rising ones. Where the inverter was the leaf's only load, the
leaf is left driving an empty net, and no later step removes it. The log of
the release run's clock tree stage names each of the four leaves (one of its
six SPI lines is shown)::

   lnk1_clk: inverter _38666_ of 5 port register(s) moved from clknet_leaf_0__00496_ to clknet_0__00496_, worst offset 0.680 to 0.258 ns
   lnk2_clk: inverter _38667_ of 5 port register(s) moved from clknet_leaf_7__00497_ to clknet_0__00497_, worst offset 0.608 to 0.370 ns
   lnk3_clk: inverter _38700_ of 5 port register(s) moved from clknet_leaf_27__00498_ to _00498_, worst offset 0.663 to 0.341 ns
   spi_sclk: inverter _45531_ of 5 port register(s) moved from clknet_leaf_16__00519_ to clknet_0__00519_, worst offset 0.686 to 0.024 ns

The rerun of the stage, with the leaves' loads printed just before and just
after the balance step::

   == after the builder, divider and memory taps
   clkbuf_leaf_0__00495_ drives 3: _38521_(sg13g2_inv_8) clkbuf_4_0__f__00495_(sg13g2_buf_4) clkbuf_4_1__f__00495_(sg13g2_buf_4)
   clkbuf_leaf_0__00496_ drives 1: _38666_(sg13g2_inv_8)
   clkbuf_leaf_7__00497_ drives 1: _38667_(sg13g2_inv_16)
   clkbuf_leaf_27__00498_ drives 1: _38700_(sg13g2_inv_8)
   clkbuf_leaf_16__00519_ drives 6: _45531_(sg13g2_inv_4) clone_1__45531_(sg13g2_inv_4) clone_2__45531_(sg13g2_inv_4) clone_3__45531_(sg13g2_inv_4) clone_4__45531_(sg13g2_inv_4) clone_5__45531_(sg13g2_inv_4)
   == after the port register balance
   clkbuf_leaf_0__00495_ drives 2: clkbuf_4_0__f__00495_(sg13g2_buf_4) clkbuf_4_1__f__00495_(sg13g2_buf_4)
   clkbuf_leaf_0__00496_ drives 0:
   clkbuf_leaf_7__00497_ drives 0:
   clkbuf_leaf_27__00498_ drives 0:
   clkbuf_leaf_16__00519_ drives 0:

The link 0 inverter was moved the same way, but its leaf also drives two
branches of the tree, so it keeps a load. The other causes we looked for are
ruled out. The builder's summary counts no dummy loads for any clock. Tie cells and scan chains are made in the placement stage,
before the tree. The repair after the balance step and the later stages
leave the seven as they are. The lockup latches are taken out only in the
equivalence copy, never in the layout.

Names change from build to build
--------------------------------

Synthesis numbers the clock nets and the tree builder numbers the leaves, so
the buffers' names follow the netlist and the flow. The hand-off build of
commit 45bff3f as first made, with the RTL of commit 5a73b01 before the
review changes were integrated below it, had five dead leaves named
``clkbuf_leaf_0__00494_``, ``clkbuf_leaf_0__00495_``,
``clkbuf_leaf_7__00496_``, ``clkbuf_leaf_27__00497_`` and
``clkbuf_leaf_14__00518_``, with four dead buffers above them. In the 1.0
layout the first three of those names belong to live buffers
(``clkbuf_leaf_0__00494_`` clocks six lane 3 registers,
``clkbuf_leaf_0__00495_`` drives two branches of the link 0 tree and
``clkbuf_leaf_7__00496_`` clocks five link 1 FIFO registers), and the other
two do not exist. Our rebuild of 91047c7 with the same RTL had four dead
leaves again, under other names. A script that removes the dead buffers must
therefore find them by their empty output, repeating up the tree, and never
by name.

Fix for the next base release
-----------------------------

The balance step should delete a buffer that it leaves without a load, with
its empty net, and repeat for the buffer that drove it until it reaches one
that still has a load. That changes ``flow/cts.tcl``, which is frozen for
1.0, so it waits for the next base release. Until then the dead buffers of
the 1.0 database are left to the ECO stage.

What they cost and what was not checked
---------------------------------------

The seven buffers hold 177.8 um2 (five ``sg13g2_buf_8``, one ``sg13g2_buf_4``
and one ``sg13g2_buf_16``), and each switches its own output wire at its
clock's rate. They break no timing or electrical check, and sign-off passed
with them. The delay that deleting them takes off their parents' nets was
not measured.
