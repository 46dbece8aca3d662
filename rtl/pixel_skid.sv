// Pixel stream register stage
module pixel_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        in_ready_next,
  input  logic [14:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [14:0] out_data
);

  logic        skid_valid;
  logic [14:0] skid_data;
  logic        take;
  logic        advance;

  assign take = in_valid && in_ready;
  assign advance = !out_valid || out_ready;

  // advance or park the word
  assign in_ready_next = rst_n && !clear && (advance || (in_ready && !take));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
    in_ready <= in_ready_next;
  end

  // load the data
  always_ff @(posedge clk) begin
    if (advance)
      out_data <= skid_valid ? skid_data : in_data;
    if (!skid_valid)
      skid_data <= in_data;
  end

endmodule
