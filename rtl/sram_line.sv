// Line store SRAM wrapper

module sram_line (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [111:0] wdata,
  output logic [111:0] rdata
);

  logic [127:0] read_word;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({16'd0, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[111:0];

endmodule
