// State cache write-back

module bgs_cache_wb
  import bgs_pkg::*;
#(
  parameter logic [7:0] PHASES = 8'b1000_0000,
  parameter int ENTRIES = 12,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int B_DEPTH = 16,
  localparam int W_DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic [ADDR_W-9:0] model_page,
  input  logic [2:0] phase,

  // victims from the miss table
  input  logic alloc_valid,
  input  logic [ENTRY_W-1:0] alloc_entry,
  input  logic alloc_dirty,
  input  logic [ENTRIES-1:0][LINE_W-1:0] entry_victim,
  input  logic [ENTRIES-1:0] entry_way,
  output logic readout_valid,
  output logic [ENTRY_W-1:0] readout_entry,
  output logic b_valid,
  output logic [ENTRY_W-1:0] b_entry,

  // flush write-backs
  input  logic flush_wb_valid,
  output logic flush_wb_ready,
  input  logic [LINE_W-1:0] flush_wb_line,
  input  logic flush_wb_way,

  // bank reads
  output logic wb_re,
  output logic [2:0] wb_bank,
  output logic [7:0] wb_addr,
  input  logic [DATA_W-1:0] wb_rdata,

  // AXI write client
  output logic wr_req_valid,
  input  logic wr_req_ready,
  output logic [ADDR_W-1:0] wr_req_addr,
  output logic [3:0] wr_req_len,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [DATA_W-1:0] wr_data,
  input  logic wr_done,
  output logic idle
);

  // victims waiting for their write-back, in allocation order
  logic [ENTRIES-1:0][ENTRY_W-1:0] victim_queue;
  logic [ENTRY_W-1:0] victim_head;
  logic [ENTRY_W-1:0] victim_tail;
  logic [ENTRY_W:0] victim_count;
  logic victim_pop;

  // write-back in progress
  typedef enum logic [1:0] {
    AW_ADDR,
    AW_SEND,
    AW_DONE
  } aw_state_t;

  logic job_valid;
  logic job_flush;
  logic [ENTRY_W-1:0] job_entry;
  logic [LINE_W-1:0] job_line;
  logic job_way;
  logic [3:0] job_beat;
  logic job_read_out;
  aw_state_t aw_state;
  logic job_start;
  logic aw_accept;

  // data queue and credits
  logic [1:0] read_pipe;
  logic [W_DEPTH-1:0][DATA_W-1:0] data_queue;
  logic [1:0] data_head;
  logic [1:0] data_tail;
  logic [2:0] data_count;
  logic data_push;
  logic data_pop;
  logic [5:0] w_credit;

  // B responses come back in AW order
  logic [B_DEPTH-1:0] b_flush_queue;
  logic [B_DEPTH-1:0][ENTRY_W-1:0] b_entry_queue;
  logic [3:0] b_head;
  logic [3:0] b_tail;
  logic [4:0] b_count;

  assign wr_req_len = 4'd15;

  // queue dirty victims
  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_dirty) begin
      victim_queue[victim_tail] <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_head <= '0;
      victim_tail <= '0;
      victim_count <= '0;
    end else begin
      if (alloc_valid && alloc_dirty) begin
        victim_tail <= (victim_tail == ENTRY_W'(ENTRIES - 1)) ? '0 : victim_tail + 1'b1;
      end
      if (victim_pop) begin
        victim_head <= (victim_head == ENTRY_W'(ENTRIES - 1)) ? '0 : victim_head + 1'b1;
      end
      victim_count <= victim_count + (ENTRY_W + 1)'(alloc_valid && alloc_dirty) - (ENTRY_W + 1)'(victim_pop);
    end
  end

  // start the next write-back, victims ahead of the flush
  assign victim_pop = !job_valid && victim_count != '0;
  assign flush_wb_ready = !job_valid && victim_count == '0;
  assign job_start = victim_pop || (flush_wb_valid && flush_wb_ready);
  assign aw_accept = wr_req_valid && wr_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
      aw_state <= AW_DONE;
      job_beat <= '0;
      job_read_out <= 1'b0;
    end else begin
      if (job_start) begin
        job_valid <= 1'b1;
        aw_state <= AW_ADDR;
        job_beat <= '0;
        job_read_out <= 1'b0;
      end else begin
        if (job_valid && job_read_out && aw_state == AW_DONE) begin
          job_valid <= 1'b0;
        end
        if (aw_state == AW_ADDR) begin
          aw_state <= AW_SEND;
        end
        if (aw_accept) begin
          aw_state <= AW_DONE;
        end
        if (wb_re) begin
          job_beat <= job_beat + 4'd1;
          if (job_beat == 4'd15) begin
            job_read_out <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (victim_pop) begin
      job_flush <= 1'b0;
      job_entry <= victim_queue[victim_head];
      job_line <= entry_victim[victim_queue[victim_head]];
      job_way <= entry_way[victim_queue[victim_head]];
    end else if (job_start) begin
      job_flush <= 1'b1;
      job_line <= flush_wb_line;
      job_way <= flush_wb_way;
    end
    if (aw_state == AW_ADDR) begin
      wr_req_addr <= {model_page + 32'(job_line), 8'h00};
    end
  end

  // send the address while the B queue has room
  assign wr_req_valid = job_valid && aw_state == AW_SEND && b_count != 5'(B_DEPTH);

  // read the victim out in mixture order, in a write-back phase of each bank
  assign wb_bank = job_beat[2:0];
  assign wb_re = job_valid && !job_read_out && PHASES[phase - wb_bank]
              && 3'(data_count) + 3'(read_pipe[0]) + 3'(read_pipe[1]) < 3'(W_DEPTH);
  assign wb_addr = {job_line[5:0], job_way, job_beat[3]};
  assign readout_valid = wb_re && job_beat == 4'd15 && !job_flush;
  assign readout_entry = job_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], wb_re};
    end
  end

  // queue the read data for the W channel
  assign data_push = read_pipe[1];
  assign data_pop = wr_valid && wr_ready;
  assign wr_valid = data_count != '0 && w_credit != '0;
  assign wr_data = data_queue[data_head];

  always_ff @(posedge clk) begin
    if (data_push) begin
      data_queue[data_tail] <= wb_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_head <= '0;
      data_tail <= '0;
      data_count <= '0;
      w_credit <= '0;
    end else begin
      if (data_push) begin
        data_tail <= data_tail + 2'd1;
      end
      if (data_pop) begin
        data_head <= data_head + 2'd1;
      end
      data_count <= data_count + 3'(data_push) - 3'(data_pop);
      w_credit <= w_credit + (aw_accept ? 6'd16 : 6'd0) - 6'(data_pop);
    end
  end

  // account B responses
  always_ff @(posedge clk) begin
    if (aw_accept) begin
      b_flush_queue[b_tail] <= job_flush;
      b_entry_queue[b_tail] <= job_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_head <= '0;
      b_tail <= '0;
      b_count <= '0;
    end else begin
      if (aw_accept) begin
        b_tail <= b_tail + 4'd1;
      end
      if (wr_done) begin
        b_head <= b_head + 4'd1;
      end
      b_count <= b_count + 5'(aw_accept) - 5'(wr_done);
    end
  end

  assign b_valid = wr_done && !b_flush_queue[b_head];
  assign b_entry = b_entry_queue[b_head];

  assign idle = !job_valid && victim_count == '0 && data_count == '0 && read_pipe == '0 && b_count == '0;

  // a B response for every write-back
  b_expected: assert property (@(posedge clk) disable iff (reset)
    wr_done |-> b_count != '0);

endmodule
