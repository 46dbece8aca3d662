rtl/billow_pkg.sv
tb/unit/top_system_tb.sv
tb/unit/top_slice_model.sv
rtl/billow_top.sv
rtl/stripe_dist.sv
rtl/pixel_skid.sv
rtl/config_parser.sv
rtl/tile_index.sv
rtl/index_bank.sv
rtl/axi_write.sv
rtl/axi_read.sv
rtl/round_robin4.sv
rtl/sram_index.sv
rtl/sram_stage.sv
tb/macros/fakeram7_2048x39.v
tb/macros/fakeregfile_128x64.v
