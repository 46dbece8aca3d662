// Spine system test with slice stand-ins
module tb;

  localparam int SEGMENTS = billow_pkg::NOISE_SEGMENTS;
  localparam int PACKET = 10 + 4 * SEGMENTS;
  localparam int RECORDS = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [19:0]  scan_out;
  logic [3:0]   bl_in_valid = 4'h0;
  logic [3:0]   bl_in_ready;
  logic [3:0]   bl_in_sof = 4'h0;
  logic [55:0]  bl_in_data = '0;
  logic [3:0]   bl_out_valid;
  logic [3:0]   bl_out_ready = 4'h0;
  logic [3:0]   bl_out_sof;
  logic [55:0]  bl_out_data;
  logic         bl_stat_valid;
  logic         bl_stat_ref;
  logic [13:0]  bl_stat_frame;
  logic [1:0]   fab_awid;
  logic [39:0]  fab_awaddr;
  logic [7:0]   fab_awlen;
  logic         fab_awvalid;
  logic         fab_awready = 1'b0;
  logic [127:0] fab_wdata;
  logic [15:0]  fab_wstrb;
  logic         fab_wlast;
  logic         fab_wvalid;
  logic         fab_wready = 1'b0;
  logic [1:0]   fab_bid = 2'd0;
  logic         fab_bvalid = 1'b0;
  logic         fab_bready;
  logic [1:0]   fab_arid;
  logic [39:0]  fab_araddr;
  logic [7:0]   fab_arlen;
  logic         fab_arvalid;
  logic         fab_arready = 1'b0;
  logic [1:0]   fab_rid = 2'd0;
  logic [127:0] fab_rdata = '0;
  logic         fab_rlast = 1'b0;
  logic         fab_rvalid = 1'b0;
  logic         fab_rready;

  // plan the frame records
  int plan_height [RECORDS] = '{1, 1, 1, 1, 2, 2};
  bit plan_accept [RECORDS] = '{1, 1, 0, 1, 1, 1};
  bit plan_ref [RECORDS] = '{0, 1, 0, 1, 0, 1};
  int plan_reset [RECORDS] = '{0, 0, 0, 0, 0, 0};

  int errors = 0;
  int latency = 60;
  bit full_rate = 1'b0;
  longint first_out [4];
  longint last_out [4];
  longint first_in [4];
  longint last_in [4];
  int seed = 1;
  longint cycle = 0;
  longint last_progress = 0;
  int applied = 0;
  int next_record = 0;
  int previous_record = -1;
  int out_count [4];
  int out_frame [4];
  bit out_due [4];
  logic [63:0] memory [longint];

  always #1 clk = !clk;

  billow_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .bl_in_valid   (bl_in_valid),
    .bl_in_ready   (bl_in_ready),
    .bl_in_sof     (bl_in_sof),
    .bl_in_data    (bl_in_data),
    .bl_out_valid  (bl_out_valid),
    .bl_out_ready  (bl_out_ready),
    .bl_out_sof    (bl_out_sof),
    .bl_out_data   (bl_out_data),
    .bl_stat_valid (bl_stat_valid),
    .bl_stat_ref   (bl_stat_ref),
    .bl_stat_frame (bl_stat_frame),
    .fab_awid      (fab_awid),
    .fab_awaddr    (fab_awaddr),
    .fab_awlen     (fab_awlen),
    .fab_awvalid   (fab_awvalid),
    .fab_awready   (fab_awready),
    .fab_wdata     (fab_wdata),
    .fab_wstrb     (fab_wstrb),
    .fab_wlast     (fab_wlast),
    .fab_wvalid    (fab_wvalid),
    .fab_wready    (fab_wready),
    .fab_bid       (fab_bid),
    .fab_bvalid    (fab_bvalid),
    .fab_bready    (fab_bready),
    .fab_arid      (fab_arid),
    .fab_araddr    (fab_araddr),
    .fab_arlen     (fab_arlen),
    .fab_arvalid   (fab_arvalid),
    .fab_arready   (fab_arready),
    .fab_rid       (fab_rid),
    .fab_rdata     (fab_rdata),
    .fab_rlast     (fab_rlast),
    .fab_rvalid    (fab_rvalid),
    .fab_rready    (fab_rready)
  );

  function automatic logic [13:0] pixel(input int frame, input int stream, input int index);
    logic [31:0] value;

    value = 32'(frame * 32'h27D4EB2F) ^ 32'(stream * 32'h165667B1) ^ 32'(index * 32'h9E3779B1);
    value ^= value >> 15;
    return value[13:0];
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("FAIL %0d: %s", cycle, what);
  endtask

  // drive the input streams
  task automatic send(input int stream, input bit sof, input logic [13:0] data);
    if (!full_rate && $urandom_range(0, 7) == 0)
      @(negedge clk);
    bl_in_valid[stream] = 1'b1;
    bl_in_sof[stream] = sof;
    bl_in_data[14 * stream +: 14] = data;
    while (!bl_in_ready[stream])
      @(negedge clk);
    @(negedge clk);
    bl_in_valid[stream] = 1'b0;
    last_progress = cycle;
    if (!sof) begin
      if (first_in[stream] == 0)
        first_in[stream] = cycle;
      last_in[stream] = cycle;
    end
  endtask

  task automatic send_packet(input int frame);
    logic [13:0] words [PACKET];
    logic [13:0] sum;

    words[0] = 14'h2D4B;
    words[1] = 14'(frame);
    words[2] = 14'(plan_height[frame]);
    words[3] = plan_accept[frame] ? 14'd300 : 14'd500;
    words[4] = {9'd0, 1'b1, 4'd6};
    words[5] = 14'h0010;
    words[6] = 14'h0000;
    words[7] = 14'h0020;
    words[8] = 14'h0001;
    for (int entry = 0; entry < 4 * SEGMENTS; entry++)
      words[9 + entry] = 14'((entry + frame) % 15);
    sum = 14'd0;
    for (int index = 0; index < PACKET - 1; index++)
      sum += words[index];
    words[PACKET - 1] = 14'd0 - sum;
    for (int index = 0; index < PACKET; index++)
      send(0, index == 0, words[index]);
  endtask

  task automatic stream_frames(input int stream);
    for (int frame = 0; frame < RECORDS; frame++) begin
      if (stream == 0)
        send_packet(frame);
      else
        send(stream, 1'b1, 14'(frame));
      for (int index = 0; index < 65536 * plan_height[frame]; index++) begin
        if (stream == 0 && plan_reset[frame] != 0 && index == plan_reset[frame]) begin
          $display("cycle %0d: reset in record %0d", cycle, frame);
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
        // send the sync word as a pixel
        send(stream, 1'b0, (index == 100) ? 14'h2D4B : pixel(frame, stream, index));
      end
    end
  endtask

  function automatic logic [13:0] expected_pixel(input int frame, input int stream, input int index);
    return (index == 100) ? 14'h2D4B : pixel(frame, stream, index);
  endfunction

  // check the reference output
  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      out_due = '{0, 0, 0, 0};
    if (rst_n && bl_stat_valid) begin
      while (next_record < RECORDS && !plan_accept[next_record])
        next_record++;
      $display("cycle %0d: frame %0d applied, reference %0d", cycle, bl_stat_frame, bl_stat_ref);
      if (bl_stat_frame != 14'(next_record))
        fail($sformatf("frame %0d applied, expected %0d", bl_stat_frame, next_record));
      if (bl_stat_ref != plan_ref[next_record])
        fail($sformatf("frame %0d: reference %0d", next_record, bl_stat_ref));
      for (int stream = 0; stream < 4; stream++) begin
        if (out_due[stream] && out_count[stream] != 65536 * plan_height[out_frame[stream]])
          fail($sformatf("stream %0d: %0d reference pixels", stream, out_count[stream]));
        out_due[stream] = bl_stat_ref;
        first_out[stream] = 0;
        first_in[stream] = 0;
        out_frame[stream] = previous_record;
        out_count[stream] = 0;
      end
      previous_record = next_record;
      next_record++;
      applied++;
      last_progress = cycle;
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (rst_n && bl_out_valid[stream] && bl_out_ready[stream]) begin
        if (!out_due[stream])
          fail($sformatf("stream %0d: pixel without a reference", stream));
        else if (bl_out_data[14 * stream +: 14] != expected_pixel(out_frame[stream], stream, out_count[stream])
                 || bl_out_sof[stream] != (out_count[stream] == 0))
          fail($sformatf("stream %0d pixel %0d: %h sof %0d", stream, out_count[stream],
                         bl_out_data[14 * stream +: 14], bl_out_sof[stream]));
        out_count[stream]++;
        last_progress = cycle;
        if (first_out[stream] == 0)
          first_out[stream] = cycle;
        last_out[stream] = cycle;
      end
    end
  end

  always @(negedge clk)
    bl_out_ready = (full_rate || $urandom_range(0, 15) != 0) ? 4'hF : 4'($urandom);

  // model the fabric memory
  logic [1:0]   aw_id [$];
  logic [39:0]  aw_addr [$];
  logic [1:0]   b_queue [$];
  longint       r_due [$];
  logic [1:0]   r_id [$];
  logic [39:0]  r_addr [$];
  int           r_beats [$];
  int           w_beat = 0;
  int           r_beat = 0;

  always @(negedge clk) begin
    fab_awready = full_rate || $urandom_range(0, 3) != 0;
    fab_wready = full_rate || $urandom_range(0, 5) != 0;
    fab_arready = full_rate || $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && fab_awvalid && fab_awready) begin
      aw_id.push_back(fab_awid);
      aw_addr.push_back(fab_awaddr);
    end
    if (rst_n && fab_wvalid && fab_wready) begin
      longint key;

      key = longint'(aw_addr[0] >> 3) + 2 * w_beat;
      memory[key] = fab_wdata[63:0];
      if (fab_wstrb[8])
        memory[key + 1] = fab_wdata[127:64];
      w_beat++;
      if (fab_wlast) begin
        b_queue.push_back(aw_id.pop_front());
        void'(aw_addr.pop_front());
        w_beat = 0;
      end
    end
    if (rst_n && fab_arvalid && fab_arready) begin
      r_due.push_back(cycle + latency);
      r_id.push_back(fab_arid);
      r_addr.push_back(fab_araddr);
      r_beats.push_back(fab_arlen + 1);
    end
  end

  // abandon bursts on reset
  always @(negedge clk) begin
    if (!rst_n) begin
      aw_id.delete();
      aw_addr.delete();
      b_queue.delete();
      r_due.delete();
      r_id.delete();
      r_addr.delete();
      r_beats.delete();
      w_beat = 0;
      r_beat = 0;
      fab_bvalid = 1'b0;
      fab_rvalid = 1'b0;
    end
    if (fab_bvalid && fab_bready)
      fab_bvalid = 1'b0;
    if (!fab_bvalid && b_queue.size() != 0 && $urandom_range(0, 1) == 0) begin
      fab_bid = b_queue.pop_front();
      fab_bvalid = 1'b1;
    end
    if (fab_rvalid && fab_rready) begin
      fab_rvalid = 1'b0;
      r_beat++;
      if (r_beat == r_beats[0]) begin
        void'(r_due.pop_front());
        void'(r_id.pop_front());
        void'(r_addr.pop_front());
        void'(r_beats.pop_front());
        r_beat = 0;
      end
    end
    if (!fab_rvalid && r_due.size() != 0 && r_due[0] <= cycle) begin
      longint key;

      key = longint'(r_addr[0] >> 3) + 2 * r_beat;
      fab_rid = r_id[0];
      fab_rdata = {memory.exists(key + 1) ? memory[key + 1] : 64'hDEAD, memory.exists(key) ? memory[key] : 64'hDEAD};
      fab_rlast = r_beat == r_beats[0] - 1;
      fab_rvalid = 1'b1;
    end
  end

  // check ports stay idle in reset
  int quiet = 3;

  always @(posedge clk) begin
    if (quiet > 0 && (|bl_in_ready || |bl_out_valid || bl_stat_valid || fab_awvalid || fab_wvalid
                      || fab_arvalid || fab_bready || fab_rready))
      fail("port active in reset");
    if (!rst_n)
      quiet = 3;
    else if (quiet > 0)
      quiet--;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", latency));
    full_rate = $test$plusargs("fullrate");
    void'($urandom(seed));
    if ($test$plusargs("midreset")) begin
      plan_height = '{1, 1, 1, 1, 1, 1};
      plan_accept = '{1, 1, 1, 1, 0, 1};
      plan_ref = '{0, 1, 0, 1, 0, 1};
      plan_reset = '{0, 30000, 0, 0, 0, 0};
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        fork
          stream_frames(0);
          stream_frames(1);
          stream_frames(2);
          stream_frames(3);
        join
        while (out_count[0] + out_count[1] + out_count[2] + out_count[3] < 4 * 65536 * plan_height[previous_record])
          @(negedge clk);
        repeat (100) @(negedge clk);
      end
      begin
        while (cycle - last_progress < 20000)
          @(negedge clk);
        fail("no progress for 20000 cycles");
      end
    join_any
    for (int stream = 0; stream < 4; stream++)
      if (out_due[stream] && out_count[stream] != 65536 * plan_height[out_frame[stream]])
        fail($sformatf("stream %0d: %0d reference pixels at the end", stream, out_count[stream]));
    if (dut.u_slice0.errors + dut.u_slice1.errors + dut.u_slice2.errors + dut.u_slice3.errors != 0)
      fail("slice stand-in errors");
    while (next_record < RECORDS && !plan_accept[next_record])
      next_record++;
    if (next_record != RECORDS)
      fail($sformatf("%0d frames applied", applied));
    $display("%0d frames in %0d cycles, fabric read latency %0d", applied, cycle, latency);
    for (int stream = 0; stream < 4; stream++) begin
      longint span_in;
      longint span_out;

      span_in = last_in[stream] - first_in[stream] + 1;
      span_out = last_out[stream] - first_out[stream] + 1;
      $display("stream %0d, last frame: %0d pixels in over %0d cycles, %0d out over %0d cycles", stream,
               65536 * plan_height[previous_record], span_in, out_count[stream], span_out);
      if (full_rate && (span_in > out_count[stream] + 8 || span_out > out_count[stream] + 8))
        fail($sformatf("stream %0d below one pixel a cycle", stream));
    end
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d errors)", errors);
    if (errors != 0)
      $error("system test failed");
    $finish;
  end

endmodule
