// Pyramid level write-out

module bgs_pyramid_writer
  import bgs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [1:0][ADDR_W-1:0] l1_base,
  input  logic [1:0][ADDR_W-1:0] l2_base,
  input  logic abort,

  // frame events from the stream side
  input  logic take_valid,
  input  logic take_slot,
  input  logic cancel_valid,
  input  logic cancel_slot,
  input  logic [1:0] end_valid,
  input  logic [1:0] end_slot,

  // level words
  input  logic [1:0] push,
  input  logic [1:0][127:0] push_data,
  output logic room,

  // write-out FIFO macros
  output logic [1:0] sram_ce,
  output logic [1:0] sram_we,
  output logic [1:0][7:0] sram_addr,
  output logic [1:0][127:0] sram_wdata,
  input  logic [1:0][127:0] sram_rdata,

  // AXI write client
  output logic wr_req_valid,
  input  logic wr_req_ready,
  output logic [ADDR_W-1:0] wr_req_addr,
  output logic [3:0] wr_req_len,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [DATA_W-1:0] wr_data,
  input  logic wr_done,

  // frame completion
  output logic frame_ready_valid,
  output logic frame_ready_slot,
  output logic frame_cancel_valid,
  output logic frame_cancel_slot
);

  // FIFO fill level that still leaves room for the words in the pipeline
  localparam logic [8:0] ROOM_LIMIT = 9'd240;
  localparam logic [7:0] MAX_OUTSTANDING = 8'd64;

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    DATA
  } state_t;

  state_t state;

  // declare per-slot frame state
  logic [1:0] active;
  logic [1:0] cancelled;
  logic head;
  logic [1:0][1:0] ended;
  logic [1:0][1:0][8:0] end_ptr;
  logic [1:0][1:0] level_done;
  logic [1:0] mark_valid;
  logic [1:0][7:0] mark;
  logic [7:0] issued;
  logic [7:0] completed;

  // control the FIFOs, index 0 for level 1 and 1 for level 2
  logic [1:0] fetch_load;
  logic [4:0] fetch_count;
  logic [1:0] skip;
  logic [1:0][8:0] skip_ptr;
  logic [1:0] out_valid;
  logic [1:0] out_ready;
  logic [1:0][127:0] out_data;
  logic [1:0][8:0] wr_ptr;
  logic [1:0][8:0] rd_ptr;

  for (genvar level = 0; level < 2; level++) begin : g_fifo
    bgs_pyramid_fifo u_fifo (
      .clk         (clk),
      .reset       (reset),
      .push        (push[level]),
      .push_data   (push_data[level]),
      .fetch_load  (fetch_load[level]),
      .fetch_count (fetch_count),
      .skip        (skip[level]),
      .skip_ptr    (skip_ptr[level]),
      .out_valid   (out_valid[level]),
      .out_ready   (out_ready[level]),
      .out_data    (out_data[level]),
      .wr_ptr      (wr_ptr[level]),
      .rd_ptr      (rd_ptr[level]),
      .sram_ce     (sram_ce[level]),
      .sram_we     (sram_we[level]),
      .sram_addr   (sram_addr[level]),
      .sram_wdata  (sram_wdata[level]),
      .sram_rdata  (sram_rdata[level])
    );
  end

  // find the frame and next burst of each level
  logic [1:0] level_slot;
  logic [1:0] level_valid;
  logic [1:0] started;
  logic [1:0][ADDR_W-1:4] address;
  logic [1:0][8:0] avail;
  logic [1:0][4:0] to_boundary;
  logic [1:0] burst_ready_now;
  logic [1:0][4:0] burst_beats_now;
  logic [1:0] finish_now;

  always_comb begin
    for (int level = 0; level < 2; level++) begin
      level_slot[level] = (active[head] && !level_done[head][level]) ? head : !head;
      level_valid[level] = active[level_slot[level]] && !level_done[level_slot[level]][level];

      // count words of this frame in the FIFO
      if (ended[level_slot[level]][level]) begin
        avail[level] = end_ptr[level_slot[level]][level] - rd_ptr[level];
      end else begin
        avail[level] = wr_ptr[level] - rd_ptr[level];
      end

      // stop bursts at 256-byte boundaries
      to_boundary[level] = 5'd16 - {1'b0, address[level][7:4]};
      if (avail[level] >= 9'(to_boundary[level])) begin
        burst_beats_now[level] = to_boundary[level];
      end else begin
        burst_beats_now[level] = avail[level][4:0];
      end
      burst_ready_now[level] = level_valid[level] && started[level] && !cancelled[level_slot[level]]
                           && ((avail[level] >= 9'(to_boundary[level]))
                               || (ended[level_slot[level]][level] && avail[level] != 9'd0));
      finish_now[level] = level_valid[level] && started[level] && ended[level_slot[level]][level]
                      && (cancelled[level_slot[level]] || avail[level] == 9'd0);
    end
  end

  // register the choice inputs
  // Choices act on the state of the cycle before, so a cycle of rest follows
  // every action in IDLE. A burst takes at least three cycles in any case.
  logic [1:0] burst_ready;
  logic [1:0][4:0] burst_beats;
  logic [1:0] finish;
  logic [1:0] finish_slot;
  logic [1:0] finish_skip;
  logic hold;
  logic [1:0] act_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_ready <= '0;
      finish <= '0;
    end else begin
      burst_ready <= burst_ready_now;
      finish <= finish_now;
    end
  end

  always_ff @(posedge clk) begin
    burst_beats <= burst_beats_now;
    for (int level = 0; level < 2; level++) begin
      finish_slot[level] <= level_slot[level];
      finish_skip[level] <= cancelled[level_slot[level]];
      skip_ptr[level] <= end_ptr[level_slot[level]][level];
    end
  end

  assign act_finish = (state == IDLE && !hold) ? finish : 2'b00;

  // choose the next burst
  logic burst_level;
  logic last_level;
  logic [4:0] beats_left;
  logic choose;
  logic choose_level;
  logic outstanding_ok;

  assign outstanding_ok = (issued - completed) < MAX_OUTSTANDING;

  always_comb begin
    choose = 1'b0;
    choose_level = 1'b0;
    if (state == IDLE && !hold && outstanding_ok && finish == 2'b00) begin
      if (burst_ready[0] && burst_ready[1]) begin
        choose = 1'b1;
        choose_level = !last_level;
      end else if (burst_ready[0] || burst_ready[1]) begin
        choose = 1'b1;
        choose_level = burst_ready[1];
      end
    end
  end

  assign fetch_count = burst_beats[choose_level];

  always_comb begin
    fetch_load = '0;
    skip = '0;
    fetch_load[choose_level] = choose;
    for (int level = 0; level < 2; level++) begin
      skip[level] = act_finish[level] && finish_skip[level];
    end
  end

  // send W beats from the FIFO of the open burst
  assign wr_valid = state != IDLE && beats_left != 5'd0 && out_valid[burst_level];
  assign wr_data = out_data[burst_level];

  always_comb begin
    out_ready = '0;
    out_ready[burst_level] = state != IDLE && beats_left != 5'd0 && wr_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      hold <= 1'b0;
      wr_req_valid <= 1'b0;
      burst_level <= 1'b0;
      last_level <= 1'b1;
      beats_left <= '0;
      started <= '0;
      issued <= '0;
    end else begin
      hold <= choose | (|act_finish);
      case (state)
        IDLE: begin
          if (choose) begin
            state <= ADDRESS;
            wr_req_valid <= 1'b1;
            burst_level <= choose_level;
            last_level <= choose_level;
            beats_left <= burst_beats[choose_level];
            issued <= issued + 8'd1;
          end
        end
        ADDRESS: begin
          if (wr_req_ready) begin
            wr_req_valid <= 1'b0;
            state <= DATA;
          end
        end
        default: begin
          if (beats_left == 5'd0) begin
            state <= IDLE;
          end
        end
      endcase
      if (wr_valid && wr_ready) begin
        beats_left <= beats_left - 5'd1;
      end

      // start and finish a level
      for (int level = 0; level < 2; level++) begin
        if (level_valid[level] && !started[level]) begin
          started[level] <= 1'b1;
        end
        if (act_finish[level]) begin
          started[level] <= 1'b0;
        end
      end
    end
  end

  // advance the burst address
  // The address advances in the cycle after the choice, which keeps the adder
  // off the choice path. A burst never crosses a 256-byte page, so only the
  // offset in the page is added, and the next page number is prepared in
  // halves ahead of time. A load or an advance is always at least two cycles
  // before the next advance.
  logic advance;
  logic advance_level;
  logic [4:0] advance_beats;
  logic [4:0] offset_sum;
  logic [1:0][15:0] page_low_next;
  logic [1:0] page_low_carry;
  logic [1:0][15:0] page_high_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
    end else begin
      advance <= choose;
    end
  end

  assign offset_sum = {1'b0, address[advance_level][7:4]} + advance_beats;

  always_ff @(posedge clk) begin
    if (choose) begin
      advance_level <= choose_level;
      advance_beats <= burst_beats[choose_level];
    end
    for (int level = 0; level < 2; level++) begin
      page_low_next[level] <= address[level][23:8] + 16'd1;
      page_low_carry[level] <= &address[level][23:8];
      page_high_next[level] <= address[level][39:24] + 16'd1;
      if (level_valid[level] && !started[level]) begin
        address[level] <= (level == 0) ? l1_base[level_slot[level]][ADDR_W-1:4]
                                       : l2_base[level_slot[level]][ADDR_W-1:4];
      end else if (advance && advance_level == 1'(level)) begin
        address[level][7:4] <= offset_sum[3:0];
        if (offset_sum[4]) begin
          address[level][23:8] <= page_low_next[level];
          if (page_low_carry[level]) begin
            address[level][39:24] <= page_high_next[level];
          end
        end
      end
    end
    if (choose) begin
      wr_req_addr <= {address[choose_level], 4'd0};
      wr_req_len <= 4'(burst_beats[choose_level] - 5'd1);
    end
  end

  // keep frame state by slot
  logic report;
  logic report_slot;
  logic [1:0] report_due;
  logic [1:0][7:0] behind;

  // a slot reports once the response count has reached its mark
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      behind[slot] = completed - mark[slot];
      report_due[slot] = active[slot] && mark_valid[slot] && !behind[slot][7];
    end
    report = report_due[head] || report_due[!head];
    report_slot = report_due[head] ? head : !head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      cancelled <= '0;
      head <= 1'b0;
      ended <= '0;
      level_done <= '0;
      mark_valid <= '0;
      completed <= '0;
      frame_ready_valid <= 1'b0;
      frame_cancel_valid <= 1'b0;
    end else begin
      frame_ready_valid <= 1'b0;
      frame_cancel_valid <= 1'b0;
      if (wr_done) begin
        completed <= completed + 8'd1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        for (int level = 0; level < 2; level++) begin
          if (end_valid[level] && end_slot[level] == 1'(slot)) begin
            ended[slot][level] <= 1'b1;
          end
          if (act_finish[level] && finish_slot[level] == 1'(slot)) begin
            level_done[slot][level] <= 1'b1;
          end
        end
        if (level_done[slot] == 2'b11 && !mark_valid[slot]) begin
          mark_valid[slot] <= 1'b1;
        end
        if ((abort && active[slot]) || (cancel_valid && cancel_slot == 1'(slot))) begin
          cancelled[slot] <= 1'b1;
        end
        if (report && report_slot == 1'(slot)) begin
          active[slot] <= 1'b0;
        end

        // a take clears the slot, a cancel in the same cycle still counts
        if (take_valid && take_slot == 1'(slot)) begin
          active[slot] <= 1'b1;
          cancelled[slot] <= cancel_valid && cancel_slot == 1'(slot);
          ended[slot] <= '0;
          level_done[slot] <= '0;
          mark_valid[slot] <= 1'b0;
        end
      end
      if (take_valid && !active[0] && !active[1]) begin
        head <= take_slot;
      end else if (report && report_slot == head) begin
        head <= !head;
      end
      if (report) begin
        frame_ready_valid <= !cancelled[report_slot];
        frame_cancel_valid <= cancelled[report_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int level = 0; level < 2; level++) begin
        if (end_valid[level] && end_slot[level] == 1'(slot)) begin
          end_ptr[slot][level] <= wr_ptr[level];
        end
      end
      if (level_done[slot] == 2'b11 && !mark_valid[slot]) begin
        mark[slot] <= issued;
      end
    end
    if (report) begin
      frame_ready_slot <= report_slot;
      frame_cancel_slot <= report_slot;
    end
  end

  // check that the address advances before the next choice
  property advance_before_choice;
    @(posedge clk) disable iff (reset) advance |-> !choose;
  endproperty
  assert property (advance_before_choice);

  // leave room for the stream in both FIFOs
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= (wr_ptr[0] - rd_ptr[0]) < ROOM_LIMIT && (wr_ptr[1] - rd_ptr[1]) < ROOM_LIMIT;
    end
  end

endmodule
