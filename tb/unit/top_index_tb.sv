// Tile index unit test
module tb;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [3:0]      ti_req_valid = 4'h0;
  logic [3:0]      ti_req_ready;
  logic [3:0]      ti_req_write = 4'h0;
  logic [3:0][7:0] ti_req_row = '0;
  logic [3:0][3:0] ti_req_col = '0;
  logic [3:0][8:0] ti_req_size = '0;
  logic [3:0][3:0] ti_req_q = '0;
  logic [3:0]      ti_rsp_valid;
  logic [3:0][8:0] ti_rsp_size;
  logic [3:0][3:0] ti_rsp_q;

  int errors = 0;
  int responses = 0;
  int seed = 1;
  logic [12:0] model [4][192][16];
  logic [12:0] expected [4][$];

  always #1 clk = !clk;

  tile_index dut (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // check responses in request order
  always @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst_n && ti_rsp_valid[slice]) begin
        responses++;
        if (expected[slice].size() == 0) begin
          errors++;
          $display("FAIL slice %0d: response without a read", slice);
        end else begin
          logic [12:0] want;

          want = expected[slice].pop_front();
          if ({ti_rsp_q[slice], ti_rsp_size[slice]} !== want) begin
            errors++;
            $display("FAIL slice %0d: read %h, expected %h", slice, {ti_rsp_q[slice], ti_rsp_size[slice]}, want);
          end
        end
      end
    end
  end

  // follow accepted requests
  always @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst_n && ti_req_valid[slice] && ti_req_ready[slice]) begin
        if (ti_req_write[slice])
          model[slice][ti_req_row[slice]][ti_req_col[slice]] = {ti_req_q[slice], ti_req_size[slice]};
        else
          expected[slice].push_back(model[slice][ti_req_row[slice]][ti_req_col[slice]]);
      end
    end
  end

  // drive at the falling edge
  task automatic request(input int slice, input bit write, input int row, input int col, input logic [12:0] entry);
    ti_req_valid[slice] = 1'b1;
    ti_req_write[slice] = write;
    ti_req_row[slice] = 8'(row);
    ti_req_col[slice] = 4'(col);
    {ti_req_q[slice], ti_req_size[slice]} = entry;
    while (!ti_req_ready[slice])
      @(negedge clk);
    @(negedge clk);
    ti_req_valid[slice] = 1'b0;
  endtask

  task automatic drain();
    repeat (12) @(negedge clk);
    for (int slice = 0; slice < 4; slice++)
      if (expected[slice].size() != 0) begin
        errors++;
        $display("FAIL slice %0d: %0d responses missing", slice, expected[slice].size());
        expected[slice].delete();
      end
  endtask

  // send random requests
  task automatic random_traffic(input int slice, input int count);
    for (int step = 0; step < count; step++) begin
      int pick;

      pick = $urandom_range(0, 99);
      if (pick < 20)
        @(negedge clk);
      request(slice, pick >= 55, $urandom_range(0, 5), $urandom_range(0, 3), 13'($urandom));
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    $display("back-to-back updates of one word");
    request(0, 1'b1, 3, 5, 13'h0A11);
    request(0, 1'b1, 4, 5, 13'h1B22);
    request(0, 1'b1, 5, 5, 13'h0C33);
    request(0, 1'b0, 3, 5, 13'h0);
    request(0, 1'b0, 4, 5, 13'h0);
    request(0, 1'b0, 5, 5, 13'h0);
    drain();

    $display("both slices of a bank in the same cycles");
    fork
      begin
        request(0, 1'b1, 9, 7, 13'h0111);
        request(0, 1'b1, 10, 7, 13'h0222);
        request(0, 1'b0, 9, 7, 13'h0);
        request(0, 1'b0, 10, 7, 13'h0);
      end
      begin
        request(1, 1'b1, 9, 7, 13'h1333);
        request(1, 1'b1, 10, 7, 13'h1444);
        request(1, 1'b0, 9, 7, 13'h0);
        request(1, 1'b0, 10, 7, 13'h0);
      end
      begin
        request(2, 1'b1, 191, 15, 13'h1FFF);
        request(2, 1'b0, 191, 15, 13'h0);
      end
      begin
        request(3, 1'b1, 190, 0, 13'h0001);
        request(3, 1'b0, 190, 0, 13'h0);
      end
    join
    drain();

    $display("random traffic on all slices");
    for (int slice = 0; slice < 4; slice++)
      for (int row = 0; row < 6; row++)
        for (int col = 0; col < 4; col++)
          request(slice, 1'b1, row, col, 13'(slice * 1000 + row * 16 + col));
    fork
      random_traffic(0, 400);
      random_traffic(1, 400);
      random_traffic(2, 400);
      random_traffic(3, 400);
    join
    drain();

    $display("%0d responses checked", responses);
    if (errors == 0 && responses > 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d errors)", errors);
    if (errors != 0 || responses == 0)
      $error("tile index test failed");
    $finish;
  end

endmodule
