{
  "top": "giau_gre",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/gather/*.sv",
    "rtl/top/*.sv",
    "rtl/giau_gre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fab_clk", "period_ns": 1.6667, "target_ns": 1.6667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "giau_gre_tb",
    "files": [
      "tb/gre_tb_pkg.sv",
      "tb/gre_axi_checker.sv",
      "tb/gre_axi_memory.sv",
      "tb/gre_cmd_port.sv",
      "tb/gre_scoreboard.sv",
      "tb/giau_gre_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=sharedbus",
      "+test=interleave",
      "+test=backpressure",
      "+test=errors",
      "+test=degrees",
      "+test=arith",
      "+test=jobs",
      "+test=reset_clk",
      "+test=reset_fab",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gre_model.py",
  "macros": [
    "gre_tile",
    "gre_gather",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/giau_gre/config.mk", "sdc": ["constraints/giau_gre/flow.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
