{
  "top": "rau_top",
  "files": [
    "rtl/rau_*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rau_tb",
    "files": [
      "tb/rau_tb_pkg.sv",
      "tb/rau_tb_memory.sv",
      "tb/rau_tb_host.sv",
      "tb/rau_tb_remote.sv",
      "tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=emulated",
      "+test=two_slices",
      "+test=idle",
      "+test=ops",
      "+test=hazards",
      "+test=reset",
      "+test=dr1",
      "+test=dr2",
      "+test=dr4",
      "+test=dr6",
      "+test=dr9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rau_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "rau_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rau_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
