// Decoder unit bench
module dec_tb;

  parameter int NOISE_SEGMENTS = 32;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          start = 1'b0;
  logic [7:0]                    height = 8'd0;
  logic                          ref_en = 1'b0;
  logic [4*NOISE_SEGMENTS*4-1:0] table_flat = '0;
  logic                          cw_valid = 1'b0;
  logic                          cw_ready;
  logic [63:0]                   cw_data = '0;
  logic                          pix_valid;
  logic                          pix_ready = 1'b0;
  logic [13:0]                   pix_data;
  logic                          busy;

  decoder #(
    .NOISE_SEGMENTS(NOISE_SEGMENTS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .height    (height),
    .ref_en    (ref_en),
    .table_flat(table_flat),
    .cw_valid  (cw_valid),
    .cw_ready  (cw_ready),
    .cw_data   (cw_data),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .busy      (busy)
  );

  always #1 clk = !clk;

  // Load the case
  logic [63:0] words [$];
  logic [13:0] expected [$];
  int          rows;
  int          segments;
  int          cw_stall;
  int          pix_stall;
  int          frames;
  string       folder;
  int          errors = 0;

  task automatic read_hex64(input string path, ref logic [63:0] values [$]);
    int   fd;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(fd, "%h", value) == 1) begin
      values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic read_info(input string path);
    int    fd;
    string line;
    int    value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    rows = 0;
    segments = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "rows %d", value) == 1) begin
        rows = value;
      end
      if ($sscanf(line, "segments %d", value) == 1) begin
        segments = value;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    logic [63:0] values [$];
    read_info({folder, "/info.txt"});
    if (segments != NOISE_SEGMENTS) begin
      $fatal(1, "case has %0d noise segments, the bench %0d", segments, NOISE_SEGMENTS);
    end
    if (rows % 32 != 0 || rows == 0) begin
      $fatal(1, "case has %0d rows, not whole tile rows", rows);
    end
    read_hex64({folder, "/words.hex"}, words);
    read_hex64({folder, "/recon.hex"}, values);
    foreach (values[i]) begin
      expected.push_back(values[i][13:0]);
    end
    values = {};
    read_hex64({folder, "/tables.hex"}, values);
    if (values.size() != 4 * NOISE_SEGMENTS) begin
      $fatal(1, "tables.hex has %0d entries", values.size());
    end
    foreach (values[i]) begin
      table_flat[4*i +: 4] = values[i][3:0];
    end
    if (expected.size() != 2048 * rows) begin
      $fatal(1, "recon.hex has %0d pixels, expected %0d", expected.size(), 2048 * rows);
    end
    $display("case %s: %0d rows, %0d words, %0d pixels", folder, rows, words.size(), expected.size());
  endtask

  // Send the case's words, then zero words as the read master does
  int   word_index;
  int   next_index;
  logic feeding = 1'b0;
  logic restart = 1'b0;

  always @(posedge clk) begin
    if (restart) begin
      word_index <= 0;
      cw_valid <= 1'b0;
    end else if (!cw_valid || cw_ready) begin
      next_index = cw_valid ? word_index + 1 : word_index;
      word_index <= next_index;
      cw_valid <= feeding && $urandom_range(99) >= cw_stall;
      cw_data <= next_index < words.size() ? words[next_index] : 64'd0;
    end
  end

  // Take and check the pixels
  int   pixel_count;
  int   first_word_cycle;
  int   first_pixel_cycle;
  int   last_pixel_cycle;
  int   cycle = 0;
  logic held_valid = 1'b0;
  logic [13:0] held_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    pix_ready <= $urandom_range(99) >= pix_stall;
    if (cw_valid && cw_ready && first_word_cycle < 0 && busy) begin
      first_word_cycle <= cycle;
    end
    if (held_valid && (!pix_valid || pix_data != held_data)) begin
      $error("pixel %0d withdrawn or changed while waiting", pixel_count);
      errors++;
    end
    held_valid <= pix_valid && !pix_ready;
    held_data <= pix_data;
    if (pix_valid && pix_ready) begin
      if (pixel_count >= expected.size()) begin
        $error("extra pixel %h", pix_data);
        errors++;
      end else if (pix_data !== expected[pixel_count]) begin
        if (errors < 10) begin
          $error("pixel %0d (x %0d, y %0d): got %h, expected %h", pixel_count,
                 pixel_count % 2048, pixel_count / 2048, pix_data, expected[pixel_count]);
        end
        errors++;
      end
      if (pixel_count == 0) begin
        first_pixel_cycle <= cycle;
      end
      last_pixel_cycle <= cycle;
      pixel_count <= pixel_count + 1;
    end
  end

  task automatic run_frame(input int number);
    int idle;
    pixel_count = 0;
    first_word_cycle = -1;
    first_pixel_cycle = -1;
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    height = rows / 32;
    ref_en = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $error("frame %0d: busy low after start", number);
      errors++;
    end
    feeding = 1'b1;
    idle = 0;
    while (busy && idle < 10000) begin
      @(negedge clk);
      idle = pix_valid && pix_ready ? 0 : idle + 1;
      if (pixel_count % 16384 == 0 && pix_valid && pix_ready) begin
        $display("frame %0d: %0d of %0d pixels", number, pixel_count, expected.size());
      end
    end
    if (busy) begin
      $error("frame %0d: stalled at pixel %0d", number, pixel_count);
      errors++;
    end
    if (pixel_count != expected.size()) begin
      $error("frame %0d: %0d pixels, expected %0d", number, pixel_count, expected.size());
      errors++;
    end
    $display("frame %0d: %0d pixels, %0d of %0d words taken, first pixel %0d cycles after the first word, %0d cycles from first to last pixel",
             number, pixel_count, word_index, words.size(), first_pixel_cycle - first_word_cycle,
             last_pixel_cycle - first_pixel_cycle + 1);

    // Check latency and bubbles when neither side stalls
    if (cw_stall == 0 && pix_stall == 0) begin
      if (first_pixel_cycle - first_word_cycle > 6) begin
        $error("frame %0d: first pixel %0d cycles after the first word", number,
               first_pixel_cycle - first_word_cycle);
        errors++;
      end
      if (last_pixel_cycle - first_pixel_cycle + 1 != expected.size()) begin
        $error("frame %0d: %0d bubbles in the pixel stream", number,
               last_pixel_cycle - first_pixel_cycle + 1 - expected.size());
        errors++;
      end
    end

    // Offer leftover words while idle
    repeat (20) @(negedge clk);
    feeding = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("cw_stall=%d", cw_stall)) begin
      cw_stall = 0;
    end
    if (!$value$plusargs("pix_stall=%d", pix_stall)) begin
      pix_stall = 0;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 2;
    end
    load_case();
    $display("stalls: %0d%% on words, %0d%% on pixels", cw_stall, pix_stall);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Check that a start without a reference leaves the decoder idle
    height = rows / 32;
    ref_en = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    feeding = 1'b1;
    repeat (50) begin
      @(negedge clk);
      if (busy || pix_valid) begin
        $error("decoder active after a start without a reference");
        errors++;
        break;
      end
    end
    feeding = 1'b0;
    repeat (2) @(negedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      run_frame(frame);
    end

    if (errors == 0) begin
      $display("PASS dec_tb %s", folder);
    end else begin
      $display("FAIL dec_tb %s: %0d errors", folder, errors);
      $fatal(1, "decoder bench failed");
    end
    $finish;
  end

endmodule
