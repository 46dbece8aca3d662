// Port receive buffer

module receive_buffer #(
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  input  logic             accept,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             spare_valid_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // The ready register may only promise a slot that is free after this edge.
  assign spare_valid_next = pop ? (spare_valid & push) : (spare_valid | (out_valid & push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= spare_valid | push | (out_valid & !pop);
      spare_valid <= spare_valid_next;
      in_ready <= accept & !spare_valid_next;
    end
  end

  // head takes the spare first, then the pin
  always_ff @(posedge clk) begin
    if (pop || !out_valid)
      out_data <= spare_valid ? spare_data : in_data;
    if (push && out_valid && !pop)
      spare_data <= in_data;
    else if (push && pop && spare_valid)
      spare_data <= in_data;
  end

endmodule
