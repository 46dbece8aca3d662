tb/unit/top_index_tb.sv
rtl/tile_index.sv
rtl/index_bank.sv
rtl/sram_index.sv
tb/macros/fakeram7_2048x39.v
