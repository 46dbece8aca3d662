// Port send buffer

module send_buffer #(
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             head_free;
  logic             spare_valid_next;

  assign take = in_valid & in_ready;
  assign head_free = !out_valid | out_ready;
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid | take);
  assign empty = !out_valid & !spare_valid;
  assign in_ready = !spare_valid;

  // The ready pin only steers the head register, next to the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free)
        out_valid <= spare_valid | take;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free)
      out_data <= spare_valid ? spare_data : in_data;
    if (!head_free && take)
      spare_data <= in_data;
  end

  // a word is only taken while the spare is free
  // Checks wait two cycles after reset, since the reset registers power up at random
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (!(take && spare_valid)));

endmodule
