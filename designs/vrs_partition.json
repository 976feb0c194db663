{
  "top": "vrs_partition",
  "files": [
    "rtl/vrs_pkg.sv",
    "rtl/vrs_clock_gate.sv",
    "rtl/vrs_sram_128x64.sv",
    "rtl/vrs_input_fifo.sv",
    "rtl/vrs_retire_port.sv",
    "rtl/vrs_hold_queue.sv",
    "rtl/vrs_scoreboard.sv",
    "rtl/vrs_expander.sv",
    "rtl/vrs_write_port.sv",
    "rtl/vrs_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vrs_resolver_tb",
    "files": [
      "rtl/vrs_pkg.sv",
      "rtl/*.sv",
      "tb/vrs_tb_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrs_partition/config.mk",
    "sdc": [
      "constraints/vrs_partition.sdc"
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
