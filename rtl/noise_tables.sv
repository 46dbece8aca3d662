// Noise table sets

module noise_tables #(
  parameter int NOISE_SEGMENTS = 32
) (
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          write_enable,
  input  logic [7:0]                    write_address,
  input  logic [3:0]                    write_data,
  input  logic                          move,

  output logic [4*NOISE_SEGMENTS*4-1:0] encoder_flat,
  output logic [4*NOISE_SEGMENTS*4-1:0] decoder_flat
);

  localparam int ENTRIES = 4 * NOISE_SEGMENTS;

  logic encoder_clk;
  logic decoder_clk;

  // Both sets change only between frames, so their clocks are gated.
  clock_gate u_encoder_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (encoder_clk)
  );

  clock_gate u_decoder_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  // write one encoder entry
  always_ff @(posedge encoder_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++)
      if (write_address == 8'(entry))
        encoder_flat[4*entry +: 4] <= write_data;
  end

  // copy the whole set
  always_ff @(posedge decoder_clk) begin
    decoder_flat <= encoder_flat;
  end

endmodule
