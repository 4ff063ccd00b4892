{
  "top": "shr_top",
  "files": [
    "rtl/shr_pkg.sv",
    "rtl/shr_broadcast.sv",
    "rtl/shr_cfg.sv",
    "rtl/shr_cfg_front.sv",
    "rtl/shr_cfg_regs.sv",
    "rtl/shr_clock_gate.sv",
    "rtl/shr_collector.sv",
    "rtl/shr_feeder.sv",
    "rtl/shr_fill.sv",
    "rtl/shr_front_beat.sv",
    "rtl/shr_front_pairs.sv",
    "rtl/shr_front_span.sv",
    "rtl/shr_front_window.sv",
    "rtl/shr_map_buffer.sv",
    "rtl/shr_ray_link.sv",
    "rtl/shr_ray_queue.sv",
    "rtl/shr_regfile_128x64.sv",
    "rtl/shr_reset_sync.sv",
    "rtl/shr_retire_out.sv",
    "rtl/shr_rob.sv",
    "rtl/shr_sample_in.sv",
    "rtl/shr_sram_64x256.sv",
    "rtl/shr_stall.sv",
    "rtl/shr_sync.sv",
    "rtl/shr_tile.sv",
    "rtl/shr_tile_base.sv",
    "rtl/shr_tile_classify.sv",
    "rtl/shr_tile_compare.sv",
    "rtl/shr_tile_compressor.sv",
    "rtl/shr_tile_divide.sv",
    "rtl/shr_tile_product.sv",
    "rtl/shr_tile_round.sv",
    "rtl/shr_tile_sums.sv",
    "rtl/shr_tile_taps.sv",
    "rtl/shr_tile_weights.sv",
    "rtl/shr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shr_top_tb",
    "files": [
      "tb/shr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=random",
      "+test=bursts",
      "+test=stalls",
      "+test=late_fill",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=stray",
      "+test=window_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shr_model.py",
  "macros": [
    "shr_tile",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shr_top/config.mk",
    "sdc": [
      "flow/constraints/shr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_groups_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}