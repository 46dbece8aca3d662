tb/billow_bench_pkg.sv
tb/blender_source.sv
tb/blender_sink.sv
tb/axi_fabric.sv
tb/stream_monitor.sv
tb/axi_monitor.sv
tb/billow_tb.sv
