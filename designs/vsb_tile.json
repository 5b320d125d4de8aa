{
  "top": "vsb_tile",
  "files": [
    "rtl/vsb_pkg.sv",
    "rtl/vsb_clock_gate.sv",
    "rtl/tile_prim_queue.sv",
    "rtl/tile_walker.sv",
    "rtl/tile_coverage.sv",
    "rtl/tile_depth.sv",
    "rtl/tile_stream.sv",
    "rtl/vsb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vsb_top_tb",
    "instance": "dut.g_tile[0].u_tile",
    "files": [
      "rtl/vsb_sync.sv",
      "rtl/vsb_reset_sync.sv",
      "rtl/vsb_depth_bank.sv",
      "rtl/vsb_stream_bank.sv",
      "rtl/top_mbist_collar.sv",
      "rtl/top_mbist.sv",
      "rtl/top_stream_in.sv",
      "rtl/top_input.sv",
      "rtl/top_compressor.sv",
      "rtl/top_writer.sv",
      "rtl/top_cdc_fifo.sv",
      "rtl/top_axi_master.sv",
      "rtl/vsb_top.sv",
      "model/macros/vsb_macro_fault_pkg.sv",
      "model/vsb_model.sv",
      "tb/vsb_axi_slave.sv",
      "tb/vsb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=startup",
      "+test=config",
      "+test=edges",
      "+test=wrap",
      "+test=axi",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=mbist",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vsb_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/vsb_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_tests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
