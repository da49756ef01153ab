{
  "top": "rtp_top",
  "files": [
    "rtl/rtp_pkg.sv",
    "rtl/rtp_admit.sv",
    "rtl/rtp_arbiter.sv",
    "rtl/rtp_bucket.sv",
    "rtl/rtp_cfg.sv",
    "rtl/rtp_clock_gate.sv",
    "rtl/rtp_cpl.sv",
    "rtl/rtp_defer.sv",
    "rtl/rtp_ingress.sv",
    "rtl/rtp_reset_sync.sv",
    "rtl/rtp_sram_2p.sv",
    "rtl/rtp_sync.sv",
    "rtl/rtp_tag_alloc.sv",
    "rtl/rtp_tag_ctx.sv",
    "rtl/rtp_timebase.sv",
    "rtl/rtp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtp_tb",
    "files": [
      "tb/rtp_ref_model.sv",
      "tb/rtp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=slowhost",
      "+test=reset",
      "+test=config",
      "+test=errors",
      "+test=defer",
      "+test=borrow",
      "+test=slowclk",
      "+test=tags",
      "+test=shared",
      "+test=order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rtp_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rtp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
