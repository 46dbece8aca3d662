// Slice stand-in for spine tests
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

  logic        reset_n;
  logic        encoding = 1'b0;
  logic        decoding = 1'b0;
  int          pixels_in;
  int          pixels_total;
  int          words_out;
  int          words_back;
  int          pixels_out;
  int          extra;
  int          extra_last;
  int          extra_back;
  int          reads_owed;
  logic [255:0] tables_written;
  int          errors = 0;
  logic [13:0] frame_seed;
  logic [63:0] packing;
  logic [63:0] out_words [$];
  logic [13:0] out_pixels [$];
  logic [12:0] written [16];
  logic [25:0] index_queue [$];
  logic [12:0] expected_reads [$];
  logic [3:0]  table_copy [256];

  assign scan_out = 4'd0;

  always @(posedge clk)
    reset_n <= rst_n;

  function automatic logic [12:0] entry_of(input int row, input int col, input logic [13:0] seed);
    return 13'(seed * 7 + row * 131 + col * 17);
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      encoding <= 1'b0;
      decoding <= 1'b0;
      out_words.delete();
      out_pixels.delete();
      index_queue.delete();
      expected_reads.delete();
      enc_cw_valid <= 1'b0;
      dec_pix_valid <= 1'b0;
      ti_req_valid <= 1'b0;
      reads_owed = 0;
      tables_written = '0;
    end else begin
      // take tables and starts
      if (cfg_tab_we) begin
        table_copy[cfg_tab_addr] = cfg_tab_data;
        tables_written[cfg_tab_addr] = 1'b1;
      end
      if (cfg_move && (encoding || decoding)) begin
        errors++;
        $display("FAIL %m: move while busy");
      end
      if (cfg_start) begin
        if (encoding || decoding) begin
          errors++;
          $display("FAIL %m: start while busy");
        end
        if (tables_written != {{(256 - 4 * NOISE_SEGMENTS){1'b0}}, {(4 * NOISE_SEGMENTS){1'b1}}}) begin
          errors++;
          $display("FAIL %m: table entries missing before the start");
        end
        tables_written = '0;
        encoding <= 1'b1;
        decoding <= cfg_ref;
        pixels_in = 0;
        words_out = 0;
        words_back = 0;
        pixels_out = 0;
        pixels_total = 65536 * int'(cfg_height);
        extra_back = extra_last;
        if (cfg_ref) begin
          for (int col = 0; col < 16; col++) begin
            index_queue.push_back({1'b0, 8'd0, 4'(col), 13'd0});
            expected_reads.push_back(written[col]);
          end
          reads_owed = 16;
        end
      end

      // use the tile index
      if (ti_req_valid && ti_req_ready)
        ti_req_valid <= 1'b0;
      if ((!ti_req_valid || ti_req_ready) && index_queue.size() != 0) begin
        ti_req_valid <= 1'b1;
        {ti_req_write, ti_req_row, ti_req_col, ti_req_q, ti_req_size} <= index_queue.pop_front();
      end
      if (ti_rsp_valid) begin
        logic [12:0] want;

        want = expected_reads.pop_front();
        if ({ti_rsp_q, ti_rsp_size} !== want) begin
          errors++;
          $display("FAIL %m: index read %h, expected %h", {ti_rsp_q, ti_rsp_size}, want);
        end
        reads_owed--;
      end

      // pack four pixels a word
      if (enc_pix_valid && enc_pix_ready) begin
        if (pixels_in == 0) begin
          frame_seed = enc_pix_data;
          extra = int'(enc_pix_data) % 15;
        end
        packing = {enc_pix_data, packing[63:14]};
        if (pixels_in % 4 == 3)
          out_words.push_back({8'd0, packing[63:8]});
        // pad the frame with a few words, so word counts are odd or short of a burst
        if (pixels_in == pixels_total - 1)
          for (int pad = 0; pad < extra; pad++)
            out_words.push_back(64'hA5A5_0000_0000_0000 | 64'(pad));
        if (pixels_in % 65536 == 65535)
          for (int col = 0; col < 16; col++) begin
            index_queue.push_back({1'b1, 8'(pixels_in / 65536), 4'(col), entry_of(pixels_in / 65536, col, frame_seed)});
            if (pixels_in / 65536 == 0)
              written[col] = entry_of(0, col, frame_seed);
          end
        pixels_in++;
      end
      if (enc_cw_valid && enc_cw_ready)
        enc_cw_valid <= 1'b0;
      if ((!enc_cw_valid || enc_cw_ready) && out_words.size() != 0) begin
        enc_cw_valid <= 1'b1;
        enc_cw_data <= out_words.pop_front();
        enc_cw_last <= words_out == pixels_total / 4 + extra - 1;
        words_out++;
      end
      if (encoding && words_out == pixels_total / 4 + extra && (!enc_cw_valid || enc_cw_ready)
          && index_queue.size() == 0 && (!ti_req_valid || ti_req_ready)) begin
        encoding <= 1'b0;
        extra_last = extra;
      end

      // unpack words into pixels
      if (dec_cw_valid && dec_cw_ready) begin
        if (words_back < pixels_total / 4) begin
          for (int part = 0; part < 4; part++)
            out_pixels.push_back(dec_cw_data[14 * part +: 14]);
        end else if (dec_cw_data !== (64'hA5A5_0000_0000_0000 | 64'(words_back - pixels_total / 4))) begin
          errors++;
          $display("FAIL %m: padding word %h", dec_cw_data);
        end
        words_back++;
      end
      if (dec_pix_valid && dec_pix_ready) begin
        dec_pix_valid <= 1'b0;
        pixels_out++;
      end
      if ((!dec_pix_valid || dec_pix_ready) && out_pixels.size() != 0) begin
        dec_pix_valid <= 1'b1;
        dec_pix_data <= out_pixels.pop_front();
      end
      if (decoding && pixels_out == pixels_total)
        decoding <= 1'b0;
    end
  end

  assign enc_pix_ready = encoding && reads_owed == 0 && pixels_in < pixels_total && out_words.size() < 4;
  assign dec_cw_ready = decoding && words_back < pixels_total / 4 + extra_back && out_pixels.size() < 8;
  assign cfg_enc_busy = encoding;
  assign cfg_dec_busy = decoding;

endmodule
