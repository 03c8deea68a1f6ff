{
  "top": "abe_tile",
  "files": [
    "rtl/abe_pkg.sv",
    "rtl/abe_clock_gate.sv",
    "rtl/abe_fp_add.sv",
    "rtl/abe_fp_mul.sv",
    "rtl/abe_exp2.sv",
    "rtl/abe_lane.sv",
    "rtl/abe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "abe_tile_tb",
    "files": [
      "tb/abe_tb_pkg.sv",
      "tb/abe_ref_pkg.sv",
      "tb/abe_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=reset +seed=3",
      "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/abe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/abe_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
