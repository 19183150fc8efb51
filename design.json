{
  "top": "balta_sau",
  "files": [
    "rtl/sau_pkg.sv",
    "rtl/balta_sau.sv",
    "rtl/sau_addr_gen.sv",
    "rtl/sau_ahb_regs.sv",
    "rtl/sau_bank_array.sv",
    "rtl/sau_bank_port.sv",
    "rtl/sau_bank_slice.sv",
    "rtl/sau_bist.sv",
    "rtl/sau_clock_gate.sv",
    "rtl/sau_clock_mux.sv",
    "rtl/sau_drain.sv",
    "rtl/sau_front.sv",
    "rtl/sau_op_queue.sv",
    "rtl/sau_order_fifo.sv",
    "rtl/sau_queue_ram.sv",
    "rtl/sau_request_sync.sv",
    "rtl/sau_reset_sync.sv",
    "rtl/sau_return_path.sv",
    "rtl/sau_rob.sv",
    "rtl/sau_rob_ram.sv",
    "rtl/sau_store_stage.sv",
    "rtl/sau_sync.sv",
    "rtl/sau_window.sv"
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
      "tb/sau_ref_pkg.sv",
      "tb/balta_sau_tb.sv"
    ],
    "inc": [
      "tb"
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
  "spec": "doc/spec.rst",
  "model": "tb/sau_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
