// Write-out FIFO control

module bgs_pyramid_fifo (
  input  logic clk,
  input  logic reset,

  // words from the level pipeline
  input  logic push,
  input  logic [127:0] push_data,

  // burst fetch and discard
  input  logic fetch_load,
  input  logic [4:0] fetch_count,
  input  logic skip,
  input  logic [8:0] skip_ptr,

  // words to the AXI write client
  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_data,

  // pointers, with a wrap bit
  output logic [8:0] wr_ptr,
  output logic [8:0] rd_ptr,

  // line buffer macro
  output logic sram_ce,
  output logic sram_we,
  output logic [7:0] sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata
);

  logic [4:0] fetch_left;
  logic [1:0] reserved;
  logic read;
  logic pop;
  logic in_flight;
  logic [1:0][127:0] buffer;
  logic [1:0] buffer_valid;
  logic buffer_head;
  logic buffer_tail;

  assign pop = out_valid & out_ready;

  // a push always wins the single port, so a read waits a cycle
  assign read = (fetch_left != 5'd0) & !push & ((reserved != 2'd2) | pop);

  assign sram_ce = push | read;
  assign sram_we = push;
  assign sram_addr = push ? wr_ptr[7:0] : rd_ptr[7:0];
  assign sram_wdata = push_data;

  // move pointers and count fetches
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fetch_left <= '0;
      reserved <= '0;
      in_flight <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      if (skip) begin
        rd_ptr <= skip_ptr;
      end else if (read) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
      if (fetch_load) begin
        fetch_left <= fetch_count;
      end else if (read) begin
        fetch_left <= fetch_left - 5'd1;
      end
      reserved <= reserved + 2'(read) - 2'(pop);
      in_flight <= read;
    end
  end

  // fill the two-word output buffer from the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      if (in_flight) begin
        buffer_tail <= !buffer_tail;
      end
      if (pop) begin
        buffer_head <= !buffer_head;
      end
      for (int index = 0; index < 2; index++) begin
        if (in_flight && buffer_tail == 1'(index)) begin
          buffer_valid[index] <= 1'b1;
        end else if (pop && buffer_head == 1'(index)) begin
          buffer_valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      buffer[buffer_tail] <= sram_rdata;
    end
  end

  assign out_valid = buffer_valid[buffer_head];
  assign out_data = buffer[buffer_head];

  // check that a fetch starts on an empty buffer
  property fetch_on_empty;
    @(posedge clk) disable iff (reset) fetch_load |-> (fetch_left == 5'd0) & (reserved == 2'd0);
  endproperty
  assert property (fetch_on_empty);

endmodule
