{
  "top": "drs_top",
  "files": [
    "rtl/drs_clock_gate.sv",
    "rtl/drs_delay.sv",
    "rtl/drs_heap.sv",
    "rtl/drs_heap_array.sv",
    "rtl/drs_heap_leaf.sv",
    "rtl/drs_heap_order.sv",
    "rtl/drs_heap_schedule.sv",
    "rtl/drs_heap_stage.sv",
    "rtl/drs_ingress.sv",
    "rtl/drs_jitter.sv",
    "rtl/drs_lfsr.sv",
    "rtl/drs_regs.sv",
    "rtl/drs_reset_sync.sv",
    "rtl/drs_ring_bridge.sv",
    "rtl/drs_ring_node.sv",
    "rtl/drs_sram_256x32.sv",
    "rtl/drs_sram_512x32.sv",
    "rtl/drs_sync.sv",
    "rtl/drs_tag_buffer.sv",
    "rtl/drs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drs_tb",
    "files": [
      "tb/drs_bench_pkg.sv",
      "tb/drs_tb_parser.sv",
      "tb/drs_tb_model.sv",
      "tb/drs_tb_buffer.sv",
      "tb/drs_tb_ring.sv",
      "tb/drs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/random.hex",
      "tests/cases/draws.hex",
      "tests/cases/overdue.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset",
      "+test=core_reset",
      "+test=heap",
      "+test=ring",
      "+test=vectors",
      "+test=draws",
      "+test=overdue"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/drs_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/drs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}