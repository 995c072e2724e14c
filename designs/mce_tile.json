{
  "top": "mce_tile",
  "files": [
    "rtl/mce_clock_gate.sv",
    "rtl/mce_tile.sv",
    "rtl/mce_tile_choose.sv",
    "rtl/mce_tile_code.sv",
    "rtl/mce_tile_fit.sv",
    "rtl/mce_tile_frag.sv",
    "rtl/mce_tile_pack.sv",
    "rtl/mce_tile_predict.sv",
    "rtl/mce_tile_reduce.sv",
    "rtl/mce_tile_sums.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/mce_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/mce_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
