// Decoder line store
module dec_line_store #(
  parameter int NOISE_SEGMENTS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              run,
  input  logic [7:0]                        last_tile_row,
  input  logic [2:0]                        lane,
  input  logic [12:0]                       row,
  input  logic                              fire,
  input  logic                              advance,
  output logic                              above_ok,
  output logic [13:0]                       above,
  output logic [13:0]                       above_left,
  output logic [$clog2(NOISE_SEGMENTS)-1:0] noise_index,
  input  logic                              store_valid,
  input  logic [13:0]                       store_pixel
);

  localparam int IndexBits = $clog2(NOISE_SEGMENTS);

  // Gather eight pixels for a write
  logic [13:0] lanes [8];
  logic [10:0] store_column;
  logic        store_parity;
  logic        write_now;
  logic [7:0]  write_address;
  logic        write_memory;

  // A finished frame leaves the write position at zero, so only reset clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_column <= 11'd0;
      store_parity <= 1'b0;
      write_now <= 1'b0;
    end else begin
      write_now <= store_valid && store_column[2:0] == 3'd7;
      if (store_valid) begin
        store_column <= store_column + 11'd1;
        if (store_column == 11'd2047) begin
          store_parity <= !store_parity;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      lanes[store_column[2:0]] <= store_pixel;
    end
    if (store_valid && store_column[2:0] == 3'd7) begin
      write_address <= store_column[10:3];
      write_memory <= store_parity;
    end
  end

  // Read row y-2 ahead of use. Reading starts once the unpacker has left row 0, because
  // row 2 reads the words that row 0 writes.
  logic [12:0] read_row;
  logic [7:0]  read_word;
  logic        read_more;
  logic        read_now;
  logic        read_last;
  logic        landing;
  logic        landing_memory;
  logic [1:0]  queued;
  logic        pop;

  assign read_last = read_row[12:5] == last_tile_row && read_row[4:0] == 5'd31 && read_word == 8'd255;
  assign read_now = read_more && row != 13'd0 && queued + {1'b0, landing} < 2'd2
                    && !(write_now && write_memory == read_row[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      read_row <= 13'd2;
      read_word <= 8'd0;
      read_more <= 1'b1;
      landing <= 1'b0;
    end else begin
      landing <= read_now;
      if (read_now) begin
        read_word <= read_word + 8'd1;
        if (read_word == 8'd255) begin
          read_row <= read_row + 13'd1;
        end
        if (read_last) begin
          read_more <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      landing_memory <= read_row[0];
    end
  end

  // Keep even and odd rows apart
  logic [111:0] read_data [2];

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic writing;
    logic reading;

    assign writing = write_now && write_memory == memory;
    assign reading = read_now && read_row[0] == memory;

    sram_line u_sram (
      .clk  (clk),
      .ce   (writing || reading),
      .we   (writing),
      .addr (writing ? write_address : read_word),
      .wdata({lanes[7], lanes[6], lanes[5], lanes[4], lanes[3], lanes[2], lanes[1], lanes[0]}),
      .rdata(read_data[memory])
    );
  end

  // Queue two above words
  logic [111:0] queue [2];
  logic         queue_in;
  logic         queue_out;
  logic [27:0]  previous;

  assign pop = fire && row[12:1] != 12'd0 && lane == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      queued <= 2'd0;
      queue_in <= 1'b0;
      queue_out <= 1'b0;
    end else begin
      queued <= queued + {1'b0, landing} - {1'b0, pop};
      if (landing) begin
        queue_in <= !queue_in;
      end
      if (pop) begin
        queue_out <= !queue_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (landing) begin
      queue[queue_in] <= read_data[landing_memory];
    end
    if (pop) begin
      previous <= queue[queue_out][111:84];
    end
  end

  assign above_ok = row[12:1] == 12'd0 || queued != 2'd0;

  // Pick the above pixels
  logic [13:0]  b;
  logic [13:0]  c;
  logic [111:0] head;
  logic [2:0]   left_lane;

  assign head = queue[queue_out];
  assign b = head[14*lane +: 14];
  assign left_lane = lane - 3'd2;

  always_comb begin
    if (lane[2:1] != 2'd0) begin
      c = head[14*left_lane +: 14];
    end else if (lane[0]) begin
      c = previous[27:14];
    end else begin
      c = previous[13:0];
    end
  end

  // Index the noise table
  logic [13+IndexBits:0] scaled;

  assign scaled = {{IndexBits{1'b0}}, b} * NOISE_SEGMENTS;

  always_ff @(posedge clk) begin
    if (advance) begin
      above <= b;
      above_left <= c;
      noise_index <= row[12:1] == 12'd0 ? '0 : scaled[13+IndexBits:14];
    end
  end

endmodule
