{
  "top": "dsirx_top",
  "files": ["build/eco2/src/rtl/common/dsirx_pkg.sv", "build/eco2/src/rtl/common/*.sv", "build/eco2/src/rtl/trio/*.sv",
            "build/eco2/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rclk0", "period_ns": 2.333, "target_ns": 2.333},
    {"port": "rclk1", "period_ns": 2.333, "target_ns": 2.333},
    {"port": "rclk2", "period_ns": 2.333, "target_ns": 2.333},
    {"port": "rclk3", "period_ns": 2.333, "target_ns": 2.333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rclk0_n", "active": "low", "sync": false},
    {"port": "rst_rclk1_n", "active": "low", "sync": false},
    {"port": "rst_rclk2_n", "active": "low", "sync": false},
    {"port": "rst_rclk3_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "dsirx_top_tb", "files": ["build/eco2/src/tb/dsirx_tb_pkg.sv", "build/eco2/src/tb/dsirx_tb_cases.sv",
                                              "build/eco2/src/tb/dsirx_top_tb.sv"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=resets", "+test=skew", "+test=early_end", "+test=sync",
                         "+test=header_crc", "+test=formats", "+test=dcs", "+test=backpressure",
                         "+test=shortburst", "+test=phases", "+test=saturation"]},
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/dsirx_model.py",
  "macros": ["fakeram_256x64", "dsirx_trio"],
  "platform": "asap7",
  "flow": {"config": "flow/dsirx_top/config.mk", "sdc": ["flow/constraints/dsirx_top.sdc"]},
  "goal": {"figure": "bench_trio_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["MIPI C-PHY And How It Enables Next Generation Display and Camera Implementations"]}
}
