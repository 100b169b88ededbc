First whole sign-off
====================

The first ``signoff run signoff/kumara.toml`` judged the routed chip of commit
89ab6d5 (the layout flow's final DEF and GDS, die 2,254 um) in both modes at
the slow, typical and fast corners. It took 31 minutes and passed 24 checks,
DRC and LVS among them, and failed six::

   SIGNOFF FAIL kumara (not signed off): 24 passed; failed: mutants, gatesim,
   rtl, routing, clocks, record

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - fix
   * - routing
     - top_layer: 43 nets above Metal5
     - the signal ports stood on the bond pads' TopMetal2
     - signal ports moved to the bond pads' Metal5 (commit "Put the signal
       ports on the bond pads' Metal5")
   * - clocks
     - port_skew lnk2_clk 0.631 ns against 0.6 ns at the slow corner
     - the falling-edge capture flops of each link sit behind the inverter
       that synthesis adds, and arrive later than the rising-edge ones
     - balancing of the link trees in the clock tree stage
   * - rtl
     - 84 registers differ, all fed by 57 unpaired ones
     - the bit packer's charge slots are named slot[word][bit] by synthesis
       and by flat bit index by the RTL reader
     - the slots are listed under ``[[retimed]]``; the project's equivalence
       check proves them
   * - gatesim
     - every run failed from all ones: "symbol 0x3f outside a frame at 56.2 ns"
     - the bench judged the output link before its first reset, which it only
       applies at 80 ns
     - the monitor now waits for the first reset
   * - mutants
     - the run with no mutant failed on the RTL as the mutation tool reads it
     - the bench's prediction of a lane start near the window edge allowed
       one outcome only
     - bench prediction reworked to the outcomes the specification leaves
       open
   * - record
     - no runs/signoff.csv
     - the first run had nothing to compare with
     - written by ``make signoff-record``

Figures of this run (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and shift, every corner
     - 0.000 ns (time borrowed by the scan lockup latches); worst register
       setup slack +1.02 ns in the layout flow's extracted timing
   * - hold slack
     - +0.078 ns (fast corner, shift), +0.204 ns at the slow corner
   * - clock arrival of core_clk
     - 2.605 ns slow, 1.122 ns fast
   * - power on the workload
     - 28.0 mW (clock 5.5 mW, pads 11.0 mW)
   * - static IR drop
     - 2.13 mV, 0.18% of the supply
   * - DRC markers, router violations
     - 0, 0
   * - lines and branches covered
     - 98.1% and 94.1%
   * - logic cells, utilization after routing
     - 27,712, 58.95%

Not judged by this run: the project's own targets (insertion delay, skew with
the SRAM pins' internal delays, hold-buffer share, scan flush, four-state
simulation, pad list), which ``make signoff`` runs after it.
