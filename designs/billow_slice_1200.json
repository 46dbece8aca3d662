{
  "top": "billow_slice",
  "files": [
    "rtl/billow_pkg.sv",
    "rtl/billow_slice.sv",
    "rtl/encoder.sv",
    "rtl/packer.sv",
    "rtl/rate_control.sv",
    "rtl/noise_tables.sv",
    "rtl/clock_gate.sv",
    "rtl/receive_buffer.sv",
    "rtl/send_buffer.sv",
    "rtl/sram_line.sv",
    "rtl/decoder.sv",
    "rtl/dec_unpacker.sv",
    "rtl/dec_line_store.sv",
    "rtl/dec_reconstruct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "billow_tb",
    "files": [
      "build/billow_top_eco/src/rtl/axi_read.sv",
      "build/billow_top_eco/src/rtl/axi_write.sv",
      "build/billow_top_eco/src/rtl/billow_top.sv",
      "build/billow_top_eco/src/rtl/config_parser.sv",
      "build/billow_top_eco/src/rtl/index_bank.sv",
      "build/billow_top_eco/src/rtl/pixel_skid.sv",
      "build/billow_top_eco/src/rtl/round_robin4.sv",
      "build/billow_top_eco/src/rtl/sram_index.sv",
      "build/billow_top_eco/src/rtl/sram_stage.sv",
      "build/billow_top_eco/src/rtl/stripe_dist.sv",
      "build/billow_top_eco/src/rtl/tile_index.sv",
      "build/billow_top_eco/src/tb/billow_bench_pkg.sv",
      "build/billow_top_eco/src/tb/blender_source.sv",
      "build/billow_top_eco/src/tb/blender_sink.sv",
      "build/billow_top_eco/src/tb/axi_fabric.sv",
      "build/billow_top_eco/src/tb/stream_monitor.sv",
      "build/billow_top_eco/src/tb/axi_monitor.sv",
      "build/billow_top_eco/src/tb/billow_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=tails",
      "+test=latency",
      "+test=height",
      "+test=midreset",
      "+test=badpackets",
      "+test=dense",
      "+test=backpressure",
      "+test=firstcycle",
      "+test=corrupt",
      "+test=stalls",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/billow_top_eco/src/model/billow_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/billow_slice_1200/config.mk",
    "sdc": [
      "constraints/billow_slice_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_s_out",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
