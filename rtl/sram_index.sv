// Tile index SRAM
module sram_index (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce),
    .clk     (clk)
  );

endmodule
