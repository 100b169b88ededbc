Closing sign-off from a clean checkout
======================================

The closing run was made from a clean clone of commit 6adb454, with an empty
build folder and an empty HOME, by ``make signoff-record``. It rebuilt the
synthesis, the layout through routing, the GDS with seal ring and fill, and
then ran the sign-off command and every project script. It took 42 minutes
37 seconds at the pinned four layout threads. The design and flow of later
commits are the same, and only tests, records and documents follow it.

::

   SIGNOFF PASS kumara: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures into
``runs/signoff.csv`` instead of comparing them. Every project script passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - insertion delay 3.072 ns slow, 1.344 ns fast (at most 3.5), skew
       0.278 ns slow, 0.161 ns fast (at most 0.6)
   * - ``make hold-share``
     - 0.79% of the standard-cell area (under 8%)
   * - ``make utilization``
     - 56.33% at the floorplan (56% within 0.5 points), on the frozen core
   * - ``make scan-flush``
     - 6 chains of 992 to 993 flops with ``spi_cs_n`` at 1 and 0, the cut
       chain fails
   * - ``make xprop``
     - 6,205 output samples after reset, 0 unknown
   * - ``make check-pads``
     - 16, 16, 13 and 6 leads, 8 pads down-bonded, the three faulty cases
       fail

Timing
------

Setup and hold at each mode and corner, with the worst path of each. The
register paths of func have at least +1.087 ns at the slow corner, in the
coder engine's update, so the sign-off setup figure of +0.069 ns is the
output link's.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ns)
     - path
     - worst hold (ns)
     - path
   * - func, slow
     - +0.070
     - ``u_serializer.out_data[3]`` to ``out_data[3]``
     - +0.138
     - ``u_lane2.st_a_wdata[26]`` to ``u_store2`` ``A_DIN[26]``
   * - func, typical
     - +0.519
     - ``u_serializer.out_data[3]`` to ``out_data[3]``
     - +0.145
     - ``u_store3.b_rdata[21]`` to ``u_lane3.st_a_wdata[16]`` (``SCD``)
   * - func, fast
     - +0.769
     - ``u_serializer.out_data[0]`` to ``out_data[0]``
     - +0.063
     - ``u_lane2.st_a_wdata[28]`` to ``u_store2`` ``A_DIN[28]``
   * - shift, slow
     - +1.164
     - ``u_serializer.out_data[3]`` to ``out_data[3]``
     - +0.138
     - as func, slow
   * - shift, typical
     - +3.877
     - ``scan_en`` to ``u_link2.low_bits[0]`` (``SCE``)
     - +0.145
     - as func, typical
   * - shift, fast
     - +4.266
     - ``scan_en`` to ``u_link2.low_bits[0]`` (``SCE``)
     - +0.063
     - as func, fast

The two thinnest margins are ``out_data`` setup and hold at the fast
corner. ``out_data`` setup is +0.070, +0.519 and +0.769 ns at the slow,
typical and fast corners, and was +0.14 ns in the flow's own timing of the
first full pass. Hold at the fast corner is +0.063 ns in both modes. It is
now the same path in shift as in func, a lane's write data into its store,
so the shift capture paths between domains, +0.064 ns at 6f4c949, are no
longer the worst.

