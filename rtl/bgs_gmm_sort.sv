// Stable three-way weight sort

module bgs_gmm_sort (
  input  logic [2:0][11:0] weight,
  output logic [2:0][2:0] pick
);

  logic first_below_second;
  logic first_below_third;
  logic second_below_third;
  logic [2:0][1:0] rank;

  // compare every pair once
  assign first_below_second = weight[1] > weight[0];
  assign first_below_third = weight[2] > weight[0];
  assign second_below_third = weight[2] > weight[1];

  // count the Gaussians placed ahead, ties keep their order
  assign rank[0] = {1'b0, first_below_second} + {1'b0, first_below_third};
  assign rank[1] = {1'b0, !first_below_second} + {1'b0, second_below_third};
  assign rank[2] = {1'b0, !first_below_third} + {1'b0, !second_below_third};

  // select Gaussian i for slot j
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        pick[j][i] = rank[i] == 2'(j);
      end
    end
  end

endmodule
