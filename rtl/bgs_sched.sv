// Refine tile scheduler

module bgs_sched
  import bgs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  bgs_cfg_t cfg,
  input  logic frame_slot,
  input  logic fine_start,
  input  logic abort,

  // refine bitmap read port
  output logic bm_rd_en,
  output logic [7:0] bm_rd_addr,
  input  logic bm_rd_valid,
  input  logic [DATA_W-1:0] bm_rd_data,

  // AXI read client
  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [ADDR_W-1:0] rd_req_addr,
  output logic [3:0] rd_req_len,
  input  logic rd_valid,
  output logic rd_ready,
  input  logic [DATA_W-1:0] rd_data,
  input  logic rd_last,

  // active tile stream
  output logic act_valid,
  output logic [TILE_W-1:0] act_tile,
  output logic act_buf,
  output logic act_end,
  input  logic act_pop,

  // tile buffer reads
  input  logic tb_rd_en,
  input  logic tb_rd_buf,
  input  logic [7:0] tb_rd_addr,
  output logic [63:0] tb_rd_data
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_WAIT,
    WALK_SCAN,
    WALK_ROW,
    WALK_ADDR,
    WALK_PUSH,
    WALK_END,
    WALK_DRAIN
  } walk_state_t;

  walk_state_t walk_state;
  logic start_pending;
  logic walk_begin;

  // bitmap word being scanned
  logic [7:0] word_index;
  logic [DATA_W-1:0] bits;
  logic [15:0] group_any;
  logic [15:0][2:0] group_low;
  logic [3:0] first_group;
  logic [6:0] lowest;
  logic [6:0] found;
  logic [TILE_W-1:0] target;
  logic target_is_tile;
  logic [TILE_W-1:0] walk_pos;

  // frame geometry, registered because it changes only between frames
  logic [7:0] row_tiles;
  logic [7:0] tile_rows;

  always_ff @(posedge clk) begin
    row_tiles <= cfg.tiles_x;
    tile_rows <= cfg.tiles_y;
  end

  // tile row of the target
  logic [TILE_W-1:0] row_start;
  logic [TILE_W-1:0] row_end;
  logic [7:0] row_count;
  logic [ADDR_W-1:0] row_base;
  logic [7:0] tile_x;
  logic [ADDR_W-1:0] tile_addr;

  // active tile queue, one entry a buffer
  logic [1:0] entry_valid;
  logic [1:0] entry_loaded;
  logic [1:0][TILE_W-1:0] entry_tile;
  logic head_buf;
  logic tail_buf;

  // row fetch
  logic fetch_active;
  logic [4:0] fetch_row;
  logic [2:0] request_gap;
  logic [6:0] outstanding;
  logic request_taken;
  logic beat_taken;

  // tile buffer fill
  logic [6:0] data_beat;
  logic data_buf;
  logic [63:0] high_half;
  logic high_valid;
  logic high_buf;
  logic [7:0] high_addr;
  logic fill_low;
  logic [1:0] buf_ce;
  logic [1:0] buf_we;
  logic [1:0][7:0] buf_addr;
  logic [1:0][63:0] buf_wdata;
  logic [1:0][63:0] buf_rdata;

  // registered buffer read
  logic tb_req_en;
  logic tb_req_buf;
  logic [7:0] tb_req_addr;
  logic tb_out_buf;

  // find the lowest set bit, eight bits a group
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign lowest = {first_group, group_low[first_group]};

  // request and beat handshakes
  assign request_taken = rd_req_valid && rd_req_ready;
  assign beat_taken = rd_valid && rd_ready;
  assign rd_ready = !high_valid;
  assign fill_low = beat_taken && (walk_state != WALK_DRAIN);
  assign rd_req_len = 4'd3;

  // start a walk when idle or after the last one ended
  assign walk_begin = (walk_state == WALK_IDLE || walk_state == WALK_END) && (fine_start || start_pending);

  // walk the refine bitmap
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
      start_pending <= 1'b0;
      bm_rd_en <= 1'b0;
      entry_valid <= '0;
      entry_loaded <= '0;
      head_buf <= 1'b0;
      tail_buf <= 1'b0;
      walk_pos <= '0;
    end else begin
      bm_rd_en <= 1'b0;

      // pop the head tile
      if (act_pop) begin
        entry_valid[head_buf] <= 1'b0;
        entry_loaded[head_buf] <= 1'b0;
        head_buf <= !head_buf;
      end

      // mark a tile loaded after its last high half
      if (high_valid && high_addr == 8'hff && walk_state != WALK_DRAIN) begin
        entry_loaded[high_buf] <= 1'b1;
      end

      if (fine_start) begin
        start_pending <= 1'b1;
      end

      if (walk_begin) begin
        walk_state <= WALK_READ;
        start_pending <= 1'b0;
        word_index <= '0;
        walk_pos <= '0;
        row_start <= '0;
        row_end <= TILE_W'(row_tiles);
        row_count <= '0;
        row_base <= cfg.l0_base[frame_slot];
        entry_valid <= '0;
        entry_loaded <= '0;
        head_buf <= 1'b0;
        tail_buf <= 1'b0;
      end else begin
        case (walk_state)
          WALK_READ: begin
            bm_rd_en <= 1'b1;
            bm_rd_addr <= word_index;
            walk_state <= WALK_WAIT;
          end

          WALK_WAIT: begin
            if (bm_rd_valid) begin
              bits <= bm_rd_data;
              walk_state <= WALK_SCAN;
            end
          end

          WALK_SCAN: begin
            walk_state <= WALK_ROW;
            if (group_any == '0) begin
              target <= {word_index + 8'd1, 7'd0};
              target_is_tile <= 1'b0;
              word_index <= word_index + 8'd1;
            end else begin
              target <= {word_index, lowest};
              target_is_tile <= 1'b1;
              found <= lowest;
            end
          end

          // advance the tile row until it holds the target
          WALK_ROW: begin
            if (row_count != tile_rows && target >= row_end) begin
              row_start <= row_end;
              row_end <= row_end + TILE_W'(row_tiles);
              row_count <= row_count + 8'd1;
              row_base <= row_base + {21'd0, row_tiles, 11'd0};
            end else if (row_count == tile_rows) begin
              walk_state <= WALK_END;
              walk_pos <= row_start;
            end else if (!target_is_tile) begin
              walk_state <= WALK_READ;
              walk_pos <= target;
            end else begin
              walk_state <= WALK_ADDR;
              tile_x <= 8'(target - row_start);
            end
          end

          WALK_ADDR: begin
            tile_addr <= row_base + {26'd0, tile_x, 6'd0};
            walk_state <= WALK_PUSH;
          end

          // wait for a free buffer and an idle row fetch
          WALK_PUSH: begin
            if (!entry_valid[tail_buf] && !fetch_active) begin
              entry_valid[tail_buf] <= 1'b1;
              entry_tile[tail_buf] <= target;
              tail_buf <= !tail_buf;
              bits[found] <= 1'b0;
              walk_pos <= target + 1'b1;
              walk_state <= WALK_SCAN;
            end
          end

          WALK_DRAIN: begin
            if (outstanding == '0 && !rd_req_valid) begin
              walk_state <= WALK_IDLE;
            end
          end

          default: begin
          end
        endcase
      end

      // drain read data after an abort
      if (abort) begin
        walk_state <= WALK_DRAIN;
        start_pending <= 1'b0;
        entry_valid <= '0;
        entry_loaded <= '0;
      end
    end
  end

  // request the rows of a pushed tile
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      rd_req_valid <= 1'b0;
      outstanding <= '0;
      request_gap <= '0;
    end else begin
      // Space the row requests eight cycles apart, the rate at which the buffer takes them, so that a tile does not hold up the line reads queued behind it.
      if (request_gap != '0) begin
        request_gap <= request_gap - 3'd1;
      end

      if (walk_state == WALK_PUSH && !entry_valid[tail_buf] && !fetch_active && !abort) begin
        fetch_active <= 1'b1;
        fetch_row <= '0;
        rd_req_valid <= 1'b1;
        rd_req_addr <= tile_addr;
      end else if (request_taken) begin
        fetch_row <= fetch_row + 5'd1;
        rd_req_addr <= rd_req_addr + {26'd0, row_tiles, 6'd0};
        rd_req_valid <= 1'b0;
        request_gap <= '1;
        if (fetch_row == 5'd31 || abort || walk_state == WALK_DRAIN) begin
          fetch_active <= 1'b0;
        end
      end else if (abort && !rd_req_valid) begin
        fetch_active <= 1'b0;
      end else if (fetch_active && !rd_req_valid && request_gap == '0 && walk_state != WALK_DRAIN) begin
        rd_req_valid <= 1'b1;
      end

      // count requests without their last beat
      if (request_taken && !(beat_taken && rd_last)) begin
        outstanding <= outstanding + 7'd1;
      end else if (!request_taken && beat_taken && rd_last) begin
        outstanding <= outstanding - 7'd1;
      end
    end
  end

  // split each beat into two buffer words, low half first
  always_ff @(posedge clk) begin
    if (reset) begin
      high_valid <= 1'b0;
      data_beat <= '0;
      data_buf <= 1'b0;
    end else begin
      high_valid <= fill_low;
      if (fill_low) begin
        data_beat <= data_beat + 7'd1;
        if (data_beat == 7'd127) begin
          data_buf <= !data_buf;
        end
      end
      if (walk_begin) begin
        data_beat <= '0;
        data_buf <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_low) begin
      high_half <= rd_data[127:64];
      high_addr <= {data_beat, 1'b1};
      high_buf <= data_buf;
    end
  end

  // register buffer reads
  always_ff @(posedge clk) begin
    if (reset) begin
      tb_req_en <= 1'b0;
    end else begin
      tb_req_en <= tb_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    tb_req_buf <= tb_rd_buf;
    tb_req_addr <= tb_rd_addr;
    tb_out_buf <= tb_req_buf;
  end

  assign tb_rd_data = buf_rdata[tb_out_buf];

  // share each buffer between fill and reads
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_ce[b] = 1'b0;
      buf_we[b] = 1'b0;
      buf_addr[b] = tb_req_addr;
      buf_wdata[b] = rd_data[63:0];
      if (fill_low && data_buf == 1'(b)) begin
        buf_ce[b] = 1'b1;
        buf_we[b] = 1'b1;
        buf_addr[b] = {data_beat, 1'b0};
      end else if (high_valid && high_buf == 1'(b)) begin
        buf_ce[b] = 1'b1;
        buf_we[b] = 1'b1;
        buf_addr[b] = high_addr;
        buf_wdata[b] = high_half;
      end else if (tb_req_en && tb_req_buf == 1'(b)) begin
        buf_ce[b] = 1'b1;
      end
    end
  end

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_tile_buf_0 (
    .clk   (clk),
    .ce    (buf_ce[0]),
    .we    (buf_we[0]),
    .addr  (buf_addr[0]),
    .wdata (buf_wdata[0]),
    .rdata (buf_rdata[0])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_tile_buf_1 (
    .clk   (clk),
    .ce    (buf_ce[1]),
    .we    (buf_we[1]),
    .addr  (buf_addr[1]),
    .wdata (buf_wdata[1]),
    .rdata (buf_rdata[1])
  );

  // present the head tile
  assign act_valid = entry_valid[head_buf] && entry_loaded[head_buf];
  assign act_tile = entry_valid[head_buf] ? entry_tile[head_buf] : walk_pos;
  assign act_buf = head_buf;
  // act_end stays low while an abort drains, so the sequencer can wait for the tile reads
  assign act_end = (walk_state == WALK_END || walk_state == WALK_IDLE) && !entry_valid[head_buf];

  // the sequencer pops only a loaded tile and never reads a buffer being filled
  assert property (@(posedge clk) disable iff (reset) act_pop |-> act_valid);
  assert property (@(posedge clk) disable iff (reset) !(tb_req_en && (fill_low || high_valid) && buf_we[tb_req_buf]));

endmodule
