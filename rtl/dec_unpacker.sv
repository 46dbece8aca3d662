// Decoder word buffer and unpacker
module dec_unpacker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        cw_valid,
  output logic        cw_ready,
  input  logic [63:0] cw_data,
  input  logic        segment_start,
  input  logic        group_start,
  input  logic        segment_end,
  input  logic        last_group,
  input  logic        fire,
  input  logic        advance,
  output logic        bits_ok,
  output logic [3:0]  level,
  output logic [14:0] residual
);

  // Buffer four words in a ring
  logic [63:0] buffer [4];
  logic [2:0]  tail;
  logic [8:0]  pointer;
  logic [2:0]  words;
  logic        push;

  assign words = tail - pointer[8:6];
  assign cw_ready = !run || words != 3'd4;
  assign push = run && cw_valid && words != 3'd4;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[tail[1:0]] <= cw_data;
    end
  end

  // Fetch each group's width a group early, which keeps the search of the stream out of
  // the pointer loop. A segment's level comes with its first width. Fields start at
  // multiples of four bits, so a field never straddles two words and its address is kept
  // in nibbles.
  logic [6:0]  field_nibble;
  logic        field_header;
  logic        field_ready;
  logic [3:0]  next_width;
  logic [3:0]  next_level;
  logic [2:0]  field_word;
  logic        field_bypass;
  logic [63:0] field_source;
  logic        fetch;

  assign field_word = field_nibble[6:4] - pointer[8:6];

  // Take the field from the port when the buffer is empty, to save a cycle of latency at
  // the start of the frame.
  assign field_bypass = words == 3'd0 && push && field_nibble == pointer[8:2];
  assign field_source = field_bypass ? cw_data : buffer[field_nibble[5:4]];
  assign fetch = run && !field_ready && (field_word < words || field_bypass);

  // Advance the bit pointer
  logic [3:0] group_width;
  logic [3:0] width;
  logic [4:0] base;
  logic [8:0] value_end;
  logic [8:0] segment_tail;
  logic [8:0] next_pointer;
  logic [8:0] group_end;
  logic [6:0] next_field;

  assign width = group_start ? next_width : group_width;
  assign base = {2'b0, group_start, 2'b0} + {2'b0, segment_start, 2'b0};
  assign value_end = {3'b0, pointer[5:0]} + {4'b0, base} + {5'b0, width};
  assign segment_tail = pointer + {5'b0, group_width};
  assign group_end = pointer + {4'b0, base} + {3'b0, next_width, 2'b0};

  // A segment's last pixel is never a group start, so the rounding uses the registered width
  always_comb begin
    if (segment_end) begin
      next_pointer = {segment_tail[8:6] + {2'b0, segment_tail[5:0] != 6'd0}, 6'd0};
    end else begin
      next_pointer = pointer + {4'b0, base} + {5'b0, width};
    end
  end

  // Round the next header up to a word
  always_comb begin
    if (last_group) begin
      next_field = {group_end[8:6] + {2'b0, group_end[5:2] != 4'd0}, 4'd0};
    end else begin
      next_field = group_end[8:2];
    end
  end

  // Check that the pixel's bits are buffered
  always_comb begin
    if (group_start && !field_ready) begin
      bits_ok = 1'b0;
    end else if (words >= 3'd2) begin
      bits_ok = 1'b1;
    end else if (words == 3'd1) begin
      bits_ok = value_end <= 9'd64;
    end else begin
      bits_ok = value_end == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      tail <= 3'd0;
      pointer <= 9'd0;
      field_nibble <= 7'd0;
      field_header <= 1'b1;
      field_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (fire) begin
        pointer <= next_pointer;
      end
      if (fire && group_start) begin
        field_nibble <= next_field;
        field_header <= last_group;
        field_ready <= 1'b0;
      end else if (fetch) begin
        field_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      next_width <= field_header ? field_source[7:4] : field_source[4*field_nibble[3:0] +: 4];
      next_level <= field_source[3:0];
    end
    if (fire && group_start) begin
      group_width <= next_width;
    end
    if (fire && segment_start) begin
      level <= next_level;
    end
  end

  // Shift the value down
  logic [6:0]   value_start;
  logic [127:0] window;
  logic [127:0] aligned;
  logic [14:0]  value_chunk;
  logic [3:0]   value_width;

  assign value_start = {1'b0, pointer[5:0]} + {2'b0, base};
  assign window = {buffer[pointer[7:6] + 2'd1], buffer[pointer[7:6]]};
  assign aligned = window >> value_start;

  always_ff @(posedge clk) begin
    if (advance) begin
      value_chunk <= aligned[14:0];
      value_width <= width;
    end
  end

  // Extend the value's sign
  logic [15:0] sign_source;
  logic        value_sign;
  logic [14:0] value;

  assign sign_source = {value_chunk, 1'b0};
  assign value_sign = sign_source[value_width];

  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      value[bit_index] = bit_index < value_width ? value_chunk[bit_index] : value_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      residual <= value;
    end
  end

  // Check that group fields sit on nibbles
  // Checks wait two cycles after reset, since the reset registers power up at random
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fire && group_start |-> pointer[1:0] == 2'd0));

endmodule
