{
  "top": "abe_engine",
  "files": [
    "build/eco/source/rtl/abe_pkg.sv",
    "build/eco/source/rtl/abe_clock_gate.sv",
    "build/eco/source/rtl/abe_fp_add.sv",
    "build/eco/source/rtl/abe_fp_mul.sv",
    "build/eco/source/rtl/abe_exp2.sv",
    "build/eco/source/rtl/abe_lane.sv",
    "build/eco/source/rtl/abe_tile.sv",
    "build/eco/source/rtl/abe_sync.sv",
    "build/eco/source/rtl/abe_reset_sync.sv",
    "build/eco/source/rtl/abe_sram_64x256.sv",
    "build/eco/source/rtl/abe_sram_256x128.sv",
    "build/eco/source/rtl/abe_sram_256x64.sv",
    "build/eco/source/rtl/abe_sram_128x64.sv",
    "build/eco/source/rtl/abe_input_buffer.sv",
    "build/eco/source/rtl/abe_row_stats.sv",
    "build/eco/source/rtl/abe_broadcast.sv",
    "build/eco/source/rtl/abe_staging.sv",
    "build/eco/source/rtl/abe_sink.sv",
    "build/eco/source/rtl/abe_apb.sv",
    "build/eco/source/rtl/abe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abe_engine_tb",
    "files": [
      "sram/fakeram7_64x256.sv",
      "sram/fakeram_256x128.sv",
      "sram/fakeram_256x64.sv",
      "sram/fakeram7_128x64.sv",
      "build/eco/source/tb/abe_tb_pkg.sv",
      "build/eco/source/tb/abe_ref_pkg.sv",
      "build/eco/source/tb/abe_sink_model_pkg.sv",
      "build/eco/source/tb/abe_port_monitor.sv",
      "build/eco/source/tb/abe_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=credit +seed=2",
      "+test=credit +seed=3",
      "+test=fill +seed=4",
      "+test=gaps +seed=5",
      "+test=sink +seed=6",
      "+test=rs_block +seed=7",
      "+test=resets +seed=8",
      "+test=short +seed=9",
      "+test=sink +seed=10",
      "+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=overflow,overflow_beat,overflow_reset +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/abe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "abe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.mk",
    "sdc": [
      "constraints/abe_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ds_per_kcycle_over_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
