// Billow-RFC slice

module billow_slice #(
  parameter int NOISE_SEGMENTS = billow_pkg::NOISE_SEGMENTS
) (
  input  logic        enc_pix_valid,
  output logic        enc_pix_ready,
  input  logic [13:0] enc_pix_data,

  output logic        enc_cw_valid,
  input  logic        enc_cw_ready,
  output logic [63:0] enc_cw_data,
  output logic        enc_cw_last,

  input  logic        cfg_tab_we,
  input  logic [7:0]  cfg_tab_addr,
  input  logic [3:0]  cfg_tab_data,

  input  logic        cfg_start,
  input  logic [7:0]  cfg_height,
  input  logic [8:0]  cfg_budget,
  input  logic [3:0]  cfg_qstart,
  input  logic        cfg_ref,

  input  logic        cfg_move,

  output logic        cfg_enc_busy,
  output logic        cfg_dec_busy,

  output logic        ti_req_valid,
  input  logic        ti_req_ready,
  output logic        ti_req_write,
  output logic [7:0]  ti_req_row,
  output logic [3:0]  ti_req_col,
  output logic [8:0]  ti_req_size,
  output logic [3:0]  ti_req_q,

  input  logic        ti_rsp_valid,
  input  logic [8:0]  ti_rsp_size,
  input  logic [3:0]  ti_rsp_q,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        dec_cw_valid,
  output logic        dec_cw_ready,
  input  logic [63:0] dec_cw_data,

  output logic        dec_pix_valid,
  input  logic        dec_pix_ready,
  output logic [13:0] dec_pix_data
);

  localparam int TABLE_BITS = 4 * NOISE_SEGMENTS * 4;

  // Reset

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the flow stitches the chains
  assign scan_out = '0;

  // Configuration registers

  logic        start;
  logic [7:0]  height;
  logic [8:0]  budget;
  logic [3:0]  qstart;
  logic        reference;
  logic        move;
  logic        table_we;
  logic [7:0]  table_address;
  logic [3:0]  table_data;
  logic        response_valid;
  logic [8:0]  response_size;
  logic [3:0]  response_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      move <= 1'b0;
      table_we <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      start <= cfg_start;
      move <= cfg_move;
      table_we <= cfg_tab_we;
      response_valid <= ti_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    height <= cfg_height;
    budget <= cfg_budget;
    qstart <= cfg_qstart;
    reference <= cfg_ref;
    table_address <= cfg_tab_addr;
    table_data <= cfg_tab_data;
    response_size <= ti_rsp_size;
    response_q <= ti_rsp_q;
  end

  // Table sets

  logic [TABLE_BITS-1:0] encoder_table;
  logic [TABLE_BITS-1:0] decoder_table;

  noise_tables #(
    .NOISE_SEGMENTS (NOISE_SEGMENTS)
  ) u_tables (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (table_we),
    .write_address (table_address),
    .write_data    (table_data),
    .move          (move),
    .encoder_flat  (encoder_table),
    .decoder_flat  (decoder_table)
  );

  // Pixel input

  logic        open;
  logic [23:0] pixels_left;
  logic [23:0] pixels_pending;
  logic        pixel_taken;
  logic        pixel_taken_last;
  logic        pixel_accept;
  logic        pixel_valid;
  logic        pixel_ready;
  logic [13:0] pixel_data;

  // Take exactly 2048 x 32 x height pixels, and none before the index reads return.
  // The count lags the pin by a cycle to keep the pin's path short.
  assign pixel_taken = enc_pix_valid & enc_pix_ready;
  assign pixels_pending = pixels_left - 24'(pixel_taken_last);
  assign pixel_accept = open && !start && pixels_pending != 24'd0 &&
                        !(pixels_pending == 24'd1 && pixel_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_taken_last <= 1'b0;
      pixels_left <= '0;
    end else begin
      pixel_taken_last <= pixel_taken;
      if (start)
        pixels_left <= {height, 16'd0};
      else
        pixels_left <= pixels_pending;
    end
  end

  receive_buffer #(
    .WIDTH (14)
  ) u_pixel_in (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (enc_pix_valid),
    .in_ready  (enc_pix_ready),
    .in_data   (enc_pix_data),
    .accept    (pixel_accept),
    .out_valid (pixel_valid),
    .out_ready (pixel_ready),
    .out_data  (pixel_data)
  );

  // Encoder, rate control and packer

  logic        segment_valid;
  logic [3:0]  segment_column;
  logic [4:0]  segment_index;
  logic [7:0]  segment_tile_row;
  logic        segment_ready;
  logic [3:0]  level;
  logic        residual_valid;
  logic [14:0] residual;
  logic        residual_first;
  logic [3:0]  residual_level;
  logic        residual_segment_last;
  logic        residual_frame_last;
  logic        group_taken;
  logic        report_valid;
  logic [5:0]  report_words;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_last;
  logic        request_valid;
  logic        request_ready;
  logic [25:0] request;
  logic        rate_idle;

  encoder #(
    .NOISE_SEGMENTS (NOISE_SEGMENTS)
  ) u_encoder (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .start                 (start),
    .height                (height),
    .table_flat            (encoder_table),
    .pix_valid             (pixel_valid),
    .pix_ready             (pixel_ready),
    .pix_data              (pixel_data),
    .segment_valid         (segment_valid),
    .segment_column        (segment_column),
    .segment_index         (segment_index),
    .segment_tile_row      (segment_tile_row),
    .segment_ready         (segment_ready),
    .level                 (level),
    .residual_valid        (residual_valid),
    .residual              (residual),
    .residual_first        (residual_first),
    .residual_level        (residual_level),
    .residual_segment_last (residual_segment_last),
    .residual_frame_last   (residual_frame_last),
    .group_taken           (group_taken)
  );

  rate_control u_rate_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (start),
    .height           (height),
    .budget           (budget),
    .qstart           (qstart),
    .reference        (reference),
    .open             (open),
    .idle             (rate_idle),
    .segment_valid    (segment_valid),
    .segment_column   (segment_column),
    .segment_index    (segment_index),
    .segment_tile_row (segment_tile_row),
    .segment_ready    (segment_ready),
    .level            (level),
    .report_valid     (report_valid),
    .report_words     (report_words),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_write    (request[25]),
    .request_row      (request[24:17]),
    .request_column   (request[16:13]),
    .request_size     (request[12:4]),
    .request_q        (request[3:0]),
    .response_valid   (response_valid),
    .response_size    (response_size),
    .response_q       (response_q)
  );

  packer u_packer (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .residual_valid        (residual_valid),
    .residual              (residual),
    .residual_first        (residual_first),
    .residual_level        (residual_level),
    .residual_segment_last (residual_segment_last),
    .residual_frame_last   (residual_frame_last),
    .group_taken           (group_taken),
    .report_valid          (report_valid),
    .report_words          (report_words),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .word_data             (word_data),
    .word_last             (word_last)
  );

  // Compressed word and index request outputs

  logic request_port_empty;

  send_buffer #(
    .WIDTH (65)
  ) u_word_out (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_last, word_data}),
    .out_valid (enc_cw_valid),
    .out_ready (enc_cw_ready),
    .out_data  ({enc_cw_last, enc_cw_data}),
    .empty     ()
  );

  send_buffer #(
    .WIDTH (26)
  ) u_request_out (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request),
    .out_valid (ti_req_valid),
    .out_ready (ti_req_ready),
    .out_data  ({ti_req_write, ti_req_row, ti_req_col, ti_req_size, ti_req_q}),
    .empty     (request_port_empty)
  );

  // Decoder

  logic        code_valid;
  logic        code_ready;
  logic [63:0] code_data;
  logic        decoded_valid;
  logic        decoded_ready;
  logic [13:0] decoded_data;

  receive_buffer #(
    .WIDTH (64)
  ) u_code_in (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (dec_cw_valid),
    .in_ready  (dec_cw_ready),
    .in_data   (dec_cw_data),
    .accept    (1'b1),
    .out_valid (code_valid),
    .out_ready (code_ready),
    .out_data  (code_data)
  );

  decoder #(
    .NOISE_SEGMENTS (NOISE_SEGMENTS)
  ) u_decoder (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (start),
    .height     (height),
    .ref_en     (reference),
    .table_flat (decoder_table),
    .cw_valid   (code_valid),
    .cw_ready   (code_ready),
    .cw_data    (code_data),
    .pix_valid  (decoded_valid),
    .pix_ready  (decoded_ready),
    .pix_data   (decoded_data),
    .busy       ()
  );

  send_buffer #(
    .WIDTH (14)
  ) u_pixel_out (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (decoded_valid),
    .in_ready  (decoded_ready),
    .in_data   (decoded_data),
    .out_valid (dec_pix_valid),
    .out_ready (dec_pix_ready),
    .out_data  (dec_pix_data),
    .empty     ()
  );

  // Busy flags

  logic        words_done;
  logic [23:0] decoded_left;
  logic        decoded_done;

  // Both rise in the cycle after cfg_start, so they are set from the pin.
  always_ff @(posedge clk) begin
    if (!reset_n)
      words_done <= 1'b0;
    else if (cfg_start)
      words_done <= 1'b0;
    else if (enc_cw_valid && enc_cw_ready && enc_cw_last)
      words_done <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_enc_busy <= 1'b0;
    else
      cfg_enc_busy <= cfg_start || (cfg_enc_busy && !(words_done && rate_idle && request_port_empty));
  end

  assign decoded_done = dec_pix_valid && dec_pix_ready && decoded_left == 24'd1;

  always_ff @(posedge clk) begin
    if (!reset_n)
      decoded_left <= '0;
    else if (start && reference)
      decoded_left <= {height, 16'd0};
    else if (dec_pix_valid && dec_pix_ready)
      decoded_left <= decoded_left - 24'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_dec_busy <= 1'b0;
    else
      cfg_dec_busy <= (cfg_start && cfg_ref) || (cfg_dec_busy && !decoded_done);
  end

  // the spine starts, moves and writes tables only while the slice is idle
  // Checks wait two cycles after reset, since the reset registers power up at random
  a_start_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n) === 1'b1 && $past(reset_n, 2) === 1'b1) |-> (!((cfg_start || cfg_move) && (cfg_enc_busy || cfg_dec_busy))));
  a_table_idle: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n) === 1'b1 && $past(reset_n, 2) === 1'b1) |-> (!(cfg_tab_we && cfg_enc_busy)));

endmodule
