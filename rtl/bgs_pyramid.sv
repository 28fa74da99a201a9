// Pyramid builder

module bgs_pyramid
  import bgs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  bgs_cfg_t cfg,
  input  logic enable,
  input  logic abort,

  // ISP luma stream
  input  logic isp_tvalid,
  output logic isp_tready,
  input  logic [63:0] isp_tdata,
  input  logic isp_tlast,
  input  logic isp_tuser,

  // AXI write client
  output logic wr_req_valid,
  input  logic wr_req_ready,
  output logic [ADDR_W-1:0] wr_req_addr,
  output logic [3:0] wr_req_len,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [DATA_W-1:0] wr_data,
  input  logic wr_done,

  // frame slots
  input  logic [1:0] slot_busy,
  output logic frame_begin_valid,
  output logic frame_begin_slot,
  output logic frame_ready_valid,
  output logic frame_ready_slot,
  output logic frame_cancel_valid,
  output logic frame_cancel_slot,

  // frame counters
  output logic [FRAME_W-1:0] frame_num,
  output logic [FRAME_W-1:0] drop_num,
  output logic [FRAME_W-1:0] drop_count,
  output logic ev_overrun
);

  // gate the datapath clock while no beat is in the pipeline
  logic data_clk;
  logic pipe_active;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  // register the stream input
  logic room;
  logic in_valid;
  logic [3:0][LUMA_W-1:0] in_pixel;
  logic in_last;
  logic in_user;

  assign isp_tready = room;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= isp_tvalid & isp_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (isp_tvalid && isp_tready) begin
      for (int lane = 0; lane < 4; lane++) begin
        in_pixel[lane] <= isp_tdata[16 * lane +: LUMA_W];
      end
      in_last <= isp_tlast;
      in_user <= isp_tuser;
    end
  end

  // declare frame control
  logic building;
  logic [FRAME_W-1:0] next_frame;
  logic current_slot;
  logic [10:0] column;
  logic [12:0] row;
  logic [1:0] in_use;
  logic [1:0] live;

  logic start;
  logic new_slot;
  logic slot_taken;
  logic take;
  logic drop;
  logic stop;
  logic at_line_end;
  logic at_frame_end;
  logic line_error;
  logic accept;
  logic complete;
  logic cancel;
  logic [10:0] beat_column;
  logic [12:0] beat_row;
  logic [10:0] last_column;
  logic [12:0] last_row;

  assign start = in_valid & in_user;
  assign new_slot = next_frame[0];
  assign slot_taken = slot_busy[new_slot] | in_use[new_slot];
  assign take = start & enable & !abort & !slot_taken;
  assign drop = start & enable & !abort & slot_taken;
  assign stop = building & abort;

  // locate the beat in its frame
  assign beat_column = start ? 11'd0 : column;
  assign beat_row = start ? 13'd0 : row;
  assign at_line_end = !start & (column == last_column);
  assign at_frame_end = at_line_end & (beat_row == last_row);

  // The first beat of a frame is not checked, so a frame has at most one
  // cancel. A tlast on it is caught where that line should have ended.
  assign line_error = in_valid & !start & (in_last != at_line_end);

  // a taken beat enters the pyramid only on a well-formed line
  assign accept = take | (in_valid & building & !start & !stop & !line_error);
  assign complete = accept & at_frame_end;
  assign cancel = building & (stop | start | line_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      building <= 1'b0;
      next_frame <= '0;
      frame_num <= '0;
      drop_num <= '0;
      drop_count <= '0;
      ev_overrun <= 1'b0;
      frame_begin_valid <= 1'b0;
      current_slot <= 1'b0;
      in_use <= '0;
      live <= '0;
      column <= '0;
      row <= '0;
    end else begin
      ev_overrun <= 1'b0;
      frame_begin_valid <= 1'b0;

      // number frames, choose the slot, count overruns
      if (start) begin
        next_frame <= next_frame + 1'b1;
        frame_num <= next_frame;
      end
      if (drop) begin
        drop_num <= next_frame;
        drop_count <= drop_count + 1'b1;
        ev_overrun <= 1'b1;
      end
      if (take) begin
        current_slot <= new_slot;
        frame_begin_valid <= 1'b1;
        in_use[new_slot] <= 1'b1;
        live[new_slot] <= 1'b1;
      end

      // a cancelled frame stops at once and waits for the next start
      if (cancel) begin
        live[current_slot] <= 1'b0;
      end
      if (abort) begin
        live <= '0;
      end
      if (take) begin
        building <= 1'b1;
      end else if (cancel || complete) begin
        building <= 1'b0;
      end

      // advance the beat position
      if (accept) begin
        if (at_line_end) begin
          column <= '0;
          row <= beat_row + 13'd1;
        end else begin
          column <= beat_column + 11'd1;
          row <= beat_row;
        end
      end

      // release a slot once its writes are answered
      if (frame_ready_valid) begin
        in_use[frame_ready_slot] <= 1'b0;
      end
      if (frame_cancel_valid) begin
        in_use[frame_cancel_slot] <= 1'b0;
      end
    end
  end

  // capture the geometry of a taken frame
  always_ff @(posedge clk) begin
    if (take) begin
      last_column <= {cfg.tiles_x, 3'b000} - 11'd1;
      last_row <= {cfg.tiles_y, 5'b00000} - 13'd1;
    end
  end

  assign frame_begin_slot = current_slot;

  // send frame end events along with the last beats
  logic end_event;
  logic end_event_slot;

  assign end_event = cancel | complete;
  assign end_event_slot = current_slot;

  // advance the pipeline, one beat a cycle without stalls
  logic [8:1] stage_valid;
  logic [9:1] stage_end;
  logic [9:1] stage_end_slot;
  logic [8:1] stage_slot;
  logic [8:1][10:0] stage_column;
  logic [2:1] stage_odd_row;
  logic [5:1] stage_odd_level1_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid[1] <= accept;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2] & stage_odd_row[2];
      stage_valid[4] <= stage_valid[3];
      stage_valid[5] <= stage_valid[4];
      stage_valid[6] <= stage_valid[5] & stage_odd_level1_row[5];
      stage_valid[7] <= stage_valid[6];
      stage_valid[8] <= stage_valid[7];
      stage_end <= {stage_end[8:1], end_event};
    end
  end

  always_ff @(posedge clk) begin
    stage_end_slot <= {stage_end_slot[8:1], end_event_slot};
    stage_slot <= {stage_slot[7:1], take ? new_slot : current_slot};
    stage_column <= {stage_column[7:1], beat_column};
    stage_odd_row <= {stage_odd_row[1], beat_row[0]};
    stage_odd_level1_row <= {stage_odd_level1_row[4:1], beat_row[1]};
  end

  assign pipe_active = in_valid | (|stage_valid[8:1]);

  // add level-0 pairs in stage 1
  logic [1:0][10:0] sum_1;

  always_ff @(posedge data_clk) begin
    sum_1[0] <= {1'b0, in_pixel[0]} + {1'b0, in_pixel[1]};
    sum_1[1] <= {1'b0, in_pixel[2]} + {1'b0, in_pixel[3]};
  end

  // store and load level-0 pair sums, one entry per four beats
  logic [1:0] lb_ce;
  logic [1:0] lb_we;
  logic [7:0] lb_addr;
  logic [127:0] lb_wdata;
  logic [1:0][127:0] lb_rdata;
  logic [95:0] pair_row;
  logic [8:0] pair_entry;
  logic [1:0] pair_beat;
  logic pair_write;
  logic pair_read;

  assign pair_entry = stage_column[1][10:2];
  assign pair_beat = stage_column[1][1:0];
  assign pair_write = stage_valid[1] & !stage_odd_row[1] & (pair_beat == 2'd3);
  assign pair_read = stage_valid[1] & stage_odd_row[1] & (pair_beat == 2'd0);
  assign lb_ce[0] = (pair_write | pair_read) & !pair_entry[8];
  assign lb_ce[1] = (pair_write | pair_read) & pair_entry[8];
  assign lb_we = {pair_write, pair_write};
  assign lb_addr = pair_entry[7:0];
  assign lb_wdata = {5'd0, sum_1[1], 5'd0, sum_1[0], pair_row};

  always_ff @(posedge data_clk) begin
    for (int beat = 0; beat < 3; beat++) begin
      if (stage_valid[1] && !stage_odd_row[1] && pair_beat == 2'(beat)) begin
        pair_row[32 * beat +: 32] <= {5'd0, sum_1[1], 5'd0, sum_1[0]};
      end
    end
  end

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_lb_0 (
    .clk   (clk),
    .ce    (lb_ce[0]),
    .we    (lb_we[0]),
    .addr  (lb_addr),
    .wdata (lb_wdata),
    .rdata (lb_rdata[0])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_lb_1 (
    .clk   (clk),
    .ce    (lb_ce[1]),
    .we    (lb_we[1]),
    .addr  (lb_addr),
    .wdata (lb_wdata),
    .rdata (lb_rdata[1])
  );

  // pick the even-row sums in stage 2
  logic [1:0][10:0] odd_2;
  logic read_2;
  logic select_2;
  logic [127:0] pair_hold;
  logic [127:0] pair_word;
  logic [1:0][10:0] even_pair;

  always_ff @(posedge clk) begin
    read_2 <= pair_read;
    select_2 <= pair_entry[8];
  end

  always_ff @(posedge data_clk) begin
    odd_2 <= sum_1;
  end

  assign pair_word = select_2 ? lb_rdata[1] : lb_rdata[0];
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (read_2) begin
        even_pair[lane] = pair_word[16 * lane +: 11];
      end else begin
        even_pair[lane] = pair_hold[32 * stage_column[2][1:0] + 16 * lane +: 11];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (read_2) begin
      pair_hold <= pair_word;
    end
  end

  // register both rows in stage 3
  logic [1:0][10:0] even_3;
  logic [1:0][10:0] odd_3;

  always_ff @(posedge data_clk) begin
    even_3 <= even_pair;
    odd_3 <= odd_2;
  end

  // average level-1 pixels into stage 4
  logic [1:0][LUMA_W-1:0] level1_4;

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      level1_4[lane] <= LUMA_W'(({1'b0, even_3[lane]} + {1'b0, odd_3[lane]} + 12'd2) >> 2);
    end
  end

  // pack eight level-1 pixels a word
  logic [95:0] level1_row;
  logic [1:0] level1_beat;
  logic [1:0] push;
  logic [1:0][127:0] push_data;

  assign level1_beat = stage_column[4][1:0];
  assign push[0] = stage_valid[4] & (level1_beat == 2'd3) & live[stage_slot[4]];
  assign push_data[0] = {6'd0, level1_4[1], 6'd0, level1_4[0], level1_row};

  always_ff @(posedge data_clk) begin
    for (int beat = 0; beat < 3; beat++) begin
      if (stage_valid[4] && level1_beat == 2'(beat)) begin
        level1_row[32 * beat +: 32] <= {6'd0, level1_4[1], 6'd0, level1_4[0]};
      end
    end
  end

  // add level-1 pairs in stage 5
  logic [10:0] sum_5;

  always_ff @(posedge data_clk) begin
    sum_5 <= {1'b0, level1_4[0]} + {1'b0, level1_4[1]};
  end

  // store and load level-1 pair sums, one entry per eight beats
  logic [111:0] level1_pair_row;
  logic [7:0] level1_entry;
  logic [2:0] level1_pair_beat;
  logic level1_pair_write;
  logic level1_pair_read;
  logic [127:0] level1_pair_rdata;

  assign level1_entry = stage_column[5][10:3];
  assign level1_pair_beat = stage_column[5][2:0];
  assign level1_pair_write = stage_valid[5] & !stage_odd_level1_row[5] & (level1_pair_beat == 3'd7);
  assign level1_pair_read = stage_valid[5] & stage_odd_level1_row[5] & (level1_pair_beat == 3'd0);

  always_ff @(posedge data_clk) begin
    for (int beat = 0; beat < 7; beat++) begin
      if (stage_valid[5] && !stage_odd_level1_row[5] && level1_pair_beat == 3'(beat)) begin
        level1_pair_row[16 * beat +: 16] <= {5'd0, sum_5};
      end
    end
  end

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_lb_2 (
    .clk   (clk),
    .ce    (level1_pair_write | level1_pair_read),
    .we    (level1_pair_write),
    .addr  (level1_entry),
    .wdata ({5'd0, sum_5, level1_pair_row}),
    .rdata (level1_pair_rdata)
  );

  // pick the even-row sum in stage 6
  logic [10:0] odd_6;
  logic read_6;
  logic [127:0] level1_pair_hold;
  logic [10:0] even_level1_pair;

  always_ff @(posedge clk) begin
    read_6 <= level1_pair_read;
  end

  always_ff @(posedge data_clk) begin
    odd_6 <= sum_5;
    if (read_6) begin
      level1_pair_hold <= level1_pair_rdata;
    end
  end

  assign even_level1_pair = read_6 ? level1_pair_rdata[10:0]
                                   : level1_pair_hold[16 * stage_column[6][2:0] +: 11];

  // register both rows in stage 7
  logic [10:0] even_7;
  logic [10:0] odd_7;

  always_ff @(posedge data_clk) begin
    even_7 <= even_level1_pair;
    odd_7 <= odd_6;
  end

  // average and pack eight level-2 pixels a word in stage 8
  logic [LUMA_W-1:0] level2_8;
  logic [111:0] level2_row;
  logic [2:0] level2_beat;

  always_ff @(posedge data_clk) begin
    level2_8 <= LUMA_W'(({1'b0, even_7} + {1'b0, odd_7} + 12'd2) >> 2);
  end

  assign level2_beat = stage_column[8][2:0];
  assign push[1] = stage_valid[8] & (level2_beat == 3'd7) & live[stage_slot[8]];
  assign push_data[1] = {6'd0, level2_8, level2_row};

  always_ff @(posedge data_clk) begin
    for (int beat = 0; beat < 7; beat++) begin
      if (stage_valid[8] && level2_beat == 3'(beat)) begin
        level2_row[16 * beat +: 16] <= {6'd0, level2_8};
      end
    end
  end

  // write the levels out
  logic [1:0] fifo_ce;
  logic [1:0] fifo_we;
  logic [1:0][7:0] fifo_addr;
  logic [1:0][127:0] fifo_wdata;
  logic [1:0][127:0] fifo_rdata;

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_lb_3 (
    .clk   (clk),
    .ce    (fifo_ce[0]),
    .we    (fifo_we[0]),
    .addr  (fifo_addr[0]),
    .wdata (fifo_wdata[0]),
    .rdata (fifo_rdata[0])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_lb_4 (
    .clk   (clk),
    .ce    (fifo_ce[1]),
    .we    (fifo_we[1]),
    .addr  (fifo_addr[1]),
    .wdata (fifo_wdata[1]),
    .rdata (fifo_rdata[1])
  );

  bgs_pyramid_writer u_writer (
    .clk                (clk),
    .reset              (reset),
    .l1_base            (cfg.l1_base),
    .l2_base            (cfg.l2_base),
    .abort              (abort),
    .take_valid         (take),
    .take_slot          (new_slot),
    .cancel_valid       (cancel),
    .cancel_slot        (end_event_slot),
    .end_valid          ({stage_end[9], stage_end[5]}),
    .end_slot           ({stage_end_slot[9], stage_end_slot[5]}),
    .push               (push),
    .push_data          (push_data),
    .room               (room),
    .sram_ce            (fifo_ce),
    .sram_we            (fifo_we),
    .sram_addr          (fifo_addr),
    .sram_wdata         (fifo_wdata),
    .sram_rdata         (fifo_rdata),
    .wr_req_valid       (wr_req_valid),
    .wr_req_ready       (wr_req_ready),
    .wr_req_addr        (wr_req_addr),
    .wr_req_len         (wr_req_len),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_data            (wr_data),
    .wr_done            (wr_done),
    .frame_ready_valid  (frame_ready_valid),
    .frame_ready_slot   (frame_ready_slot),
    .frame_cancel_valid (frame_cancel_valid),
    .frame_cancel_slot  (frame_cancel_slot)
  );

endmodule
