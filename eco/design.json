{
  "top": "balta_sau",
  "files": [
    "build/balta_sau/eco/src/rtl/sau_pkg.sv",
    "build/balta_sau/eco/src/rtl/balta_sau.sv",
    "build/balta_sau/eco/src/rtl/sau_addr_gen.sv",
    "build/balta_sau/eco/src/rtl/sau_ahb_regs.sv",
    "build/balta_sau/eco/src/rtl/sau_bank_array.sv",
    "build/balta_sau/eco/src/rtl/sau_bank_port.sv",
    "build/balta_sau/eco/src/rtl/sau_bank_slice.sv",
    "build/balta_sau/eco/src/rtl/sau_bist.sv",
    "build/balta_sau/eco/src/rtl/sau_clock_gate.sv",
    "build/balta_sau/eco/src/rtl/sau_clock_mux.sv",
    "build/balta_sau/eco/src/rtl/sau_drain.sv",
    "build/balta_sau/eco/src/rtl/sau_front.sv",
    "build/balta_sau/eco/src/rtl/sau_op_queue.sv",
    "build/balta_sau/eco/src/rtl/sau_order_fifo.sv",
    "build/balta_sau/eco/src/rtl/sau_queue_ram.sv",
    "build/balta_sau/eco/src/rtl/sau_request_sync.sv",
    "build/balta_sau/eco/src/rtl/sau_reset_sync.sv",
    "build/balta_sau/eco/src/rtl/sau_return_path.sv",
    "build/balta_sau/eco/src/rtl/sau_rob.sv",
    "build/balta_sau/eco/src/rtl/sau_rob_ram.sv",
    "build/balta_sau/eco/src/rtl/sau_store_stage.sv",
    "build/balta_sau/eco/src/rtl/sau_sync.sv",
    "build/balta_sau/eco/src/rtl/sau_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balta_sau_tb",
    "files": [
      "build/balta_sau/eco/src/tb/sau_ref_pkg.sv",
      "build/balta_sau/eco/src/tb/balta_sau_tb.sv"
    ],
    "inc": [
      "build/balta_sau/eco/src/tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=odd_stride",
      "+test=latency",
      "+test=quarter",
      "+test=idle",
      "+test=irregular",
      "+test=backpressure",
      "+test=vreset",
      "+test=hreset",
      "+test=bank_error",
      "+test=bist +ram_fault_ns=10000 +ram_fault_step_ns=2000 +ram_fault_at=u_queue_ram:0,u_rob:16 +ram_coupling_ns=20000",
      "+test=single_bank"
    ]
  },
  "spec": "build/balta_sau/eco/src/doc/spec.rst",
  "model": "build/balta_sau/eco/src/tb/sau_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/balta_sau/eco/src/constraints/func.sdc"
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
