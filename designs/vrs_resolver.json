{
  "top": "vrs_resolver",
  "files": [
    "rtl/vrs_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrs_resolver_tb",
    "files": [
      "tb/vrs_tb_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=forward",
      "+test=latency",
      "+test=workload",
      "+test=limits",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vrs_reference_model.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": [
        "macros/fakeram7_128x64.v"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "macros/fakeram7_256x32.v"
      ]
    },
    {
      "name": "vrs_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrs_resolver/config.mk",
    "sdc": [
      "constraints/vrs_resolver.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Bringing NoCs to 65 nm"
    ]
  }
}
