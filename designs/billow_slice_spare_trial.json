{
  "top": "billow_slice",
  "files": [
    "build/metal_trial/src/rtl/billow_pkg.sv",
    "build/metal_trial/src/rtl/billow_slice.sv",
    "build/metal_trial/src/rtl/encoder.sv",
    "build/metal_trial/src/rtl/packer.sv",
    "build/metal_trial/src/rtl/rate_control.sv",
    "build/metal_trial/src/rtl/noise_tables.sv",
    "build/metal_trial/src/rtl/clock_gate.sv",
    "build/metal_trial/src/rtl/receive_buffer.sv",
    "build/metal_trial/src/rtl/send_buffer.sv",
    "build/metal_trial/src/rtl/sram_line.sv",
    "build/metal_trial/src/rtl/decoder.sv",
    "build/metal_trial/src/rtl/dec_unpacker.sv",
    "build/metal_trial/src/rtl/dec_line_store.sv",
    "build/metal_trial/src/rtl/dec_reconstruct.sv"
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
      "build/metal_trial/src/rtl/axi_read.sv",
      "build/metal_trial/src/rtl/axi_write.sv",
      "build/metal_trial/src/rtl/billow_top.sv",
      "build/metal_trial/src/rtl/config_parser.sv",
      "build/metal_trial/src/rtl/index_bank.sv",
      "build/metal_trial/src/rtl/pixel_skid.sv",
      "build/metal_trial/src/rtl/round_robin4.sv",
      "build/metal_trial/src/rtl/sram_index.sv",
      "build/metal_trial/src/rtl/sram_stage.sv",
      "build/metal_trial/src/rtl/stripe_dist.sv",
      "build/metal_trial/src/rtl/tile_index.sv",
      "build/metal_trial/src/tb/billow_bench_pkg.sv",
      "build/metal_trial/src/tb/blender_source.sv",
      "build/metal_trial/src/tb/blender_sink.sv",
      "build/metal_trial/src/tb/axi_fabric.sv",
      "build/metal_trial/src/tb/stream_monitor.sv",
      "build/metal_trial/src/tb/axi_monitor.sv",
      "build/metal_trial/src/tb/billow_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "build/metal_trial/src/model/billow_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/billow_slice_spare/config.mk",
    "sdc": [
      "constraints/billow_slice_spare.func.sdc"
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
