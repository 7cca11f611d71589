{
  "top": "trencher_vr",
  "files": [
    "build/trencher_vr_90/source/rtl/sram_256x32.sv",
    "build/trencher_vr_90/source/rtl/clock_gate.sv",
    "build/trencher_vr_90/source/rtl/sync_cell.sv",
    "build/trencher_vr_90/source/rtl/reset_sync.sv",
    "build/trencher_vr_90/source/rtl/table_queue.sv",
    "build/trencher_vr_90/source/rtl/slice_loader.sv",
    "build/trencher_vr_90/source/rtl/skip_engine.sv",
    "build/trencher_vr_90/source/rtl/resampler.sv",
    "build/trencher_vr_90/source/rtl/classifier.sv",
    "build/trencher_vr_90/source/rtl/compositor.sv",
    "build/trencher_vr_90/source/rtl/line_buffer.sv",
    "build/trencher_vr_90/source/rtl/warp.sv",
    "build/trencher_vr_90/source/rtl/frame_writer.sv",
    "build/trencher_vr_90/source/rtl/ring_node.sv",
    "build/trencher_vr_90/source/rtl/trencher_vr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.1, "target_ns": 11.1},
    {"port": "ring_clk", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trencher_vr_tb",
    "files": [
      "build/trencher_vr_90/source/tb/stream_source.sv",
      "build/trencher_vr_90/source/tb/axi_write_slave.sv",
      "build/trencher_vr_90/source/tb/ring_master.sv",
      "build/trencher_vr_90/source/tb/trencher_vr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases", "tests/cases_mend"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=dense_sparse",
      "+test=scanline_boundary",
      "+test=frames",
      "+test=backpressure",
      "+test=error_response",
      "+test=table_writes",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=edges",
      "+test=odd_runs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trencher_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "trencher_vr_90/settings.mk", "sdc": ["trencher_vr_90/func.sdc"]},
  "goal": {"figure": "bench_sustained_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
