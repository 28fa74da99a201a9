// Mask write staging buffer

module bgs_mask_stage
  import bgs_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int OFFSET_W = 24
) (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic [3:0] base_beat,

  // beats in address order
  input  logic push,
  input  logic [DATA_W-1:0] push_data,
  input  logic [OFFSET_W-1:4] push_offset,
  input  logic push_close,
  output logic can_push,

  // burst out of the head
  input  logic pop,
  output logic [DATA_W-1:0] head_data,
  output logic [OFFSET_W-1:0] head_offset,
  output logic burst_ready,
  output logic [3:0] burst_len,
  output logic empty
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][DATA_W-1:0] beats;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic closed;
  logic [3:0] head_beat;
  logic [OFFSET_W-1:8] head_page;
  logic [3:0] head_index;
  logic page_carry;
  logic [4:0] room;
  logic [4:0] burst_beats;

  assign can_push = (count != (PTR_W + 1)'(DEPTH)) && !closed;
  assign empty = (count == '0);
  assign head_data = beats[read_ptr];

  // beats left before the next 256-byte boundary of the address
  assign head_beat = head_offset[7:4] + base_beat;
  assign room = 5'd16 - {1'b0, head_beat};
  assign burst_beats = (5'(count) < room) ? 5'(count) : room;
  assign burst_len = 4'(burst_beats - 5'd1);
  assign burst_ready = !empty && !page_carry && (count == (PTR_W + 1)'(DEPTH) || 5'(count) >= room || closed);

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      closed <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (push && push_close) begin
        closed <= 1'b1;
      end else if (pop && !push && count == (PTR_W + 1)'(1)) begin
        closed <= 1'b0;
      end
    end
  end

  // Advance the head a beat a pop and carry into the page a cycle later, which holds off the next burst for that cycle.
  assign head_offset = {head_page, head_index, 4'd0};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      page_carry <= 1'b0;
    end else if (push && (empty || (pop && count == (PTR_W + 1)'(1)))) begin
      page_carry <= 1'b0;
    end else begin
      page_carry <= pop && (head_index == 4'hf);
    end
  end

  always_ff @(posedge clk) begin
    if (push && (empty || (pop && count == (PTR_W + 1)'(1)))) begin
      head_page <= push_offset[OFFSET_W-1:8];
      head_index <= push_offset[7:4];
    end else begin
      if (pop) begin
        head_index <= head_index + 4'd1;
      end
      if (page_carry) begin
        head_page <= head_page + 1'b1;
      end
    end
  end

  // beat storage
  always_ff @(posedge clk) begin
    if (push) begin
      beats[write_ptr] <= push_data;
    end
  end

  // pushes never overrun and pops never underrun
  assert property (@(posedge clk) disable iff (reset) push |-> can_push);
  assert property (@(posedge clk) disable iff (reset) pop |-> !empty);

endmodule
