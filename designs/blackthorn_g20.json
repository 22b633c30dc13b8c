{
  "top": "blackthorn",
  "files": [
    "rtl/bt_pkg.sv",
    "rtl/eq_tile_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/eq_tile_booth.sv",
    "rtl/eq_tile_csa_tree.sv",
    "rtl/eq_tile_bank.sv",
    "rtl/eq_tile_ffe.sv",
    "rtl/eq_tile_mix.sv",
    "rtl/eq_tile_slice.sv",
    "rtl/eq_tile.sv",
    "rtl/adc_capture.sv",
    "rtl/coef_shadow.sv",
    "rtl/shadow_arbiter.sv",
    "rtl/swap_ctrl.sv",
    "rtl/ahb_regfile.sv",
    "rtl/core_ctrl.sv",
    "rtl/rls_mul.sv",
    "rtl/rls_divider.sv",
    "rtl/rls_cordic.sv",
    "rtl/rls_engine.sv",
    "rtl/fec_out.sv",
    "rtl/blackthorn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "blackthorn_tb",
    "files": [
      "tb/bt_reference_pkg.sv",
      "tb/bt_checker_pkg.sv",
      "tb/blackthorn_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=swap +seed=2",
      "+test=swap +seed=12 +hphase=843",
      "+test=rls +seed=3",
      "+test=rls_review +seed=4",
      "+test=core_reset +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=reset_sweep +seed=16 +hphase=1501",
      "+test=fabric_reset +seed=7",
      "+test=staging +seed=8",
      "+test=staging +seed=18 +hphase=1203",
      "+test=bus +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blackthorn_model.py",
  "macros": [
    "eq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/blackthorn.mk",
    "sdc": [
      "constraints/blackthorn_g20_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
