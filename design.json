{
  "top": "zru",
  "files": [
    "rtl/zru_pkg.sv",
    "rtl/common/zru_clock_gate.sv",
    "rtl/common/zru_reset_sync.sv",
    "rtl/common/zru_sync.sv",
    "rtl/mem/zru_plane_ram.sv",
    "rtl/mem/zru_raw_ram.sv",
    "rtl/tile/zru_booth_row.sv",
    "rtl/tile/zru_compressor_4to2.sv",
    "rtl/tile/zru_compressor_row.sv",
    "rtl/tile/zru_depth_resolve.sv",
    "rtl/tile/zru_drain.sv",
    "rtl/tile/zru_index_store.sv",
    "rtl/tile/zru_lane.sv",
    "rtl/tile/zru_plane_rows.sv",
    "rtl/tile/zru_record_queue.sv",
    "rtl/tile/zru_sequencer.sv",
    "rtl/tile/zru_slot.sv",
    "rtl/tile/zru_slot_store.sv",
    "rtl/tile/zru_slot_update.sv",
    "rtl/tile/zru_step_register.sv",
    "rtl/tile/zru_reuse_check.sv",
    "rtl/tile/zru_tile.sv",
    "rtl/top/zru.sv",
    "rtl/top/zru_drain_buffer.sv",
    "rtl/top/zru_feeder.sv",
    "rtl/top/zru_link_in.sv",
    "rtl/top/zru_reuse_collect.sv",
    "rtl/top/zru_ring_node.sv",
    "rtl/top/zru_wb_out.sv",
    "rtl/top/zru_wb_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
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
    "top": "zru_tb",
    "files": [
      "model/zru_model.sv",
      "tb/zru_tb_pkg.sv",
      "tb/zru_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [
      "tests/cases/hazards.txt",
      "tests/cases/carries.txt",
      "tests/cases/reuse.txt"
    ],
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=core_reset +then=close_resets,reset_write_sweep,reset_gap_sweep,reset_fall",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=share",
      "+test=hazards",
      "+test=carries",
      "+test=random +seed=1 +seeds=2",
      "+test=rounding",
      "+test=reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zru_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "sim/models/fakeregfile_128x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/models/fakeregfile_64x64.v"
    },
    {
      "name": "zru_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/zru.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Reconfigurable High-Performance Multiplier Based on Multi-Granularity Design and Parallel Acceleration"
    ]
  }
}
