{
  "top": "care_raster",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/node_bank.sv",
    "rtl/node_store.sv",
    "rtl/fetch_arbiter.sv",
    "rtl/load_port.sv",
    "rtl/command_port.sv",
    "rtl/stack_ram.sv",
    "rtl/walk_context.sv",
    "rtl/walker.sv",
    "rtl/leaf_queue.sv",
    "rtl/span_writer.sv",
    "rtl/tile_ram.sv",
    "rtl/origin_fifo.sv",
    "rtl/mask_reader.sv",
    "rtl/mask_output.sv",
    "rtl/lane.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/pass_pipe.sv",
    "rtl/care_raster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pass_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pass_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "care_raster_tb",
    "files": [
      "model/care_raster_model.sv",
      "tb/care_raster_tb_pkg.sv",
      "tb/care_raster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=slots",
      "+test=stall",
      "+test=malformed",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=empty",
      "+test=scan",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/care_raster_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/care_raster_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
