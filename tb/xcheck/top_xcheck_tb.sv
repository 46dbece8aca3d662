// Top reset X check

`timescale 1ns / 1ps

module top_xcheck_tb;

  localparam int NOISE_SEGMENTS = billow_pkg::NOISE_SEGMENTS;
  localparam int STREAMS = 4;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int HEIGHT = 1;
  localparam int PIXELS = 2048 * 32 * HEIGHT;
  localparam int PACKET_WORDS = 10 + 4 * NOISE_SEGMENTS;
  localparam int RUN_CYCLE_LIMIT = 400_000;
  localparam int READ_LATENCY = 40;
  localparam int RESPONSE_LATENCY = 20;
  localparam int REPORTS_PER_PORT = 5;
  localparam logic [39:0] BASE [2] = '{40'h10_0000_0000, 40'h20_0000_0000};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [19:0]  scan_out;
  logic [3:0]   bl_in_valid = '0;
  logic [3:0]   bl_in_ready;
  logic [3:0]   bl_in_sof = '0;
  logic [55:0]  bl_in_data = '0;
  logic [3:0]   bl_out_valid;
  logic [3:0]   bl_out_ready = '1;
  logic [3:0]   bl_out_sof;
  logic [55:0]  bl_out_data;
  logic         bl_stat_valid;
  logic         bl_stat_ref;
  logic [13:0]  bl_stat_frame;
  logic [1:0]   fab_awid;
  logic [39:0]  fab_awaddr;
  logic [7:0]   fab_awlen;
  logic         fab_awvalid;
  logic         fab_awready = 1'b1;
  logic [127:0] fab_wdata;
  logic [15:0]  fab_wstrb;
  logic         fab_wlast;
  logic         fab_wvalid;
  logic         fab_wready = 1'b0;
  logic [1:0]   fab_bid = '0;
  logic         fab_bvalid = 1'b0;
  logic         fab_bready;
  logic [1:0]   fab_arid;
  logic [39:0]  fab_araddr;
  logic [7:0]   fab_arlen;
  logic         fab_arvalid;
  logic         fab_arready = 1'b1;
  logic [1:0]   fab_rid = '0;
  logic [127:0] fab_rdata = '0;
  logic         fab_rlast = 1'b0;
  logic         fab_rvalid = 1'b0;
  logic         fab_rready;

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

  always #5 clk = ~clk;

  // Port checks, one nanosecond ahead of each edge, so that zero-delay flops cannot race the bench

  int  cycle = 0;
  bit  strict = $test$plusargs("strict");
  bit  idle_check = 1'b0;
  bit  checking = 1'b0;
  int  failures = 0;
  int  reports [string];
  bit  unknown_fields [string];

  function automatic logic [127:0] bits(logic [127:0] value, int width);
    return value & ((128'd1 << width) - 128'd1);
  endfunction

  task automatic fail(string name, string text);
    failures++;
    if (reports[name]++ < REPORTS_PER_PORT)
      $display("XCHECK FAIL cycle %0d: %s %s", cycle, name, text);
  endtask

  task automatic control(string name, logic [127:0] value, int width);
    if (checking && $isunknown(bits(value, width)))
      fail(name, $sformatf("is %0h", bits(value, width)));
  endtask

  // Valid and ready outputs must be low through reset
  task automatic handshake(string name, logic [127:0] value, int width);
    if (idle_check && bits(value, width) !== '0)
      fail(name, $sformatf("is %0h during reset", bits(value, width)));
    control(name, value, width);
  endtask

  // Fields of a transfer must be known with their valid, and sideband fields also without it under +strict
  task automatic field(string name, logic valid, logic [127:0] value, int width, bit sideband = 1'b0);
    if (!checking || !$isunknown(bits(value, width)))
      return;
    if (valid === 1'b1 || (sideband && strict))
      control(name, value, width);
    else
      unknown_fields[name] = 1'b1;
  endtask

  task automatic check_ports();
    handshake("bl_in_ready", bl_in_ready, 4);
    handshake("bl_out_valid", bl_out_valid, 4);
    handshake("bl_stat_valid", bl_stat_valid, 1);
    handshake("fab_awvalid", fab_awvalid, 1);
    handshake("fab_wvalid", fab_wvalid, 1);
    handshake("fab_bready", fab_bready, 1);
    handshake("fab_arvalid", fab_arvalid, 1);
    handshake("fab_rready", fab_rready, 1);
    for (int stream = 0; stream < STREAMS; stream++) begin
      field($sformatf("bl_out_sof[%0d]", stream), bl_out_valid[stream], bl_out_sof[stream], 1, 1'b1);
      field($sformatf("bl_out_data[%0d]", stream), bl_out_valid[stream], bl_out_data[14 * stream +: 14], 14);
    end
    field("bl_stat_ref", bl_stat_valid, bl_stat_ref, 1, 1'b1);
    field("fab_awid", fab_awvalid, fab_awid, 2, 1'b1);
    field("fab_awlen", fab_awvalid, fab_awlen, 8, 1'b1);
    field("fab_wlast", fab_wvalid, fab_wlast, 1, 1'b1);
    field("fab_arid", fab_arvalid, fab_arid, 2, 1'b1);
    field("fab_arlen", fab_arvalid, fab_arlen, 8, 1'b1);
    field("bl_stat_frame", bl_stat_valid, bl_stat_frame, 14);
    field("fab_awaddr", fab_awvalid, fab_awaddr, 40);
    field("fab_wdata", fab_wvalid, fab_wdata, 128);
    field("fab_wstrb", fab_wvalid, fab_wstrb, 16);
    field("fab_araddr", fab_arvalid, fab_araddr, 40);
    field("scan_out", 1'b0, scan_out, 20);
  endtask

  // Blender streams, each with its packet or header ahead of a frame's pixels

  int           frames = 0;
  int           position [STREAMS];
  logic [13:0]  packet [2][PACKET_WORDS];
  int           words_taken [STREAMS];
  int           pixels_out [STREAMS];
  int           stat_pulses = 0;
  int           references = 0;

  function automatic void make_packet(int frame, bit reference);
    logic [13:0] sum = '0;
    packet[frame][0] = 14'h2D4B;
    packet[frame][1] = 14'(frame + 1);
    packet[frame][2] = 14'(HEIGHT);
    packet[frame][3] = 14'd300;
    packet[frame][4] = {9'd0, reference, 4'd5};
    for (int buffer = 0; buffer < 2; buffer++) begin
      packet[frame][5 + 2 * buffer] = BASE[buffer][25:12];
      packet[frame][6 + 2 * buffer] = BASE[buffer][39:26];
    end
    for (int entry = 0; entry < 4 * NOISE_SEGMENTS; entry++)
      packet[frame][9 + entry] = 14'($urandom % 15);
    for (int word = 0; word < PACKET_WORDS - 1; word++)
      sum += packet[frame][word];
    packet[frame][PACKET_WORDS - 1] = -sum;
  endfunction

  // Word and sof flag at a position of the stream
  function automatic logic [14:0] stream_word(int stream, int at);
    int lead = stream == 0 ? PACKET_WORDS : 1;
    int frame = at / (lead + PIXELS);
    int offset = at % (lead + PIXELS);
    if (offset == 0)
      return {1'b1, stream == 0 ? packet[frame][0] : 14'(frame + 1)};
    if (offset < lead)
      return {1'b0, packet[frame][offset]};
    return {1'b0, 14'((offset * 2957 + stream * 4099) ^ (offset >> 5))};
  endfunction

  function automatic int stream_length(int stream);
    return frames * ((stream == 0 ? PACKET_WORDS : 1) + PIXELS);
  endfunction

  // Fabric memory with in-order bursts

  typedef struct {
    logic [1:0]  id;
    logic [39:0] address;
    int          beats;
    int          due;
  } burst_t;

  logic [127:0] memory [longint];
  burst_t       write_bursts [$];
  burst_t       responses [$];
  burst_t       read_bursts [$];
  int           write_beat = 0;
  int           read_beat = 0;
  int           write_count = 0;
  int           read_count = 0;
  int           response_count = 0;
  int           beats_read = 0;

  function automatic bit fabric_idle();
    return write_bursts.size() == 0 && responses.size() == 0 && read_bursts.size() == 0;
  endfunction

  // Record the transfers that the coming edge makes
  always @(negedge clk) begin
    #4;
    cycle++;
    check_ports();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (bl_in_valid[stream] && bl_in_ready[stream] === 1'b1)
        position[stream]++;
      if (bl_out_valid[stream] === 1'b1 && bl_out_ready[stream])
        pixels_out[stream]++;
    end
    if (bl_stat_valid === 1'b1) begin
      stat_pulses++;
      references += bl_stat_ref === 1'b1;
    end
    if (fab_awvalid === 1'b1 && fab_awready) begin
      write_bursts.push_back('{fab_awid, fab_awaddr, int'(fab_awlen) + 1, 0});
      write_count++;
    end
    if (fab_wvalid === 1'b1 && fab_wready) begin
      memory[longint'(write_bursts[0].address >> 4) + write_beat] = fab_wdata;
      write_beat++;
      if (write_beat == write_bursts[0].beats) begin
        if (fab_wlast !== 1'b1)
          fail("fab_wlast", "is low on a burst's last beat");
        responses.push_back('{write_bursts[0].id, 40'd0, 0, cycle + RESPONSE_LATENCY});
        void'(write_bursts.pop_front());
        write_beat = 0;
      end
    end
    if (fab_bvalid && fab_bready === 1'b1) begin
      void'(responses.pop_front());
      response_count++;
    end
    if (fab_arvalid === 1'b1 && fab_arready) begin
      read_bursts.push_back('{fab_arid, fab_araddr, int'(fab_arlen) + 1, cycle + READ_LATENCY});
      read_count++;
    end
    if (fab_rvalid && fab_rready === 1'b1) begin
      read_beat++;
      beats_read++;
      if (read_beat == read_bursts[0].beats) begin
        void'(read_bursts.pop_front());
        read_beat = 0;
      end
    end
  end

  // Drive the next cycle's inputs
  always @(negedge clk) begin
    logic [14:0] word;
    longint beat;
    for (int stream = 0; stream < STREAMS; stream++) begin
      word = stream_word(stream, position[stream]);
      bl_in_valid[stream] <= position[stream] < stream_length(stream);
      bl_in_sof[stream] <= word[14];
      bl_in_data[14 * stream +: 14] <= word[13:0];
    end
    fab_wready <= write_bursts.size() > 0;
    fab_bvalid <= responses.size() > 0 && responses[0].due <= cycle;
    fab_bid <= responses.size() > 0 ? responses[0].id : 2'd0;
    if (read_bursts.size() > 0 && read_bursts[0].due <= cycle) begin
      beat = longint'(read_bursts[0].address >> 4) + read_beat;
      fab_rvalid <= 1'b1;
      fab_rid <= read_bursts[0].id;
      fab_rdata <= memory.exists(beat) ? memory[beat] : '0;
      fab_rlast <= read_beat == read_bursts[0].beats - 1;
    end else begin
      fab_rvalid <= 1'b0;
      fab_rlast <= 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit frames_done();
    for (int stream = 0; stream < STREAMS; stream++)
      if (position[stream] < stream_length(stream) || pixels_out[stream] < references * PIXELS)
        return 1'b0;
    return bl_out_valid === '0 && fab_awvalid === 1'b0 && fab_wvalid === 1'b0 && fab_arvalid === 1'b0 &&
           fabric_idle();
  endfunction

  task automatic run_frames(int count);
    int limit = cycle + RUN_CYCLE_LIMIT;
    frames += count;
    while (!frames_done() && cycle < limit)
      @(negedge clk);
    if (!frames_done())
      fail("run", $sformatf("did not finish %0d frames within %0d cycles", frames, RUN_CYCLE_LIMIT));
    else
      $display("cycle %0d: %0d frames done, %0d with reference output", cycle, frames, references);
  endtask

  task automatic finish_run();
    string names = "";
    foreach (unknown_fields[name])
      names = {names, names == "" ? "" : ", ", name};
    $display("transfers: stream words %0d %0d %0d %0d, output pixels %0d %0d %0d %0d, %0d status pulses",
             position[0], position[1], position[2], position[3], pixels_out[0], pixels_out[1],
             pixels_out[2], pixels_out[3], stat_pulses);
    $display("fabric: %0d write bursts, %0d responses, %0d read bursts, %0d beats read",
             write_count, response_count, read_count, beats_read);
    if (stat_pulses != frames || references != 1 || write_count == 0 || read_count == 0 || beats_read == 0)
      fail("run", "missed a kind of transfer");
    $display("fields X while their valid is low: %s", names == "" ? "none" : names);
    if (failures > 0)
      $error("XCHECK FAIL: %0d failed port samples", failures);
    else
      $display("XCHECK PASS");
    $finish;
  endtask

  initial begin
    foreach (position[stream]) begin
      position[stream] = 0;
      pixels_out[stream] = 0;
    end
    make_packet(0, 1'b1);
    make_packet(1, 1'b1);

    // Reset: rst_n is low at edges 1 to 4, and first high at edge 5
    $display("reset: rst_n low for %0d cycles, inputs idle", RESET_CYCLES);
    idle_check = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;

    // The units take their last reset at the edge after rst_n is first sampled high, and the ports must stay
    // idle for one edge more
    wait_cycles(2);
    checking = 1'b1;
    $display("cycle %0d: checking control outputs", cycle + 1);
    wait_cycles(1);
    idle_check = 1'b0;
    wait_cycles(IDLE_CYCLES);

    // A first frame, whose reference flag is forced off, then one with reference output
    $display("cycle %0d: first frame", cycle);
    run_frames(1);
    $display("cycle %0d: second frame", cycle);
    run_frames(1);

    wait_cycles(IDLE_CYCLES);
    finish_run();
  end

endmodule
