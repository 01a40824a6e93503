{
  "top": "ssb",
  "files": [
    "rtl/ssb_pkg.sv",
    "rtl/alloc_arbiter.sv",
    "rtl/allocator.sv",
    "rtl/async_fifo_pointer.sv",
    "rtl/async_fifo_storage.sv",
    "rtl/bank_controller.sv",
    "rtl/buffer.sv",
    "rtl/burst_packer.sv",
    "rtl/cell_reader.sv",
    "rtl/cell_writer.sv",
    "rtl/drive_port.sv",
    "rtl/queue_manager.sv",
    "rtl/read_xbar.sv",
    "rtl/register_counter.sv",
    "rtl/register_gated.sv",
    "rtl/registers.sv",
    "rtl/reset_controller.sv",
    "rtl/sched_credit_group.sv",
    "rtl/sched_erdy.sv",
    "rtl/sched_prefix_or.sv",
    "rtl/scheduler.sv",
    "rtl/ssb.sv",
    "rtl/ssb_clock_gate.sv",
    "rtl/ssb_regfile_128x64.sv",
    "rtl/ssb_sram_128x64.sv",
    "rtl/ssb_sram_256x64.sv",
    "rtl/ssb_sync.sv",
    "rtl/stream_select.sv",
    "rtl/usb_adapter.sv",
    "rtl/usb_egress_reader.sv",
    "rtl/usb_egress_writer.sv",
    "rtl/usb_ingress_reader.sv",
    "rtl/usb_ingress_writer.sv",
    "rtl/write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "usb_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "usb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssb_tb",
    "files": [
      "model/macros/fakeram7_128x64.sv",
      "model/macros/fakeram_256x64.sv",
      "model/macros/fakeregfile_128x64.sv",
      "model/ssb_model.sv",
      "tb/ssb_bench_pkg.sv",
      "tb/axis_checker.sv",
      "tb/ssb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=latency",
      "+test=resets +verilator+rand+reset+2 +then=usbcut",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +then=usbprime",
      "+test=abort +then=old_credits",
      "+test=quota +then=quota_credits",
      "+test=race",
      "+test=registers +then=quota_open",
      "+test=malformed +then=usbcredit",
      "+test=backpressure",
      "+test=duplex +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ssb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bulk_in_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
