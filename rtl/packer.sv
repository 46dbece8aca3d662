// Bit stream packer

module packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        residual_valid,
  input  logic [14:0] residual,
  input  logic        residual_first,
  input  logic [3:0]  residual_level,
  input  logic        residual_segment_last,
  input  logic        residual_frame_last,
  output logic        group_taken,

  output logic        report_valid,
  output logic [5:0]  report_words,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_last
);

  localparam int QUEUE = 6;

  // Group assembly

  logic [1:0]  slot;
  logic [14:0] held [3];
  logic        held_first;
  logic [3:0]  held_level;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= '0;
    else if (residual_valid)
      slot <= slot + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (residual_valid && slot != 2'd3)
      held[slot] <= residual;
    if (residual_valid && slot == 2'd0) begin
      held_first <= residual_first;
      held_level <= residual_level;
    end
  end

  // Group width

  logic        valid1;
  logic [14:0] value1 [4];
  logic        first1;
  logic [3:0]  level1;
  logic        segment_last1;
  logic        frame_last1;
  logic [13:0] magnitude1;
  logic        nonzero1;
  logic [3:0]  width1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= residual_valid && slot == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (residual_valid && slot == 2'd3) begin
      value1[0] <= held[0];
      value1[1] <= held[1];
      value1[2] <= held[2];
      value1[3] <= residual;
      first1 <= held_first;
      level1 <= held_level;
      segment_last1 <= residual_segment_last;
      frame_last1 <= residual_frame_last;
    end
  end

  // W = 1 + bit length of the widest magnitude, and 0 for an all-zero group
  always_comb begin
    magnitude1 = '0;
    nonzero1 = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      magnitude1 = magnitude1 | (value1[lane][13:0] ^ {14{value1[lane][14]}});
      nonzero1 = nonzero1 | (value1[lane] != 15'd0);
    end
    width1 = nonzero1 ? 4'd1 : 4'd0;
    for (int bit_index = 0; bit_index < 14; bit_index++)
      if (magnitude1[bit_index])
        width1 = 4'(bit_index + 2);
  end

  // Group field

  logic        valid2;
  logic [14:0] value2 [4];
  logic        first2;
  logic [3:0]  level2;
  logic        segment_last2;
  logic        frame_last2;
  logic [3:0]  width2;
  logic [14:0] low_mask2;
  logic [63:0] body2;
  logic [67:0] field2;
  logic [6:0]  length2;
  logic [11:0] segment_bits;
  logic [11:0] segment_total2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    value2 <= value1;
    first2 <= first1;
    level2 <= level1;
    segment_last2 <= segment_last1;
    frame_last2 <= frame_last1;
    width2 <= width1;
  end

  // W, then four values of W bits each, least significant first
  assign low_mask2 = ~(15'h7FFF << width2);

  always_comb begin
    body2 = 64'(width2);
    for (int lane = 0; lane < 4; lane++)
      body2 = body2 | (64'(value2[lane] & low_mask2) << (4 + lane * width2));
  end

  assign field2 = first2 ? {body2, level2} : {4'd0, body2};
  assign length2 = {1'b0, width2, 2'b00} + (first2 ? 7'd8 : 7'd4);
  assign segment_total2 = (first2 ? 12'd0 : segment_bits) + 12'(length2);

  always_ff @(posedge clk) begin
    if (valid2)
      segment_bits <= segment_total2;
  end

  // segment size in words for rate control
  always_ff @(posedge clk) begin
    if (!rst_n)
      report_valid <= 1'b0;
    else
      report_valid <= valid2 && segment_last2;
  end

  always_ff @(posedge clk) begin
    report_words <= 6'((segment_total2 + 12'd63) >> 6);
  end

  // Group queue

  logic [76:0] queue [QUEUE];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic        take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (valid2)
        queue_write <= (queue_write == 3'(QUEUE - 1)) ? 3'd0 : queue_write + 3'd1;
      if (take)
        queue_read <= (queue_read == 3'(QUEUE - 1)) ? 3'd0 : queue_read + 3'd1;
      queue_count <= queue_count + 3'(valid2) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (valid2)
      queue[queue_write] <= {frame_last2, segment_last2, length2, field2};
  end

  assign group_taken = take;

  // Checks wait two cycles after reset, since the reset registers power up at random
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (!(valid2 && queue_count == 3'(QUEUE) && !take)));

  // Word assembly

  logic [191:0] bits;
  logic [7:0]   fill;
  logic         frame_end;
  logic [67:0]  head_field;
  logic [6:0]   head_length;
  logic         head_segment_last;
  logic         head_frame_last;
  logic         emit;
  logic [191:0] merged;
  logic [7:0]   fill_added;
  logic [7:0]   fill_flushed;

  always_comb begin
    {head_frame_last, head_segment_last, head_length, head_field} = '0;
    for (int entry = 0; entry < QUEUE; entry++)
      if (queue_read == 3'(entry))
        {head_frame_last, head_segment_last, head_length, head_field} = queue[entry];
  end

  // Take a group only while 68 more bits fit behind the fill.
  assign emit = fill[7:6] != 2'd0 && word_ready;
  assign take = queue_count != 3'd0 && fill <= 8'd124;

  assign merged = bits | (take ? (192'(head_field) << fill) : 192'd0);
  assign fill_added = fill + (take ? {1'b0, head_length} : 8'd0);
  // a segment ends on a word boundary
  assign fill_flushed = (take && head_segment_last) ? ((fill_added + 8'd63) & 8'hC0) : fill_added;

  // Reset clears the bits above the fill, into which later groups are ORed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      frame_end <= 1'b0;
      bits <= '0;
    end else begin
      fill <= fill_flushed - (emit ? 8'd64 : 8'd0);
      bits <= emit ? {64'd0, merged[191:64]} : merged;
      if (take && head_frame_last)
        frame_end <= 1'b1;
      else if (emit && fill == 8'd64)
        frame_end <= 1'b0;
    end
  end

  assign word_valid = emit;
  assign word_data = bits[63:0];
  assign word_last = frame_end && fill == 8'd64;

endmodule
