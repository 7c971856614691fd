{
  "top": "rxc_lane",
  "files": [
    "rtl/rxc_pkg.sv",
    "rtl/rxc_sync.sv",
    "rtl/rxc_reset_sync.sv",
    "rtl/rxc_clock_gate.sv",
    "rtl/rxc_clock_mux.sv",
    "rtl/rxc_lane_buffer_write.sv",
    "rtl/rxc_lane_buffer_read.sv",
    "rtl/rxc_product_tree.sv",
    "rtl/rxc_complex_multiplier.sv",
    "rtl/rxc_fft_stage.sv",
    "rtl/rxc_transform.sv",
    "rtl/rxc_matrix.sv",
    "rtl/rxc_inverse.sv",
    "rtl/rxc_integrator.sv",
    "rtl/rxc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_rclk",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxc_tb",
    "files": [
      "rtl/rxc_sram_32x46.sv",
      "rtl/rxc_sram_64x256.sv",
      "rtl/rxc_sram_256x64.sv",
      "rtl/rxc_deskew.sv",
      "rtl/rxc_command.sv",
      "rtl/rxc_window.sv",
      "rtl/rxc_pass.sv",
      "rtl/rxc_corner_turn.sv",
      "rtl/rxc_coef_store.sv",
      "rtl/rxc_kernel_store.sv",
      "rtl/rxc_result.sv",
      "rtl/rxc_top.sv",
      "tb/rxc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=reset_min",
      "+test=stop_clock",
      "+test=enable",
      "+test=swap",
      "+test=block0_skew",
      "+test=backpressure",
      "+test=silent_lane",
      "+test=rejoin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxc_lane/config.mk",
    "sdc": [
      "flow/rxc_lane/func.sdc",
      "flow/rxc_lane/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of free-running ADCs for high resolution PET data acquisition",
      "Parallel cross strip readout with event timing"
    ]
  }
}
