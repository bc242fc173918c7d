{
  "top": "rau_slice",
  "files": [
    "rtl/rau_slice*.v",
    "rtl/rau_sram_*.v"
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
    "sync": true
  },
  "bench": {
    "top": "rau_tb",
    "files": [
      "rtl/rau_top*.v",
      "rtl/rau_clock_gate.v",
      "rtl/rau_reset_sync.v",
      "tb/rau_tb_pkg.sv",
      "tb/rau_tb_memory.sv",
      "tb/rau_tb_host.sv",
      "tb/rau_tb_remote.sv",
      "tb/rau_tb.sv"
    ],
    "instance": "dut.u_slice0",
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
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/rau_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
