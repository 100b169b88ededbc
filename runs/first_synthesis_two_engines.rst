First synthesis of the two-engine derivative
============================================

The derivative takes the revision 3 sources at NUM_ENGINES = 2. We synthesized
it with ``make two-engines-synth`` at commit 753ea06, with the released
synthesis script and constraints (slow corner, 7.5 ns core clock, registers
and clock gates kept), and the one-engine chip from the same sources with
``make synth`` beside it. Standard cells exclude the 59 pads and the SRAM
macros. Flops are counted before the scan swap.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - standard cells
     - without buffers and ties
     - flip-flops
     - clock gates
     - cell area (um2)
     - macros
   * - 1 (2.0 and 2.1)
     - 29,842
     - 27,934
     - 5,975
     - 6
     - 506,291
     - 8
   * - 2 (derivative)
     - 40,887
     - 38,165
     - 7,916
     - 7
     - 681,376
     - 9

The derivative has 40,955 cells at sign-off's count (pads and macros
included), 2.4% over the plan's estimate of about 40,000 and half the
ceiling of 80,000. The second engine adds 11,045 cells, 1,941 flops, one
clock gate, one context memory and 175,085 um2, about the 10,400 cells that
the one-engine chip's first synthesis measured for an engine.

Synthesis slack, with ideal clocks and wires estimated from fan-out before
any repair, is -1.664 ns at the core clock (engine 1's context write data
register), against -1.679 ns on the one-engine netlist, where the same kind
of path leads. The layout's repair closed that path on the one-engine chip,
so the figure alone asks for no change of the RTL. Placed timing decides it.
