Scan and four-state runs on the final netlists
==============================================

The scan flush, the chain polarity trace and the four-state run simulated and
traced the placed netlist, before the clock tree, hold repair and the repair
after routing. Sign-off's equivalence check compares with ``scan_en`` and
``test_mode`` at 0 only, so for release 2.0 and the derivative nothing showed
that the routed chains shift. Only the ECO's checks ran the flush on its
final netlist, with the chain list of the 2.0 placement. This matters more
now that every clock gate must be opened by its scan enable during shift,
and the derivative will get many more gates inferred by synthesis.

What changed
------------

``make scan-flush-final``, ``make scan-polarity-final`` and ``make
xprop-final`` run the three checks on ``final.v`` of a layout. They are in
the project's own checks, so ``make signoff`` runs them on 2.0 and
``make two-engines-checks`` on the derivative, and ``make eco-checks`` runs
them on the ECO's final netlist in place of its placed-netlist runs. The
placed-netlist runs stay in the own checks and now also run in CI after
placement, for both layouts.

The final netlist differs from the placed one in ways that the checks must
handle:

.. list-table:: Placed and final netlists
   :header-rows: 1

   * - netlist
     - instances
     - fill, decap, corner, antenna
     - buffers
     - delay cells
     - chain hops through a buffer, inverter or delay cell
   * - 2.0 placed
     - 37,369
     - 0
     - 3,500
     - 3
     - 42
   * - 2.0 final
     - 89,596
     - 49,992
     - 5,340
     - 210
     - 182
   * - 2.1 final (ECO)
     - 89,596
     - 49,992
     - 5,340
     - 210
     - 180
   * - 3.0 placed
     - 53,127
     - 0
     - 4,552
     - 2
     - 54
   * - 3.0 final
     - 131,721
     - 75,257
     - 7,190
     - 246
     - 210

The kit's models cover every physical cell, and ``final.v`` has no supply
pins (``final_power.v`` has them), so the netlist simulates as written. The
spare cells are in both netlists, and the 36 spare flops take their scan
data from tie cells. The ECO moved the scan data pins after lane resets 0
and 2 to the new Q nets, which took two buffers off those hops.

We no longer take the chain list of the placement for the final netlist.
``scripts/scan_chains.py`` follows every scan data pin back through
buffers, inverters and lockup latches, starts each chain on the flop fed
from an input pad and ends it on the register of an output pad, and finds
each flop's clock domain and edge by following its clock pin back through
the tree and the clock gates. On every netlist it also checks that each
chain flop and each clock gate takes ``scan_en`` through buffers only. The
flush and the polarity trace of the final netlist use that list, and
``make scan-polarity-final`` fails unless it equals the stitcher's list
(the one that goes to the tester) line for line.

