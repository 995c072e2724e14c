{
  "top": "mce_top",
  "files": [
    "rtl/mce_arm_spine.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_core_cfg.sv",
    "rtl/mce_feeder.sv",
    "rtl/mce_flush_in.sv",
    "rtl/mce_hdr_collect.sv",
    "rtl/mce_packer.sv",
    "rtl/mce_packer_window.sv",
    "rtl/mce_packer_writer.sv",
    "rtl/mce_pk_spine.sv",
    "rtl/mce_plane_store.sv",
    "rtl/mce_read_monitor.sv",
    "rtl/mce_read_seq.sv",
    "rtl/mce_regs.sv",
    "rtl/mce_sram_plane.sv",
    "rtl/mce_sram_stage.sv",
    "rtl/mce_stage.sv",
    "rtl/mce_stage_arbiter.sv",
    "rtl/mce_stream_out.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_tile.sv",
    "rtl/mce_tile_choose.sv",
    "rtl/mce_tile_code.sv",
    "rtl/mce_tile_fit.sv",
    "rtl/mce_tile_frag.sv",
    "rtl/mce_tile_pack.sv",
    "rtl/mce_tile_predict.sv",
    "rtl/mce_tile_reduce.sv",
    "rtl/mce_tile_sums.sv",
    "rtl/mce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=rawmix",
      "+test=boundary +after=two_orders",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2 +after=dense_random",
      "+test=stall",
      "+test=config",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=framing",
      "+test=short_runs +after=dense_runs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "mce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/mce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
