// Configuration parser unit test
module tb;

  localparam int SEGMENTS = 16;
  localparam int LENGTH = 10 + 4 * SEGMENTS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        packet_valid = 1'b0;
  logic        packet_sof = 1'b0;
  logic [13:0] packet_data = 14'd0;
  logic        packet_ready;
  logic [13:0] frame_number;
  logic [27:0] write_base;
  logic [27:0] read_base;
  logic [3:0]  decoder_idle;
  logic [3:0]  write_drained = 4'h0;
  logic [3:0]  read_drained = 4'h0;
  logic        cfg_tab_we;
  logic [7:0]  cfg_tab_addr;
  logic [3:0]  cfg_tab_data;
  logic        cfg_start;
  logic [7:0]  cfg_height;
  logic [8:0]  cfg_budget;
  logic [3:0]  cfg_qstart;
  logic        cfg_ref;
  logic        cfg_move;
  logic [3:0]  cfg_enc_busy = 4'h0;
  logic [3:0]  cfg_dec_busy = 4'h0;

  int errors = 0;
  int starts = 0;
  int moves = 0;
  int table_writes = 0;
  logic [3:0] table_seen [4 * SEGMENTS];

  always #1 clk = !clk;

  config_parser #(
    .NOISE_SEGMENTS (SEGMENTS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .packet_valid  (packet_valid),
    .packet_sof    (packet_sof),
    .packet_data   (packet_data),
    .packet_ready  (packet_ready),
    .frame_number  (frame_number),
    .write_base    (write_base),
    .read_base     (read_base),
    .decoder_idle  (decoder_idle),
    .write_drained (write_drained),
    .read_drained  (read_drained),
    .cfg_tab_we    (cfg_tab_we),
    .cfg_tab_addr  (cfg_tab_addr),
    .cfg_tab_data  (cfg_tab_data),
    .cfg_start     (cfg_start),
    .cfg_height    (cfg_height),
    .cfg_budget    (cfg_budget),
    .cfg_qstart    (cfg_qstart),
    .cfg_ref       (cfg_ref),
    .cfg_move      (cfg_move),
    .cfg_enc_busy  (cfg_enc_busy),
    .cfg_dec_busy  (cfg_dec_busy)
  );

  // count starts, moves and writes
  always @(posedge clk) begin
    if (rst_n && cfg_start)
      starts++;
    if (rst_n && cfg_move)
      moves++;
    if (rst_n && cfg_tab_we) begin
      table_seen[cfg_tab_addr] = cfg_tab_data;
      table_writes++;
    end
  end

  // check the decoder settle window
  int since_start = 100;

  always @(posedge clk) begin
    since_start = cfg_start ? 0 : since_start + 1;
    if (rst_n && since_start < 4 && decoder_idle != 4'h0) begin
      errors++;
      $display("FAIL decoder idle %0d cycles after the start", since_start);
    end
  end

  // answer starts like the slices
  always @(posedge clk) begin
    if (rst_n && cfg_start) begin
      write_drained <= 4'h0;
      read_drained <= 4'h0;
      cfg_enc_busy <= 4'hF;
      cfg_dec_busy <= {4{cfg_ref}};
    end
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end else begin
      $display("pass %s", what);
    end
  endtask

  // build a valid packet
  task automatic make_packet(output logic [14:0] words [LENGTH], input int frame, input int height,
                             input int budget, input int start, input bit reference, input int seed);
    words[0] = {1'b1, 14'h2D4B};
    words[1] = {1'b0, 14'(frame)};
    words[2] = {1'b0, 14'(height)};
    words[3] = {1'b0, 14'(budget)};
    words[4] = {1'b0, 9'd0, reference, 4'(start)};
    words[5] = {1'b0, 14'h0123};
    words[6] = {1'b0, 14'h0004};
    words[7] = {1'b0, 14'h2A00};
    words[8] = {1'b0, 14'h0005};
    for (int entry = 0; entry < 4 * SEGMENTS; entry++)
      words[9 + entry] = {1'b0, 10'd0, 4'((entry * 7 + seed) % 15)};
    seal(words);
  endtask

  task automatic seal(inout logic [14:0] words [LENGTH]);
    logic [13:0] sum;

    sum = 14'd0;
    for (int index = 0; index < LENGTH - 1; index++)
      sum += words[index][13:0];
    words[LENGTH - 1] = {1'b0, 14'd0 - sum};
  endtask

  // drive at the falling edge
  task automatic send_word(input logic [14:0] word);
    packet_valid = 1'b1;
    packet_sof = word[14];
    packet_data = word[13:0];
    while (!packet_ready)
      @(negedge clk);
    @(negedge clk);
    packet_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [14:0] words [LENGTH]);
    for (int index = 0; index < LENGTH; index++)
      send_word(words[index]);
    repeat (4) @(negedge clk);
  endtask

  // run a frame to its end
  task automatic finish_frame();
    repeat (20) @(negedge clk);
    check(!packet_ready, "no packet search while the frame runs");
    cfg_enc_busy = 4'h0;
    cfg_dec_busy = 4'h0;
    repeat (3) @(negedge clk);
    check(moves == 0 || cfg_move == 1'b0, "no move before the masters drain");
    write_drained = 4'hF;
    read_drained = 4'hF;
    repeat (6) @(negedge clk);
  endtask

  task automatic expect_rejected(input logic [14:0] words [LENGTH], input string what);
    int earlier;

    earlier = starts;
    send_packet(words);
    check(starts == earlier && packet_ready, {"rejected: ", what});
  endtask

  logic [14:0] packet [LENGTH];
  logic [14:0] bad [LENGTH];
  int before_moves;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("good packet after reset");
    send_word({1'b0, 14'h2D4B});
    send_word({1'b0, 14'h1111});
    make_packet(packet, 100, 2, 300, 5, 1'b1, 3);
    send_packet(packet);
    check(starts == 1, "first packet applied");
    check(cfg_height == 8'd2 && cfg_budget == 9'd300 && cfg_qstart == 4'd5, "fields");
    check(cfg_ref == 1'b0, "reference forced off after reset");
    check(frame_number == 14'd100, "frame number");
    check(write_base == 28'h0010123 && read_base == 28'h0016A00, "buffer 0 written first");
    check(table_writes == 4 * SEGMENTS, "table writes counted");
    for (int entry = 0; entry < 4 * SEGMENTS; entry++)
      if (table_seen[entry] !== 4'((entry * 7 + 3) % 15)) begin
        errors++;
        $display("FAIL table entry %0d", entry);
      end
    check(!packet_ready, "stream 0 released to the pixels");

    before_moves = moves;
    finish_frame();
    check(moves == before_moves + 1, "move after all slices are done");
    check(packet_ready, "search resumes after the move");

    $display("same height with a reference");
    make_packet(packet, 101, 2, 300, 5, 1'b1, 4);
    send_packet(packet);
    check(starts == 2 && cfg_ref == 1'b1, "reference kept");
    check(write_base == 28'h0016A00 && read_base == 28'h0010123, "buffers swap");
    finish_frame();

    $display("bad packets");
    make_packet(bad, 102, 0, 300, 5, 1'b1, 5);
    expect_rejected(bad, "height 0");
    make_packet(bad, 102, 193, 300, 5, 1'b1, 5);
    expect_rejected(bad, "height 193");
    make_packet(bad, 102, 2, 223, 5, 1'b1, 5);
    expect_rejected(bad, "budget 223");
    make_packet(bad, 102, 2, 449, 5, 1'b1, 5);
    expect_rejected(bad, "budget 449");
    make_packet(bad, 102, 2, 300, 15, 1'b1, 5);
    expect_rejected(bad, "start level 15");
    make_packet(bad, 102, 2, 300, 5, 1'b1, 5);
    bad[4][13] = 1'b1;
    seal(bad);
    expect_rejected(bad, "word 4 upper bits");
    make_packet(bad, 102, 2, 300, 5, 1'b1, 5);
    bad[5] = {1'b0, 14'h1601};
    bad[6] = {1'b0, 14'h3FFF};
    seal(bad);
    expect_rejected(bad, "buffer 0 past 2^40");
    make_packet(bad, 102, 2, 300, 5, 1'b1, 5);
    bad[7] = {1'b0, 14'h1601};
    bad[8] = {1'b0, 14'h3FFF};
    seal(bad);
    expect_rejected(bad, "buffer 1 past 2^40");
    make_packet(bad, 102, 2, 300, 5, 1'b1, 5);
    bad[20] = {1'b0, 14'd15};
    seal(bad);
    expect_rejected(bad, "table entry 15");
    make_packet(bad, 102, 2, 300, 5, 1'b1, 5);
    bad[21] = {1'b0, 14'h0011};
    seal(bad);
    expect_rejected(bad, "table entry upper bits");
    make_packet(bad, 102, 2, 300, 5, 1'b1, 5);
    bad[LENGTH - 1][0] = !bad[LENGTH - 1][0];
    expect_rejected(bad, "check word");
    make_packet(bad, 102, 2, 300, 5, 1'b1, 5);
    bad[30][14] = 1'b1;
    expect_rejected(bad, "stray sof");

    $display("limits that pass");
    make_packet(packet, 103, 192, 448, 14, 1'b1, 6);
    packet[5] = {1'b0, 14'h1600};
    packet[6] = {1'b0, 14'h3FFF};
    seal(packet);
    send_packet(packet);
    check(starts == 3, "height 192, budget 448, level 14, highest base");
    check(cfg_ref == 1'b0, "reference forced off on a height change");
    finish_frame();
    make_packet(packet, 104, 1, 224, 0, 1'b1, 7);
    send_packet(packet);
    check(starts == 4, "height 1, budget 224, level 0");
    finish_frame();

    $display("a packet restarting at a sof with the sync word");
    make_packet(packet, 105, 1, 224, 0, 1'b1, 8);
    for (int index = 0; index < 12; index++)
      send_word(packet[index]);
    send_packet(packet);
    check(starts == 5 && cfg_ref == 1'b1, "restarted packet applied");
    finish_frame();

    $display("reset in the middle of a frame");
    make_packet(packet, 106, 1, 224, 0, 1'b1, 9);
    send_packet(packet);
    cfg_enc_busy = 4'hF;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cfg_enc_busy = 4'h0;
    repeat (2) @(negedge clk);
    check(packet_ready, "search after reset");
    send_packet(packet);
    check(starts == 7 && cfg_ref == 1'b0, "reference forced off after a reset");

    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d checks)", errors);
    if (errors != 0)
      $error("parser test failed");
    $finish;
  end

endmodule
