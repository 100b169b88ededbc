Timing models of the output link
================================

The Liberty models of release 1.0 gave the six ``out_data`` pins arcs from
the falling edge of ``core_clk`` and gave ``out_clk`` none. In flat timing
both leave after a rising edge. The slow model of the release build, into
10 pF with no derates::

   out_data[3]  core_clk falling_edge  9.96 ns rise, 9.77 ns fall
   out_clk      no arc

Each model session reads the functional constraints without the driving
cell, routed database and SPEF of one corner. We changed only the forwarded
clocks in that session and looked at the arcs that came out, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - forwarded clocks in the model session
     - ``out_data`` arcs
     - ``out_clk`` arc
   * - as in the constraints (``out_div_clk`` on the divider's buffer,
       ``out_clk`` on its port)
     - falling edge
     - none
   * - without the clock on the ``out_clk`` port
     - falling edge
     - none
   * - ``out_clk`` from ``core_clk`` divided by 2, directly on its port
     - falling edge
     - none
   * - ``out_div_clk`` by ``-edges {1 3 5}``, ``{3 5 7}`` or ``-invert``
     - falling edge
     - none
   * - ``set_sense -type clock -negative`` on the divider's output
     - falling edge
     - none
   * - ``out_div_clk`` as a combinational clock after the clock mux
     - falling edge
     - none
   * - no forwarded clock at all
     - none
     - rising edge
   * - ``out_div_clk`` on the last inverter ahead of the output registers
     - rising edge
     - rising edge
   * - ``out_div_clk`` on the output registers' clock pins
     - rising edge
     - rising edge

The writer ignores a generated clock's edges and takes the register's edge
from the inversions between the clock's definition pin and the register.
The divider's buffer is one inversion away from the registers, so their
rising clock edge was read as a falling ``core_clk`` edge. A port that
carries a clock gets no arc, and once no clock runs through the clock mux
the path from the divider to ``out_clk`` is timed as data. The delays in
the tables were right throughout; only the edge was wrong. OpenROAD's own
model writer gave ``out_clk`` arcs from itself and no ``out_data`` arc.

We now define ``out_div_clk`` on the clock pins of the registers that it
reaches, found by query, in every model session (commit 4b3ce3d). The
session writes the flat arrivals at the seven pins as well, and ``make
handoff`` compares each model against them in OpenROAD. In flat timing the
arrivals, counted from the launching edge, are the same under both
definitions at all three corners (``out_data[3]`` 9.974 ns late rise at the
slow corner, ``out_clk`` 9.202 ns early rise).

.. list-table:: Late rise after the launching ``core_clk`` edge into 10 pF, slow corner, no derates (ns)
   :header-rows: 1

   * - pin
     - flat
     - 1.0 model
     - new model
   * - ``out_data[3]``
     - 9.974
     - 13.737 (falling edge, 3.75 + 9.987)
     - 9.987
   * - ``out_clk``
     - 9.208
     - none
     - 9.222

The new check failed on the release build's models, on the two faulty
models of ``tests/cases`` and without the flat arrivals, and passed at
every corner with at most 13 ps between model and flat. Timed from the new
models with the 5% derates, the receiver's setup at the slow corner reads
-0.444 ns against +0.068 ns flat, because a model cannot credit the clock
path that launch and capture share. The integration notes (section Timing
models of the output link) give those figures and the hold multicycle that
an integrator needs. The models' link and SPI arcs were not compared with
flat timing.