Clock gates are found by cell type. A watch bound into every
``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` counts the gates and samples the
enable held in each gate's latch at every rising clock. The flush fails if
any gate holds anything but 1 in shift, and the four-state run fails if any
latch or gated clock is unknown from 1 ns into the reset on. Both fail
unless the bench counts as many gates as the netlist holds. A gate without
a scan enable (``sg13g2_lgcp_1``) fails the read-back, and with it the
final netlist's flush.

Runs
----

All runs are of commit 343cb5c on the layouts of the release 3.0 build
(commit b320aaf), on copies of its netlists and chain lists, with the make
variables ``FINAL_NETLIST``, ``PLACED_NETLIST``, ``SCAN_CHAINS`` and
``GATE_DIR`` pointing at them. The 2.0 final DEF had the release's SHA-256
(a1f8b72f...), and ``make synth layout final`` from this commit wrote the
same DEF and the same placed and final netlists and chain list. A rebuild of
the derivative with ``NUM_ENGINES`` = 2 likewise wrote the same final DEF
(93adf3f0...), netlists and chain list as the release build, and its
placed and final checks passed there through ``make two-engines-*``'s own
variables. Times are wall clock with 4 threads, for the whole target,
planted cases included (three simulations for a flush, two for a
four-state run).

.. list-table:: Results and times
   :header-rows: 1

   * - check
     - 2.0
     - 2.1 (ECO)
     - 3.0
   * - ``scan-flush`` (placed)
     - pass, 4.4 s
     - run in the 2.0 lane
     - pass, 7.9 s
   * - ``scan-polarity`` (placed)
     - pass, 1.3 s
     - run in the 2.0 lane
     - pass, 1.7 s
   * - ``xprop`` (placed)
     - pass, 1.8 s
     - run in the 2.0 lane
     - pass, 2.0 s
   * - ``scan-flush-final``
     - pass, 6 chains, 5,010 shift cycles, 0 errors, 6 gates never shut, 5.8 s
     - pass, as 2.0, 5.5 s
     - pass, 6 chains of 1,401 or 1,402, 7,045 shift cycles, 0 errors, 7
       gates never shut, 9.2 s
   * - ``scan-polarity-final``
     - chain list equal, 5,962 hops, none inverted, 3.4 s
     - equal to the 2.0 list, 5,962 hops, none inverted, 2.9 s
     - chain list equal, 8,405 hops, none inverted, 4.5 s
   * - ``xprop-final``
     - pass, ID 0x4B530201, 0 unknown in 6,205 output samples, 6 gates
       known, 2.0 s
     - pass, ID 0x4B530301, STATUS 0x00000F11, 6,207 samples, 2.0 s
     - pass, ID 0x4B530302, STATUS 0x00000F33, 6,208 samples, 7 gates
       known, 2.3 s
   * - ``scan-flush-timed``, fast corner, short delays
     - pass, 66.8 s
     - pass, 71.3 s
     - pass, 136.7 s
   * - ``scan-flush-timed``, slow corner, long delays
     - pass, 80.2 s
     - pass, 76.2 s
     - pass, 150.2 s

The read-back on the 2.0 final netlist gave::

   chains of build/rel31/pnr/final.v: 6 chains, 5968 flops, 14 lockup latches, 6 clock gates
   scan flops outside the chains, scan data from sg13g2_sdfrbpq_1: 1
   scan flops outside the chains, scan data from sg13g2_tielo: 36
   outside the chains but fed from a scan flop: u_core.u_divider.fwd_phase$_DFF_NN0_ from u_core.u_divider.fwd_phase$_DFF_NN0_
   the chains are those of build/rel31/pnr/scan_chains.txt, line for line

The one flop outside the chains with a flop on its scan data pin is the
forwarded clock flop, which takes its own output, as the specification
(section Test) leaves it. The derivative's read-back counts 8,411 flops, 15
lockup latches and 7 gates.

Planted cases
-------------

Each check was seen to fail on its planted case on every final netlist
(and the placed ones, where the case is shared):

.. code-block:: text

   cut chain 2: errors 2485                                   (2.0 and 2.1; 3.0: errors 3523)
   scan enable of a clock gate tied low: 20.0 ns: clock gate scan_tb.dut.u_core.gen_engine[0].u_engine.u_cg.u_icg.watch shut in shift, latch x
   two flops swapped in the chain list: FAIL the chains of the netlist differ from build/record/chip/final/chains_swapped.txt in 2 and 2 lines
   chain buffer made an inverter: FAIL 1 of 5962 chain hops do not shift the previous flop's value
   enable of a clock gate unknown: 26.2 ns: clock gate xprop_tb.dut.u_core.gen_engine[0].u_engine.u_cg.u_icg.watch unknown, latch x, gated clock x

With the engine's scan enable tied low, chains 2, 3 and 4 of 2.0 failed in
every compare (2,515 to 2,857 errors a chain on 3.0), so the flush alone
would have caught that gate too. With the engine gate's enable unknown, the
four-state run's output check saw ``spi_miso`` unknown only at 14 us, when
the STATUS read returned unknown engine bits, while the gate watch reported
the gate 26 ns into the reset.

Zero delay and SDF
------------------

A zero-delay run could race through the clock tree if a flop whose clock
passes more buffers took its neighbour's new value. That did not happen in
our simulator. In a two-flop case with 40 buffers and a clock gate ahead of
the capturing flop, it kept the old value, while Icarus with the same kit
models took the new one. The final netlists passed the zero-delay flush with
no error, so the zero-delay runs stay the checks.

``make scan-flush-timed`` then ran the flush on each final netlist with SDF
written from the sign-off extraction (``write_sdf`` after ``read_spef``, in
shift mode), with the short delays at the fast corner and the long ones at
the slow corner. Every cell of the SDF file matched, 35,578 of 35,586
instances of 2.0 were fully annotated and 8 in part (50,554 of 50,563 and
9 on the derivative), and only the 43 port nets, which the extraction
leaves out, kept no wire delay. Every chain shifted without error, and the
cut chain failed as at zero delay. The
only timing checks that fired did so before the first shift edge at 20 ns,
while the clock tree left X at time 0, for example::

   1682  scan_tb.dut.u_core.u_spi.shift_out[11]$_DFFE_NP0P_     $setup  (2.0, slow)
   861   scan_tb.dut.u_core.u_link3.low_bits[0]$_DFF_NN0_       $setup  (3.0, fast)

The timed flush is not one of the own checks, since shift timing is signed
off by the timer in the ``shift`` mode at both corners.

Not run
-------

``make signoff``, ``make eco-checks`` and ``make two-engines-checks`` were
not run as a whole, since they rebuild the layouts and run the sign-off
command. The targets were run one by one as above, and the derivative's
through its own make variables. ``make ci`` was not run. Its change adds
the placed-netlist runs, which ran in the same form on rebuilt placements
of both layouts. Capture (``test_mode`` at 1, ``scan_en`` at 0) is still
simulated by none of these runs, and the four-state run covers functional
mode only.
