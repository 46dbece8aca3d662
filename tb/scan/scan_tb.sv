// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int MAX_CYCLES = 1 << 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  logic [WIDTH-1:0] pattern [MAX_CYCLES];
  string            pattern_file;
  string            record_file;
  int               cycles;
  int               record;

  // Functional inputs stay open, because shift mode ignores them
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_tb needs +pattern=FILE +record=FILE +cycles=N");
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_tb takes at most %0d cycles", MAX_CYCLES);
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    if (record == 0)
      $fatal(1, "cannot write %s", record_file);

    // Shift one bit a cycle, and record scan_out after each edge
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(record, "%b", scan_out);
      if (cycle + 1 < cycles)
        scan_in = pattern[cycle + 1];
      if (cycle % 1000 == 999)
        $display("scan_tb: %0d of %0d cycles", cycle + 1, cycles);
    end

    $fclose(record);
    $display("scan_tb: shifted %0d cycles on %0d chains", cycles, WIDTH);
    $finish;
  end

endmodule
