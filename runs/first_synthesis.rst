First synthesis and the engine count
====================================

The first synthesis of the complete RTL sets NUM_ENGINES. We synthesized the
chip at the slow corner (7.5 ns core clock, registers kept, clock gates kept)
once for each accepted engine count, from the same RTL, with ``make synth
NUM_ENGINES=N``. Standard cells exclude the 59 pads and the SRAM macros.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - standard cells
     - without buffers and ties
     - flip-flops
     - cell area (um2)
     - macros
   * - 1
     - 33,260
     - 31,236
     - 6,798
     - 568,348
     - 8
   * - 2
     - 43,720
     - 40,662
     - 8,666
     - 737,187
     - 9
   * - 3
     - 57,415
     - 53,013
     - 11,251
     - 961,918
     - 10

One engine comes nearest 31,000 cells (2,260 over, against 12,720 over with
two engines), so there is no near tie and NUM_ENGINES is 1. The chip then has
eight SRAMs (four lane stores, two calibration memories, one context memory
and the output queue) with fourteen SRAM clock pins.

Each engine costs about 10,400 cells, against 5,000 planned. Its flop FIFOs
(input, symbol and output) and the bit packer make up about two thirds of
that. The cell area is also above the plan's estimate of 520,000 um2 with
scan flops, because every register without an enable takes a multiplexer and
an inverter in this library.

The single engine codes an event of 8 clusters at the worst-case
binarization (28 bins a cluster) in 267 cycles, inside the 341-cycle event
period, with the update and the flush included.
