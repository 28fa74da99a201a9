// Two-flop synchronizer

module bgs_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // sample the foreign level twice
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
