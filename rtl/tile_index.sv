// Tile index
module tile_index (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      ti_req_valid,
  output logic [3:0]      ti_req_ready,
  input  logic [3:0]      ti_req_write,
  input  logic [3:0][7:0] ti_req_row,
  input  logic [3:0][3:0] ti_req_col,
  input  logic [3:0][8:0] ti_req_size,
  input  logic [3:0][3:0] ti_req_q,
  output logic [3:0]      ti_rsp_valid,
  output logic [3:0][8:0] ti_rsp_size,
  output logic [3:0][3:0] ti_rsp_q
);

  // serve slices 0 and 1
  index_bank u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (ti_req_valid[1:0]),
    .req_ready (ti_req_ready[1:0]),
    .req_write (ti_req_write[1:0]),
    .req_row   (ti_req_row[1:0]),
    .req_col   (ti_req_col[1:0]),
    .req_size  (ti_req_size[1:0]),
    .req_q     (ti_req_q[1:0]),
    .rsp_valid (ti_rsp_valid[1:0]),
    .rsp_size  (ti_rsp_size[1:0]),
    .rsp_q     (ti_rsp_q[1:0])
  );

  // serve slices 2 and 3
  index_bank u_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (ti_req_valid[3:2]),
    .req_ready (ti_req_ready[3:2]),
    .req_write (ti_req_write[3:2]),
    .req_row   (ti_req_row[3:2]),
    .req_col   (ti_req_col[3:2]),
    .req_size  (ti_req_size[3:2]),
    .req_q     (ti_req_q[3:2]),
    .rsp_valid (ti_rsp_valid[3:2]),
    .rsp_size  (ti_rsp_size[3:2]),
    .rsp_q     (ti_rsp_q[3:2])
  );

endmodule
