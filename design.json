{
  "top": "rsq_top",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/rsq_[!p]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsq_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/rsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist +macro_upset=1",
      "+test=resets",
      "+test=registers +then=traffic",
      "+test=order",
      "+test=giveup",
      "+test=timeout",
      "+test=pressure",
      "+test=soak +seed=1",
      "+test=soak +seed=2 +then=count",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.952
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
