{
  "top": "snoop_filter_slice",
  "files": [
    "rtl/snoop_filter_slice.v",
    "rtl/ingress.v",
    "rtl/header_queue.v",
    "rtl/tracker.v",
    "rtl/tracker_entry.v",
    "rtl/tag_pipeline.v",
    "rtl/way_check.v",
    "rtl/secded_encode.v",
    "rtl/secded_decode.v",
    "rtl/back_invalidate.v",
    "rtl/memory_queue.v",
    "rtl/queue_storage.v",
    "rtl/completion.v",
    "rtl/write_buffer.v",
    "rtl/ring_node.v",
    "rtl/ring_registers.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/tag_ram.v",
    "rtl/buffer_ram.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snoop_filter_slice_tb",
    "files": [
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/reference_model.sv",
      "tb/snoop_filter_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,rotation",
      "+test=consecutive_writes,latency",
      "+test=snoop,occupancy",
      "+test=next_step,wake_hold,lost_write",
      "+test=errors,rearm",
      "+test=backpressure",
      "+test=fill",
      "+test=core_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256"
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