The worst setup path, from the sign-off report of func at the slow corner
(clock path shortened)::

   Startpoint: u_core.u_serializer.out_data[3]$_DFF_NN0_
               (rising edge-triggered flip-flop clocked by out_div_clk')
   Endpoint: out_data[3] (output port clocked by out_clk)
      7.5000    7.5000   clock out_div_clk' (rise edge)
      0.2974    7.7974 ^ core_clk (in)
      0.1412    8.0736 ^ clock_trunk13855/X (sg13g2_buf_16)
      ...
      0.0024   13.4828 ^ u_core.u_serializer.out_data[3]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
      0.3268   13.8096 ^ u_core.u_serializer.out_data[3]$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
      4.3263   18.2838 ^ u_pad_out_data_3/pad (sg13g2_IOPadOut30mA)
              18.2838   data arrival time
     15.0000   15.0000   clock out_clk (rise edge)
                0.0695   slack (MET)

Ports, from the worst paths that the sign-off reports list. A port that has
no path among them is not given here. Its slack is larger than the worst
listed path of that check, and the flat timing of the integration notes
gives it in full.

.. list-table::
   :header-rows: 1

   * - check
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - link inputs, setup (``lnk2_data[4]``)
     - +2.568
     - +2.852
     - +3.016
   * - ``out_data``, setup
     - +0.070
     - +0.519
     - +0.769
   * - ``out_data``, hold
     - +5.539
     - +5.322
     - +5.219
   * - ``spi_mosi``, setup
     - +9.165
     - +9.468
     - +9.636
   * - ``spi_cs_n``, removal
     - n/a
     - +0.632
     - +0.351
   * - ``spi_miso``, setup
     - +7.810
     - not listed
     - not listed

The port registers' clock arrivals lie within 0.062 ns of their mean on the
link clocks, 0.135 ns on ``spi_sclk`` and 0.003 ns on ``out_div_clk`` at the
slow corner (sign-off ``clocks``).

Clock tree
----------

From ``make clock-report``. The internal delay is the middle of the SRAM's
address and data window at the pin's own slew.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - slow arrival
     - slow sum
     - fast arrival
     - fast sum
   * - ``gen_engine[0].u_ctxram`` A
     - 2.373
     - 3.095
     - 1.052
     - 1.304
   * - ``gen_engine[0].u_ctxram`` B
     - 2.650
     - 3.317
     - 1.156
     - 1.397
   * - ``u_calram0`` A
     - 2.549
     - 3.233
     - 1.104
     - 1.347
   * - ``u_calram1`` A
     - 2.580
     - 3.274
     - 1.115
     - 1.361
   * - ``u_outq`` A
     - 2.577
     - 3.303
     - 1.123
     - 1.379
   * - ``u_outq`` B
     - 2.603
     - 3.255
     - 1.136
     - 1.370
   * - ``u_store0`` A
     - 2.484
     - 3.229
     - 1.089
     - 1.350
   * - ``u_store0`` B
     - 2.492
     - 3.182
     - 1.092
     - 1.347
   * - ``u_store1`` A
     - 2.575
     - 3.288
     - 1.127
     - 1.379
   * - ``u_store1`` B
     - 2.681
     - 3.310
     - 1.173
     - 1.399
   * - ``u_store2`` A
     - 2.552
     - 3.291
     - 1.111
     - 1.370
   * - ``u_store2`` B
     - 2.661
     - 3.294
     - 1.157
     - 1.385
   * - ``u_store3`` A
     - 2.554
     - 3.286
     - 1.111
     - 1.368
   * - ``u_store3`` B
     - 2.554
     - 3.191
     - 1.111
     - 1.340

The registers arrive from 3.091 to 3.369 ns at the slow corner and from
1.339 to 1.466 ns at the fast one. The trunk's three buffers take the clock
from the pad to the middle of the core by 0.828 ns (slow) and 0.350 ns
(fast). The insertion delay of 3.072 ns at the slow corner is 0.54 ns more
than the flow's run at commit 91047c7 gave (2.532 ns) for the same trunk.
The tree below the trunk is deeper in this run. We have not yet found why,
and the target still holds with 0.43 ns to spare.

Power, drop, DRC and LVS
------------------------

::

   PASS  ir           drop/VDD 0.22225 % (at most 3), 2.67 mV
                      drop/VSS 0.20275 % (at most 3), 2.43 mV
   PASS  power        28.92 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          3 of 3 items passed, 2098 s: ran 863 KLayout rules, density
   PASS  lvs          25 of 25 items passed: compared 86061 instances, 40311 nets and 47 ports

The drop is held to the specification's 3% with the four core supply pads
as the only sources. ``ir`` judges the core rails VDD and VSS, not the I/O
supplies.

DRC ran the kit's main rules, its extra rules (the six ``extra`` decks) and
density, since only a release run of over 10,000 cells leaves the extra
rules out. The same extra rules found no marker on the layout of the earlier
flow either (a routed layout from before commit af28aed, 1,469 s) and on the
integrated layout of commit a5130ea (1,974 s). The 720 markers where a bond
pad meets its I/O cell (Pad.fR) are inside the kit's cells and not counted,
as the sign-off command notes.

The stricter copy of the kit's antenna deck, which counts no diode that only
a higher metal joins, was run once on this GDS outside the project (20
minutes). It gave no marker in its seven rules. It was not seen to fail on
a planted fault, so a vacuous run is not ruled out.

Not checked
-----------

This run was not a release run. The release run of commit a6a832d, with
the same design and flow, followed (run record Release 1.0), and the
hand-off views were built there by ``make handoff``.
