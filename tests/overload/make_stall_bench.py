#!/usr/bin/env python3
"""Writes a copy of the testbench with an output stall, for the refusal runs of tests/overload.

The stall holds the serializer's committed pointer, which the sign-off testbench may not reach,
so the copy lives in the build folder and is never committed.
"""
import pathlib
import sys


def patch(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"make_stall_bench: {path.name} does not hold the expected text once: {old.splitlines()[0]!r}")
    path.write_text(text.replace(old, new))


source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for name in ("kumara_tb_pkg.sv", "kumara_pins.sv", "kumara_link_pkg.sv", "kumara_spi_pkg.sv",
             "kumara_monitor_pkg.sv", "kumara_tests_pkg.sv", "kumara_tb.sv"):
    (target / name).write_text((source / name).read_text())

patch(target / "kumara_pins.sv", "  logic        core_hold;\n",
      "  logic        core_hold;\n  logic        stall_output;\n")

patch(target / "kumara_tb.sv", "  initial begin\n    #(15.0e6);", """  // output stall
  logic [7:0] held_commit;
  always @(pins.stall_output) begin
    if (pins.stall_output === 1'b1) begin
      held_commit = dut.u_core.u_serializer.commit_ptr;
      force dut.u_core.u_serializer.commit_ptr = held_commit;
      $display("stall at %0.1f ns, commit pointer %0d", $realtime, held_commit);
    end else if (pins.stall_output === 1'b0) begin
      release dut.u_core.u_serializer.commit_ptr;
      $display("release at %0.1f ns", $realtime);
    end
  end

  int queue_peak = 0;
  always @(posedge core_clk) begin
    if (int'(8'(dut.u_core.u_framer.write_ptr - dut.u_core.u_framer.read_ptr)) > queue_peak)
      queue_peak = int'(8'(dut.u_core.u_framer.write_ptr - dut.u_core.u_framer.read_ptr));
  end
  final $display("QUEUE peak words in use %0d", queue_peak);

  initial begin
    #(15.0e6);""")

patch(target / "kumara_tests_pkg.sv", "      pins.core_hold = 1'b0;\n      pins.rst_n = 1'b1;\n",
      "      pins.core_hold = 1'b0;\n      pins.stall_output = 1'b0;\n      pins.rst_n = 1'b1;\n")
patch(target / "kumara_tests_pkg.sv", '        "review2": run_review2();',
      '        "review2": run_review2();\n        "stall": run_stall();')
patch(target / "kumara_tests_pkg.sv", "    // Second review cases", """    // Output held from the fourth trigger, released after stall_events triggers. Each event has
    // eight clusters, so the queue fills and the event table with it.
    task run_stall();
      lane_set_t set;
      int stall_events;

      if (!$value$plusargs("stall_events=%d", stall_events))
        stall_events = 30;

      bring_up(0, 4'h0);
      next_trigger = $realtime;
      for (int k = 0; k < stall_events + 10; k++) begin
        if (k == 3) begin
          board.overload = 1;
          pins.stall_output = 1'b1;
        end
        if (k == stall_events)
          pins.stall_output = 1'b0;
        if (k == stall_events + 4)
          board.overload = 0;
        set = maker.build_even(2 * num_engines, 1, 6);
        at_trigger();
        links.send(set, 4'hF);
      end
      settle();
      check_counters();
    endtask

    // Second review cases""")
