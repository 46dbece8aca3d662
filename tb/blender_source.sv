// Blender input stream

module blender_source
  import billow_bench_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        ready,
  input  longint      edge_cycle,
  input  logic        edge_run,
  input  logic        start,
  input  logic        stat_valid,
  input  logic [13:0] stat_frame,
  input  logic        random_valid,
  input  int unsigned random_seed,
  output logic        valid,
  output logic        sof,
  output logic [13:0] data,
  output logic        offers_pixel,
  output logic        reset_request,
  output logic        exhausted,
  output int          searches
);

  logic ready_sample;
  logic stat_valid_sample;
  logic [13:0] stat_frame_sample;
  bit searching;
  int search_record;
  int record;
  int position;
  int head_length;
  int record_length;
  int pixels_sent;
  int pause_record;
  int pause_position;
  int pause_left;
  bit [31:0] random_state;

  function automatic bit [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void open_record();
    head_length = (STREAM == 0) ? packet_length(record) : 1;
    record_length = head_length + COLUMNS * rows(record);
    position = 0;
    pixels_sent = 0;
  endfunction

  // Word at the current position of the current record
  function automatic bit [14:0] current_word();
    int pixel_index;
    if (position < head_length) begin
      if (STREAM == 0)
        return packet_word(record, position);
      return {1'b1, header(record)};
    end
    pixel_index = position - head_length;
    return {1'b0, pixel(style(record), seed(record), STREAM, pixel_index % COLUMNS,
                        pixel_index / COLUMNS)};
  endfunction

  initial begin
    valid = 1'b0;
    sof = 1'b0;
    data = '0;
    offers_pixel = 1'b0;
    reset_request = 1'b0;
    exhausted = 1'b0;
    ready_sample = 1'b0;
    stat_valid_sample = 1'b0;
    stat_frame_sample = '0;
    searching = 1'b0;
    search_record = -1;
    searches = 0;
    record = -1;
    position = 0;
    head_length = 0;
    record_length = 0;
    pixels_sent = 0;
    pause_record = -1;
    pause_position = -1;
    pause_left = 0;
    random_state = 32'h1;
  end

  // Sample the port half a cycle before the edge
  always @(negedge clk) begin
    ready_sample <= ready;
    stat_valid_sample <= stat_valid;
    stat_frame_sample <= stat_frame;
  end

  // Record of the applied frame at or after the current one, or -1
  function automatic int applied_record(bit [13:0] frame);
    for (int r = (record < 0 ? 0 : record); r < record_count; r++)
      if (header(r) == frame)
        return r;
    return -1;
  endfunction

  always @(posedge clk) begin
    bit transferred;
    bit [14:0] word;
    int slot;

    reset_request <= 1'b0;

    // Start with the first record
    if (start && record < 0) begin
      record = 0;
      random_state = random_seed ^ (32'h9E37_79B9 * (STREAM + 1));
      if (random_state == 0)
        random_state = 32'h1;
      open_record();
    end

    // Check the header search of streams 1 to 3. When a packet is applied before the
    // stream has sent the frame's header, the stream must take a word in every cycle
    // from the status pulse up to and including that header.
    if (STREAM != 0) begin
      if (edge_run !== 1'b1) begin
        searching = 1'b0;
      end else if (stat_valid_sample === 1'b1) begin
        search_record = applied_record(stat_frame_sample);
        searching = search_record > record || (search_record == record && position == 0);
        if (searching)
          searches++;
      end
      if (searching && ready_sample !== 1'b1)
        fail($sformatf("cycle %0d: input stream %0d not ready while searching for the header of frame %0d (record %0d word %0d offered)",
                       edge_cycle, STREAM, header(search_record), record, position));
      if (searching && valid && ready_sample && record == search_record && position == 0)
        searching = 1'b0;
    end

    // Account for a word taken at this edge
    transferred = valid && ready_sample;
    if (transferred) begin
      if (position >= head_length) begin
        slot = record * STREAMS + STREAM;
        if (input_first[slot] < 0)
          input_first[slot] = edge_cycle;
        input_last[slot] = edge_cycle;
        pixels_sent++;
        if (STREAM == 0 && reset_point(record) != 0 && pixels_sent == reset_point(record))
          reset_request <= 1'b1;
      end
      position++;
      if (position == record_length) begin
        record++;
        if (record < record_count)
          open_record();
      end
    end

    // Offer the next word
    if (record >= record_count) begin
      valid <= 1'b0;
      exhausted <= 1'b1;
    end else if (record >= 0 && (transferred || !valid)) begin

      // Start the pause once, when the word comes up
      if (record != pause_record || position != pause_position) begin
        pause_record = record;
        pause_position = position;
        pause_left = (position < head_length) ? 0
                   : pause_cycles(STREAM, position - head_length);
      end

      if (pause_left > 0) begin
        pause_left--;
        valid <= 1'b0;
      end else if (random_valid && random_next() % 100 < 30) begin
        valid <= 1'b0;
      end else begin
        word = current_word();
        valid <= 1'b1;
        sof <= word[14];
        data <= word[13:0];
        offers_pixel <= position >= head_length;
        slot = record * STREAMS + STREAM;
        if (position == head_length && input_offered[slot] < 0)
          input_offered[slot] = edge_cycle;
      end
    end
  end

endmodule
