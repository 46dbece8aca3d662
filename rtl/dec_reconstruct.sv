// Decoder dequantizer and reconstruction
module dec_reconstruct #(
  parameter int NOISE_SEGMENTS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              advance,
  input  logic                              fire,
  input  logic [10:0]                       column,
  input  logic [12:0]                       row,
  input  logic                              frame_end,
  input  logic [4*NOISE_SEGMENTS*4-1:0]     table_flat,
  input  logic [3:0]                        level,
  input  logic [13:0]                       above,
  input  logic [13:0]                       above_left,
  input  logic [$clog2(NOISE_SEGMENTS)-1:0] noise_index,
  input  logic [14:0]                       residual,
  output logic                              store_valid,
  output logic [13:0]                       store_pixel,
  output logic                              pix_valid,
  output logic [13:0]                       pix_data,
  output logic                              pix_last
);

  typedef enum logic [1:0] {
    PredictCorner,
    PredictLeft,
    PredictAbove,
    PredictMedian
  } predict_t;

  // Register the pixel's position
  logic     valid_field;
  logic [1:0] plane;
  predict_t mode_field;
  logic     last_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_field <= 1'b0;
    end else if (advance) begin
      valid_field <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      plane <= {row[0], column[0]};
      last_field <= frame_end;
      case ({row[12:1] != 12'd0, column[10:1] != 10'd0})
        2'b00: mode_field <= PredictCorner;
        2'b01: mode_field <= PredictLeft;
        2'b10: mode_field <= PredictAbove;
        default: mode_field <= PredictMedian;
      endcase
    end
  end

  // Look up the step level
  logic [3:0] offset;
  logic [4:0] level_sum;
  logic [3:0] step;

  assign offset = table_flat[4*(plane*NOISE_SEGMENTS + noise_index) +: 4];
  assign level_sum = {1'b0, offset} + {1'b0, level};
  assign step = level_sum > 5'd14 ? 4'd14 : level_sum[3:0];

  // Prepare the above terms
  logic signed [14:0] above_difference;

  assign above_difference = $signed({1'b0, above}) - $signed({1'b0, above_left});

  // Register the dequantizer stage
  logic               valid_term;
  logic               side_term;
  predict_t           mode_term;
  logic               last_term;
  logic [3:0]         step_term;
  logic [13:0]        b_term;
  logic [13:0]        c_term;
  logic signed [14:0] difference_term;
  logic               c_at_least_b;
  logic               c_at_most_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_term <= 1'b0;
    end else if (advance) begin
      valid_term <= valid_field;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_field) begin
      side_term <= plane[0];
      mode_term <= mode_field;
      last_term <= last_field;
      step_term <= step;
      b_term <= above;
      c_term <= above_left;
      difference_term <= above_difference;
      c_at_least_b <= above_left >= above;
      c_at_most_b <= above_left <= above;
    end
  end

  // Saturate the scaled residual to 15 bits. Beyond that range the clamp gives the same
  // pixel.
  logic signed [28:0] scaled;
  logic signed [14:0] delta;

  assign scaled = $signed(residual) <<< step_term;

  always_comb begin
    if (scaled > 29'sd16383) begin
      delta = 15'sd16383;
    end else if (scaled < -29'sd16384) begin
      delta = -15'sd16384;
    end else begin
      delta = scaled[14:0];
    end
  end

  // Predict from the left pixel. The left pixel is kept for each plane, so a bubble
  // between the planes does not upset the recurrence.
  logic [13:0]        last_recon [2];
  logic [13:0]        a;
  logic               a_below_b;
  logic               c_at_least_a;
  logic               c_at_most_a;
  logic signed [15:0] gradient;
  logic [13:0]        prediction;

  assign a = last_recon[side_term];
  assign a_below_b = a < b_term;
  assign c_at_least_a = c_term >= a;
  assign c_at_most_a = c_term <= a;
  assign gradient = $signed({2'b0, a}) + difference_term;

  always_comb begin
    case (mode_term)
      PredictCorner: prediction = 14'd8192;
      PredictLeft: prediction = a;
      PredictAbove: prediction = b_term;
      default: begin
        if (c_at_least_a && c_at_least_b) begin
          prediction = a_below_b ? a : b_term;
        end else if (c_at_most_a && c_at_most_b) begin
          prediction = a_below_b ? b_term : a;
        end else begin
          prediction = gradient[13:0];
        end
      end
    endcase
  end

  // Register the prediction
  logic               valid_sum;
  logic               side_sum;
  logic               last_sum;
  logic [13:0]        prediction_sum;
  logic signed [14:0] delta_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
    end else if (advance) begin
      valid_sum <= valid_term;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_term) begin
      side_sum <= side_term;
      last_sum <= last_term;
      prediction_sum <= prediction;
      delta_sum <= delta;
    end
  end

  // Add the scaled residual and clamp
  logic signed [15:0] total;
  logic [13:0]        recon;

  assign total = $signed({2'b0, prediction_sum}) + delta_sum;

  always_comb begin
    if (total[15]) begin
      recon = 14'd0;
    end else if (total[14]) begin
      recon = 14'd16383;
    end else begin
      recon = total[13:0];
    end
  end

  assign store_valid = advance && valid_sum;
  assign store_pixel = recon;

  always_ff @(posedge clk) begin
    if (store_valid) begin
      last_recon[side_sum] <= recon;
    end
  end

  // Register the output pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (advance) begin
      pix_valid <= valid_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      pix_data <= recon;
      pix_last <= last_sum;
    end
  end

endmodule
