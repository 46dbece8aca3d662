// Slice encoder bench
module enc_slice_tb;

  parameter int NOISE_SEGMENTS = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enc_pix_valid = 1'b0;
  logic        enc_pix_ready;
  logic [13:0] enc_pix_data = '0;
  logic        enc_cw_valid;
  logic        enc_cw_ready = 1'b0;
  logic [63:0] enc_cw_data;
  logic        enc_cw_last;
  logic        cfg_tab_we = 1'b0;
  logic [7:0]  cfg_tab_addr = '0;
  logic [3:0]  cfg_tab_data = '0;
  logic        cfg_start = 1'b0;
  logic [7:0]  cfg_height = '0;
  logic [8:0]  cfg_budget = '0;
  logic [3:0]  cfg_qstart = '0;
  logic        cfg_ref = 1'b0;
  logic        cfg_move = 1'b0;
  logic        cfg_enc_busy;
  logic        cfg_dec_busy;
  logic        ti_req_valid;
  logic        ti_req_ready = 1'b0;
  logic        ti_req_write;
  logic [7:0]  ti_req_row;
  logic [3:0]  ti_req_col;
  logic [8:0]  ti_req_size;
  logic [3:0]  ti_req_q;
  logic        ti_rsp_valid = 1'b0;
  logic [8:0]  ti_rsp_size = '0;
  logic [3:0]  ti_rsp_q = '0;
  logic [3:0]  scan_out;
  logic        dec_cw_valid = 1'b0;
  logic        dec_cw_ready;
  logic [63:0] dec_cw_data = '0;
  logic        dec_pix_valid;
  logic        dec_pix_ready = 1'b0;
  logic [13:0] dec_pix_data;

  billow_slice #(
    .NOISE_SEGMENTS (NOISE_SEGMENTS)
  ) dut (
    .enc_pix_valid (enc_pix_valid),
    .enc_pix_ready (enc_pix_ready),
    .enc_pix_data  (enc_pix_data),
    .enc_cw_valid  (enc_cw_valid),
    .enc_cw_ready  (enc_cw_ready),
    .enc_cw_data   (enc_cw_data),
    .enc_cw_last   (enc_cw_last),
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
    .cfg_dec_busy  (cfg_dec_busy),
    .ti_req_valid  (ti_req_valid),
    .ti_req_ready  (ti_req_ready),
    .ti_req_write  (ti_req_write),
    .ti_req_row    (ti_req_row),
    .ti_req_col    (ti_req_col),
    .ti_req_size   (ti_req_size),
    .ti_req_q      (ti_req_q),
    .ti_rsp_valid  (ti_rsp_valid),
    .ti_rsp_size   (ti_rsp_size),
    .ti_rsp_q      (ti_rsp_q),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .dec_cw_valid  (dec_cw_valid),
    .dec_cw_ready  (dec_cw_ready),
    .dec_cw_data   (dec_cw_data),
    .dec_pix_valid (dec_pix_valid),
    .dec_pix_ready (dec_pix_ready),
    .dec_pix_data  (dec_pix_data)
  );

  always #1 clk = !clk;

  // Settings

  string folder;
  int    pix_gap = 0;
  int    cw_stall = 0;
  int    ti_stall = 0;
  int    dec_stall = 0;
  int    errors = 0;
  int    cycle = 0;
  int    progress = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Case files

  typedef logic [63:0] list_t [$];

  function automatic list_t read_hex(string path, bit needed);
    list_t values;
    logic [63:0] value;
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      if (needed)
        $fatal(1, "FAIL: cannot open %s", path);
      return values;
    end
    while ($fscanf(fd, "%h", value) == 1)
      values.push_back(value);
    $fclose(fd);
    return values;
  endfunction

  function automatic int read_info(string path, string key);
    string name;
    string text;
    int value = -1;
    int fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "FAIL: cannot open %s", path);
    while ($fscanf(fd, "%s %s", name, text) == 2)
      if (name == key)
        void'($sscanf(text, "%d", value));
    $fclose(fd);
    if (value < 0)
      $fatal(1, "FAIL: %s has no %s", path, key);
    return value;
  endfunction

  // Frame data

  list_t pixels;
  list_t words;
  list_t writes;
  list_t reads;
  list_t code;
  list_t decoded;

  // Pixel source

  int pixel_next = 0;
  int first_taken = -1;
  int last_taken = -1;
  int ready_low = 0;

  always @(posedge clk) begin
    if (enc_pix_valid && enc_pix_ready) begin
      if (first_taken < 0)
        first_taken = cycle;
      last_taken = cycle;
      pixel_next++;
    end else if (first_taken >= 0 && pixel_next < pixels.size() && !enc_pix_ready) begin
      ready_low++;
    end
    if (!(enc_pix_valid && !enc_pix_ready)) begin
      enc_pix_valid <= pixel_next < pixels.size() && !chance(pix_gap);
      enc_pix_data <= 14'(pixels[pixel_next]);
    end
  end

  // Compressed word sink

  int word_count = 0;

  always @(posedge clk) begin
    if (enc_cw_valid && enc_cw_ready) begin
      if (word_count >= words.size())
        fail($sformatf("extra word %h", enc_cw_data));
      else if (enc_cw_data != words[word_count])
        fail($sformatf("word %0d is %h, expected %h", word_count, enc_cw_data, words[word_count]));
      if (enc_cw_last != (word_count == words.size() - 1))
        fail($sformatf("word %0d has last %0b", word_count, enc_cw_last));
      word_count++;
      if (word_count % 2000 == 0)
        $display("  %0d of %0d words", word_count, words.size());
    end
    enc_cw_ready <= !chance(cw_stall);
  end

  // Tile index responder

  int write_count = 0;
  int read_count = 0;
  logic [12:0] response_queue [$];
  int response_delay [$];

  always @(posedge clk) begin
    ti_rsp_valid <= 1'b0;
    if (response_queue.size() != 0 && response_delay[0] <= cycle) begin
      ti_rsp_valid <= 1'b1;
      ti_rsp_size <= response_queue[0][8:0];
      ti_rsp_q <= response_queue[0][12:9];
      void'(response_queue.pop_front());
      void'(response_delay.pop_front());
    end
    if (ti_req_valid && ti_req_ready) begin
      if (ti_req_write) begin
        if (write_count >= writes.size())
          fail("extra index write");
        else if ({ti_req_row, ti_req_col, ti_req_q, ti_req_size} != 25'(writes[write_count]))
          fail($sformatf("index write %0d is row %0d column %0d size %0d q %0d, expected %h",
                         write_count, ti_req_row, ti_req_col, ti_req_size, ti_req_q,
                         writes[write_count]));
        write_count++;
      end else begin
        if (read_count >= reads.size()) begin
          fail("extra index read");
        end else begin
          if ({ti_req_row, ti_req_col} != 12'(reads[read_count] >> 13))
            fail($sformatf("index read %0d is row %0d column %0d", read_count, ti_req_row, ti_req_col));
          response_queue.push_back(13'(reads[read_count]));
          response_delay.push_back(cycle + 2 + $urandom_range(ti_stall / 4));
        end
        read_count++;
      end
    end
    ti_req_ready <= !chance(ti_stall);
  end

  // Reference words in, decoded pixels out

  int code_next = 0;
  int decoded_count = 0;
  bit decoding = 0;

  always @(posedge clk) begin
    if (dec_cw_valid && dec_cw_ready)
      code_next++;
    if (!(dec_cw_valid && !dec_cw_ready)) begin
      dec_cw_valid <= decoding && decoded_count < decoded.size();
      dec_cw_data <= (code_next < code.size()) ? code[code_next] : 64'd0;
    end
    if (dec_pix_valid && dec_pix_ready) begin
      if (decoded_count >= decoded.size())
        fail("extra decoded pixel");
      else if (dec_pix_data != 14'(decoded[decoded_count]))
        fail($sformatf("decoded pixel %0d is %h, expected %h", decoded_count, dec_pix_data,
                       14'(decoded[decoded_count])));
      decoded_count++;
    end
    dec_pix_ready <= !chance(dec_stall);
  end

  // Frame sequence

  task automatic write_tables(list_t tables);
    if (tables.size() != 4 * NOISE_SEGMENTS)
      $fatal(1, "FAIL: %0d table entries for %0d segments", tables.size(), NOISE_SEGMENTS);
    foreach (tables[entry]) begin
      @(posedge clk);
      cfg_tab_we <= 1'b1;
      cfg_tab_addr <= 8'(entry);
      cfg_tab_data <= 4'(tables[entry]);
    end
    @(posedge clk);
    cfg_tab_we <= 1'b0;
  endtask

  task automatic run_frame(string frame_folder, bit reference, list_t previous_words);
    int rows = read_info({frame_folder, "/info.txt"}, "rows");
    int waited = 0;
    pixels = read_hex({frame_folder, "/pixels.hex"}, 1);
    words = read_hex({frame_folder, "/words.hex"}, 1);
    writes = read_hex({frame_folder, "/index.hex"}, 1);
    reads.delete();
    decoded.delete();
    if (reference) begin
      reads = read_hex({frame_folder, "/reads.hex"}, 1);
      decoded = read_hex({frame_folder, "/decoded.hex"}, 1);
    end
    code = previous_words;
    if (rows % 32 != 0)
      $fatal(1, "FAIL: %0d rows is not a whole number of tile rows", rows);
    write_tables(read_hex({frame_folder, "/tables.hex"}, 1));
    pixel_next = 0;
    first_taken = -1;
    ready_low = 0;
    word_count = 0;
    write_count = 0;
    read_count = 0;
    code_next = 0;
    decoded_count = 0;
    $display("frame %s: %0d rows, %0d words, reference %0d", frame_folder, rows, words.size(), reference);

    @(posedge clk);
    cfg_start <= 1'b1;
    cfg_height <= 8'(rows / 32);
    cfg_budget <= 9'(read_info({frame_folder, "/info.txt"}, "budget"));
    cfg_qstart <= 4'(read_info({frame_folder, "/info.txt"}, "qstart"));
    cfg_ref <= reference;
    @(posedge clk);
    cfg_start <= 1'b0;
    decoding = reference;
    @(posedge clk);
    if (!cfg_enc_busy || cfg_dec_busy != reference)
      fail("busy flags did not rise after the start");

    // wait for both busy flags to fall
    while (cfg_enc_busy || cfg_dec_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * pixels.size() + 100000) begin
        fail("frame did not end");
        break;
      end
    end
    repeat (20) @(posedge clk);

    if (pixel_next != pixels.size())
      fail($sformatf("%0d of %0d pixels taken", pixel_next, pixels.size()));
    if (word_count != words.size())
      fail($sformatf("%0d of %0d words", word_count, words.size()));
    if (write_count != writes.size())
      fail($sformatf("%0d of %0d index writes", write_count, writes.size()));
    if (read_count != reads.size())
      fail($sformatf("%0d of %0d index reads", read_count, reads.size()));
    if (decoded_count != decoded.size())
      fail($sformatf("%0d of %0d decoded pixels", decoded_count, decoded.size()));
    $display("frame %s: %0d pixels in %0d cycles, ready low %0d cycles, %0d words, %0d index writes, %0d reads, %0d decoded",
             frame_folder, pixel_next, last_taken - first_taken + 1, ready_low, word_count,
             write_count, read_count, decoded_count);
    if (pix_gap == 0 && cw_stall == 0 && ti_stall == 0 && ready_low != 0)
      fail("pixel input stalled without backpressure");
  endtask

  initial begin
    list_t no_words;
    list_t first_words;
    if (!$value$plusargs("dump=%s", folder))
      $fatal(1, "FAIL: no +dump folder");
    void'($value$plusargs("pix_gap=%d", pix_gap));
    void'($value$plusargs("cw_stall=%d", cw_stall));
    void'($value$plusargs("ti_stall=%d", ti_stall));
    void'($value$plusargs("dec_stall=%d", dec_stall));

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    run_frame({folder, "/frame0"}, 1'b0, no_words);

    // the decoder set takes the first frame's tables
    @(posedge clk);
    cfg_move <= 1'b1;
    @(posedge clk);
    cfg_move <= 1'b0;

    first_words = read_hex({folder, "/frame0/words.hex"}, 1);
    run_frame({folder, "/frame1"}, 1'b1, first_words);

    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
