{
  "top": "amx_slice",
  "files": [
    "rtl/amx_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    }
  ],
  "bench": {
    "top": "amx_tb",
    "files": [
      "rtl/top/*.sv",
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
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/amx_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amx_slice/config.mk",
    "sdc": [
      "constraints/amx_slice.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
