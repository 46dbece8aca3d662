tb/unit/top_write_tb.sv
rtl/axi_write.sv
rtl/round_robin4.sv
rtl/sram_stage.sv
tb/macros/fakeregfile_128x64.v
