{
  "top": "fba_warp",
  "files": [
    "rtl/fba_pkg.sv",
    "rtl/fba_cg.sv",
    "rtl/fba_sram_256x128.sv",
    "rtl/fba_coord.sv",
    "rtl/fba_warp_fetch.sv",
    "rtl/fba_warp_pack.sv",
    "rtl/fba_warp_plan.sv",
    "rtl/fba_warp_resample.sv",
    "rtl/fba_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_warp_unit",
    "files": [
      "tests/unit/warp/tb_warp_unit.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/warp_unit"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=identity,late_three",
      "+case=slope_high,late_two",
      "+case=slope_low,late_in_range",
      "+case=row_word,late_in_range_high",
      "+case=chroma_edge",
      "+case=strip_edge",
      "+case=restart",
      "+case=restart_strip",
      "+case=refused_model",
      "+case=far_centre,late_three_high",
      "+case=top_curve,chroma_behind"
    ]
  },
  "spec": "doc/units/warp.rst",
  "model": "model/fba_model/warp.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
