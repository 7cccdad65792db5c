{
  "top": "fdu",
  "files": [
    "rtl/fdu_pkg.sv",
    "rtl/fdu_sync.sv",
    "rtl/fdu_clock_gate.sv",
    "rtl/fdu_sram_128x64_2p.sv",
    "rtl/fdu_subtable.sv",
    "rtl/fdu_slice_input.sv",
    "rtl/fdu_slice_return.sv",
    "rtl/fdu_slice.sv",
    "rtl/fdu_clock_reset.sv",
    "rtl/fdu_axi_slave.sv",
    "rtl/fdu_control.sv",
    "rtl/fdu_request_rank.sv",
    "rtl/fdu_ingress.sv",
    "rtl/fdu_allocator.sv",
    "rtl/fdu_collector.sv",
    "rtl/fdu_compactor.sv",
    "rtl/fdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdu_tb",
    "files": [
      "tb/macro/fakeregfile_128x64.sv",
      "tb/fdu_tb_pkg.sv",
      "tb/fdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=repeats",
      "+test=hot_window",
      "+test=epoch",
      "+test=clear",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi",
      "+test=backpressure",
      "+test=phase",
      "+test=eviction",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fdu_func.sdc"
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
