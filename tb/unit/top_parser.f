tb/unit/top_parser_tb.sv
rtl/config_parser.sv
