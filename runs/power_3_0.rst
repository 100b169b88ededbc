Power report of release 3.0
===========================

This is the baseline of the derivative's power recovery. ``make
power-report`` (chip with one engine) and ``make two-engines-power-report``
(derivative) break the power of a routed layout down by kind and by
top-level unit. They price it as the sign-off ``power`` check does: the
final DEF with the typical standard cell, pad and SRAM Liberty, the typical
extraction of a sign-off run, the workload's activity of the same run on
every pin, and the board's drivers and 10 pF loads of the functional
constraints. The mode's clocks are read only afterwards, to find the clock
cells.

Inputs and commands
-------------------

The inputs are those of the release run of commit b320aaf, made from a clean
checkout with an empty build folder (run record Release 3.0). Nothing was
rebuilt. The final DEFs are those of the release, SHA-256 a1f8b72f... for
the chip with one engine (release 2.0 layout) and 93adf3f0... for the
derivative, and the sign-off runs ``kumara`` and ``kumara_two_engines`` of
that build both ended SIGNOFF PASS. At commit f6770ae, with 4 threads::

   make power-report POWER_LAYOUT=<release build>/pnr \
     POWER_SIGNOFF_OUT=<release build>/signoff/kumara
   make two-engines-power-report TWO_POWER_LAYOUT=<release build>/two_engines/pnr \
     TWO_SIGNOFF_OUT=<release build>/signoff/kumara_two_engines

They took 43 s and 62 s, and each ended::

   PASS activity annotates 193760 of 193760 pins used by the power computation (100.0 %), at least 90 %
   PASS total 36.647 mW against sign-off's 36.647 mW, -0.00 %, within 0.5 %
   PASS total 36.647 mW, core 25.405 mW, pads 11.242 mW

   PASS activity annotates 136248 of 136248 pins used by the power computation (100.0 %), at least 90 %
   PASS total 29.412 mW against sign-off's 29.412 mW, -0.00 %, within 0.5 %
   PASS total 29.412 mW, core 18.408 mW, pads 11.004 mW

By kind
-------

Power in mW at 1.20 V and 25 C. The internal, switching and leakage columns
are the derivative's. A register's clock pin power is the internal power
that its clock pin adds, found by pricing the registers again with twice the
clock pins' activity. In a trial outside the targets, three times the
activity gave twice that rise, within 0.1%, for all 6,025 registers of the
one-engine chip. Clock tree cells are the cells whose output carries a clock
of the functional constraints, as sign-off groups them, other than
registers, pads, SRAMs and clock gates.

=====================  ========  =========  =======  ==========  =====  ==========  =====
kind                   internal  switching  leakage  derivative  share  one engine  share
=====================  ========  =========  =======  ==========  =====  ==========  =====
register clock pins    15.697    0.000      0.000    15.697      42.8%  11.036      37.5%
registers, other       0.247     0.079      0.006    0.331       0.9%   0.332       1.1%
clock tree cells       4.133     4.483      0.001    8.617       23.5%  6.330       21.5%
clock gates            0.015     0.002      0.000    0.017       0.0%   0.015       0.1%
logic                  0.093     0.251      0.005    0.349       1.0%   0.332       1.1%
decaps and diodes      0.000     0.000      0.033    0.033       0.1%   0.021       0.1%
SRAMs                  0.353     0.005      0.001    0.360       1.0%   0.342       1.2%
pads                   3.509     7.734      0.000    11.242      30.7%  11.004      37.4%
total                  24.047    12.554     0.046    36.647      100%   29.412      100%
core (total - pads)    20.539    4.820      0.046    25.405      69.3%  18.408      62.6%
=====================  ========  =========  =======  ==========  =====  ==========  =====

By unit
-------

Total power of each level and its register clock pin part in mW, from the
same runs. Cells that the flow added without a hierarchical name take the
unit of most of their loads, or else of their drivers. Clock cells without
one form the clock tree unit, and the spare cells, decaps and fill stay at
the top level.

========================  ==========  ==========  ==========  ==========
unit                      derivative  clock pins  one engine  clock pins
========================  ==========  ==========  ==========  ==========
pads                      11.242      0.000       11.004      0.000
clock tree                8.608       0.000       6.321       0.000
u_core.gen_engine[*]      6.515       6.336       2.138       2.026
u_core.u_lane*            2.071       1.766       2.099       1.790
u_core.u_dispatch         1.961       1.955       1.916       1.911
u_core.u_framer           1.497       1.492       1.168       1.165
u_core.u_store*           0.946       0.724       0.968       0.727
u_core.u_cal*             0.583       0.560       0.586       0.561
u_core.u_regs             0.556       0.552       0.559       0.553
u_core.u_lfifo*           0.538       0.488       0.524       0.478
u_core.u_spi              0.501       0.493       0.505       0.496
u_core.u_serializer       0.492       0.478       0.491       0.480
u_core.u_calram*          0.464       0.363       0.473       0.364
u_core.u_outq             0.265       0.171       0.257       0.172
top level                 0.240       0.207       0.228       0.207
u_core.u_link*            0.064       0.041       0.061       0.038
u_core.u_overflow_sync    0.046       0.046       0.046       0.046
u_core.u_divider          0.033       0.009       0.044       0.009
u_core.u_core_rst         0.012       0.012       0.012       0.012
other units (6)           0.015       0.004       0.014       0.003
========================  ==========  ==========  ==========  ==========

