// GMM datapath

module bgs_gmm
  import bgs_pkg::*;
  import bgs_gmm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  gmm_param_t param,
  input  logic in_valid,
  input  logic in_update,
  input  logic [127:0] in_mix,
  input  logic [9:0] in_luma,
  input  logic [7:0] in_tag,
  output logic out_valid,
  output logic out_update,
  output logic [127:0] out_mix,
  output logic out_fg,
  output logic [7:0] out_tag
);

  localparam logic [11:0] WEIGHT_FULL = 12'hfff;

  mixture_t mix;
  logic fg_unused;

  logic [GMM_LAT-1:0] valid_pipe;
  logic [GMM_LAT-1:0] update_pipe;
  logic [GMM_LAT-1:0][7:0] tag_pipe;
  logic [GMM_LAT-3:0][9:0] luma_pipe;
  logic [GMM_LAT-3:0] known_pipe;

  logic [12:0] weight_pair_s1;
  logic below_first_s1;
  logic below_first_s2;
  logic below_second_s2;
  logic below_first_s3;
  logic below_second_s3;
  logic below_first_s4;
  logic below_second_s4;

  gaussian_t [2:0] gauss_s4;
  logic [2:0][14:0] delta_s4;
  logic [2:0][16:0] var_step_s4;
  logic [2:0] match_s4;

  logic [2:0] select;
  logic hit;
  logic below_select;
  logic [14:0] delta_select;
  logic [16:0] var_step_select;
  logic [2:0][11:0] weight_shift_in;
  gaussian_t [2:0] gauss_s5;
  logic [2:0] select_s5;
  logic hit_s5;
  logic fg_s5;
  logic [13:0] mean_step_s5;
  logic [15:0] var_step_s5;
  logic [2:0][11:0] weight_step_s5;

  logic [13:0] mean_select;
  logic [15:0] var_select;
  gaussian_t [2:0] gauss_next_s6;
  gaussian_t [2:0] gauss_s6;
  logic [2:0] select_s6;
  logic hit_s6;
  logic fg_s6;
  logic [13:0] mean_new_s6;
  logic [15:0] var_new_s6;

  logic [13:0] pixel_s6;
  logic [15:0] var_clamp;
  gaussian_t [2:0] gauss_next_s7;
  logic [2:0][11:0] weight_s6;
  logic [2:0][2:0] pick;
  logic [2:0][2:0] pick_known;
  gaussian_t [2:0] gauss_s7;
  logic [2:0][2:0] pick_s7;
  logic fg_s7;

  gaussian_t [2:0] gauss_sorted;

  // ignore the stored result bit
  assign mix = in_mix;
  assign fg_unused = mix.fg;

  // Classify-only operations run the full update too. Their out_mix is the
  // mixture that an update would write, so the lane must not store it.

  // advance operation, valid and tag
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      update_pipe <= '0;
      tag_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[GMM_LAT-2:0], in_valid};
      update_pipe <= {update_pipe[GMM_LAT-2:0], in_update};
      tag_pipe <= {tag_pipe[GMM_LAT-2:0], in_tag};
    end
  end

  assign out_valid = valid_pipe[GMM_LAT-1];
  assign out_update = update_pipe[GMM_LAT-1];
  assign out_tag = tag_pipe[GMM_LAT-1];

  // carry pixel and mixture flag
  always_ff @(posedge clk) begin
    luma_pipe <= {luma_pipe[GMM_LAT-4:0], in_luma};
    known_pipe <= {known_pipe[GMM_LAT-4:0], mix.known};
  end

  // match every Gaussian
  for (genvar k = 0; k < 3; k++) begin : g_match
    bgs_gmm_match u_match (
      .clk          (clk),
      .match_thresh (param.match_thresh),
      .pixel        ({in_luma, 4'b0}),
      .gauss_in     (mix.gauss[k]),
      .gauss_out    (gauss_s4[k]),
      .delta        (delta_s4[k]),
      .var_step     (var_step_s4[k]),
      .match        (match_s4[k])
    );
  end

  // compare weight sums with bg_thresh
  always_ff @(posedge clk) begin
    weight_pair_s1 <= {1'b0, mix.gauss[0].weight} + {1'b0, mix.gauss[1].weight};
    below_first_s1 <= mix.gauss[0].weight < param.bg_thresh;
    below_first_s2 <= below_first_s1;
    below_second_s2 <= weight_pair_s1 < {1'b0, param.bg_thresh};
    below_first_s3 <= below_first_s2;
    below_second_s3 <= below_second_s2;
    below_first_s4 <= below_first_s3;
    below_second_s4 <= below_second_s3;
  end

  // pick the lowest match (stage 5)
  assign select[0] = match_s4[0];
  assign select[1] = match_s4[1] & !match_s4[0];
  assign select[2] = match_s4[2] & !match_s4[1] & !match_s4[0];
  assign hit = |match_s4;
  assign below_select = (select[0] & (param.bg_thresh != '0)) | (select[1] & below_first_s4) | (select[2] & below_second_s4);

  always_comb begin
    delta_select = '0;
    var_step_select = '0;
    for (int k = 0; k < 3; k++) begin
      delta_select = delta_select | (delta_s4[k] & {15{select[k]}});
      var_step_select = var_step_select | (var_step_s4[k] & {17{select[k]}});
    end
  end

  // scale the steps by alpha_shift
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      weight_shift_in[k] = select[k] ? ~gauss_s4[k].weight : gauss_s4[k].weight;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      weight_step_s5[k] <= weight_shift_in[k] >> param.alpha_shift;
    end
    mean_step_s5 <= 14'($signed(delta_select) >>> param.alpha_shift);
    var_step_s5 <= 16'($signed(var_step_select) >>> param.alpha_shift);
    gauss_s5 <= gauss_s4;
    select_s5 <= select;
    hit_s5 <= hit;
    fg_s5 <= known_pipe[3] & !below_select;
  end

  // apply the steps (stage 6)
  always_comb begin
    mean_select = '0;
    var_select = '0;
    for (int k = 0; k < 3; k++) begin
      mean_select = mean_select | (gauss_s5[k].mean & {14{select_s5[k]}});
      var_select = var_select | (gauss_s5[k].variance & {16{select_s5[k]}});
    end
  end

  always_comb begin
    gauss_next_s6 = gauss_s5;
    for (int k = 0; k < 3; k++) begin
      if (select_s5[k]) begin
        gauss_next_s6[k].weight = gauss_s5[k].weight + weight_step_s5[k];
      end else begin
        gauss_next_s6[k].weight = gauss_s5[k].weight - weight_step_s5[k];
      end
    end
    if (!hit_s5) begin
      gauss_next_s6[2].weight = param.weight_init;
    end
  end

  always_ff @(posedge clk) begin
    mean_new_s6 <= mean_select + mean_step_s5;
    var_new_s6 <= var_select + var_step_s5;
    gauss_s6 <= gauss_next_s6;
    select_s6 <= select_s5;
    hit_s6 <= hit_s5;
    fg_s6 <= fg_s5;
  end

  // rebuild the mixture (stage 7)
  assign pixel_s6 = {luma_pipe[5], 4'b0};
  assign var_clamp = (var_new_s6 < param.var_min) ? param.var_min : var_new_s6;

  always_comb begin
    gauss_next_s7 = gauss_s6;
    for (int k = 0; k < 3; k++) begin
      if (select_s6[k]) begin
        gauss_next_s7[k].mean = mean_new_s6;
        gauss_next_s7[k].variance = var_clamp;
      end
    end
    if (!hit_s6) begin
      gauss_next_s7[2].mean = pixel_s6;
      gauss_next_s7[2].variance = param.var_init;
    end
    if (!known_pipe[5]) begin
      gauss_next_s7[0] = '{variance: param.var_init, mean: pixel_s6, weight: WEIGHT_FULL};
      gauss_next_s7[1] = '{variance: param.var_init, mean: '0, weight: '0};
      gauss_next_s7[2] = '{variance: param.var_init, mean: '0, weight: '0};
    end
  end

  // order by the new weights
  // The sort reads the weights before the start-up override, which is already
  // in order, so the wide mixture-flag fanout stays off the compare path.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      weight_s6[k] = gauss_s6[k].weight;
    end
  end

  bgs_gmm_sort u_sort (
    .weight (weight_s6),
    .pick   (pick)
  );

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        pick_known[j][i] = known_pipe[5] ? pick[j][i] : (i == j);
      end
    end
  end

  always_ff @(posedge clk) begin
    gauss_s7 <= gauss_next_s7;
    pick_s7 <= pick_known;
    fg_s7 <= fg_s6;
  end

  // permute into slots (stage 8)
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      gauss_sorted[j] = '0;
      for (int i = 0; i < 3; i++) begin
        gauss_sorted[j] = gauss_sorted[j] | (gauss_s7[i] & {42{pick_s7[j][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    out_mix <= {fg_s7, 1'b1, gauss_sorted};
    out_fg <= fg_s7;
  end

endmodule
