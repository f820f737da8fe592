{
  "top": "amx_top",
  "files": [
    "rtl/amx_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pc_clk[0]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pc_clk[1]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pc_clk[2]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pc_clk[3]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pc_clk[4]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pc_clk[5]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pc_clk[6]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pc_clk[7]",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amx_tb",
    "files": [
      "tb/amx_bench_pkg.sv",
      "tb/amx_scheduler.sv",
      "tb/amx_ref_model.sv",
      "tb/amx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=hazards",
      "+test=split_dup",
      "+test=slots",
      "+test=reset_fab",
      "+test=reset_pc",
      "+test=reset_cfg",
      "+test=link_down",
      "+test=regs",
      "+test=scan_clock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/amx_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "amx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amx_top/config.mk",
    "sdc": [
      "constraints/amx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
