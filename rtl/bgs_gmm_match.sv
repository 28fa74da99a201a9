// GMM match of one Gaussian

module bgs_gmm_match
  import bgs_gmm_pkg::*;
(
  input  logic clk,
  input  logic [7:0] match_thresh,
  input  logic [13:0] pixel,
  input  gaussian_t gauss_in,
  output gaussian_t gauss_out,
  output logic [14:0] delta,
  output logic [16:0] var_step,
  output logic match
);

  logic [14:0] pixel_minus_mean;
  logic [13:0] mean_minus_pixel;
  logic [14:0] delta_s1;
  logic [13:0] magnitude_s1;
  gaussian_t gauss_s1;

  logic [7:0][27:0] square_rows;
  logic [27:0] square_sum;
  logic [27:0] square_carry;
  logic [7:0][23:0] thresh_rows;
  logic [23:0] thresh_sum;
  logic [23:0] thresh_carry;
  logic [27:0] square_sum_s2;
  logic [27:0] square_carry_s2;
  logic [23:0] thresh_sum_s2;
  logic [23:0] thresh_carry_s2;
  logic [14:0] delta_s2;
  gaussian_t gauss_s2;

  logic [27:0] distance_s3;
  logic [23:0] thresh_s3;
  logic [14:0] delta_s3;
  gaussian_t gauss_s3;

  logic [15:0] error;

  // subtract the mean (stage 1)
  assign pixel_minus_mean = {1'b0, pixel} - {1'b0, gauss_in.mean};
  assign mean_minus_pixel = gauss_in.mean - pixel;

  always_ff @(posedge clk) begin
    delta_s1 <= pixel_minus_mean;
    magnitude_s1 <= pixel_minus_mean[14] ? mean_minus_pixel : pixel_minus_mean[13:0];
    gauss_s1 <= gauss_in;
  end

  // square the magnitude (stage 2)
  // Row i spans bits 2i to i+14 and row i+8 starts at bit 2i+16, so the two
  // share one carry-save row and fourteen rows reduce as eight.
  always_comb begin
    square_rows = '0;
    for (int i = 0; i < 14; i++) begin
      if (magnitude_s1[i]) begin
        square_rows[i % 8] = square_rows[i % 8] | (({14'b0, magnitude_s1} >> (i + 1)) << (2 * i + 2)) | (28'd1 << (2 * i));
      end
    end
  end

  bgs_gmm_csa8 #(
    .WIDTH (28)
  ) u_square (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  // scale the variance by the threshold
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      thresh_rows[j] = match_thresh[j] ? ({8'b0, gauss_s1.variance} << j) : '0;
    end
  end

  bgs_gmm_csa8 #(
    .WIDTH (24)
  ) u_thresh (
    .rows  (thresh_rows),
    .sum   (thresh_sum),
    .carry (thresh_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_s2 <= square_sum;
    square_carry_s2 <= square_carry;
    thresh_sum_s2 <= thresh_sum;
    thresh_carry_s2 <= thresh_carry;
    delta_s2 <= delta_s1;
    gauss_s2 <= gauss_s1;
  end

  // add the carry-save pairs (stage 3)
  always_ff @(posedge clk) begin
    distance_s3 <= square_sum_s2 + square_carry_s2;
    thresh_s3 <= thresh_sum_s2 + thresh_carry_s2;
    delta_s3 <= delta_s2;
    gauss_s3 <= gauss_s2;
  end

  // compare and form the variance error (stage 4)
  assign error = (distance_s3[27:20] != '0) ? 16'hffff : distance_s3[19:4];

  always_ff @(posedge clk) begin
    match <= (gauss_s3.weight != '0) && (distance_s3 < {4'b0, thresh_s3});
    var_step <= {1'b0, error} - {1'b0, gauss_s3.variance};
    delta <= delta_s3;
    gauss_out <= gauss_s3;
  end

endmodule
