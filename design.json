{
  "top": "dpd_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "dac_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fb_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_top_tb",
    "files": [
      "tb/top_*.sv",
      "tb/dpd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fit",
      "+test=frac_delay +phases=1",
      "+test=align",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=capture_resets",
      "+test=idle_fit",
      "+test=xbar",
      "+test=registers",
      "+test=fit_overflow",
      "+test=evaluator"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fitter.py",
  "macros": [
    "dpd_lane",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/dpd_top.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
