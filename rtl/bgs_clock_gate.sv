// Clock gate wrapper

module bgs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // keep the clock running during reset so that gated registers see it
  logic enable_or_reset;

  assign enable_or_reset = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
