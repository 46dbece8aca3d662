// AXI write master
module axi_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic [3:0]       enc_cw_valid,
  output logic [3:0]       enc_cw_ready,
  input  logic [3:0][63:0] enc_cw_data,
  input  logic [3:0]       enc_cw_last,
  input  logic             frame_start,
  input  logic [27:0]      write_base,
  output logic [3:0]       drained,
  output logic [3:0][20:0] word_count,
  output logic [1:0]       fab_awid,
  output logic [39:0]      fab_awaddr,
  output logic [7:0]       fab_awlen,
  output logic             fab_awvalid,
  input  logic             fab_awready,
  output logic [127:0]     fab_wdata,
  output logic [15:0]      fab_wstrb,
  output logic             fab_wlast,
  output logic             fab_wvalid,
  input  logic             fab_wready,
  input  logic [1:0]       fab_bid,
  input  logic             fab_bvalid,
  output logic             fab_bready
);

  localparam logic [39:0] BUFFER_BYTES = 40'd44040192;

  logic             port_clear;
  logic [3:0]       word_valid;
  logic [3:0]       word_ready;
  logic [3:0][63:0] word_data;
  logic [3:0]       word_last;
  logic [3:0][5:0]  word_ptr;
  logic [3:0][6:0]  fill;
  logic [3:0][6:0]  pending;
  logic [3:0]       last_seen;
  logic [3:0][16:0] burst_index;
  logic [3:0][4:0]  outstanding;
  logic [3:0][4:0]  read_ptr;
  logic [1:0][3:0]  half_request;
  logic [1:0]       half_grant_valid;
  logic [1:0][1:0]  half_grant;
  logic [1:0]       half_we;
  logic [1:0][6:0]  half_waddr;
  logic [1:0][63:0] half_wdata;
  logic [63:0]      lower_rdata;
  logic [63:0]      upper_rdata;

  // The pin clears the port's valid registers alone, so that its path stays one gate
  // long. Their next state is 0 anyway while the master is in reset.
  assign port_clear = !pin_rst_n;

  // Hold one word for each slice, with ready low while it is full. A word every other
  // cycle is twice the densest rate of the encoder.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        word_valid[s] <= 1'b0;
        enc_cw_ready[s] <= 1'b0;
      end else if (enc_cw_valid[s] && enc_cw_ready[s]) begin
        word_valid[s] <= 1'b1;
        enc_cw_ready[s] <= 1'b0;
      end else if (word_ready[s] || !word_valid[s]) begin
        word_valid[s] <= 1'b0;
        enc_cw_ready[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (enc_cw_valid[s] && enc_cw_ready[s]) begin
        word_data[s] <= enc_cw_data[s];
        word_last[s] <= enc_cw_last[s];
      end
    end
  end

  // Write even words to the lower buffer and odd words to the upper one, each with its
  // own write port and arbiter.
  for (genvar h = 0; h < 2; h++) begin : gen_half
    for (genvar s = 0; s < 4; s++) begin : gen_request
      assign half_request[h][s] = word_valid[s] && word_ptr[s][0] == 1'(h) && fill[s] != 7'd64;
    end

    round_robin4 u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (half_request[h]),
      .advance     (1'b1),
      .grant_valid (half_grant_valid[h]),
      .grant       (half_grant[h])
    );

    assign half_we[h] = half_grant_valid[h];
    assign half_waddr[h] = {half_grant[h], word_ptr[half_grant[h]][5:1]};
    assign half_wdata[h] = word_data[half_grant[h]];
  end

  for (genvar s = 0; s < 4; s++) begin : gen_ready
    assign word_ready[s] = (half_grant_valid[0] && half_grant[0] == 2'(s))
                        || (half_grant_valid[1] && half_grant[1] == 2'(s));
  end

  // choose the next burst
  logic [3:0]      burst_ready;
  logic [3:0][3:0] burst_beats;
  logic [3:0][6:0] burst_words;
  logic [3:0]      burst_odd;
  logic            aw_room;
  logic            aw_grant_valid;
  logic [1:0]      aw_grant;
  logic            aw_commit;
  logic            aw_odd;
  logic [2:0]      queue_count;
  logic            aw_taken;

  for (genvar s = 0; s < 4; s++) begin : gen_burst
    logic full;

    assign full = pending[s] >= 7'd16;
    assign burst_ready[s] = (full || (last_seen[s] && pending[s] != 7'd0))
                         && outstanding[s] != 5'd31;
    assign burst_beats[s] = full ? 4'd8 : 4'((pending[s] + 7'd1) >> 1);
    assign burst_words[s] = full ? 7'd16 : pending[s];
    assign burst_odd[s] = !full && pending[s][0];
  end

  // Commit only while the port register is empty, so that fab_awready reaches just
  // fab_awvalid and aw_taken. An address every other cycle is ample for bursts of
  // eight beats. The room counts each burst once, in the port register, in aw_taken
  // or in the queue, until its last beat is read.
  assign aw_room = 3'(queue_count + 3'(aw_taken) + 3'(fab_awvalid)) < 3'd4;
  assign aw_commit = !fab_awvalid && aw_room && aw_grant_valid;

  round_robin4 u_aw_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (burst_ready),
    .advance     (aw_commit),
    .grant_valid (aw_grant_valid),
    .grant       (aw_grant)
  );

  // issue base + slice * 11,010,048 + 128 * burst
  logic [27:0] aw_page;

  assign aw_page = write_base + 28'(13'(aw_grant) * 13'hA80) + 28'(burst_index[aw_grant][16:5]);

  always_ff @(posedge clk) begin
    if (port_clear)
      fab_awvalid <= 1'b0;
    else if (fab_awvalid)
      fab_awvalid <= !fab_awready;
    else
      fab_awvalid <= aw_commit;
  end

  always_ff @(posedge clk) begin
    if (aw_commit) begin
      fab_awid <= aw_grant;
      fab_awaddr <= {aw_page, burst_index[aw_grant][4:0], 7'd0};
      fab_awlen <= 8'(burst_beats[aw_grant] - 4'd1);
      aw_odd <= burst_odd[aw_grant];
    end
  end

  // queue bursts in address order
  logic [3:0][1:0] queue_slice;
  logic [3:0][2:0] queue_len;
  logic [3:0]      queue_odd;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic            queue_push;
  logic            queue_pop;

  // Push each accepted address a cycle later. The port register still holds it
  // then, because no burst is committed while fab_awvalid is high.
  always_ff @(posedge clk) begin
    if (!rst_n)
      aw_taken <= 1'b0;
    else
      aw_taken <= fab_awvalid && fab_awready;
  end

  assign queue_push = aw_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slice[queue_tail] <= fab_awid;
      queue_len[queue_tail] <= fab_awlen[2:0];
      queue_odd[queue_tail] <= aw_odd;
    end
  end

  // read beats for the W channel
  logic [1:0] w_slice;
  logic [2:0] beat;
  logic       w_final;
  logic       w_half;
  logic       w_issue;
  logic       w_advance;
  logic       fetch_valid;
  logic       fetch_last;
  logic       fetch_half;
  logic       spare_valid;
  logic       fetch_held;

  assign w_slice = queue_slice[queue_head];
  assign w_final = beat == queue_len[queue_head];
  assign w_half = w_final && queue_odd[queue_head];
  assign w_advance = !fab_wvalid || fab_wready;

  // A fetched beat moves on only while the spare is empty, and otherwise waits at
  // the buffers' outputs, which hold their word while re is low. Neither the read
  // nor the spare then depends on fab_wready.
  assign fetch_held = fetch_valid && spare_valid;
  assign w_issue = queue_count != 3'd0 && !fetch_held;
  assign queue_pop = w_issue && w_final;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= 3'd0;
    else if (w_issue)
      beat <= w_final ? 3'd0 : beat + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= w_issue || fetch_held;
  end

  always_ff @(posedge clk) begin
    if (w_issue) begin
      fetch_last <= w_final;
      fetch_half <= w_half;
    end
  end

  sram_stage u_lower (
    .clk   (clk),
    .we    (half_we[0]),
    .waddr (half_waddr[0]),
    .wdata (half_wdata[0]),
    .re    (w_issue),
    .raddr ({w_slice, read_ptr[w_slice]}),
    .rdata (lower_rdata)
  );

  sram_stage u_upper (
    .clk   (clk),
    .we    (half_we[1]),
    .waddr (half_waddr[1]),
    .wdata (half_wdata[1]),
    .re    (w_issue),
    .raddr ({w_slice, read_ptr[w_slice]}),
    .rdata (upper_rdata)
  );

  // drive W with a spare entry
  logic [129:0] fetch_beat;
  logic [129:0] spare;
  logic         w_half_strobe;

  assign fetch_beat = {fetch_last, fetch_half, fetch_half ? 64'd0 : upper_rdata, lower_rdata};

  always_ff @(posedge clk) begin
    if (port_clear)
      fab_wvalid <= 1'b0;
    else if (w_advance)
      fab_wvalid <= spare_valid || fetch_valid;
  end

  always_ff @(posedge clk) begin
    if (w_advance)
      {fab_wlast, w_half_strobe, fab_wdata} <= spare_valid ? spare : fetch_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else
      spare_valid <= !w_advance && (spare_valid || fetch_valid);
  end

  always_ff @(posedge clk) begin
    if (!spare_valid)
      spare <= fetch_beat;
  end

  assign fab_wstrb = {{8{!w_half_strobe}}, 8'hFF};

  // count write responses
  logic       response_valid;
  logic [1:0] response_id;

  always_ff @(posedge clk) begin
    if (!rst_n || port_clear)
      fab_bready <= 1'b0;
    else
      fab_bready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= fab_bvalid && fab_bready;
    response_id <= fab_bid;
  end

  // keep pointers and counts
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic       written;
    logic       committed;
    logic       fetched;
    logic       answered;
    logic [1:0] freed;

    assign written = word_valid[s] && word_ready[s];
    assign committed = aw_commit && aw_grant == 2'(s);
    assign fetched = w_issue && w_slice == 2'(s);
    assign answered = response_valid && response_id == 2'(s);
    assign freed = fetched ? (w_half ? 2'd1 : 2'd2) : 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_ptr[s] <= 6'd0;
        read_ptr[s] <= 5'd0;
        fill[s] <= 7'd0;
        pending[s] <= 7'd0;
        last_seen[s] <= 1'b0;
        burst_index[s] <= 17'd0;
        outstanding[s] <= 5'd0;
        drained[s] <= 1'b0;
      end else if (frame_start) begin
        word_ptr[s] <= 6'd0;
        read_ptr[s] <= 5'd0;
        fill[s] <= 7'd0;
        pending[s] <= 7'd0;
        last_seen[s] <= 1'b0;
        burst_index[s] <= 17'd0;
        drained[s] <= 1'b0;
      end else begin
        if (written)
          word_ptr[s] <= word_ptr[s] + 6'd1;
        if (fetched)
          read_ptr[s] <= read_ptr[s] + 5'd1;
        fill[s] <= fill[s] + 7'(written) - 7'(freed);
        pending[s] <= pending[s] + 7'(written) - (committed ? burst_words[s] : 7'd0);
        if (written && word_last[s])
          last_seen[s] <= 1'b1;
        if (committed)
          burst_index[s] <= burst_index[s] + 17'd1;
        outstanding[s] <= outstanding[s] + 5'(committed) - 5'(answered);
        drained[s] <= last_seen[s] && pending[s] == 7'd0 && outstanding[s] == 5'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_start)
        word_count[s] <= 21'd0;
      else if (written)
        word_count[s] <= word_count[s] + 21'd1;
    end

    // Checks wait two cycles after reset, since the reset registers power up at random
    a_single_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (written |-> !last_seen[s]));
  end

  // check the late push and the held beat
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (3'(queue_count + 3'(aw_taken) + 3'(fab_awvalid)) <= 3'd4));
  a_queue_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (aw_taken |-> !fab_awvalid && fab_awid == $past(fab_awid) && fab_awlen == $past(fab_awlen)));
  a_start_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (frame_start |-> queue_count == 3'd0 && !aw_taken && !fab_awvalid));
  a_fetch_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fetch_held |=> $stable(lower_rdata) && $stable(upper_rdata)));

  // check pages and buffer bounds
  logic [12:0] aw_page_end;
  logic [39:0] aw_buffer_start;
  logic [40:0] aw_end;

  assign aw_page_end = {1'b0, fab_awaddr[11:0]} + {1'b0, fab_awlen, 4'd0} + 13'd16;
  assign aw_buffer_start = {write_base, 12'd0};
  assign aw_end = {1'b0, fab_awaddr} + {29'd0, fab_awlen, 4'd0} + 41'd16;

  a_aw_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fab_awvalid |-> aw_page_end <= 13'h1000));
  a_aw_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fab_awvalid |-> fab_awaddr >= aw_buffer_start
                    && aw_end <= {1'b0, aw_buffer_start} + {1'b0, BUFFER_BYTES}));
  a_aw_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fab_awvalid |-> fab_awlen <= 8'd7));

endmodule
