// Four-way round-robin arbiter
module round_robin4 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic       grant_valid,
  output logic [1:0] grant
);

  logic [1:0] last;
  logic [1:0] first;
  logic [1:0] second;
  logic [1:0] third;

  assign first = last + 2'd1;
  assign second = last + 2'd2;
  assign third = last + 2'd3;
  assign grant_valid = |request;

  // pick the next requester
  always_comb begin
    if (request[first])
      grant = first;
    else if (request[second])
      grant = second;
    else if (request[third])
      grant = third;
    else
      grant = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last <= 2'd3;
    else if (advance && grant_valid)
      last <= grant;
  end

endmodule
