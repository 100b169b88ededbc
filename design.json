{
  "top": "kumara_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_fifo.sv",
    "rtl/sram_dp256x32.sv",
    "rtl/sram_sp256x32.sv",
    "rtl/arith_coder.sv",
    "rtl/binarizer.sv",
    "rtl/bit_packer.sv",
    "rtl/cal_arbiter.sv",
    "rtl/clock_divider.sv",
    "rtl/coder_engine.sv",
    "rtl/dispatcher.sv",
    "rtl/engine_update.sv",
    "rtl/framer.sv",
    "rtl/lane_processor.sv",
    "rtl/link_fifo.sv",
    "rtl/link_receiver.sv",
    "rtl/output_serializer.sv",
    "rtl/reg_bank.sv",
    "rtl/serial_divider.sv",
    "rtl/spi_slave.sv",
    "rtl/kumara_core.sv",
    "rtl/kumara_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lnk0_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "lnk1_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "lnk2_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "lnk3_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kumara_tb",
    "files": [
      "model/kumara_model_pkg.sv",
      "tb/kumara_tb_pkg.sv",
      "tb/kumara_pins.sv",
      "tb/kumara_link_pkg.sv",
      "tb/kumara_spi_pkg.sv",
      "tb/kumara_monitor_pkg.sv",
      "tb/kumara_tests_pkg.sv",
      "tb/kumara_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=overload +seed=3",
      "+test=resets +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=review +seed=6",
      "+test=review2 +seed=7",
      "+test=restart_intervals +seed=8",
      "+test=restart_requests +seed=9",
      "+test=restart_register +seed=10",
      "+test=restart_passes +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kumara_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kumara_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_clusters_per_engine",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}