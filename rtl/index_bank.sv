// Tile index read-merge-write
module index_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      req_valid,
  output logic [1:0]      req_ready,
  input  logic [1:0]      req_write,
  input  logic [1:0][7:0] req_row,
  input  logic [1:0][3:0] req_col,
  input  logic [1:0][8:0] req_size,
  input  logic [1:0][3:0] req_q,
  output logic [1:0]      rsp_valid,
  output logic [1:0][8:0] rsp_size,
  output logic [1:0][3:0] rsp_q
);

  logic [1:0]       hold_valid;
  logic [1:0]       hold_write;
  logic [1:0][10:0] hold_word;
  logic [1:0][1:0]  hold_field;
  logic [1:0][12:0] hold_entry;
  logic             last_grant;
  logic             grant;
  logic             issue;
  logic             write_back;
  logic             ram_ce;
  logic [10:0]      ram_addr;
  logic [38:0]      ram_rdata;
  logic             read_valid;
  logic             read_slice;
  logic             read_write;
  logic [10:0]      read_word;
  logic [1:0]       read_field;
  logic [12:0]      read_entry;
  logic             merge_valid;
  logic             merge_slice;
  logic             merge_write;
  logic [10:0]      merge_word;
  logic [1:0]       merge_field;
  logic [12:0]      merge_entry;
  logic [38:0]      merge_data;
  logic             forward_valid;
  logic [10:0]      forward_word;
  logic [38:0]      forward_data;
  logic [38:0]      current;
  logic [38:0]      merged;
  logic [12:0]      field_entry;

  // Hold each slice's request with a spare entry, so a slice can send a request every
  // cycle. The word is (row / 3) * 32 + (slice % 2) * 16 + column.
  logic [1:0]       spare_valid;
  logic [1:0][26:0] spare_request;
  logic [1:0][26:0] incoming;

  for (genvar j = 0; j < 2; j++) begin : gen_incoming
    assign incoming[j] = {req_write[j], 6'(req_row[j] / 8'd3), 1'(j), req_col[j],
                          2'(req_row[j] % 8'd3), req_q[j], req_size[j]};
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (!rst_n) begin
        hold_valid[j] <= 1'b0;
        spare_valid[j] <= 1'b0;
        req_ready[j] <= 1'b0;
      end else if (!hold_valid[j] || (issue && grant == 1'(j))) begin
        hold_valid[j] <= spare_valid[j] || (req_valid[j] && req_ready[j]);
        spare_valid[j] <= 1'b0;
        req_ready[j] <= 1'b1;
      end else if (req_valid[j] && req_ready[j]) begin
        spare_valid[j] <= 1'b1;
        req_ready[j] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (!hold_valid[j] || (issue && grant == 1'(j)))
        {hold_write[j], hold_word[j], hold_field[j], hold_entry[j]} <=
          spare_valid[j] ? spare_request[j] : incoming[j];
      if (!spare_valid[j])
        spare_request[j] <= incoming[j];
    end
  end

  // Checks wait two cycles after reset, since the reset registers power up at random
  a_row_range_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (req_valid[0] |-> req_row[0] < 8'd192));
  a_row_range_1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (req_valid[1] |-> req_row[1] < 8'd192));

  // alternate slices, write-backs first
  assign write_back = merge_valid && merge_write;
  assign grant = (hold_valid == 2'b11) ? !last_grant : hold_valid[1];
  assign issue = |hold_valid && !write_back;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= 1'b1;
    else if (issue)
      last_grant <= grant;
  end

  assign ram_ce = issue || write_back;
  assign ram_addr = write_back ? merge_word : hold_word[grant];

  sram_index u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_back),
    .addr  (ram_addr),
    .wdata (merged),
    .rdata (ram_rdata)
  );

  // read the word
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slice <= grant;
      read_write <= hold_write[grant];
      read_word <= hold_word[grant];
      read_field <= hold_field[grant];
      read_entry <= hold_entry[grant];
    end
  end

  // merge the entry
  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    merge_data <= ram_rdata;
    if (read_valid) begin
      merge_slice <= read_slice;
      merge_write <= read_write;
      merge_word <= read_word;
      merge_field <= read_field;
      merge_entry <= read_entry;
    end
  end

  // Take the word from the last write when the addresses match, because an update
  // written in the previous cycle is not yet in the word read for this one.
  assign current = (forward_valid && forward_word == merge_word) ? forward_data : merge_data;

  always_comb begin
    merged = current;
    case (merge_field)
      2'd0: merged[12:0] = merge_entry;
      2'd1: merged[25:13] = merge_entry;
      default: merged[38:26] = merge_entry;
    endcase
  end

  always_comb begin
    case (merge_field)
      2'd0: field_entry = current[12:0];
      2'd1: field_entry = current[25:13];
      default: field_entry = current[38:26];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_valid <= 1'b0;
    else if (write_back)
      forward_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      forward_word <= merge_word;
      forward_data <= merged;
    end
  end

  // answer reads in order
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (!rst_n)
        rsp_valid[j] <= 1'b0;
      else
        rsp_valid[j] <= merge_valid && !merge_write && merge_slice == 1'(j);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (merge_valid && !merge_write && merge_slice == 1'(j)) begin
        rsp_size[j] <= field_entry[8:0];
        rsp_q[j] <= field_entry[12:9];
      end
    end
  end

  a_field_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1) |-> (merge_valid |-> merge_field != 2'd3));

endmodule
