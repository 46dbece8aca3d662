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
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "rtl/axi_read.sv",
      "rtl/axi_write.sv",
      "rtl/billow_top.sv",
      "rtl/config_parser.sv",
      "rtl/index_bank.sv",
      "rtl/pixel_skid.sv",
      "rtl/round_robin4.sv",
      "rtl/sram_index.sv",
      "rtl/sram_stage.sv",
      "rtl/stripe_dist.sv",
      "rtl/tile_index.sv",
      "tb/billow_bench_pkg.sv",
      "tb/blender_source.sv",
      "tb/blender_sink.sv",
      "tb/axi_fabric.sv",
      "tb/stream_monitor.sv",
      "tb/axi_monitor.sv",
      "tb/billow_tb.sv"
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
      "+test=stalls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/billow_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/billow_slice/config.mk",
    "sdc": [
      "constraints/billow_slice.func.sdc"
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
