// Billow-RFC top-level testbench

module billow_tb;
  import billow_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POWER_ON_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20_000;
  localparam int QUIET_CYCLES = 2_000;
  localparam int REFUSED_CYCLES = 200;
  localparam int FULL_RATE_LATENCY = 190;
  localparam int FIRST_PIXEL_SPREAD = 2;
  localparam longint CYCLE_LIMIT = 64'd50_000_000;

  // Run settings
  string test;
  string case_path;
  real period_ns;
  int read_latency;
  int response_latency;
  int stall_period;
  int stall_length;
  int unsigned random_seed;
  logic random_traffic;
  logic interleave;
  logic figures;
  logic first_cycle_check;
  logic rate_check;
  logic start;

  // Block ports
  logic clk;
  logic rst_n;
  logic [3:0] bl_in_valid;
  logic [3:0] bl_in_ready;
  logic [3:0] bl_in_sof;
  logic [55:0] bl_in_data;
  logic [3:0] bl_out_valid;
  logic [3:0] bl_out_ready;
  logic [3:0] bl_out_sof;
  logic [55:0] bl_out_data;
  logic bl_stat_valid;
  logic bl_stat_ref;
  logic [13:0] bl_stat_frame;
  logic [1:0] fab_awid;
  logic [39:0] fab_awaddr;
  logic [7:0] fab_awlen;
  logic fab_awvalid;
  logic fab_awready;
  logic [127:0] fab_wdata;
  logic [15:0] fab_wstrb;
  logic fab_wlast;
  logic fab_wvalid;
  logic fab_wready;
  logic [1:0] fab_bid;
  logic fab_bvalid;
  logic fab_bready;
  logic [1:0] fab_arid;
  logic [39:0] fab_araddr;
  logic [7:0] fab_arlen;
  logic fab_arvalid;
  logic fab_arready;
  logic [1:0] fab_rid;
  logic [127:0] fab_rdata;
  logic fab_rlast;
  logic fab_rvalid;
  logic fab_rready;
  logic [19:0] scan_out;

  // Reset phase of the edge about to come, set one cycle ahead
  longint edge_cycle;
  logic edge_reset;
  logic edge_reset_entry;
  logic edge_idle;
  logic edge_run;
  logic edge_first;
  logic edge_active;
  int low_edges_left;
  int edges_since_rise;

  // Run progress
  logic [3:0] reset_request;
  logic [3:0] exhausted;
  logic [3:0] offers_pixel;
  int searches [STREAMS];
  logic [3:0] slices_full;
  int refused_cycles [STREAMS];
  logic fabric_busy;
  logic finish;
  logic sink_done;
  logic fabric_done;
  logic monitor_done;
  logic progress_sample;
  logic pending_sample;
  longint stuck_cycles;
  longint quiet_cycles;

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

  for (genvar i = 0; i < STREAMS; i++) begin : source
    blender_source #(.STREAM(i)) u_source (
      .clk           (clk),
      .ready         (bl_in_ready[i]),
      .edge_cycle    (edge_cycle),
      .edge_run      (edge_run),
      .start         (start),
      .stat_valid    (bl_stat_valid),
      .stat_frame    (bl_stat_frame),
      .random_valid  (random_traffic),
      .random_seed   (random_seed),
      .valid         (bl_in_valid[i]),
      .sof           (bl_in_sof[i]),
      .data          (bl_in_data[14 * i +: 14]),
      .offers_pixel  (offers_pixel[i]),
      .reset_request (reset_request[i]),
      .exhausted     (exhausted[i]),
      .searches      (searches[i])
    );
  end

  blender_sink u_sink (
    .clk              (clk),
    .out_valid        (bl_out_valid),
    .out_sof          (bl_out_sof),
    .out_data         (bl_out_data),
    .stat_valid       (bl_stat_valid),
    .stat_ref         (bl_stat_ref),
    .stat_frame       (bl_stat_frame),
    .edge_cycle       (edge_cycle),
    .edge_active      (edge_active),
    .edge_reset_entry (edge_reset_entry),
    .random_ready     (random_traffic),
    .random_seed      (random_seed),
    .finish           (finish),
    .out_ready        (bl_out_ready),
    .done             (sink_done)
  );

  axi_fabric u_fabric (
    .clk              (clk),
    .edge_cycle       (edge_cycle),
    .edge_active      (edge_active),
    .edge_reset       (edge_reset),
    .edge_reset_entry (edge_reset_entry),
    .read_latency     (read_latency),
    .response_latency (response_latency),
    .stall_period     (stall_period),
    .stall_length     (stall_length),
    .slices_full      (slices_full),
    .random_stall     (random_traffic),
    .interleave       (interleave),
    .random_seed      (random_seed),
    .finish           (finish),
    .stat_valid       (bl_stat_valid),
    .stat_ref         (bl_stat_ref),
    .awid             (fab_awid),
    .awaddr           (fab_awaddr),
    .awlen            (fab_awlen),
    .awvalid          (fab_awvalid),
    .awready          (fab_awready),
    .wdata            (fab_wdata),
    .wstrb            (fab_wstrb),
    .wlast            (fab_wlast),
    .wvalid           (fab_wvalid),
    .wready           (fab_wready),
    .bid              (fab_bid),
    .bvalid           (fab_bvalid),
    .bready           (fab_bready),
    .arid             (fab_arid),
    .araddr           (fab_araddr),
    .arlen            (fab_arlen),
    .arvalid          (fab_arvalid),
    .arready          (fab_arready),
    .rid              (fab_rid),
    .rdata            (fab_rdata),
    .rlast            (fab_rlast),
    .rvalid           (fab_rvalid),
    .rready           (fab_rready),
    .busy             (fabric_busy),
    .done             (fabric_done)
  );

  stream_monitor u_stream_monitor (
    .clk               (clk),
    .edge_cycle        (edge_cycle),
    .edge_reset        (edge_reset),
    .edge_idle         (edge_idle),
    .edge_run          (edge_run),
    .edge_first        (edge_first),
    .first_cycle_check (first_cycle_check),
    .finish            (finish),
    .in_valid          (bl_in_valid),
    .in_ready          (bl_in_ready),
    .out_valid         (bl_out_valid),
    .out_ready         (bl_out_ready),
    .out_sof           (bl_out_sof),
    .out_data          (bl_out_data),
    .stat_valid        (bl_stat_valid),
    .stat_ref          (bl_stat_ref),
    .stat_frame        (bl_stat_frame),
    .done              (monitor_done)
  );

  axi_monitor u_axi_monitor (
    .clk               (clk),
    .edge_cycle        (edge_cycle),
    .edge_reset        (edge_reset),
    .edge_idle         (edge_idle),
    .edge_run          (edge_run),
    .edge_first        (edge_first),
    .first_cycle_check (first_cycle_check),
    .awid              (fab_awid),
    .awaddr            (fab_awaddr),
    .awlen             (fab_awlen),
    .awvalid           (fab_awvalid),
    .awready           (fab_awready),
    .wdata             (fab_wdata),
    .wstrb             (fab_wstrb),
    .wlast             (fab_wlast),
    .wvalid            (fab_wvalid),
    .wready            (fab_wready),
    .bready            (fab_bready),
    .arid              (fab_arid),
    .araddr            (fab_araddr),
    .arlen             (fab_arlen),
    .arvalid           (fab_arvalid),
    .arready           (fab_arready),
    .rready            (fab_rready)
  );

  // Settings of each run
  initial begin
    string error;
    int period_ps;
    int high_ps;

    start = 1'b0;
    clk = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("seed=%d", random_seed))
      random_seed = 1;
    read_latency = 40;
    response_latency = 20;
    stall_period = 0;
    stall_length = 0;
    random_traffic = 1'b0;
    interleave = 1'b1;
    figures = 1'b0;
    first_cycle_check = 1'b0;
    tile_row_pauses = 1'b0;
    case (test)
      "workload": figures = 1'b1;
      "tails", "midreset", "badpackets", "corrupt": ;
      "height": tile_row_pauses = 1'b1;
      "latency": begin
        read_latency = 190;
        interleave = 1'b0;
      end
      "dense": begin
        read_latency = 190;
        interleave = 1'b0;
        figures = 1'b1;
      end
      "backpressure": random_traffic = 1'b1;
      "firstcycle": first_cycle_check = 1'b1;
      "stalls": begin
        stall_period = 4_000;
        stall_length = 1_500;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    void'($value$plusargs("latency=%d", read_latency));
    void'($value$plusargs("response_latency=%d", response_latency));
    if (period_ns <= 0.0)
      fail($sformatf("clock period %f ns", period_ns));
    rate_check = !random_traffic && stall_period == 0;

    case_path = {"tests/cases/", test, ".hex"};
    void'($value$plusargs("case=%s", case_path));
    error = load_case(case_path);
    if (error != "")
      fail(error);
    if (tile_row_pauses && !paused_frame())
      fail($sformatf("case file %s has no checked frame of two or more tile rows to pause in", case_path));
    $display("test %s: %0d records from %s, period %0.3f ns, read latency %0d, write response latency %0d",
             test, record_count, case_path, period_ns, read_latency, response_latency);
    if (random_traffic)
      $display("random valid, ready and fabric stalls, seed %0d", random_seed);
    if (stall_period > 0)
      $display("fabric stalls of %0d cycles every %0d cycles, in turn on AW, W and AR",
               stall_length, stall_period);
    if (tile_row_pauses)
      $display("input streams pause for 1 to 16 cycles before the first pixel of each tile row after the first");
    if (rate_check)
      $display("every stream must move its pixels at one per cycle within a frame, pauses aside");
    start = 1'b1;

    // Run the clock in whole picoseconds, whatever the time unit
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    // verilator lint_off ZERODLY
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
    // verilator lint_on ZERODLY
  end

  // Power-on state, with edge 1 the first edge of reset
  initial begin
    rst_n = 1'b0;
    edge_cycle = 1;
    edge_reset = 1'b1;
    edge_reset_entry = 1'b1;
    edge_idle = 1'b0;
    edge_run = 1'b0;
    edge_first = 1'b0;

    // Judge nothing at the first edge, because the block's power-up state is random until reset acts
    edge_active = 1'b0;
    low_edges_left = POWER_ON_CYCLES - 1;
    edges_since_rise = 0;
    finish = 1'b0;
    progress_sample = 1'b0;
    pending_sample = 1'b0;
    slices_full = '0;
    foreach (refused_cycles[i])
      refused_cycles[i] = 0;
    stuck_cycles = 0;
    quiet_cycles = 0;
  end

  // Drive reset for the next edge and work out its phase. With rst_n sampled high
  // first at edge k, the units' registers leave reset at edge k+2, so the ports must
  // stay idle up to edge k+2 and the first transfer can come at edge k+3.
  always @(posedge clk) begin
    bit low;
    bit first;

    if (reset_request[0]) begin
      low_edges_left = RESET_CYCLES;
      $display("cycle %0d: block reset at the case's reset point", edge_cycle);
    end
    low = low_edges_left > 0;
    if (low)
      low_edges_left--;
    first = !low && edges_since_rise == 3;
    if (low)
      edges_since_rise = 0;
    else if (edges_since_rise < 4)
      edges_since_rise++;

    rst_n <= !low;
    edge_cycle <= edge_cycle + 1;
    edge_reset <= low;
    edge_reset_entry <= low && !edge_reset;
    edge_idle <= (low && edge_reset) || (!low && edges_since_rise < 4);
    edge_run <= !low && edges_since_rise >= 4;
    edge_first <= first;
    edge_active <= (low && !edge_reset) || (!low && edges_since_rise >= 4);
  end

  // Sample port activity half a cycle before the edge. Every bench module samples the
  // block there, so that the flip-flops of a zero-delay netlist cannot race the bench.
  always @(negedge clk) begin
    progress_sample <= |(bl_in_valid & bl_in_ready) || |(bl_out_valid & bl_out_ready)
                       || bl_stat_valid || (fab_awvalid && fab_awready)
                       || (fab_wvalid && fab_wready) || (fab_bvalid && fab_bready)
                       || (fab_arvalid && fab_arready) || (fab_rvalid && fab_rready);
    pending_sample <= |bl_out_valid || fab_awvalid || fab_wvalid || fab_arvalid || fabric_busy;
  end

  // Count the cycles for which each input stream has had a pixel refused
  always @(negedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (bl_in_valid[i] === 1'b1 && bl_in_ready[i] === 1'b0 && offers_pixel[i] === 1'b1)
        refused_cycles[i]++;
      else
        refused_cycles[i] = 0;
      slices_full[i] <= refused_cycles[i] >= REFUSED_CYCLES;
    end
  end

  // Watchdog and end of run
  always @(posedge clk) begin
    if (progress_sample === 1'b1) begin
      stuck_cycles = 0;
      quiet_cycles = 0;
    end else begin
      stuck_cycles++;
      if (pending_sample === 1'b1)
        quiet_cycles = 0;
      else
        quiet_cycles++;
    end

    if (stuck_cycles >= longint'(WATCHDOG_CYCLES))
      fail($sformatf("cycle %0d: no transfer at any port for %0d cycles; %s; %s; %s", edge_cycle,
                     WATCHDOG_CYCLES, input_state(), u_sink.state(), u_fabric.state()));
    if (edge_cycle >= CYCLE_LIMIT)
      fail($sformatf("cycle %0d: run exceeds its cycle limit", edge_cycle));

    if (!finish && exhausted[0] && quiet_cycles >= longint'(QUIET_CYCLES)) begin
      $display("cycle %0d: input stream 0 finished and the block idle, closing the run", edge_cycle);
      finish <= 1'b1;
    end

    if (finish && sink_done && fabric_done && monitor_done) begin
      for (int i = 1; i < STREAMS; i++)
        if (searches[i] == 0)
          fail($sformatf("input stream %0d never searched for a header after a frame start", i));
      $display("header searches checked on streams 1 to 3: %0d %0d %0d", searches[1],
               searches[2], searches[3]);
      check_first_pixels();
      if (rate_check)
        check_rates();
      if (figures)
        report_figures();
      $display("FIGURE cycles %0d", edge_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

  function automatic string input_state();
    return $sformatf("input streams at record/word %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                     source[0].u_source.record, source[0].u_source.position,
                     source[1].u_source.record, source[1].u_source.position,
                     source[2].u_source.record, source[2].u_source.position,
                     source[3].u_source.record, source[3].u_source.position);
  endfunction

  // Find a checked frame with a tile row to pause before
  function automatic bit paused_frame();
    for (int r = 0; r < record_count; r++)
      if (accepted(r) && checked(r) && frame_pauses(0, rows(r)) > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Check that every stream of every checked frame moved its pixels without a gap
  function automatic void check_rates();
    int frames;
    longint span;
    frames = 0;
    for (int r = 0; r < record_count; r++) begin
      if (!accepted(r) || !checked(r))
        continue;
      for (int i = 0; i < STREAMS; i++) begin
        span = input_last[r * STREAMS + i] - input_first[r * STREAMS + i] + 1;
        if (input_first[r * STREAMS + i] < 0
            || span != longint'(COLUMNS) * rows(r) + frame_pauses(i, rows(r)))
          fail($sformatf("record %0d input stream %0d took %0d pixels with %0d cycles of pauses over %0d cycles",
                         r, i, COLUMNS * rows(r), frame_pauses(i, rows(r)), span));
        if (!reference(r) || damaged_slices(r)[i] || read_latency > FULL_RATE_LATENCY)
          continue;
        span = output_last[r * STREAMS + i] - output_first[r * STREAMS + i] + 1;
        if (output_first[r * STREAMS + i] < 0 || span != longint'(expected_pixels(r, i)))
          fail($sformatf("record %0d output stream %0d sent %0d pixels over %0d cycles",
                         r, i, expected_pixels(r, i), span));
      end
      frames++;
    end
    if (frames == 0)
      fail("no checked frame for the rate check");
    $display("%0d frames moved every stream's pixels at one per cycle", frames);
  endfunction

  // Check that each frame's first pixels are taken together. Only frames whose four first
  // pixels all waited at the ports are judged, so that the blender adds no spread.
  function automatic void check_first_pixels();
    int frames;
    int slot;
    longint earliest;
    longint latest;
    longint offered;

    frames = 0;
    for (int r = 0; r < record_count; r++) begin
      if (!accepted(r) || !checked(r))
        continue;
      earliest = -1;
      latest = -1;
      offered = -1;
      for (int i = 0; i < STREAMS; i++) begin
        slot = r * STREAMS + i;
        if (input_first[slot] < 0)
          fail($sformatf("record %0d input stream %0d took no pixel", r, i));
        if (earliest < 0 || input_first[slot] < earliest)
          earliest = input_first[slot];
        if (input_first[slot] > latest)
          latest = input_first[slot];
        if (input_offered[slot] > offered)
          offered = input_offered[slot];
      end
      if (offered >= earliest)
        continue;
      if (latest - earliest > FIRST_PIXEL_SPREAD)
        fail($sformatf("record %0d took its first pixels at cycles %0d %0d %0d %0d, more than %0d cycles apart",
                       r, input_first[r * STREAMS], input_first[r * STREAMS + 1],
                       input_first[r * STREAMS + 2], input_first[r * STREAMS + 3],
                       FIRST_PIXEL_SPREAD));
      frames++;
    end
    if (rate_check && frames == 0)
      fail("no checked frame offered all four first pixels before the block took one");
    $display("%0d frames took their first pixels within %0d cycles of one another", frames,
             FIRST_PIXEL_SPREAD);
  endfunction

  // Pixels over the longest stream span of a frame, in Mpixel/s
  function automatic real frame_rate(longint pixels, longint first [STREAMS],
                                     longint last [STREAMS]);
    longint span;
    span = 0;
    for (int i = 0; i < STREAMS; i++) begin
      if (first[i] < 0)
        return -1.0;
      if (last[i] - first[i] + 1 > span)
        span = last[i] - first[i] + 1;
    end
    return pixels * 1000.0 / (span * period_ns);
  endfunction

  function automatic void report_figures();
    real rate;
    real input_rate;
    real output_rate;
    longint pixels;
    longint first [STREAMS];
    longint last [STREAMS];

    input_rate = -1.0;
    output_rate = -1.0;
    for (int r = 0; r < record_count; r++) begin
      if (!accepted(r) || !checked(r))
        continue;

      pixels = longint'(STREAMS) * COLUMNS * rows(r);
      for (int i = 0; i < STREAMS; i++) begin
        first[i] = input_first[r * STREAMS + i];
        last[i] = input_last[r * STREAMS + i];
      end
      rate = frame_rate(pixels, first, last);
      if (rate < 0.0)
        fail($sformatf("record %0d has an input stream without pixels", r));
      $display("record %0d input %0.1f Mpixel/s", r, rate);
      if (input_rate < 0.0 || rate < input_rate)
        input_rate = rate;

      if (!reference(r))
        continue;
      pixels = 0;
      for (int i = 0; i < STREAMS; i++) begin
        pixels += longint'(expected_pixels(r, i));
        first[i] = output_first[r * STREAMS + i];
        last[i] = output_last[r * STREAMS + i];
      end
      rate = frame_rate(pixels, first, last);
      if (rate < 0.0)
        fail($sformatf("record %0d has an output stream without pixels", r));
      $display("record %0d output %0.1f Mpixel/s", r, rate);
      if (output_rate < 0.0 || rate < output_rate)
        output_rate = rate;
    end

    if (input_rate < 0.0 || output_rate < 0.0)
      fail("the case has no checked frame with reference output for the throughput figures");
    $display("FIGURE mpixel_s_in %0.1f", input_rate);
    $display("FIGURE mpixel_s_out %0.1f", output_rate);
  endfunction

endmodule
