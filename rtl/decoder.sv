// Reference frame decoder
module decoder #(
  parameter int NOISE_SEGMENTS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [7:0]                    height,
  input  logic                          ref_en,
  input  logic [4*NOISE_SEGMENTS*4-1:0] table_flat,
  input  logic                          cw_valid,
  output logic                          cw_ready,
  input  logic [63:0]                   cw_data,
  output logic                          pix_valid,
  input  logic                          pix_ready,
  output logic [13:0]                   pix_data,
  output logic                          busy
);

  localparam int IndexBits = $clog2(NOISE_SEGMENTS);

  // Track the unpacker's pixel position
  logic        begin_frame;
  logic        run;
  logic [10:0] column;
  logic [12:0] row;
  logic [7:0]  last_tile_row;
  logic        segment_start;
  logic        group_start;
  logic        segment_end;
  logic        last_group;
  logic        frame_end;
  logic        advance;
  logic        bits_ok;
  logic        above_ok;
  logic        fire;

  assign begin_frame = start && ref_en;
  assign segment_start = column[6:0] == 7'd0;
  assign group_start = column[1:0] == 2'd0;
  assign segment_end = column[6:0] == 7'd127;
  assign last_group = column[6:0] == 7'd124;
  assign frame_end = column == 11'd2047 && row[12:5] == last_tile_row && row[4:0] == 5'd31;
  assign advance = !pix_valid || pix_ready;
  assign fire = run && advance && bits_ok && above_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (begin_frame) begin
      run <= 1'b1;
    end else if (fire && frame_end) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      column <= 11'd0;
      row <= 13'd0;
    end else if (fire) begin
      column <= column + 11'd1;
      if (column == 11'd2047) begin
        row <= row + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_frame) begin
      last_tile_row <= height - 8'd1;
    end
  end

  // Hold busy until the last pixel leaves
  logic pix_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (begin_frame) begin
      busy <= 1'b1;
    end else if (pix_valid && pix_ready && pix_last) begin
      busy <= 1'b0;
    end
  end

  // Instantiate the units
  logic [3:0]           level;
  logic [14:0]          residual;
  logic [13:0]          above;
  logic [13:0]          above_left;
  logic [IndexBits-1:0] noise_index;
  logic                 store_valid;
  logic [13:0]          store_pixel;

  dec_unpacker u_unpacker (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_data      (cw_data),
    .segment_start(segment_start),
    .group_start  (group_start),
    .segment_end  (segment_end),
    .last_group   (last_group),
    .fire         (fire),
    .advance      (advance),
    .bits_ok      (bits_ok),
    .level        (level),
    .residual     (residual)
  );

  dec_line_store #(
    .NOISE_SEGMENTS(NOISE_SEGMENTS)
  ) u_line_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .last_tile_row(last_tile_row),
    .lane         (column[2:0]),
    .row          (row),
    .fire         (fire),
    .advance      (advance),
    .above_ok     (above_ok),
    .above        (above),
    .above_left   (above_left),
    .noise_index  (noise_index),
    .store_valid  (store_valid),
    .store_pixel  (store_pixel)
  );

  dec_reconstruct #(
    .NOISE_SEGMENTS(NOISE_SEGMENTS)
  ) u_reconstruct (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .fire         (fire),
    .column       (column),
    .row          (row),
    .frame_end    (frame_end),
    .table_flat   (table_flat),
    .level        (level),
    .above        (above),
    .above_left   (above_left),
    .noise_index  (noise_index),
    .residual     (residual),
    .store_valid  (store_valid),
    .store_pixel  (store_pixel),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_last     (pix_last)
  );

endmodule
