{
  "top": "fba",
  "files": [
    "rtl/fba_pkg.sv",
    "rtl/fba_axi_rd.sv",
    "rtl/fba_axi_wr.sv",
    "rtl/fba_axi_wr_buf.sv",
    "rtl/fba_cdc.sv",
    "rtl/fba_cg.sv",
    "rtl/fba_coord.sv",
    "rtl/fba_ctrl.sv",
    "rtl/fba_fit.sv",
    "rtl/fba_fit_div.sv",
    "rtl/fba_fit_mul.sv",
    "rtl/fba_match.sv",
    "rtl/fba_match_best.sv",
    "rtl/fba_match_engine.sv",
    "rtl/fba_match_fetch.sv",
    "rtl/fba_match_fifo.sv",
    "rtl/fba_match_pack.sv",
    "rtl/fba_match_sad.sv",
    "rtl/fba_match_task.sv",
    "rtl/fba_pyr.sv",
    "rtl/fba_pyr_div25.sv",
    "rtl/fba_pyr_pack.sv",
    "rtl/fba_regs.sv",
    "rtl/fba_rst_sync.sv",
    "rtl/fba_sram_256x128.sv",
    "rtl/fba_sram_256x64.sv",
    "rtl/fba_sram_64x256.sv",
    "rtl/fba_sync.sv",
    "rtl/fba_warp.sv",
    "rtl/fba_warp_fetch.sv",
    "rtl/fba_warp_pack.sv",
    "rtl/fba_warp_plan.sv",
    "rtl/fba_warp_resample.sv",
    "rtl/fba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fba_tb",
    "files": [
      "tb/fba_tb_ahb.sv",
      "tb/fba_tb_axi_mem.sv",
      "tb/fba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=warp_range",
      "+test=odd_sizes",
      "+test=fit_fail",
      "+test=border",
      "+test=fit_reset",
      "+test=reset_core",
      "+test=reset_fabric +verilator+rand+reset+2 +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fba.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1g25.mk",
    "sdc": [
      "constraints/fba_1g25_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_projected_12mp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Çakıcı and Şahin, FPGA Based Mean Image Filter Design, Journal of Advanced Technology Sciences 2(2), 2013"
    ]
  }
}
