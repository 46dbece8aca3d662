// Tile rate control

module rate_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  height,
  input  logic [8:0]  budget,
  input  logic [3:0]  qstart,
  input  logic        reference,
  output logic        open,
  output logic        idle,

  input  logic        segment_valid,
  input  logic [3:0]  segment_column,
  input  logic [4:0]  segment_index,
  input  logic [7:0]  segment_tile_row,
  output logic        segment_ready,
  output logic [3:0]  level,

  input  logic        report_valid,
  input  logic [5:0]  report_words,

  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [7:0]  request_row,
  output logic [3:0]  request_column,
  output logic [8:0]  request_size,
  output logic [3:0]  request_q,

  input  logic        response_valid,
  input  logic [8:0]  response_size,
  input  logic [3:0]  response_q
);

  localparam int QUEUE = 4;

  // D(L), the largest segment in words at level L
  function automatic logic [5:0] largest_segment(input int unsigned level_value);
    int unsigned widest;
    widest = (level_value == 0) ? 15 : 16 - level_value;
    return 6'((132 + 128 * widest + 63) / 64);
  endfunction

  // Frame settings

  logic [7:0]  tile_rows;
  logic [8:0]  budget_words;
  logic [11:0] budget_times7;
  logic [3:0]  start_level;
  logic        use_index;

  always_ff @(posedge clk) begin
    if (start) begin
      tile_rows <= height;
      budget_words <= budget;
      budget_times7 <= 12'(budget) * 12'd7;
      start_level <= qstart;
      use_index <= reference;
    end
  end

  // Tile column states

  logic [8:0] used [16];
  logic [3:0] tile_start [16];
  logic [3:0] next_start [16];

  // Request queue and its reservations

  logic [25:0] queue [QUEUE];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  reserved;
  logic        push_write;
  logic [25:0] write_entry;
  logic        push_read;
  logic [25:0] read_entry;
  logic        pop;
  logic        reserve;
  logic [4:0]  opening_column;
  logic        opening_read;
  logic        segment_reserve;

  // Every request holds a reservation from the segment that causes it to the pop.
  assign segment_ready = reserved != 3'(QUEUE);
  assign segment_reserve = segment_valid &&
                           (segment_index == 5'd31 ||
                            (segment_index == 5'd0 && use_index && segment_tile_row + 8'd1 != tile_rows));
  assign opening_read = !opening_column[4] && reserved != 3'(QUEUE);
  assign reserve = segment_reserve || opening_read;
  assign pop = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + 3'(reserve) - 3'(pop);
  end

  // reads of tile row 0 at frame start
  always_ff @(posedge clk) begin
    if (!rst_n)
      opening_column <= 5'h10;
    else if (start)
      opening_column <= reference ? 5'd0 : 5'h10;
    else if (opening_read)
      opening_column <= opening_column + 5'd1;
  end

  // Segment position (stage 1)

  logic       valid1;
  logic [3:0] column1;
  logic       tile_first1;
  logic       read_next1;
  logic [7:0] tile_row1;
  logic [9:0] allowance1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= segment_valid;
  end

  // B - 7 (31 - j), the words this segment may take before U
  always_ff @(posedge clk) begin
    column1 <= segment_column;
    tile_first1 <= segment_index == 5'd0;
    read_next1 <= segment_index == 5'd0 && use_index && segment_tile_row + 8'd1 != tile_rows;
    tile_row1 <= segment_tile_row;
    allowance1 <= 10'(budget_words) - 10'd217 + 10'({segment_index, 3'b000} - 8'(segment_index));
  end

  assign push_read = valid1 && read_next1;
  assign read_entry = {1'b0, tile_row1 + 8'd1, column1, 9'd0, 4'd0};

  // S and the room left after U (stage 2)

  logic               valid2;
  logic [3:0]         start2;
  logic signed [10:0] room2;
  logic [3:0]         start1;

  assign start1 = !tile_first1 ? tile_start[column1] : use_index ? next_start[column1] : start_level;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    start2 <= start1;
    room2 <= $signed({1'b0, allowance1}) - $signed({2'b0, used[column1]});
    if (valid1 && tile_first1)
      tile_start[column1] <= start1;
  end

  // Q = max(S, Qmin) (stage 3)

  logic [3:0] least_level;

  always_comb begin
    least_level = 4'd14;
    for (int candidate = 14; candidate >= 0; candidate--)
      if (room2 >= $signed({5'd0, largest_segment(candidate)}))
        least_level = 4'(candidate);
  end

  always_ff @(posedge clk) begin
    if (valid2)
      level <= (start2 > least_level) ? start2 : least_level;
  end

  // Segment sizes in pixel order update U and close each tile

  logic [3:0] report_column;
  logic [4:0] report_index;
  logic [7:0] report_tile_row;
  logic [8:0] report_used;

  assign report_used = used[report_column] + 9'(report_words);
  assign push_write = report_valid && report_index == 5'd31;
  assign write_entry = {1'b1, report_tile_row, report_column, report_used, tile_start[report_column]};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      report_column <= '0;
      report_index <= '0;
      report_tile_row <= '0;
    end else if (report_valid) begin
      report_column <= report_column + 4'd1;
      if (report_column == 4'd15) begin
        report_index <= report_index + 5'd1;
        if (report_index == 5'd31)
          report_tile_row <= report_tile_row + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int column = 0; column < 16; column++)
        used[column] <= '0;
    end else if (report_valid) begin
      used[report_column] <= push_write ? 9'd0 : report_used;
    end
  end

  // Index responses become next tile row's S

  logic [3:0] response_column;
  logic [4:0] opening_responses;
  logic [3:0] stored_q;
  logic [3:0] response_start;

  assign stored_q = (response_q == 4'd15) ? 4'd14 : response_q;

  always_comb begin
    if ({response_size, 3'b000} > budget_times7)
      response_start = (stored_q == 4'd14) ? 4'd14 : stored_q + 4'd1;
    else if ({response_size, 1'b0} < 10'(budget_words))
      response_start = (stored_q == 4'd0) ? 4'd0 : stored_q - 4'd1;
    else
      response_start = stored_q;
  end

  always_ff @(posedge clk) begin
    if (response_valid)
      next_start[response_column] <= response_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_column <= '0;
      opening_responses <= '0;
      open <= 1'b0;
    end else if (start) begin
      response_column <= '0;
      opening_responses <= '0;
      open <= !reference;
    end else if (response_valid) begin
      response_column <= response_column + 4'd1;
      if (!open) begin
        opening_responses <= opening_responses + 5'd1;
        open <= opening_responses == 5'd15;
      end
    end
  end

  // Request queue, where a tile's write and a read can arrive together

  logic [25:0] opening_entry;
  logic        push_first;
  logic [25:0] first_entry;
  logic        push_second;

  assign opening_entry = {1'b0, 8'd0, opening_column[3:0], 9'd0, 4'd0};
  assign push_first = push_write || push_read || opening_read;
  assign first_entry = push_write ? write_entry : push_read ? read_entry : opening_entry;
  assign push_second = push_write && push_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(push_first) + 2'(push_second);
      queue_read <= queue_read + 2'(pop);
      queue_count <= queue_count + 3'(push_first) + 3'(push_second) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_first)
      queue[queue_write] <= first_entry;
    if (push_second)
      queue[queue_write + 2'd1] <= read_entry;
  end

  assign request_valid = queue_count != 3'd0;
  assign {request_write, request_row, request_column, request_size, request_q} = queue[queue_read];
  assign idle = reserved == 3'd0;

  // Checks wait two cycles after reset, since the reset registers power up at random
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (queue_count <= reserved));

endmodule
