{
  "top": "shr_tile",
  "files": [
    "rtl/shr_pkg.sv",
    "rtl/shr_clock_gate.sv",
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
    "rtl/shr_tile_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "shr_top_tb",
    "files": [
      "rtl/shr_broadcast.sv",
      "rtl/shr_cfg.sv",
      "rtl/shr_cfg_front.sv",
      "rtl/shr_cfg_regs.sv",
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
      "rtl/shr_top.sv",
      "tb/shr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=random",
      "+test=stalls",
      "+test=core_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/shr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/shr_tile/config.mk",
    "sdc": [
      "flow/constraints/shr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}