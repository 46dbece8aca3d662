// Encoder prediction and quantization

module encoder #(
  parameter int NOISE_SEGMENTS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic [7:0]                    height,
  input  logic [4*NOISE_SEGMENTS*4-1:0] table_flat,

  input  logic                          pix_valid,
  output logic                          pix_ready,
  input  logic [13:0]                   pix_data,

  output logic                          segment_valid,
  output logic [3:0]                    segment_column,
  output logic [4:0]                    segment_index,
  output logic [7:0]                    segment_tile_row,
  input  logic                          segment_ready,
  input  logic [3:0]                    level,

  output logic                          residual_valid,
  output logic [14:0]                   residual,
  output logic                          residual_first,
  output logic [3:0]                    residual_level,
  output logic                          residual_segment_last,
  output logic                          residual_frame_last,
  input  logic                          group_taken
);

  // Pixels in flight up to the packer's queue, which holds six groups.
  localparam int CREDITS = 24;
  localparam int INDEX_BITS = $clog2(NOISE_SEGMENTS);

  // Position and admission

  logic [10:0] x;
  logic [12:0] y;
  logic [7:0]  last_tile_row;
  logic [4:0]  inflight;
  logic        admit;
  logic        segment_first;
  logic        word_first;

  assign segment_first = x[6:0] == 7'd0;
  assign word_first = x[2:0] == 3'd0;
  assign pix_ready = (inflight < 5'(CREDITS)) & (!segment_first | segment_ready);
  assign admit = pix_valid & pix_ready;

  assign segment_valid = admit & segment_first;
  assign segment_column = x[10:7];
  assign segment_index = y[4:0];
  assign segment_tile_row = y[12:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
    end else if (start) begin
      x <= '0;
      y <= '0;
    end else if (admit) begin
      x <= x + 11'd1;
      if (x == 11'd2047)
        y <= y + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      last_tile_row <= height - 8'd1;
  end

  // count pixels until their group leaves the packer's queue
  always_ff @(posedge clk) begin
    if (!rst_n)
      inflight <= '0;
    else
      inflight <= inflight + 5'(admit) - (group_taken ? 5'd4 : 5'd0);
  end

  // Line store access

  logic [111:0] next_word;
  logic [97:0]  shift_word;
  logic [13:0]  above;
  logic [13:0]  above_last;
  logic [13:0]  above_before;
  logic         read_trigger;
  logic         read_trigger_ram;
  logic         read_pending;
  logic         read_pending_ram;
  logic [7:0]   read_pending_address;
  logic         read_request;
  logic         read_request_ram;
  logic [7:0]   read_request_address;
  logic         write_now;
  logic         write_ram;
  logic [7:0]   write_address;
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_address [2];
  logic [1:0]   ram_capture;
  logic [111:0] ram_rdata [2];
  logic [13:0]  line_word [8];
  logic [111:0] line_wdata;

  assign above = word_first ? next_word[13:0] : shift_word[13:0];

  always_ff @(posedge clk) begin
    if (admit) begin
      shift_word <= word_first ? next_word[111:14] : {14'd0, shift_word[97:14]};
      above_last <= above;
      above_before <= above_last;
    end
  end

  // fetch the word eight pixels ahead, from row y-1 at a row's end
  assign read_trigger = admit & word_first &
                        ((x[10:3] != 8'd255) ? (y[12:1] != 12'd0) : (y != 13'd0));
  assign read_trigger_ram = (x[10:3] != 8'd255) ? y[0] : !y[0];

  assign read_request = read_pending | read_trigger;
  assign read_request_ram = read_pending ? read_pending_ram : read_trigger_ram;
  assign read_request_address = read_pending ? read_pending_address : (x[10:3] + 8'd1);

  // A write takes the port, and a read that meets it waits one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
      ram_capture <= '0;
      read_pending <= 1'b0;
    end else begin
      for (int ram = 0; ram < 2; ram++) begin
        ram_ce[ram] <= (write_now && write_ram == 1'(ram)) ||
                       (read_request && read_request_ram == 1'(ram));
        ram_we[ram] <= write_now && write_ram == 1'(ram);
        ram_capture[ram] <= ram_ce[ram] && !ram_we[ram];
      end
      read_pending <= read_request && write_now && write_ram == read_request_ram;
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++)
      ram_address[ram] <= (write_now && write_ram == 1'(ram)) ? write_address : read_request_address;
    if (read_request) begin
      read_pending_ram <= read_request_ram;
      read_pending_address <= read_request_address;
    end
    if (ram_capture[0])
      next_word <= ram_rdata[0];
    else if (ram_capture[1])
      next_word <= ram_rdata[1];
  end

  // Checks wait two cycles after reset, since the reset registers power up at random
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (!(read_pending && read_trigger)));

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      line_wdata[14*slot +: 14] = line_word[slot];
  end

  // even rows in one store, odd rows in the other
  for (genvar ram = 0; ram < 2; ram++) begin : g_line
    sram_line u_line (
      .clk   (clk),
      .ce    (ram_ce[ram]),
      .we    (ram_we[ram]),
      .addr  (ram_address[ram]),
      .wdata (line_wdata),
      .rdata (ram_rdata[ram])
    );
  end

  // Table index and differences (stage 1)

  logic              valid1;
  logic [10:0]       x1;
  logic              odd_row1;
  logic              low_row1;
  logic              first1;
  logic              last1;
  logic              frame_last1;
  logic [13:0]       pixel1;
  logic [13:0]       above1;
  logic [13:0]       corner1;
  logic [INDEX_BITS-1:0]  segment1;
  logic [13:0]       above_eff1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= admit;
  end

  always_ff @(posedge clk) begin
    x1 <= x;
    odd_row1 <= y[0];
    low_row1 <= y[12:1] == 12'd0;
    first1 <= segment_first;
    last1 <= x[6:0] == 7'd127;
    frame_last1 <= x == 11'd2047 && y[4:0] == 5'd31 && y[12:5] == last_tile_row;
    pixel1 <= pix_data;
    above1 <= above;
    corner1 <= above_before;
  end

  // k = floor(b N / 16384), and 0 on the first two rows
  assign segment1 = low_row1 ? '0 : INDEX_BITS'((21'(above1) * 21'(NOISE_SEGMENTS)) >> 14);
  assign above_eff1 = low_row1 ? 14'd8192 : above1;

  // Table lookup (stage 2)

  logic              valid2;
  logic [10:0]       x2;
  logic              odd_row2;
  logic              low_row2;
  logic              first2;
  logic              last2;
  logic              frame_last2;
  logic [13:0]       pixel2;
  logic [13:0]       above2;
  logic [13:0]       corner2;
  logic [INDEX_BITS-1:0]  segment2;
  logic signed [14:0] diff_bc2;
  logic signed [14:0] diff_xb2;
  logic signed [15:0] diff_xbc2;
  logic [3:0]        table_entry [4][NOISE_SEGMENTS];
  logic [3:0]        offset2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    x2 <= x1;
    odd_row2 <= odd_row1;
    low_row2 <= low_row1;
    first2 <= first1;
    last2 <= last1;
    frame_last2 <= frame_last1;
    pixel2 <= pixel1;
    above2 <= above_eff1;
    corner2 <= corner1;
    segment2 <= segment1;
    diff_bc2 <= $signed({1'b0, above1}) - $signed({1'b0, corner1});
    diff_xb2 <= $signed({1'b0, pixel1}) - $signed({1'b0, above_eff1});
    diff_xbc2 <= $signed({2'b0, pixel1}) - $signed({1'b0, above1}) + $signed({2'b0, corner1});
  end

  always_comb begin
    for (int plane = 0; plane < 4; plane++)
      for (int entry = 0; entry < NOISE_SEGMENTS; entry++)
        table_entry[plane][entry] = table_flat[4*(plane*NOISE_SEGMENTS + entry) +: 4];
  end

  assign offset2 = table_entry[{odd_row2, x2[0]}][segment2];

  // Level, half step and mask (stage 3)

  logic               valid3;
  logic [10:0]        x3;
  logic               odd_row3;
  logic               low_row3;
  logic               first3;
  logic               last3;
  logic               frame_last3;
  logic [13:0]        pixel3;
  logic [13:0]        above3;
  logic [13:0]        corner3;
  logic signed [14:0] diff_bc3;
  logic signed [14:0] diff_xb3;
  logic signed [15:0] diff_xbc3;
  logic [3:0]         offset3;
  logic [4:0]         level_sum3;
  logic [3:0]         level3;
  logic [14:0]        half3;
  logic [15:0]        mask3;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge clk) begin
    x3 <= x2;
    odd_row3 <= odd_row2;
    low_row3 <= low_row2;
    first3 <= first2;
    last3 <= last2;
    frame_last3 <= frame_last2;
    pixel3 <= pixel2;
    above3 <= above2;
    corner3 <= corner2;
    diff_bc3 <= diff_bc2;
    diff_xb3 <= diff_xb2;
    diff_xbc3 <= diff_xbc2;
    offset3 <= offset2;
  end

  // L = min(14, T + Q)
  assign level_sum3 = {1'b0, offset3} + {1'b0, level};
  assign level3 = (level_sum3 > 5'd14) ? 4'd14 : level_sum3[3:0];
  assign half3 = (level3 == 4'd0) ? 15'd0 : (15'd1 << (level3 - 4'd1));
  assign mask3 = 16'hFFFF << level3;

  // Residual candidates (stage 4)

  logic               valid4;
  logic [10:0]        x4;
  logic               odd_row4;
  logic               low_row4;
  logic               first4;
  logic               last4;
  logic               frame_last4;
  logic [3:0]         header4;
  logic [13:0]        pixel4;
  logic [13:0]        above4;
  logic [13:0]        corner4;
  logic signed [14:0] diff_bc4;
  logic signed [14:0] diff_xb4;
  logic signed [15:0] diff_xbc4;
  logic [3:0]         level4;
  logic [14:0]        half4;
  logic [15:0]        mask4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid4 <= 1'b0;
    else
      valid4 <= valid3;
  end

  always_ff @(posedge clk) begin
    x4 <= x3;
    odd_row4 <= odd_row3;
    low_row4 <= low_row3;
    first4 <= first3;
    last4 <= last3;
    frame_last4 <= frame_last3;
    header4 <= level;
    pixel4 <= pixel3;
    above4 <= above3;
    corner4 <= corner3;
    diff_bc4 <= diff_bc3;
    diff_xb4 <= diff_xb3;
    diff_xbc4 <= diff_xbc3;
    level4 <= level3;
    half4 <= half3;
    mask4 <= mask3;
  end

  // Prediction, first cycle of the plane recurrence (stage 5)

  logic               valid5;
  logic [10:0]        x5;
  logic               odd_row5;
  logic               low_row5;
  logic               first5;
  logic               last5;
  logic               frame_last5;
  logic [3:0]         header5;
  logic [13:0]        above5;
  logic [13:0]        corner5;
  logic [13:0]        diff_bc5;
  logic               corner_ge_above5;
  logic               corner_le_above5;
  logic [15:0]        shifted_pixel5;
  logic [15:0]        shifted_xb5;
  logic [15:0]        shifted_xbc5;
  logic [3:0]         level5;
  logic [15:0]        mask5;
  logic [13:0]        recon [2];
  logic [13:0]        left5;
  logic [15:0]        residual_left5;
  logic [15:0]        residual_gradient5;
  logic [13:0]        gradient5;
  logic               left_le_above5;
  logic               corner_ge_left5;
  logic               corner_le_left5;
  logic               corner_high5;
  logic               corner_low5;
  logic               pick_left5;
  logic               pick_above5;
  logic               use_left5;
  logic               use_above5;
  logic [13:0]        predict5;
  logic [15:0]        offset_residual5;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid5 <= 1'b0;
    else
      valid5 <= valid4;
  end

  always_ff @(posedge clk) begin
    x5 <= x4;
    odd_row5 <= odd_row4;
    low_row5 <= low_row4;
    first5 <= first4;
    last5 <= last4;
    frame_last5 <= frame_last4;
    header5 <= header4;
    above5 <= above4;
    corner5 <= corner4;
    diff_bc5 <= 14'(diff_bc4);
    corner_ge_above5 <= diff_bc4 <= 15'sd0;
    corner_le_above5 <= diff_bc4 >= 15'sd0;
    shifted_pixel5 <= {2'b0, pixel4} + {1'b0, half4};
    shifted_xb5 <= 16'(diff_xb4) + {1'b0, half4};
    shifted_xbc5 <= 16'(diff_xbc4) + {1'b0, half4};
    level5 <= level4;
    mask5 <= mask4;
  end

  assign left_le_above5 = left5 <= above5;
  assign corner_ge_left5 = corner5 >= left5;
  assign corner_le_left5 = corner5 <= left5;

  // median edge detector
  assign corner_high5 = corner_ge_left5 & corner_ge_above5;
  assign corner_low5 = !corner_high5 & corner_le_left5 & corner_le_above5;
  assign pick_left5 = (corner_high5 & left_le_above5) | (corner_low5 & !left_le_above5);
  assign pick_above5 = (corner_high5 & !left_le_above5) | (corner_low5 & left_le_above5);
  assign use_above5 = (x5[10:1] == 10'd0) | (!low_row5 & pick_above5);
  assign use_left5 = (x5[10:1] != 10'd0) & (low_row5 | pick_left5);

  // every candidate is ready before the choice
  assign gradient5 = left5 + diff_bc5;
  assign residual_left5 = shifted_pixel5 - {2'b0, left5};
  assign residual_gradient5 = shifted_xbc5 - {2'b0, left5};

  always_comb begin
    if (use_above5) begin
      predict5 = above5;
      offset_residual5 = shifted_xb5;
    end else if (use_left5) begin
      predict5 = left5;
      offset_residual5 = residual_left5;
    end else begin
      predict5 = gradient5;
      offset_residual5 = residual_gradient5;
    end
  end

  // Reconstruction, second cycle of the plane recurrence (stage 6)

  logic               valid6;
  logic [10:0]        x6;
  logic               odd_row6;
  logic               first6;
  logic               last6;
  logic               frame_last6;
  logic [3:0]         header6;
  logic [13:0]        predict6;
  logic [15:0]        offset_residual6;
  logic [3:0]         level6;
  logic [15:0]        mask6;
  logic signed [16:0] sum6;
  logic [13:0]        recon6;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid6 <= 1'b0;
    else
      valid6 <= valid5;
  end

  always_ff @(posedge clk) begin
    x6 <= x5;
    odd_row6 <= odd_row5;
    first6 <= first5;
    last6 <= last5;
    frame_last6 <= frame_last5;
    header6 <= header5;
    predict6 <= predict5;
    offset_residual6 <= offset_residual5;
    level6 <= level5;
    mask6 <= mask5;
  end

  // R = min(16383, max(0, P + e 2^L)), with e 2^L = (r + h) rounded down to the step
  assign sum6 = $signed({3'b0, predict6}) + $signed({offset_residual6[15], offset_residual6 & mask6});
  assign recon6 = sum6[16] ? 14'd0 : (sum6[15:14] != 2'd0) ? 14'h3FFF : sum6[13:0];

  always_ff @(posedge clk) begin
    if (valid6) begin
      recon[x6[0]] <= recon6;
      line_word[x6[2:0]] <= recon6;
    end
  end

  // a is R(x-2, y), taken straight from stage 6 when that pixel is there
  always_ff @(posedge clk) begin
    if (valid6 && x6[0] == x4[0])
      left5 <= recon6;
    else
      left5 <= recon[x4[0]];
  end

  assign write_now = valid6 & (x6[2:0] == 3'd7);
  assign write_ram = odd_row6;
  assign write_address = x6[10:3];

  // Residual e = (r + h) >>> L (stage 7)

  logic               valid7;
  logic               first7;
  logic               last7;
  logic               frame_last7;
  logic [3:0]         header7;
  logic [15:0]        offset_residual7;
  logic [3:0]         level7;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid7 <= 1'b0;
    else
      valid7 <= valid6;
  end

  always_ff @(posedge clk) begin
    first7 <= first6;
    last7 <= last6;
    frame_last7 <= frame_last6;
    header7 <= header6;
    offset_residual7 <= offset_residual6;
    level7 <= level6;
  end

  assign residual_valid = valid7;
  assign residual = 15'($signed(offset_residual7) >>> level7);
  assign residual_first = first7;
  assign residual_level = header7;
  assign residual_segment_last = last7;
  assign residual_frame_last = frame_last7;

endmodule
