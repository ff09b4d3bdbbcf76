{
  "top": "yucamane_irc",
  "files": [
    "rtl/*.sv",
    "rtl/ihp/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.755,
      "target_ns": 12.755
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "yucamane_irc_tb",
    "files": [
      "tb/irc_tb_pkg.sv",
      "tb/yucamane_irc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=vblank_min +seed=4 +verilator+rand+reset+2",
      "+test=windows +seed=5 +verilator+rand+reset+2",
      "+test=geometry +seed=6 +verilator+rand+reset+2",
      "+test=tables +seed=8 +verilator+rand+reset+2",
      "+test=regs +seed=9 +verilator+rand+reset+2",
      "+test=short_blank +seed=10 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/irc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/yucamane_irc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}