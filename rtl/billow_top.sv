// Billow-RFC top level
module billow_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic [3:0]   bl_in_valid,
  output logic [3:0]   bl_in_ready,
  input  logic [3:0]   bl_in_sof,
  input  logic [55:0]  bl_in_data,
  output logic [3:0]   bl_out_valid,
  input  logic [3:0]   bl_out_ready,
  output logic [3:0]   bl_out_sof,
  output logic [55:0]  bl_out_data,
  output logic         bl_stat_valid,
  output logic         bl_stat_ref,
  output logic [13:0]  bl_stat_frame,
  output logic [1:0]   fab_awid,
  output logic [39:0]  fab_awaddr,
  output logic [7:0]   fab_awlen,
  output logic         fab_awvalid,
  input  logic         fab_awready,
  output logic [127:0] fab_wdata,
  output logic [15:0]  fab_wstrb,
  output logic         fab_wlast,
  output logic         fab_wvalid,
  input  logic         fab_wready,
  input  logic [1:0]   fab_bid,
  input  logic         fab_bvalid,
  output logic         fab_bready,
  output logic [1:0]   fab_arid,
  output logic [39:0]  fab_araddr,
  output logic [7:0]   fab_arlen,
  output logic         fab_arvalid,
  input  logic         fab_arready,
  input  logic [1:0]   fab_rid,
  input  logic [127:0] fab_rdata,
  input  logic         fab_rlast,
  input  logic         fab_rvalid,
  output logic         fab_rready
);

  // The hardened slices take no parameter override, so both levels read the table size from the package
  localparam int NOISE_SEGMENTS = billow_pkg::NOISE_SEGMENTS;

  // Register the reset once for the slices, which register it again, and once more
  // for the spine units, so that all leave reset in the same cycle. The AXI masters
  // take a copy of their own, so that the gates that clear the south edge's ports
  // from rst_n share no net with the north edge.
  logic slice_rst_n;
  logic unit_rst_n;
  logic fabric_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    unit_rst_n <= slice_rst_n;
    fabric_rst_n <= slice_rst_n;
  end

  // connect the slices
  logic [3:0]       enc_pix_valid;
  logic [3:0]       enc_pix_ready;
  logic [3:0][13:0] enc_pix_data;
  logic [3:0]       enc_cw_valid;
  logic [3:0]       enc_cw_ready;
  logic [3:0][63:0] enc_cw_data;
  logic [3:0]       enc_cw_last;
  logic             cfg_tab_we;
  logic [7:0]       cfg_tab_addr;
  logic [3:0]       cfg_tab_data;
  logic             cfg_start;
  logic [7:0]       cfg_height;
  logic [8:0]       cfg_budget;
  logic [3:0]       cfg_qstart;
  logic             cfg_ref;
  logic             cfg_move;
  logic [3:0]       cfg_enc_busy;
  logic [3:0]       cfg_dec_busy;
  logic [3:0]       ti_req_valid;
  logic [3:0]       ti_req_ready;
  logic [3:0]       ti_req_write;
  logic [3:0][7:0]  ti_req_row;
  logic [3:0][3:0]  ti_req_col;
  logic [3:0][8:0]  ti_req_size;
  logic [3:0][3:0]  ti_req_q;
  logic [3:0]       ti_rsp_valid;
  logic [3:0][8:0]  ti_rsp_size;
  logic [3:0][3:0]  ti_rsp_q;
  logic [3:0]       dec_cw_valid;
  logic [3:0]       dec_cw_ready;
  logic [3:0][63:0] dec_cw_data;
  logic [3:0]       dec_pix_valid;
  logic [3:0]       dec_pix_ready;
  logic [3:0][13:0] dec_pix_data;

  // connect the spine units
  logic             packet_valid;
  logic             packet_sof;
  logic [13:0]      packet_data;
  logic             packet_ready;
  logic             packet_ready_next;
  logic             packet_final_next;
  logic [13:0]      frame_number;
  logic [27:0]      write_base;
  logic [27:0]      read_base;
  logic [3:0]       decoder_idle;
  logic [3:0]       write_drained;
  logic [3:0]       read_drained;
  logic [3:0][20:0] word_count;

  // place the slices
  billow_slice u_slice0 (
    .enc_pix_valid (enc_pix_valid[0]),
    .enc_pix_ready (enc_pix_ready[0]),
    .enc_pix_data  (enc_pix_data[0]),
    .enc_cw_valid  (enc_cw_valid[0]),
    .enc_cw_ready  (enc_cw_ready[0]),
    .enc_cw_data   (enc_cw_data[0]),
    .enc_cw_last   (enc_cw_last[0]),
    .cfg_tab_we    (cfg_tab_we),
    .cfg_tab_addr  (cfg_tab_addr),
    .cfg_tab_data  (cfg_tab_data),
    .cfg_start     (cfg_start),
    .cfg_height    (cfg_height),
    .cfg_budget    (cfg_budget),
    .cfg_qstart    (cfg_qstart),
    .cfg_ref       (cfg_ref),
    .cfg_move      (cfg_move),
    .cfg_enc_busy  (cfg_enc_busy[0]),
    .cfg_dec_busy  (cfg_dec_busy[0]),
    .ti_req_valid  (ti_req_valid[0]),
    .ti_req_ready  (ti_req_ready[0]),
    .ti_req_write  (ti_req_write[0]),
    .ti_req_row    (ti_req_row[0]),
    .ti_req_col    (ti_req_col[0]),
    .ti_req_size   (ti_req_size[0]),
    .ti_req_q      (ti_req_q[0]),
    .ti_rsp_valid  (ti_rsp_valid[0]),
    .ti_rsp_size   (ti_rsp_size[0]),
    .ti_rsp_q      (ti_rsp_q[0]),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .dec_cw_valid  (dec_cw_valid[0]),
    .dec_cw_ready  (dec_cw_ready[0]),
    .dec_cw_data   (dec_cw_data[0]),
    .dec_pix_valid (dec_pix_valid[0]),
    .dec_pix_ready (dec_pix_ready[0]),
    .dec_pix_data  (dec_pix_data[0])
  );

  billow_slice u_slice1 (
    .enc_pix_valid (enc_pix_valid[1]),
    .enc_pix_ready (enc_pix_ready[1]),
    .enc_pix_data  (enc_pix_data[1]),
    .enc_cw_valid  (enc_cw_valid[1]),
    .enc_cw_ready  (enc_cw_ready[1]),
    .enc_cw_data   (enc_cw_data[1]),
    .enc_cw_last   (enc_cw_last[1]),
    .cfg_tab_we    (cfg_tab_we),
    .cfg_tab_addr  (cfg_tab_addr),
    .cfg_tab_data  (cfg_tab_data),
    .cfg_start     (cfg_start),
    .cfg_height    (cfg_height),
    .cfg_budget    (cfg_budget),
    .cfg_qstart    (cfg_qstart),
    .cfg_ref       (cfg_ref),
    .cfg_move      (cfg_move),
    .cfg_enc_busy  (cfg_enc_busy[1]),
    .cfg_dec_busy  (cfg_dec_busy[1]),
    .ti_req_valid  (ti_req_valid[1]),
    .ti_req_ready  (ti_req_ready[1]),
    .ti_req_write  (ti_req_write[1]),
    .ti_req_row    (ti_req_row[1]),
    .ti_req_col    (ti_req_col[1]),
    .ti_req_size   (ti_req_size[1]),
    .ti_req_q      (ti_req_q[1]),
    .ti_rsp_valid  (ti_rsp_valid[1]),
    .ti_rsp_size   (ti_rsp_size[1]),
    .ti_rsp_q      (ti_rsp_q[1]),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .dec_cw_valid  (dec_cw_valid[1]),
    .dec_cw_ready  (dec_cw_ready[1]),
    .dec_cw_data   (dec_cw_data[1]),
    .dec_pix_valid (dec_pix_valid[1]),
    .dec_pix_ready (dec_pix_ready[1]),
    .dec_pix_data  (dec_pix_data[1])
  );

  billow_slice u_slice2 (
    .enc_pix_valid (enc_pix_valid[2]),
    .enc_pix_ready (enc_pix_ready[2]),
    .enc_pix_data  (enc_pix_data[2]),
    .enc_cw_valid  (enc_cw_valid[2]),
    .enc_cw_ready  (enc_cw_ready[2]),
    .enc_cw_data   (enc_cw_data[2]),
    .enc_cw_last   (enc_cw_last[2]),
    .cfg_tab_we    (cfg_tab_we),
    .cfg_tab_addr  (cfg_tab_addr),
    .cfg_tab_data  (cfg_tab_data),
    .cfg_start     (cfg_start),
    .cfg_height    (cfg_height),
    .cfg_budget    (cfg_budget),
    .cfg_qstart    (cfg_qstart),
    .cfg_ref       (cfg_ref),
    .cfg_move      (cfg_move),
    .cfg_enc_busy  (cfg_enc_busy[2]),
    .cfg_dec_busy  (cfg_dec_busy[2]),
    .ti_req_valid  (ti_req_valid[2]),
    .ti_req_ready  (ti_req_ready[2]),
    .ti_req_write  (ti_req_write[2]),
    .ti_req_row    (ti_req_row[2]),
    .ti_req_col    (ti_req_col[2]),
    .ti_req_size   (ti_req_size[2]),
    .ti_req_q      (ti_req_q[2]),
    .ti_rsp_valid  (ti_rsp_valid[2]),
    .ti_rsp_size   (ti_rsp_size[2]),
    .ti_rsp_q      (ti_rsp_q[2]),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .dec_cw_valid  (dec_cw_valid[2]),
    .dec_cw_ready  (dec_cw_ready[2]),
    .dec_cw_data   (dec_cw_data[2]),
    .dec_pix_valid (dec_pix_valid[2]),
    .dec_pix_ready (dec_pix_ready[2]),
    .dec_pix_data  (dec_pix_data[2])
  );

  billow_slice u_slice3 (
    .enc_pix_valid (enc_pix_valid[3]),
    .enc_pix_ready (enc_pix_ready[3]),
    .enc_pix_data  (enc_pix_data[3]),
    .enc_cw_valid  (enc_cw_valid[3]),
    .enc_cw_ready  (enc_cw_ready[3]),
    .enc_cw_data   (enc_cw_data[3]),
    .enc_cw_last   (enc_cw_last[3]),
    .cfg_tab_we    (cfg_tab_we),
    .cfg_tab_addr  (cfg_tab_addr),
    .cfg_tab_data  (cfg_tab_data),
    .cfg_start     (cfg_start),
    .cfg_height    (cfg_height),
    .cfg_budget    (cfg_budget),
    .cfg_qstart    (cfg_qstart),
    .cfg_ref       (cfg_ref),
    .cfg_move      (cfg_move),
    .cfg_enc_busy  (cfg_enc_busy[3]),
    .cfg_dec_busy  (cfg_dec_busy[3]),
    .ti_req_valid  (ti_req_valid[3]),
    .ti_req_ready  (ti_req_ready[3]),
    .ti_req_write  (ti_req_write[3]),
    .ti_req_row    (ti_req_row[3]),
    .ti_req_col    (ti_req_col[3]),
    .ti_req_size   (ti_req_size[3]),
    .ti_req_q      (ti_req_q[3]),
    .ti_rsp_valid  (ti_rsp_valid[3]),
    .ti_rsp_size   (ti_rsp_size[3]),
    .ti_rsp_q      (ti_rsp_q[3]),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .dec_cw_valid  (dec_cw_valid[3]),
    .dec_cw_ready  (dec_cw_ready[3]),
    .dec_cw_data   (dec_cw_data[3]),
    .dec_pix_valid (dec_pix_valid[3]),
    .dec_pix_ready (dec_pix_ready[3]),
    .dec_pix_data  (dec_pix_data[3])
  );

  // The top's own chains are stitched in the layout, so their outputs are tied off here.
  assign scan_out[19:16] = 4'd0;

  // serve the north edge
  stripe_dist u_dist (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .pin_rst_n         (rst_n),
    .bl_in_valid       (bl_in_valid),
    .bl_in_ready       (bl_in_ready),
    .bl_in_sof         (bl_in_sof),
    .bl_in_data        (bl_in_data),
    .bl_out_valid      (bl_out_valid),
    .bl_out_ready      (bl_out_ready),
    .bl_out_sof        (bl_out_sof),
    .bl_out_data       (bl_out_data),
    .bl_stat_valid     (bl_stat_valid),
    .bl_stat_ref       (bl_stat_ref),
    .bl_stat_frame     (bl_stat_frame),
    .packet_valid      (packet_valid),
    .packet_sof        (packet_sof),
    .packet_data       (packet_data),
    .packet_ready      (packet_ready),
    .packet_ready_next (packet_ready_next),
    .packet_final_next (packet_final_next),
    .frame_start       (cfg_start),
    .frame_ref         (cfg_ref),
    .frame_number      (frame_number),
    .frame_height      (cfg_height),
    .enc_pix_valid     (enc_pix_valid),
    .enc_pix_ready     (enc_pix_ready),
    .enc_pix_data      (enc_pix_data),
    .dec_pix_valid     (dec_pix_valid),
    .dec_pix_ready     (dec_pix_ready),
    .dec_pix_data      (dec_pix_data)
  );

  config_parser #(
    .NOISE_SEGMENTS (NOISE_SEGMENTS)
  ) u_parser (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .packet_valid      (packet_valid),
    .packet_sof        (packet_sof),
    .packet_data       (packet_data),
    .packet_ready      (packet_ready),
    .packet_ready_next (packet_ready_next),
    .packet_final_next (packet_final_next),
    .frame_number      (frame_number),
    .write_base        (write_base),
    .read_base         (read_base),
    .decoder_idle      (decoder_idle),
    .write_drained     (write_drained),
    .read_drained      (read_drained),
    .cfg_tab_we        (cfg_tab_we),
    .cfg_tab_addr      (cfg_tab_addr),
    .cfg_tab_data      (cfg_tab_data),
    .cfg_start         (cfg_start),
    .cfg_height        (cfg_height),
    .cfg_budget        (cfg_budget),
    .cfg_qstart        (cfg_qstart),
    .cfg_ref           (cfg_ref),
    .cfg_move          (cfg_move),
    .cfg_enc_busy      (cfg_enc_busy),
    .cfg_dec_busy      (cfg_dec_busy)
  );

  // hold the tile index
  tile_index u_index (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .ti_req_valid (ti_req_valid),
    .ti_req_ready (ti_req_ready),
    .ti_req_write (ti_req_write),
    .ti_req_row   (ti_req_row),
    .ti_req_col   (ti_req_col),
    .ti_req_size  (ti_req_size),
    .ti_req_q     (ti_req_q),
    .ti_rsp_valid (ti_rsp_valid),
    .ti_rsp_size  (ti_rsp_size),
    .ti_rsp_q     (ti_rsp_q)
  );

  // serve the south edge
  axi_write u_axi_write (
    .clk          (clk),
    .rst_n        (fabric_rst_n),
    .pin_rst_n    (rst_n),
    .enc_cw_valid (enc_cw_valid),
    .enc_cw_ready (enc_cw_ready),
    .enc_cw_data  (enc_cw_data),
    .enc_cw_last  (enc_cw_last),
    .frame_start  (cfg_start),
    .write_base   (write_base),
    .drained      (write_drained),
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

  axi_read u_axi_read (
    .clk          (clk),
    .rst_n        (fabric_rst_n),
    .pin_rst_n    (rst_n),
    .frame_start  (cfg_start),
    .frame_ref    (cfg_ref),
    .read_base    (read_base),
    .frame_move   (cfg_move),
    .write_count  (word_count),
    .decoder_idle (decoder_idle),
    .drained      (read_drained),
    .dec_cw_valid (dec_cw_valid),
    .dec_cw_ready (dec_cw_ready),
    .dec_cw_data  (dec_cw_data),
    .fab_arid     (fab_arid),
    .fab_araddr   (fab_araddr),
    .fab_arlen    (fab_arlen),
    .fab_arvalid  (fab_arvalid),
    .fab_arready  (fab_arready),
    .fab_rid      (fab_rid),
    .fab_rdata    (fab_rdata),
    .fab_rlast    (fab_rlast),
    .fab_rvalid   (fab_rvalid),
    .fab_rready   (fab_rready)
  );

endmodule
