// AXI channel register slice

module bgs_axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic main_valid;
  logic [WIDTH-1:0] main_data;
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic ready_q;
  logic in_fire;
  logic main_free;
  logic skid_valid_next;

  assign in_fire = in_valid & ready_q;
  assign main_free = !main_valid | out_ready;

  // the skid entry fills only while the main entry is held
  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // update valid and ready flags
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // move the payload, qualified by the flags
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else if (in_fire) begin
        main_data <= in_data;
      end
    end
    if (!main_free && in_fire) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
