// Configuration packet parser and frame interlock
module config_parser #(
  parameter int NOISE_SEGMENTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_valid,
  input  logic        packet_sof,
  input  logic [13:0] packet_data,
  output logic        packet_ready,
  output logic        packet_ready_next,
  output logic        packet_final_next,
  output logic [13:0] frame_number,
  output logic [27:0] write_base,
  output logic [27:0] read_base,
  output logic [3:0]  decoder_idle,
  input  logic [3:0]  write_drained,
  input  logic [3:0]  read_drained,
  output logic        cfg_tab_we,
  output logic [7:0]  cfg_tab_addr,
  output logic [3:0]  cfg_tab_data,
  output logic        cfg_start,
  output logic [7:0]  cfg_height,
  output logic [8:0]  cfg_budget,
  output logic [3:0]  cfg_qstart,
  output logic        cfg_ref,
  output logic        cfg_move,
  input  logic [3:0]  cfg_enc_busy,
  input  logic [3:0]  cfg_dec_busy
);

  localparam int LAST_WORD = 9 + 4 * NOISE_SEGMENTS;
  localparam logic [13:0] SYNC_WORD = 14'h2D4B;
  localparam logic [27:0] LAST_BASE = 28'hFFFD600;

  typedef enum logic [1:0] {
    SEARCH,
    COLLECT,
    CHECK,
    RUN
  } state_t;

  state_t      state;
  logic [8:0]  word_index;
  logic [13:0] checksum;
  logic        packet_error;
  logic        reference_request;
  logic [13:0] base0_low;
  logic [13:0] base1_low;
  logic        write_buffer;
  logic        completed;
  logic [7:0]  last_height;
  logic [2:0]  settle_count;
  logic        settled;
  logic [3:0]  enc_busy;
  logic [3:0]  dec_busy;
  logic        take;
  logic        sync;
  logic        table_word;
  logic        field_error;
  logic        all_done;

  assign packet_ready = state == SEARCH || state == COLLECT;
  assign take = packet_valid && packet_ready;
  assign sync = packet_sof && packet_data == SYNC_WORD;
  assign table_word = word_index >= 9'd9 && word_index < 9'(LAST_WORD);

  // Tell the stream in advance whether the parser takes a word in the next cycle, and
  // whether that word closes the packet, so the port takes no pixel early.
  always_comb begin
    case (state)
      SEARCH: packet_ready_next = 1'b1;
      COLLECT: packet_ready_next = !(take && !packet_sof && word_index == 9'(LAST_WORD));
      CHECK: packet_ready_next = packet_error || checksum != 14'd0;
      default: packet_ready_next = settled && all_done;
    endcase
  end

  assign packet_final_next = state == COLLECT
                             && (take ? !packet_sof && word_index == 9'(LAST_WORD - 1)
                                      : word_index == 9'(LAST_WORD));

  // check the word's range
  always_comb begin
    field_error = 1'b0;
    case (word_index)
      9'd2: field_error = packet_data == 14'd0 || packet_data > 14'd192;
      9'd3: field_error = packet_data < 14'd224 || packet_data > 14'd448;
      9'd4: field_error = packet_data[13:5] != 9'd0 || packet_data[3:0] == 4'd15;
      9'd6: field_error = {packet_data, base0_low} > LAST_BASE;
      9'd8: field_error = {packet_data, base1_low} > LAST_BASE;
      default: field_error = table_word && (packet_data[13:4] != 10'd0
                                            || packet_data[3:0] == 4'd15);
    endcase
  end

  // search, collect and apply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      cfg_start <= 1'b0;
      cfg_move <= 1'b0;
      write_buffer <= 1'b1;
      completed <= 1'b0;
      settled <= 1'b0;
      settle_count <= 3'd0;
    end else begin
      cfg_start <= 1'b0;
      cfg_move <= 1'b0;
      case (state)
        SEARCH: begin
          if (take && sync)
            state <= COLLECT;
        end
        COLLECT: begin
          if (take && packet_sof && !sync)
            state <= SEARCH;
          else if (take && !packet_sof && word_index == 9'(LAST_WORD))
            state <= CHECK;
        end
        CHECK: begin
          if (!packet_error && checksum == 14'd0) begin
            state <= RUN;
            cfg_start <= 1'b1;
            write_buffer <= !write_buffer;
            settle_count <= 3'd0;
          end else begin
            state <= SEARCH;
          end
        end
        default: begin
          // Wait a few cycles after cfg_start, because the slices' busy outputs rise
          // only after it has reached them.
          if (settle_count == 3'd7)
            settled <= 1'b1;
          else
            settle_count <= settle_count + 3'd1;
          if (settled && all_done) begin
            state <= SEARCH;
            cfg_move <= 1'b1;
            completed <= 1'b1;
            settled <= 1'b0;
          end
        end
      endcase
    end
  end

  // count words and sum them
  always_ff @(posedge clk) begin
    if (take) begin
      if (sync) begin
        word_index <= 9'd1;
        checksum <= packet_data;
        packet_error <= 1'b0;
      end else begin
        word_index <= word_index + 9'd1;
        checksum <= checksum + packet_data;
        packet_error <= packet_error || field_error;
      end
    end
  end

  // store the fields
  always_ff @(posedge clk) begin
    if (take && state == COLLECT && !packet_sof) begin
      case (word_index)
        9'd1: frame_number <= packet_data;
        9'd2: cfg_height <= packet_data[7:0];
        9'd3: cfg_budget <= packet_data[8:0];
        9'd4: begin
          cfg_qstart <= packet_data[3:0];
          reference_request <= packet_data[4];
        end
        default: ;
      endcase
    end
  end

  // force the reference off after reset or a height change
  always_ff @(posedge clk) begin
    if (state == CHECK)
      cfg_ref <= reference_request && completed && cfg_height == last_height;
    if (cfg_move)
      last_height <= cfg_height;
  end

  // write table entries as they arrive
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_tab_we <= 1'b0;
    else
      cfg_tab_we <= take && state == COLLECT && !packet_sof && table_word;
  end

  always_ff @(posedge clk) begin
    if (take && sync)
      cfg_tab_addr <= 8'd0;
    else if (cfg_tab_we)
      cfg_tab_addr <= cfg_tab_addr + 8'd1;
    cfg_tab_data <= packet_data[3:0];
  end

  // Collect each base straight into the register of its role in the next frame, as
  // the buffers swap at every applied packet.
  assign base0_low = write_buffer ? write_base[13:0] : read_base[13:0];
  assign base1_low = write_buffer ? read_base[13:0] : write_base[13:0];

  always_ff @(posedge clk) begin
    if (take && state == COLLECT && !packet_sof) begin
      case (word_index)
        9'd5: begin
          if (write_buffer)
            write_base[13:0] <= packet_data;
          else
            read_base[13:0] <= packet_data;
        end
        9'd6: begin
          if (write_buffer)
            write_base[27:14] <= packet_data;
          else
            read_base[27:14] <= packet_data;
        end
        9'd7: begin
          if (write_buffer)
            read_base[13:0] <= packet_data;
          else
            write_base[13:0] <= packet_data;
        end
        9'd8: begin
          if (write_buffer)
            read_base[27:14] <= packet_data;
          else
            write_base[27:14] <= packet_data;
        end
        default: ;
      endcase
    end
  end

  // wait for every slice to finish
  always_ff @(posedge clk) begin
    enc_busy <= cfg_enc_busy;
    dec_busy <= cfg_dec_busy;
  end

  assign all_done = ~|{enc_busy, dec_busy, ~write_drained, ~read_drained};
  assign decoder_idle = {4{settled}} & ~dec_busy;

  // Checks wait two cycles after reset, since the reset registers power up at random
  a_start_pulse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (cfg_start |=> !cfg_start));
  a_move_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (cfg_move |-> ~|{enc_busy, dec_busy}));
  a_table_between_frames: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (cfg_tab_we |-> state != RUN));

endmodule
