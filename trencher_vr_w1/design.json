{
  "top": "trencher_vr",
  "files": [
    "build/w1/source/rtl/sram_256x32.sv",
    "build/w1/source/rtl/sram_512x32.sv",
    "build/w1/source/rtl/clock_gate.sv",
    "build/w1/source/rtl/sync_cell.sv",
    "build/w1/source/rtl/reset_sync.sv",
    "build/w1/source/rtl/table_queue.sv",
    "build/w1/source/rtl/slice_loader.sv",
    "build/w1/source/rtl/skip_engine.sv",
    "build/w1/source/rtl/resampler.sv",
    "build/w1/source/rtl/classifier.sv",
    "build/w1/source/rtl/compositor.sv",
    "build/w1/source/rtl/line_buffer.sv",
    "build/w1/source/rtl/warp.sv",
    "build/w1/source/rtl/frame_writer.sv",
    "build/w1/source/rtl/ring_node.sv",
    "build/w1/source/rtl/trencher_vr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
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
    "top": "trencher_vr_tb",
    "files": [
      "build/w1/source/tb/stream_source.sv",
      "build/w1/source/tb/axi_write_slave.sv",
      "build/w1/source/tb/ring_master.sv",
      "build/w1/source/tb/trencher_vr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_w1"
    ],
    "seconds": 30,
    "plusargs": [
      "+cases=tests/cases_w1 +test=workload",
      "+cases=tests/cases_w1 +test=dense_sparse",
      "+cases=tests/cases_w1 +test=scanline_boundary",
      "+cases=tests/cases_w1 +test=frames",
      "+cases=tests/cases_w1 +test=backpressure",
      "+cases=tests/cases_w1 +test=error_response",
      "+cases=tests/cases_w1 +test=table_writes",
      "+cases=tests/cases_w1 +test=core_reset",
      "+cases=tests/cases_w1 +test=ring_reset",
      "+cases=tests/cases_w1 +test=both_resets +verilator+rand+reset+2",
      "+cases=tests/cases_w1 +test=edges",
      "+cases=tests/cases_w1 +test=odd_runs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trencher_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "trencher_vr_w1/settings.mk",
    "sdc": [
      "trencher_vr_w1/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
