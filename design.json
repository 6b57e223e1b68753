{
  "top": "primula",
  "files": [
    "rtl/primula_pkg.sv",
    "rtl/bus_station.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/copy_alloc.sv",
    "rtl/copy_buffer.sv",
    "rtl/copy_fill.sv",
    "rtl/copy_sched.sv",
    "rtl/desc_ingress.sv",
    "rtl/dispatch.sv",
    "rtl/flow_bank.sv",
    "rtl/key_hash.sv",
    "rtl/mirror_egress.sv",
    "rtl/primula.sv",
    "rtl/record_export.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_256x64.sv",
    "rtl/verdict_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "primula_tb",
    "files": [
      "tb/primula_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=flows",
      "+test=hold",
      "+test=aging",
      "+test=export",
      "+test=copybuf",
      "+test=reset",
      "+test=mixed",
      "+test=corners",
      "+test=counterwrap",
      "+test=replaceburst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/primula_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
