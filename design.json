{
  "top": "topi_ovl",
  "files": [
    "rtl/topi_pkg.sv",
    "rtl/topi_sync.sv",
    "rtl/topi_reset_sync.sv",
    "rtl/topi_clock_gate.sv",
    "rtl/topi_clock_mux.sv",
    "rtl/topi_sram_1p512x64.sv",
    "rtl/topi_sram_2p512x32.sv",
    "rtl/topi_stream_in.sv",
    "rtl/topi_frame_control.sv",
    "rtl/topi_window.sv",
    "rtl/topi_vector_select.sv",
    "rtl/topi_pixel_test.sv",
    "rtl/topi_alpha.sv",
    "rtl/topi_blend.sv",
    "rtl/topi_stream_out.sv",
    "rtl/topi_sad.sv",
    "rtl/topi_rank.sv",
    "rtl/topi_search.sv",
    "rtl/topi_tile_state.sv",
    "rtl/topi_block_state.sv",
    "rtl/topi_ring_node.sv",
    "rtl/topi_registers.sv",
    "rtl/topi_config_sync.sv",
    "rtl/topi_tap.sv",
    "rtl/topi_mbist.sv",
    "rtl/topi_ovl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_video",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_video_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "topi_ovl_tb",
    "files": [
      "model/topi_model_pkg.sv",
      "tb/topi_tb_pkg.sv",
      "tb/topi_tb_picture_pkg.sv",
      "tb/topi_tb_host_pkg.sv",
      "tb/topi_tb_ring_if.sv",
      "tb/topi_tb_tap_if.sv",
      "tb/topi_tb_stream_source.sv",
      "tb/topi_tb_stream_sink.sv",
      "tb/topi_ovl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=reset_video",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=backpressure",
      "+test=stream_errors",
      "+test=ring_config",
      "+test=frame_sizes",
      "+test=bist",
      "+test=review_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/topi_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/topi_ovl.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_1080p",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerating mobile augmented reality on a handheld platform"
    ]
  }
}
