// Stripe distribution
module stripe_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic [3:0]       bl_in_valid,
  output logic [3:0]       bl_in_ready,
  input  logic [3:0]       bl_in_sof,
  input  logic [55:0]      bl_in_data,
  output logic [3:0]       bl_out_valid,
  input  logic [3:0]       bl_out_ready,
  output logic [3:0]       bl_out_sof,
  output logic [55:0]      bl_out_data,
  output logic             bl_stat_valid,
  output logic             bl_stat_ref,
  output logic [13:0]      bl_stat_frame,
  output logic             packet_valid,
  output logic             packet_sof,
  output logic [13:0]      packet_data,
  input  logic             packet_ready,
  input  logic             packet_ready_next,
  input  logic             packet_final_next,
  input  logic             frame_start,
  input  logic             frame_ref,
  input  logic [13:0]      frame_number,
  input  logic [7:0]       frame_height,
  output logic [3:0]       enc_pix_valid,
  input  logic [3:0]       enc_pix_ready,
  output logic [3:0][13:0] enc_pix_data,
  input  logic [3:0]       dec_pix_valid,
  output logic [3:0]       dec_pix_ready,
  input  logic [3:0][13:0] dec_pix_data
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] SEARCH = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  logic             port_clear;
  logic [3:0]       edge_valid;
  logic [3:0]       edge_sof;
  logic [3:0][1:0]  edge_mode;
  logic [3:0][13:0] edge_data;

  assign port_clear = !pin_rst_n;

  assign packet_valid = edge_valid[0] && edge_mode[0] != RUN;
  assign packet_sof = edge_sof[0];
  assign packet_data = edge_data[0];

  for (genvar i = 0; i < 4; i++) begin : gen_stream
    logic [1:0]  mode;
    logic [1:0]  mode_next;
    logic [23:0] remaining;
    logic [23:0] remaining_next;
    logic        opened;
    logic        opened_next;
    logic        take;
    logic        leave;
    logic        pass;
    logic        match;
    logic        edge_valid_next;
    logic        edge_sof_next;
    logic [13:0] edge_data_next;
    logic        match_next;
    logic        leave_next;
    logic        welcome_next;
    logic        pixel_room_next;
    logic        first_pending;
    logic        gate_ready;
    logic        gate_ready_next;
    logic        gate_valid;
    logic        gate_slice_ready;
    logic [14:0] gate_data;
    logic [14:0] slice_data;
    logic        back_valid;
    logic        back_ready;
    logic [14:0] back_data;
    logic        near_valid;
    logic        near_ready;
    logic [14:0] near_data;
    logic [14:0] port_data;

    assign take = bl_in_valid[i] && bl_in_ready[i];
    assign match = edge_sof[i] && edge_data[i] == frame_number;
    assign pass = edge_valid[i] && mode == RUN && gate_ready;
    assign edge_mode[i] = mode;

    // use or drop the edge word
    if (i == 0) begin : gen_packet
      assign leave = edge_valid[i] && (mode == RUN ? gate_ready : packet_ready);
    end else begin : gen_header
      always_comb begin
        case (mode)
          HUNT: leave = edge_valid[i] && !edge_sof[i];
          HOLD: leave = 1'b0;
          SEARCH: leave = edge_valid[i];
          default: leave = edge_valid[i] && gate_ready;
        endcase
      end
    end

    // track mode, pixel count and the slice's first ready
    always_comb begin
      mode_next = mode;
      if (frame_start)
        mode_next = (i == 0) ? RUN : SEARCH;
      else if (mode == SEARCH && edge_valid[i] && match)
        mode_next = RUN;
      else if (mode == RUN && pass && remaining == 24'd1)
        mode_next = HOLD;
    end

    assign remaining_next = frame_start ? {frame_height, 16'd0} : remaining - 24'(pass);
    assign opened_next = !frame_start && (opened || enc_pix_ready[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mode <= (i == 0) ? HOLD : HUNT;
        opened <= 1'b0;
      end else begin
        mode <= mode_next;
        opened <= opened_next;
      end
    end

    always_ff @(posedge clk) begin
      remaining <= remaining_next;
    end

    // register the north-edge word
    assign edge_valid_next = take || (edge_valid[i] && !leave);
    assign edge_sof_next = take ? bl_in_sof[i] : edge_sof[i];
    assign edge_data_next = take ? bl_in_data[14*i +: 14] : edge_data[i];

    always_ff @(posedge clk) begin
      if (!rst_n || port_clear)
        edge_valid[i] <= 1'b0;
      else
        edge_valid[i] <= edge_valid_next;
    end

    always_ff @(posedge clk) begin
      if (take) begin
        edge_sof[i] <= bl_in_sof[i];
        edge_data[i] <= bl_in_data[14*i +: 14];
      end
    end

    // The port takes a word only when the word in the edge register moves on in the
    // same cycle, and only words that the stream needs now. No pixel is taken before
    // the slice has raised its ready in this frame, so the frame's pixels cross the
    // port at full rate from the first one.
    assign match_next = edge_sof_next && edge_data_next == frame_number;
    assign pixel_room_next = opened_next
                             && remaining_next != 24'(edge_valid_next && mode_next == RUN);

    if (i == 0) begin : gen_packet_ready
      assign leave_next = mode_next == RUN ? gate_ready_next : packet_ready_next;
      assign welcome_next = mode_next == RUN ? pixel_room_next
                          : packet_ready_next
                            && !(edge_valid_next && !edge_sof_next && packet_final_next);
    end else begin : gen_header_ready
      always_comb begin
        case (mode_next)
          HUNT: begin
            leave_next = !edge_sof_next;
            welcome_next = 1'b1;
          end
          HOLD: begin
            leave_next = 1'b0;
            welcome_next = 1'b0;
          end
          SEARCH: begin
            leave_next = 1'b1;
            welcome_next = !(edge_valid_next && match_next) || pixel_room_next;
          end
          default: begin
            leave_next = gate_ready_next;
            welcome_next = pixel_room_next;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || port_clear)
        bl_in_ready[i] <= 1'b0;
      else
        bl_in_ready[i] <= (!edge_valid_next || leave_next) && welcome_next;
    end

    // pass pixels to the slice
    pixel_skid u_in_gate (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (1'b0),
      .in_valid      (edge_valid[i] && mode == RUN),
      .in_ready      (gate_ready),
      .in_ready_next (gate_ready_next),
      .in_data       ({1'b0, edge_data[i]}),
      .out_valid     (gate_valid),
      .out_ready     (gate_slice_ready),
      .out_data      (gate_data)
    );

    pixel_skid u_in_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (1'b0),
      .in_valid      (gate_valid),
      .in_ready      (gate_slice_ready),
      .in_ready_next (),
      .in_data       (gate_data),
      .out_valid     (enc_pix_valid[i]),
      .out_ready     (enc_pix_ready[i]),
      .out_data      (slice_data)
    );

    assign enc_pix_data[i] = slice_data[13:0];

    // mark the first reference pixel
    always_ff @(posedge clk) begin
      if (!rst_n)
        first_pending <= 1'b0;
      else if (frame_start)
        first_pending <= frame_ref;
      else if (dec_pix_valid[i] && dec_pix_ready[i])
        first_pending <= 1'b0;
    end

    // return reference pixels
    pixel_skid u_out_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (1'b0),
      .in_valid      (dec_pix_valid[i]),
      .in_ready      (dec_pix_ready[i]),
      .in_ready_next (),
      .in_data       ({first_pending, dec_pix_data[i]}),
      .out_valid     (back_valid),
      .out_ready     (back_ready),
      .out_data      (back_data)
    );

    pixel_skid u_out_mid (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (1'b0),
      .in_valid      (back_valid),
      .in_ready      (back_ready),
      .in_ready_next (),
      .in_data       (back_data),
      .out_valid     (near_valid),
      .out_ready     (near_ready),
      .out_data      (near_data)
    );

    pixel_skid u_out_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (port_clear),
      .in_valid      (near_valid),
      .in_ready      (near_ready),
      .in_ready_next (),
      .in_data       (near_data),
      .out_valid     (bl_out_valid[i]),
      .out_ready     (bl_out_ready[i]),
      .out_data      (port_data)
    );

    assign bl_out_sof[i] = port_data[14];
    assign bl_out_data[14*i +: 14] = port_data[13:0];
  end

  // report the applied packet
  always_ff @(posedge clk) begin
    if (!rst_n || port_clear)
      bl_stat_valid <= 1'b0;
    else
      bl_stat_valid <= frame_start;
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      bl_stat_ref <= frame_ref;
      bl_stat_frame <= frame_number;
    end
  end

  // Checks wait two cycles after reset, since the reset registers power up at random
  a_stream0_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (!(packet_ready && gen_stream[0].mode == RUN)));
  a_no_early_pixel: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (gen_stream[0].mode == RUN && bl_in_valid[0] && bl_in_ready[0] |-> gen_stream[0].opened));

endmodule
