// Lane write alignment registers

module bgs_lane_pad #(
  parameter int DEPTH = 1,
  parameter int CONTROL_W = 1,
  parameter int DATA_W = 128
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic reset,
  input  logic in_valid,
  input  logic [CONTROL_W-1:0] in_control,
  input  logic [DATA_W-1:0] in_data,
  output logic out_valid,
  output logic [CONTROL_W-1:0] out_control,
  output logic [DATA_W-1:0] out_data
);

  if (DEPTH == 0) begin : g_through

    assign out_valid = in_valid;
    assign out_control = in_control;
    assign out_data = in_data;

  end else begin : g_stages

    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0][CONTROL_W-1:0] control;
    logic [DEPTH-1:0][DATA_W-1:0] data;

    // shift valid bits
    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= '0;
      end else begin
        valid[0] <= in_valid;
        for (int i = 1; i < DEPTH; i++) begin
          valid[i] <= valid[i-1];
        end
      end
    end

    // shift control fields
    always_ff @(posedge clk) begin
      control[0] <= in_control;
      for (int i = 1; i < DEPTH; i++) begin
        control[i] <= control[i-1];
      end
    end

    // shift mixtures on the gated clock
    always_ff @(posedge gated_clk) begin
      data[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        data[i] <= data[i-1];
      end
    end

    assign out_valid = valid[DEPTH-1];
    assign out_control = control[DEPTH-1];
    assign out_data = data[DEPTH-1];

  end

endmodule
