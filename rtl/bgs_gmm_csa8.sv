// Eight-row carry-save reduction

module bgs_gmm_csa8 #(
  parameter int WIDTH = 16
) (
  input  logic [7:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [5:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;
  logic [2:0][WIDTH-1:0] level3;

  // compress rows 0 to 5
  bgs_gmm_fa #(.WIDTH(WIDTH)) u_fa_1a (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(level1[0]), .carry(level1[1]));
  bgs_gmm_fa #(.WIDTH(WIDTH)) u_fa_1b (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(level1[2]), .carry(level1[3]));
  assign level1[4] = rows[6];
  assign level1[5] = rows[7];

  // compress the second level
  bgs_gmm_fa #(.WIDTH(WIDTH)) u_fa_2a (.a(level1[0]), .b(level1[1]), .c(level1[2]), .sum(level2[0]), .carry(level2[1]));
  bgs_gmm_fa #(.WIDTH(WIDTH)) u_fa_2b (.a(level1[3]), .b(level1[4]), .c(level1[5]), .sum(level2[2]), .carry(level2[3]));

  // compress the third level
  bgs_gmm_fa #(.WIDTH(WIDTH)) u_fa_3 (.a(level2[0]), .b(level2[1]), .c(level2[2]), .sum(level3[0]), .carry(level3[1]));
  assign level3[2] = level2[3];

  // compress the last level
  bgs_gmm_fa #(.WIDTH(WIDTH)) u_fa_4 (.a(level3[0]), .b(level3[1]), .c(level3[2]), .sum(sum), .carry(carry));

endmodule
