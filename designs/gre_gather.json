{
  "top": "gre_gather",
  "files": [
    "rtl/common/gre_ram_64x256.sv",
    "rtl/common/gre_ram_64x28.sv",
    "rtl/common/gre_ram_256x64.sv",
    "rtl/gather/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "giau_gre_tb",
    "files": [
      "rtl/common/gre_ram_256x128.sv",
      "rtl/common/gre_reset_sync.sv",
      "rtl/common/gre_sync.sv",
      "rtl/tile/*.sv",
      "rtl/top/*.sv",
      "rtl/giau_gre.sv",
      "tb/gre_tb_pkg.sv",
      "tb/gre_axi_checker.sv",
      "tb/gre_axi_memory.sv",
      "tb/gre_cmd_port.sv",
      "tb/gre_scoreboard.sv",
      "tb/giau_gre_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_gather",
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
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gre_gather/config.mk", "sdc": ["constraints/gre_gather/flow.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
