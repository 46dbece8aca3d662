// Slice reset X check

`timescale 1ns / 1ps

module slice_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TABLE_ENTRIES = 4 * billow_pkg::NOISE_SEGMENTS;
  localparam int FRAME_CYCLE_LIMIT = 200_000;
  localparam int RESPONSE_DELAY = 3;
  localparam int REPORTS_PER_PORT = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enc_pix_valid = 1'b0;
  logic        enc_pix_ready;
  logic [13:0] enc_pix_data = '0;
  logic        enc_cw_valid;
  logic        enc_cw_ready = 1'b1;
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
  logic        ti_req_ready = 1'b1;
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
  logic        dec_pix_ready = 1'b1;
  logic [13:0] dec_pix_data;

  billow_slice dut (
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

  always #5 clk = ~clk;

  // Port checks, one nanosecond ahead of each edge, so that zero-delay flops cannot race the bench

  int  cycle = 0;
  bit  strict = $test$plusargs("strict");
  bit  checking = 1'b0;
  int  failures = 0;
  int  reports [string];
  bit  unknown_fields [string];

  function automatic logic [63:0] bits(logic [63:0] value, int width);
    return value & ((64'd1 << width) - 64'd1);
  endfunction

  task automatic control(string name, logic [63:0] value, int width);
    if ($isunknown(bits(value, width)) && checking) begin
      failures++;
      if (reports[name]++ < REPORTS_PER_PORT)
        $display("XCHECK FAIL cycle %0d: %s is %0h", cycle, name, bits(value, width));
    end
  endtask

  // Fields of a transfer must be known with their valid, and sideband fields also without it under +strict
  task automatic field(string name, logic valid, logic [63:0] value, int width, bit sideband = 1'b0);
    if (!checking || !$isunknown(bits(value, width)))
      return;
    if (valid === 1'b1 || (sideband && strict))
      control(name, value, width);
    else
      unknown_fields[name] = 1'b1;
  endtask

  task automatic check_ports();
    control("enc_pix_ready", enc_pix_ready, 1);
    control("enc_cw_valid", enc_cw_valid, 1);
    control("cfg_enc_busy", cfg_enc_busy, 1);
    control("cfg_dec_busy", cfg_dec_busy, 1);
    control("ti_req_valid", ti_req_valid, 1);
    control("dec_cw_ready", dec_cw_ready, 1);
    control("dec_pix_valid", dec_pix_valid, 1);
    field("enc_cw_last", enc_cw_valid, enc_cw_last, 1, 1'b1);
    field("ti_req_write", ti_req_valid, ti_req_write, 1, 1'b1);
    field("enc_cw_data", enc_cw_valid, enc_cw_data, 64);
    field("ti_req_row", ti_req_valid, ti_req_row, 8);
    field("ti_req_col", ti_req_valid, ti_req_col, 4);
    field("ti_req_size", ti_req_valid, ti_req_size, 9);
    field("ti_req_q", ti_req_valid, ti_req_q, 4);
    field("dec_pix_data", dec_pix_valid, dec_pix_data, 14);
    field("scan_out", 1'b0, scan_out, 4);
  endtask

  // Index responses in request order, with pixels and zero code words on offer

  int pixels_taken = 0;
  int words_sent = 0;
  int last_words = 0;
  int index_reads = 0;
  int index_writes = 0;
  int codes_taken = 0;
  int pixels_out = 0;
  bit running = 1'b0;
  bit pixel_moved = 1'b0;
  int response_due [$];

  // Record the transfers that the coming edge makes
  always @(negedge clk) begin
    #4;
    cycle++;
    check_ports();
    pixel_moved = enc_pix_valid && enc_pix_ready === 1'b1;
    if (pixel_moved)
      pixels_taken++;
    if (enc_cw_valid === 1'b1 && enc_cw_ready) begin
      words_sent++;
      if (enc_cw_last === 1'b1)
        last_words++;
    end
    if (dec_cw_valid && dec_cw_ready === 1'b1)
      codes_taken++;
    if (dec_pix_valid === 1'b1 && dec_pix_ready)
      pixels_out++;
    if (ti_req_valid === 1'b1 && ti_req_ready) begin
      if (ti_req_write === 1'b1) begin
        index_writes++;
      end else begin
        index_reads++;
        response_due.push_back(cycle + RESPONSE_DELAY);
      end
    end
  end

  // Drive the next cycle's inputs
  always @(negedge clk) begin
    ti_rsp_valid <= 1'b0;
    if (response_due.size() > 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      ti_rsp_valid <= 1'b1;
      ti_rsp_size <= 9'd300;
      ti_rsp_q <= 4'd5;
    end
    if (!enc_pix_valid || pixel_moved) begin
      enc_pix_valid <= running;
      enc_pix_data <= 14'($urandom);
    end
    dec_cw_valid <= running;
    enc_cw_ready <= ($urandom % 8) != 0;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_tables();
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      cfg_tab_we <= 1'b1;
      cfg_tab_addr <= 8'(entry);
      cfg_tab_data <= 4'($urandom % 15);
      @(negedge clk);
    end
    cfg_tab_we <= 1'b0;
    cfg_tab_addr <= '0;
    cfg_tab_data <= '0;
  endtask

  task automatic finish_run();
    string names = "";
    foreach (unknown_fields[name])
      names = {names, names == "" ? "" : ", ", name};
    $display("transfers: %0d pixels in, %0d words out (%0d last), %0d index reads, %0d index writes",
             pixels_taken, words_sent, last_words, index_reads, index_writes);
    $display("transfers: %0d code words in, %0d pixels out", codes_taken, pixels_out);
    $display("fields X while their valid is low: %s", names == "" ? "none" : names);
    if (failures > 0)
      $error("XCHECK FAIL: %0d failed port samples", failures);
    else
      $display("XCHECK PASS");
    $finish;
  endtask

  initial begin
    // Reset from the power-on state
    $display("reset: rst_n low for %0d cycles, inputs idle", RESET_CYCLES);
    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;

    // The slice registers rst_n once, so its units take their last reset at the edge that first samples it high
    wait_cycles(1);
    checking = 1'b1;
    $display("cycle %0d: checking control outputs", cycle + 1);
    wait_cycles(IDLE_CYCLES);

    // One frame of one tile row with a reference
    $display("cycle %0d: tables, move and frame start", cycle);
    write_tables();
    cfg_move <= 1'b1;
    @(negedge clk);
    cfg_move <= 1'b0;
    write_tables();
    cfg_start <= 1'b1;
    cfg_height <= 8'd1;
    cfg_budget <= 9'd300;
    cfg_qstart <= 4'd5;
    cfg_ref <= 1'b1;
    running = 1'b1;
    @(negedge clk);
    cfg_start <= 1'b0;
    wait_cycles(2);
    fork
      wait (cfg_enc_busy === 1'b0 && cfg_dec_busy === 1'b0);
      wait_cycles(FRAME_CYCLE_LIMIT);
    join_any
    disable fork;
    running = 1'b0;
    if (cfg_enc_busy !== 1'b0 || cfg_dec_busy !== 1'b0) begin
      failures++;
      $display("XCHECK FAIL cycle %0d: the frame did not end within %0d cycles", cycle, FRAME_CYCLE_LIMIT);
    end else begin
      $display("cycle %0d: frame ended", cycle);
    end
    if (pixels_taken == 0 || words_sent == 0 || last_words == 0 || index_reads == 0 || index_writes == 0 ||
        codes_taken == 0 || pixels_out == 0) begin
      failures++;
      $display("XCHECK FAIL: some kind of transfer never happened");
    end

    wait_cycles(IDLE_CYCLES);
    finish_run();
  end

endmodule
