{
  "top": "dsirx_trio",
  "files": [
    "rtl/common/dsirx_pkg.sv",
    "rtl/common/*.sv",
    "rtl/trio/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 2.333,
      "target_ns": 2.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rclk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsirx_top_tb",
    "instance": "dut.u_trio0",
    "files": [
      "rtl/common/dsirx_pkg.sv",
      "rtl/common/*.sv",
      "rtl/top/*.sv",
      "tb/dsirx_tb_pkg.sv",
      "tb/dsirx_tb_cases.sv",
      "tb/dsirx_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=skew",
      "+test=early_end",
      "+test=sync",
      "+test=header_crc",
      "+test=formats",
      "+test=dcs",
      "+test=backpressure",
      "+test=shortburst",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsirx_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsirx_trio/config.mk",
    "sdc": [
      "flow/constraints/dsirx_trio.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MIPI C-PHY And How It Enables Next Generation Display and Camera Implementations"
    ]
  }
}
