// Round-robin arbiter

module bgs_axi_arbiter #(
  parameter int N = 3
) (
  input  logic clk,
  input  logic reset,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  localparam int INDEX_W = $clog2(N);

  logic [N-1:0] last;

  // grant the first requester after the last grant
  always_comb begin
    logic found;
    logic [INDEX_W-1:0] index;
    grant = '0;
    found = 1'b0;
    for (int offset = 1; offset <= N; offset++) begin
      index = 0;
      for (int position = 0; position < N; position++) begin
        if (last[position]) begin
          index = INDEX_W'((position + offset) % N);
        end
      end
      if (!found && request[index]) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // move the pointer when a grant is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= N'(1) << (N - 1);
    end else if (advance) begin
      last <= grant;
    end
  end

endmodule
