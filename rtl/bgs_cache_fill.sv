// State cache line fill

module bgs_cache_fill
  import bgs_pkg::*;
#(
  parameter logic [7:0] PHASES = 8'b0000_1000,
  parameter int ENTRIES = 12,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic reset,
  input  logic [ADDR_W-9:0] model_page,
  input  logic [2:0] phase,

  // miss table
  input  logic alloc_valid,
  input  logic [ENTRY_W-1:0] alloc_entry,
  input  logic [ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic [ENTRIES-1:0] entry_way,
  input  logic [ENTRIES-1:0][LINE_W-1:0] entry_victim,
  input  logic [ENTRIES-1:0] entry_wb_pending,
  input  logic [ENTRIES-1:0] entry_readout_done,
  input  logic [ENTRIES-1:0] entry_tag_written,
  output logic complete_valid,
  output logic [ENTRY_W-1:0] complete_entry,

  // AXI read client
  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [ADDR_W-1:0] rd_req_addr,
  output logic [3:0] rd_req_len,
  input  logic rd_valid,
  output logic rd_ready,
  input  logic [DATA_W-1:0] rd_data,
  input  logic rd_last,

  // bank writes
  output logic fill_we,
  output logic [2:0] fill_bank,
  output logic [7:0] fill_addr,
  output logic [DATA_W-1:0] fill_data
);

  // entries waiting for their read request, in allocation order
  logic [ENTRIES-1:0][ENTRY_W-1:0] request_queue;
  logic [ENTRY_W-1:0] request_head;
  logic [ENTRY_W-1:0] request_tail;
  logic [ENTRY_W:0] request_count;
  logic request_pop;
  logic blocked;
  logic [ENTRY_W-1:0] request_entry;
  logic [ENTRY_W-1:0] request_held;

  // entries with a read request out, in AXI order
  logic [ENTRIES-1:0][ENTRY_W-1:0] return_queue;
  logic [ENTRY_W-1:0] return_head;
  logic [ENTRY_W-1:0] return_tail;
  logic [ENTRY_W:0] return_count;
  logic [ENTRY_W-1:0] return_entry;
  logic [3:0] beat;
  logic accept;

  // realignment buffer, one beat for each bank
  logic [7:0] buffer_valid;
  logic [7:0][DATA_W-1:0] buffer_data;
  logic [7:0][7:0] buffer_addr;
  logic [7:0] buffer_line;
  logic line_toggle;
  logic [1:0][ENTRY_W-1:0] line_entry;
  logic [1:0][3:0] written;
  logic write_line;

  assign rd_req_len = 4'd15;

  // queue allocations for their read request
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      request_queue[request_tail] <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      if (alloc_valid) begin
        request_tail <= (request_tail == ENTRY_W'(ENTRIES - 1)) ? '0 : request_tail + 1'b1;
      end
      if (request_pop) begin
        request_head <= (request_head == ENTRY_W'(ENTRIES - 1)) ? '0 : request_head + 1'b1;
      end
      request_count <= request_count + (ENTRY_W + 1)'(alloc_valid) - (ENTRY_W + 1)'(request_pop);
    end
  end

  // hold a read while a write-back of its line waits for its B response
  assign request_entry = request_queue[request_head];

  always_comb begin
    blocked = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_wb_pending[e] && entry_victim[e] == entry_line[request_entry]) begin
        blocked = 1'b1;
      end
    end
  end

  assign request_pop = request_count != '0 && !blocked && (!rd_req_valid || rd_req_ready);

  // issue the 16-beat read of the line
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req_valid <= 1'b0;
    end else if (request_pop) begin
      rd_req_valid <= 1'b1;
    end else if (rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      rd_req_addr <= {model_page + 32'(entry_line[request_entry]), 8'h00};
      request_held <= request_entry;
    end
    if (rd_req_valid && rd_req_ready) begin
      return_queue[return_tail] <= request_held;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_head <= '0;
      return_tail <= '0;
      return_count <= '0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        return_tail <= (return_tail == ENTRY_W'(ENTRIES - 1)) ? '0 : return_tail + 1'b1;
      end
      if (accept && beat == 4'd15) begin
        return_head <= (return_head == ENTRY_W'(ENTRIES - 1)) ? '0 : return_head + 1'b1;
      end
      return_count <= return_count + (ENTRY_W + 1)'(rd_req_valid && rd_req_ready)
                    - (ENTRY_W + 1)'(accept && beat == 4'd15);
    end
  end

  // take a beat once the victim is read out and the tag is written
  assign return_entry = return_queue[return_head];
  assign rd_ready = return_count != '0
                 && entry_readout_done[return_entry]
                 && entry_tag_written[return_entry]
                 && (!buffer_valid[beat[2:0]] || (fill_we && fill_bank == beat[2:0]));
  assign accept = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
      line_toggle <= 1'b0;
    end else if (accept) begin
      beat <= beat + 4'd1;
      if (beat == 4'd15) begin
        line_toggle <= !line_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_data[beat[2:0]] <= rd_data;
      buffer_addr[beat[2:0]] <= {entry_line[return_entry][5:0], entry_way[return_entry], beat[3]};
      buffer_line[beat[2:0]] <= line_toggle;
    end
    if (accept && beat == 4'd0) begin
      line_entry[line_toggle] <= return_entry;
    end
  end

  // Write one buffered beat a cycle, taking the first fill phase whose bank holds one. The bank
  // stays on a fill phase while nothing is written, because the crossbar loads its address from it.
  always_comb begin
    fill_we = 1'b0;
    fill_bank = '0;
    for (int q = 0; q < 8; q++) begin
      if (PHASES[q] && !fill_we) begin
        fill_bank = phase - 3'(q);
        fill_we = buffer_valid[phase - 3'(q)];
      end
    end
  end

  assign fill_addr = buffer_addr[fill_bank];
  assign fill_data = buffer_data[fill_bank];
  assign write_line = buffer_line[fill_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      written <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (accept && beat[2:0] == 3'(b)) begin
          buffer_valid[b] <= 1'b1;
        end else if (fill_we && fill_bank == 3'(b)) begin
          buffer_valid[b] <= 1'b0;
        end
      end
      if (fill_we) begin
        written[write_line] <= written[write_line] + 4'd1;
      end
    end
  end

  // complete the line with its sixteenth bank write
  assign complete_valid = fill_we && written[write_line] == 4'd15;
  assign complete_entry = line_entry[write_line];

  // last beat of every burst
  last_beat: assert property (@(posedge clk) disable iff (reset)
    accept |-> rd_last == (beat == 4'd15));

  // no fill beat before the victim is read out
  readout_first: assert property (@(posedge clk) disable iff (reset)
    fill_we |-> entry_readout_done[line_entry[write_line]]);

endmodule
