{
  "top": "eq_tile",
  "files": [
    "rtl/bt_pkg.sv",
    "rtl/eq_tile_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/eq_tile_booth.sv",
    "rtl/eq_tile_csa_tree.sv",
    "rtl/eq_tile_bank.sv",
    "rtl/eq_tile_ffe.sv",
    "rtl/eq_tile_mix.sv",
    "rtl/eq_tile_slice.sv",
    "rtl/eq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eq_tile_tb",
    "files": [
      "tb/bt_reference_pkg.sv",
      "tb/eq_tile_model_pkg.sv",
      "tb/eq_tile_tb.sv"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=swap +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=limits +seed=7",
      "+test=rounding +seed=8"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/blackthorn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_tile.mk",
    "sdc": [
      "constraints/eq_tile_g20_func.sdc"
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
