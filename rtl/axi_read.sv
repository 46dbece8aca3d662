// AXI read master
module axi_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic             frame_start,
  input  logic             frame_ref,
  input  logic [27:0]      read_base,
  input  logic             frame_move,
  input  logic [3:0][20:0] write_count,
  input  logic [3:0]       decoder_idle,
  output logic [3:0]       drained,
  output logic [3:0]       dec_cw_valid,
  input  logic [3:0]       dec_cw_ready,
  output logic [3:0][63:0] dec_cw_data,
  output logic [1:0]       fab_arid,
  output logic [39:0]      fab_araddr,
  output logic [7:0]       fab_arlen,
  output logic             fab_arvalid,
  input  logic             fab_arready,
  input  logic [1:0]       fab_rid,
  input  logic [127:0]     fab_rdata,
  input  logic             fab_rlast,
  input  logic             fab_rvalid,
  output logic             fab_rready
);

  localparam logic [39:0] BUFFER_BYTES = 40'd44040192;

  logic              port_clear;
  logic [3:0]        running;
  logic [3:0][20:0]  recorded;
  logic [3:0][20:0]  request_left;
  logic [3:0][20:0]  feed_left;
  logic [3:0][17:0]  burst_index;
  logic [3:0][6:0]   reserved;
  logic [3:0][4:0]   write_ptr;
  logic [3:0][5:0]   read_ptr;
  logic [3:0][6:0]   stored;
  logic [3:0][3:0]   outstanding;
  logic [3:0]        hold_valid;
  logic [3:0][63:0]  hold_data;

  // The pin clears fab_arvalid alone, so that its path stays one gate long. Its next
  // state is 0 anyway while the master is in reset.
  assign port_clear = !pin_rst_n;

  // request 8 words while they fit
  logic [3:0]      ar_request;
  logic [3:0][2:0] ar_beats;
  logic [3:0][3:0] ar_words;
  logic            ar_grant_valid;
  logic [1:0]      ar_grant;
  logic            ar_commit;

  for (genvar s = 0; s < 4; s++) begin : gen_request
    logic full;

    assign full = request_left[s] >= 21'd8;
    assign ar_request[s] = running[s] && request_left[s] != 21'd0 && reserved[s] <= 7'd56;
    assign ar_beats[s] = full ? 3'd4 : 3'(({1'b0, request_left[s][2:0]} + 4'd1) >> 1);
    assign ar_words[s] = full ? 4'd8 : {1'b0, request_left[s][2:0]};
  end

  // Commit only while the port register is empty, so that fab_arready reaches just
  // fab_arvalid. An address every other cycle is ample for bursts of four beats.
  assign ar_commit = !fab_arvalid && ar_grant_valid;

  round_robin4 u_ar_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (ar_request),
    .advance     (ar_commit),
    .grant_valid (ar_grant_valid),
    .grant       (ar_grant)
  );

  // issue base + slice * 11,010,048 + 64 * burst
  logic [27:0] ar_page;

  assign ar_page = read_base + 28'(13'(ar_grant) * 13'hA80) + 28'(burst_index[ar_grant][17:6]);

  always_ff @(posedge clk) begin
    if (port_clear)
      fab_arvalid <= 1'b0;
    else if (fab_arvalid)
      fab_arvalid <= !fab_arready;
    else
      fab_arvalid <= ar_commit;
  end

  always_ff @(posedge clk) begin
    if (ar_commit) begin
      fab_arid <= ar_grant;
      fab_araddr <= {ar_page, burst_index[ar_grant][5:0], 6'd0};
      fab_arlen <= {5'd0, 3'(ar_beats[ar_grant] - 3'd1)};
    end
  end

  // store read data
  logic         beat_valid;
  logic [1:0]   beat_id;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_store;

  always_ff @(posedge clk) begin
    if (!rst_n || port_clear)
      fab_rready <= 1'b0;
    else
      fab_rready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= fab_rvalid && fab_rready;
    beat_id <= fab_rid;
    beat_last <= fab_rlast;
    beat_data <= fab_rdata;
  end

  assign beat_store = beat_valid && running[beat_id];

  // Read the staging buffer a word at a time for each slice. Even words sit in the
  // lower buffer and odd words in the upper one, and each has its own read port.
  logic [1:0][3:0]  fetch_request;
  logic [1:0]       fetch_grant_valid;
  logic [1:0][1:0]  fetch_grant;
  logic [1:0]       fetch_valid;
  logic [1:0][1:0]  fetch_slice;
  logic [1:0][63:0] fetch_data;

  for (genvar h = 0; h < 2; h++) begin : gen_fetch
    for (genvar s = 0; s < 4; s++) begin : gen_request
      assign fetch_request[h][s] = running[s] && !hold_valid[s] && stored[s] != 7'd0
                                && feed_left[s] != 21'd0 && read_ptr[s][0] == 1'(h)
                                && !(fetch_valid[0] && fetch_slice[0] == 2'(s))
                                && !(fetch_valid[1] && fetch_slice[1] == 2'(s));
    end

    round_robin4 u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (fetch_request[h]),
      .advance     (1'b1),
      .grant_valid (fetch_grant_valid[h]),
      .grant       (fetch_grant[h])
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        fetch_valid[h] <= 1'b0;
      else
        fetch_valid[h] <= fetch_grant_valid[h];
    end

    always_ff @(posedge clk) begin
      if (fetch_grant_valid[h])
        fetch_slice[h] <= fetch_grant[h];
    end

    sram_stage u_buffer (
      .clk   (clk),
      .we    (beat_store),
      .waddr ({beat_id, write_ptr[beat_id]}),
      .wdata (beat_data[64*h +: 64]),
      .re    (fetch_grant_valid[h]),
      .raddr ({fetch_grant[h], read_ptr[fetch_grant[h]][5:1]}),
      .rdata (fetch_data[h])
    );
  end

  // keep counts and pointers
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic       committed;
    logic       arrived;
    logic       finished;
    logic       fetched;
    logic [1:0] captured;
    logic       advance;
    logic       feed;

    assign committed = ar_commit && ar_grant == 2'(s);
    assign arrived = beat_store && beat_id == 2'(s);
    assign finished = beat_valid && beat_last && beat_id == 2'(s);
    assign fetched = (fetch_grant_valid[0] && fetch_grant[0] == 2'(s))
                  || (fetch_grant_valid[1] && fetch_grant[1] == 2'(s));
    assign captured[0] = fetch_valid[0] && fetch_slice[0] == 2'(s);
    assign captured[1] = fetch_valid[1] && fetch_slice[1] == 2'(s);
    assign advance = !dec_cw_valid[s] || dec_cw_ready[s];
    assign feed = advance && feed_left[s] != 21'd0 && hold_valid[s];

    always_ff @(posedge clk) begin
      if (frame_move)
        recorded[s] <= write_count[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running[s] <= 1'b0;
        request_left[s] <= 21'd0;
        feed_left[s] <= 21'd0;
        burst_index[s] <= 18'd0;
        reserved[s] <= 7'd0;
        write_ptr[s] <= 5'd0;
        read_ptr[s] <= 6'd0;
        stored[s] <= 7'd0;
        outstanding[s] <= 4'd0;
        drained[s] <= 1'b0;
      end else if (frame_start) begin
        running[s] <= frame_ref;
        request_left[s] <= recorded[s];
        feed_left[s] <= recorded[s];
        burst_index[s] <= 18'd0;
        reserved[s] <= 7'd0;
        write_ptr[s] <= 5'd0;
        read_ptr[s] <= 6'd0;
        stored[s] <= 7'd0;
        drained[s] <= 1'b0;
      end else begin
        if (decoder_idle[s])
          running[s] <= 1'b0;
        if (committed) begin
          request_left[s] <= request_left[s] - 21'(ar_words[s]);
          burst_index[s] <= burst_index[s] + 18'd1;
        end
        if (feed)
          feed_left[s] <= feed_left[s] - 21'd1;
        reserved[s] <= reserved[s] + (committed ? {3'd0, ar_beats[s], 1'b0} : 7'd0) - 7'(fetched);
        if (arrived)
          write_ptr[s] <= write_ptr[s] + 5'd1;
        if (fetched)
          read_ptr[s] <= read_ptr[s] + 6'd1;
        stored[s] <= stored[s] + (arrived ? 7'd2 : 7'd0) - 7'(fetched);
        outstanding[s] <= outstanding[s] + 4'(committed) - 4'(finished);
        drained[s] <= !running[s] && outstanding[s] == 4'd0 && !hold_valid[s] && captured == 2'b00
                      && !dec_cw_valid[s];
      end
    end

    // Pass each word through a register to the port register. Zero words follow once
    // the recorded count has run out, until the decoder ends.
    always_ff @(posedge clk) begin
      if (!rst_n || !running[s]) begin
        hold_valid[s] <= 1'b0;
        dec_cw_valid[s] <= 1'b0;
      end else begin
        if (captured != 2'b00)
          hold_valid[s] <= 1'b1;
        else if (feed_left[s] == 21'd0 || feed)
          hold_valid[s] <= 1'b0;
        if (advance)
          dec_cw_valid[s] <= feed_left[s] == 21'd0 || hold_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (captured != 2'b00)
        hold_data[s] <= captured[1] ? fetch_data[1] : fetch_data[0];
      if (advance)
        dec_cw_data[s] <= (feed_left[s] == 21'd0) ? 64'd0 : hold_data[s];
    end

    // Checks wait two cycles after reset, since the reset registers power up at random
    a_read_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (committed |-> request_left[s] != 21'd0));
    a_region_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (reserved[s] <= 7'd64));
  end

  // check pages and buffer bounds
  logic [12:0] ar_page_end;
  logic [39:0] ar_buffer_start;
  logic [40:0] ar_end;

  assign ar_page_end = {1'b0, fab_araddr[11:0]} + {1'b0, fab_arlen, 4'd0} + 13'd16;
  assign ar_buffer_start = {read_base, 12'd0};
  assign ar_end = {1'b0, fab_araddr} + {29'd0, fab_arlen, 4'd0} + 41'd16;

  a_ar_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fab_arvalid |-> ar_page_end <= 13'h1000));
  a_ar_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fab_arvalid |-> fab_araddr >= ar_buffer_start
                    && ar_end <= {1'b0, ar_buffer_start} + {1'b0, BUFFER_BYTES}));
  a_ar_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (fab_arvalid |-> fab_arlen <= 8'd3));

endmodule
