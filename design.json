{
  "top": "mdet_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_forward.sv",
    "rtl/clock_reset.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/rx_link.sv",
    "rtl/rx_fifo.sv",
    "rtl/tx_link.sv",
    "rtl/frame_ctrl.sv",
    "rtl/chan_store.sv",
    "rtl/rotate.sv",
    "rtl/cand_select.sv",
    "rtl/cand_lane.sv",
    "rtl/llr_maxlog.sv",
    "rtl/noise_track.sv",
    "rtl/copy_comb.sv",
    "rtl/tonemap_est.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/test_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/mdet_core.sv",
    "rtl/mdet_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mdet_chip_tb",
    "files": [
      "tb/mdet_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 18,
    "plusargs": [
      "+test=workload",
      "+test=loadings",
      "+test=copies_spread",
      "+test=copies_adjacent",
      "+test=impulse",
      "+test=resets",
      "+test=host_access",
      "+test=short_symbols",
      "+test=snr_step",
      "+test=idle_rotation",
      "+test=mbist",
      "+test=scan_exit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carriers_per_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "List Sequential MIMO Detection: Noise Bias Term and Partial Path Augmentation",
      "Complexity Reduction in Iterative MIMO Receivers Based on EXIT Chart Analysis"
    ]
  }
}
