{
  "top": "kvs_top",
  "files": [
    "rtl/kvs_pkg.sv",
    "rtl/kvs_clock_gate.sv",
    "rtl/kvs_sram_256x64.sv",
    "rtl/kvs_sram_256x128.sv",
    "rtl/kvs_crc32c.sv",
    "rtl/kvs_range_check.sv",
    "rtl/kvs_page_unpacker.sv",
    "rtl/kvs_config.sv",
    "rtl/kvs_version_table.sv",
    "rtl/kvs_match_buffer.sv",
    "rtl/kvs_partition_queue.sv",
    "rtl/kvs_lane.sv",
    "rtl/kvs_sync.sv",
    "rtl/kvs_regfile_64x64.sv",
    "rtl/kvs_merge.sv",
    "rtl/kvs_fifo_writer.sv",
    "rtl/kvs_async_fifo.sv",
    "rtl/kvs_out_stream.sv",
    "rtl/kvs_reset_ctrl.sv",
    "rtl/kvs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "dma_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvs_tb",
    "files": [
      "tb/kvs_ref_pkg.sv",
      "tb/kvs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge_rate",
      "+test=reset_core",
      "+test=reset_dma",
      "+test=reset_min",
      "+test=review",
      "+test=refill",
      "+test=table",
      "+test=malformed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=malformed_progress,progress_rise,reset_sequence,reset_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvs_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "kvs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvs_top/config.mk",
    "sdc": [
      "constraints/kvs_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
