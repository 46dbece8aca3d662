// Write master unit test
module tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       enc_cw_valid = 4'h0;
  logic [3:0]       enc_cw_ready;
  logic [3:0][63:0] enc_cw_data = '0;
  logic [3:0]       enc_cw_last = 4'h0;
  logic             frame_start = 1'b0;
  logic [27:0]      write_base = 28'h0;
  logic [3:0]       drained;
  logic [3:0][20:0] word_count;
  logic [1:0]       fab_awid;
  logic [39:0]      fab_awaddr;
  logic [7:0]       fab_awlen;
  logic             fab_awvalid;
  logic             fab_awready = 1'b0;
  logic [127:0]     fab_wdata;
  logic [15:0]      fab_wstrb;
  logic             fab_wlast;
  logic             fab_wvalid;
  logic             fab_wready = 1'b0;
  logic [1:0]       fab_bid = 2'd0;
  logic             fab_bvalid = 1'b0;
  logic             fab_bready;

  int errors = 0;
  int seed = 1;
  int words [4];
  int bursts [4];
  int short_bursts [4];
  int half_beats [4];
  logic [63:0] memory [longint];
  logic [1:0]  aw_id [$];
  logic [39:0] aw_addr [$];
  int          aw_beats [$];
  logic [1:0]  b_pending [$];
  int          beat = 0;

  always #1 clk = !clk;

  axi_write dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pin_rst_n    (rst_n),
    .enc_cw_valid (enc_cw_valid),
    .enc_cw_ready (enc_cw_ready),
    .enc_cw_data  (enc_cw_data),
    .enc_cw_last  (enc_cw_last),
    .frame_start  (frame_start),
    .write_base   (write_base),
    .drained      (drained),
    .word_count   (word_count),
    .fab_awid     (fab_awid),
    .fab_awaddr   (fab_awaddr),
    .fab_awlen    (fab_awlen),
    .fab_awvalid  (fab_awvalid),
    .fab_awready  (fab_awready),
    .fab_wdata    (fab_wdata),
    .fab_wstrb    (fab_wstrb),
    .fab_wlast    (fab_wlast),
    .fab_wvalid   (fab_wvalid),
    .fab_wready   (fab_wready),
    .fab_bid      (fab_bid),
    .fab_bvalid   (fab_bvalid),
    .fab_bready   (fab_bready)
  );

  function automatic logic [63:0] word_value(input int frame, input int slice, input int index);
    return {16'(frame), 16'(slice), 32'(index * 32'h9E3779B1)};
  endfunction

  function automatic longint region(input int slice);
    return longint'({write_base, 12'd0}) + longint'(slice) * 11010048;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s", what);
  endtask

  // check addresses as accepted
  always @(negedge clk) begin
    fab_awready = $urandom_range(0, 3) != 0;
    fab_wready = $urandom_range(0, 4) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && fab_awvalid && fab_awready) begin
      int slice;
      int beats;

      slice = fab_awid;
      beats = fab_awlen + 1;
      if (fab_awaddr[11:0] + beats * 16 > 4096)
        fail($sformatf("burst at %h crosses 4 KB", fab_awaddr));
      if (longint'(fab_awaddr) < region(slice) || longint'(fab_awaddr) + beats * 16 > region(slice) + 11010048)
        fail($sformatf("burst at %h outside slice %0d's region", fab_awaddr, slice));
      if (fab_awaddr[6:0] != 7'd0)
        fail($sformatf("burst at %h not aligned to 128 bytes", fab_awaddr));
      if (beats != 8)
        short_bursts[slice]++;
      bursts[slice]++;
      aw_id.push_back(fab_awid);
      aw_addr.push_back(fab_awaddr);
      aw_beats.push_back(beats);
    end
  end

  // check beats in address order
  always @(posedge clk) begin
    if (rst_n && fab_wvalid && fab_wready) begin
      if (aw_id.size() == 0) begin
        fail("W beat ahead of its address");
      end else begin
        logic [39:0] address;

        address = aw_addr[0] + 40'(beat * 16);
        if (fab_wlast != (beat == aw_beats[0] - 1))
          fail($sformatf("WLAST wrong at %h", address));
        if (fab_wstrb == 16'h00FF) begin
          half_beats[aw_id[0]]++;
          if (!fab_wlast)
            fail("half beat before the end of a burst");
          if (fab_wdata[127:64] != 64'd0)
            fail("upper half of a half beat not 0");
        end else if (fab_wstrb != 16'hFFFF) begin
          fail($sformatf("WSTRB %h", fab_wstrb));
        end
        memory[address >> 3] = fab_wdata[63:0];
        if (fab_wstrb[15:8] != 8'h00)
          memory[(address >> 3) + 1] = fab_wdata[127:64];
        if (fab_wlast) begin
          b_pending.push_back(aw_id[0]);
          void'(aw_id.pop_front());
          void'(aw_addr.pop_front());
          void'(aw_beats.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // answer bursts late
  initial begin
    forever begin
      @(negedge clk);
      if (fab_bvalid && fab_bready) begin
        fab_bvalid = 1'b0;
      end else if (!fab_bvalid && b_pending.size() != 0 && $urandom_range(0, 2) == 0) begin
        fab_bid = b_pending.pop_front();
        fab_bvalid = 1'b1;
      end
    end
  end

  // send one slice's words
  task automatic send_words(input int frame, input int slice, input int count);
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(0, 3) == 0)
        @(negedge clk);
      enc_cw_valid[slice] = 1'b1;
      enc_cw_data[slice] = word_value(frame, slice, index);
      enc_cw_last[slice] = index == count - 1;
      while (!enc_cw_ready[slice])
        @(negedge clk);
      @(negedge clk);
      enc_cw_valid[slice] = 1'b0;
    end
  endtask

  task automatic run_frame(input int frame, input logic [27:0] base, input int count [4]);
    int waited;

    write_base = base;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      bursts[slice] = 0;
      short_bursts[slice] = 0;
      half_beats[slice] = 0;
    end
    memory.delete();
    fork
      send_words(frame, 0, count[0]);
      send_words(frame, 1, count[1]);
      send_words(frame, 2, count[2]);
      send_words(frame, 3, count[3]);
    join
    waited = 0;
    while (drained != 4'hF && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (drained != 4'hF)
      fail($sformatf("frame %0d: drained %b", frame, drained));
    for (int slice = 0; slice < 4; slice++) begin
      int full;
      int tail;

      full = count[slice] / 16;
      tail = count[slice] % 16;
      if (word_count[slice] != 21'(count[slice]))
        fail($sformatf("slice %0d: word count %0d, sent %0d", slice, word_count[slice], count[slice]));
      if (bursts[slice] != full + (tail != 0) || short_bursts[slice] != (tail != 0 && tail < 15))
        fail($sformatf("slice %0d: %0d bursts, %0d short", slice, bursts[slice], short_bursts[slice]));
      if (half_beats[slice] != count[slice] % 2)
        fail($sformatf("slice %0d: %0d half beats", slice, half_beats[slice]));
      for (int index = 0; index < count[slice]; index++) begin
        longint key;

        key = (region(slice) >> 3) + index;
        if (!memory.exists(key) || memory[key] !== word_value(frame, slice, index)) begin
          fail($sformatf("slice %0d word %0d not written", slice, index));
          break;
        end
      end
      if (memory.exists((region(slice) >> 3) + count[slice]))
        fail($sformatf("slice %0d: word written past the end", slice));
    end
    $display("frame %0d: words %0d %0d %0d %0d checked", frame, count[0], count[1], count[2], count[3]);
  endtask

  int counts [4];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    counts = '{37, 16, 1, 50};
    run_frame(1, 28'h0010000, counts);
    counts = '{299, 301, 128, 15};
    run_frame(2, 28'h0016A00, counts);
    counts = '{3, 2, 177, 1000};
    run_frame(3, 28'hFFFD600, counts);

    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d errors)", errors);
    if (errors != 0)
      $error("write master test failed");
    $finish;
  end

endmodule