The derivative draws 7.2 mW more than the chip with one engine. Of that,
4.4 mW is in the engines (6.515 against 2.138 mW, the second engine and the
larger output FIFOs of both) and 2.3 mW in the larger clock tree.

Where the power goes
--------------------

The ``out_clk`` pad alone draws 10.546 mW, 29% of the derivative's total.
Its 7.260 mW of switching is exactly the 10 pF board load at 3.3 V toggled at
66.7 MHz, and it is a property of the board and the specification, not of
the core. The six ``out_data`` pads draw 0.67 mW between them.

In the core the register clock pins are the largest item (15.7 of 25.4 mW,
about 1.85 uW for each of the 8,469 registers), then the clock tree (8.6
mW, half of it switching of the tree's wires and pins). The logic, SRAMs
and the registers' data and output power are under 1.1 mW together. The
units' figures follow their register counts, because every unit's power is
mostly its clock pins. The 36 spare flops draw 0.207 mW at the top level,
since they stay on the core clock.

Comparison with sign-off
------------------------

Every power figure of the sign-off run agrees to the microwatt. For the
comparison the script groups its kinds as sign-off does (registers as
sequential, clock tree cells and clock gates as clock, logic with decaps
and diodes as combinational). The table gives each level's figure from the
script, then sign-off's.

==========================  ==========  ========  ==========  ========
figure (mW)                 derivative  sign-off  one engine  sign-off
==========================  ==========  ========  ==========  ========
sequential_power_mw         16.028      16.028    11.368      11.368
clock_power_mw              8.634       8.634     6.345       6.345
combinational_power_mw      0.382       0.382     0.353       0.353
macro_power_mw              0.360       0.360     0.342       0.342
pad_power_mw                11.242      11.242    11.004      11.004
power_mw                    36.647      36.647    29.412      29.412
==========================  ==========  ========  ==========  ========

Three details had to follow sign-off to get there, each seen in a trial on
the one-engine inputs. A trial that read the whole functional constraints
before pricing left 3,718 pins without the workload's activity (97.3%
annotated) and gave 31.486 mW, 7% high, with the logic and SRAMs at several
times sign-off's figures. The clocks and the case analysis on the test pins
take the place of the workload's activity there, so the script takes only
the board's drivers and loads from the constraints at first.

The kit's SRAM views time the read data from the clock as a register
output, and the timer then carries no activity to the read data pins. The
first trial read the kit's views as they are and left 984 pins without
activity (99.3% annotated), the read data pins and the pins that they drive,
and the total came out 0.012 mW low. The script now reads each SRAM view
from a copy in the build folder with those arcs combinational. With those
copies, though, the clock passed through the memories into the read data
logic, and 13 uW of logic counted as clock, so the read data arcs are
disabled again before the clock cells are found.

The router's timer
------------------

The same script run in the router's timer (``POWER_RUN='$(REPORT_RUN)'``)
gives the same figures for the clock tree cells, clock gates, SRAMs and
pads, and the logic within 0.7%, but about half for the register clock
pins. Each level's figure from sign-off's timer comes first:

=====================  ==========  ======  ==========  ======
figure (mW)            derivative  router  one engine  router
=====================  ==========  ======  ==========  ======
register clock pins    15.697      8.084   11.036      5.684
registers, other       0.331       0.288   0.332       0.268
logic                  0.349       0.347   0.332       0.330
total                  36.647      28.987  29.412      23.994
=====================  ==========  ======  ==========  ======

and fails its comparison, as it must::

   FAIL total 28.987 mW against sign-off's 36.647 mW, -20.90 %, within 0.5 %

The kit's flops give the clock pin several internal power groups with a
condition and one without, which stands for the states that no condition
names. The timer that sign-off uses adds the group without a condition at
full weight to the others, so each clock edge of a flop is counted about
twice (a ``sg13g2_sdfrbpq_1`` in the engine draws 5.74 uW there and 2.85 uW
in the router's timer). The power report has to give sign-off's figures, so
it runs in the same open timer as sign-off (Tools, section Notes on the
layout tool). By our reading of the Liberty views, about 7.6 mW of the
derivative's 36.6 mW, and 5.4 mW of the one-engine chip's 29.4 mW, are
this double count rather than current that the chip draws. For the power
recovery it also means that a register taken off the clock saves about
twice as much in the sign-off figure as on the die.

Failing case
------------

``make power-report-case`` on the one-engine inputs of the same build
printed::

   tests/cases/power_activity_unmatched.sed: FAIL the activity file annotates 0 of 136248 pins used by the power computation (0.0 %), under 90.0 %
   missing activity file: FAIL cannot read the activity file 'build/pnr/reports/power_cases/missing.tcl'

The planted case prefixes every pin and port name of the workload's file,
so that it annotates nothing.

Not checked
-----------

The figures are those of the typical corner and the functional mode only.
The activity comes from a simulation without cell delays, so glitch power is
left out, as sign-off notes. The unit of a cell without a hierarchical name
is a choice of the script by connectivity, not a fact of the netlist (30,766
of the derivative's cells are synthesis cells without one). The report does
not run in ``make signoff`` or in CI, and the case target ran on the
one-engine inputs only. The comparison was seen to pass on both layouts and
to fail in the router's timer, but no case plants a wrong sign-off figure.
