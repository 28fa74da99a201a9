// Lane result store

module bgs_lane_results
  import bgs_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic reset,
  input  logic push,
  input  line_result_t push_result,
  output line_result_t result,
  output logic result_valid,
  input  logic result_ready,
  output logic [1:0] count
);

  line_result_t entry [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic pop;

  assign pop = result_valid && result_ready;

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? '0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? '0 : read_index + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // store finished lines
  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[write_index] <= push_result;
    end
  end

  assign result = entry[read_index];
  assign result_valid = count != '0;

  // check for overflow
  check_overflow : assert property (@(posedge clk) disable iff (reset) push |-> count != 2'(DEPTH) || pop);

endmodule
