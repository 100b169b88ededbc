{
  "top": "kumara_chip",
  "files": [
    "build/src/rtl/sync_2ff.sv",
    "build/src/rtl/reset_sync.sv",
    "build/src/rtl/clock_mux.sv",
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/sync_fifo.sv",
    "build/src/rtl/sram_dp256x32.sv",
    "build/src/rtl/sram_sp256x32.sv",
    "build/src/rtl/arith_coder.sv",
    "build/src/rtl/binarizer.sv",
    "build/src/rtl/bit_packer.sv",
    "build/src/rtl/cal_arbiter.sv",
    "build/src/rtl/clock_divider.sv",
    "build/src/rtl/coder_engine.sv",
    "build/src/rtl/dispatcher.sv",
    "build/src/rtl/engine_update.sv",
    "build/src/rtl/framer.sv",
    "build/src/rtl/lane_processor.sv",
    "build/src/rtl/link_fifo.sv",
    "build/src/rtl/link_receiver.sv",
    "build/src/rtl/output_serializer.sv",
    "build/src/rtl/reg_bank.sv",
    "build/src/rtl/serial_divider.sv",
    "build/src/rtl/spi_slave.sv",
    "build/src/rtl/kumara_core.sv",
    "build/src/rtl/kumara_chip.sv"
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
      "build/src/model/kumara_model_pkg.sv",
      "build/src/tb/kumara_tb_pkg.sv",
      "build/src/tb/kumara_pins.sv",
      "build/src/tb/kumara_link_pkg.sv",
      "build/src/tb/kumara_spi_pkg.sv",
      "build/src/tb/kumara_monitor_pkg.sv",
      "build/src/tb/kumara_tests_pkg.sv",
      "build/src/tb/kumara_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 50,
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
      "+test=restart_passes +seed=11",
      "+test=power_up +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/kumara_model_pkg.sv",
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
