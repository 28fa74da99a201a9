// Sequencer line engine

module bgs_seq_lines
  import bgs_pkg::*;
#(
  parameter int N_LANES = 3,
  parameter int COUNT_W = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic [7:0] tiles_x,

  // frame control
  input  logic start,
  input  logic [COUNT_W-1:0] coarse_last,
  input  logic [COUNT_W-1:0] last_line,
  input  logic [ADDR_W-1:0] coarse_base,
  input  logic [ADDR_W-1:0] fine_base,
  input  logic chain,
  input  logic resume,
  input  logic stop,
  output logic issued,
  output logic coarse_done,
  output logic done,
  output logic reads_idle,

  // luma reads
  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [ADDR_W-1:0] rd_req_addr,
  output logic [3:0] rd_req_len,
  input  logic rd_valid,
  output logic rd_ready,
  input  logic [DATA_W-1:0] rd_data,
  input  logic rd_last,

  // prefetch
  output logic pf_valid,
  input  logic pf_ready,
  output logic [LINE_W-1:0] pf_line,

  // descriptors
  output line_desc_t desc,
  output logic [N_LANES-1:0] desc_valid,
  input  logic [N_LANES-1:0] desc_ready,

  // active tiles
  input  logic act_valid,
  input  logic [TILE_W-1:0] act_tile,
  input  logic act_buf,
  input  logic act_end,
  output logic act_pop,
  output logic tb_rd_en,
  output logic tb_rd_buf,
  output logic [7:0] tb_rd_addr,
  input  logic [63:0] tb_rd_data
);

  // prefetch window and luma slots
  localparam int PREFETCH_LINES = 48;
  localparam int LUMA_SLOTS = 16;
  localparam int SLOT_W = $clog2(LUMA_SLOTS);
  localparam int LANE_W = $clog2(N_LANES);

  // a slot of level-1 luma is under 16 MiB
  localparam int OFFSET_W = 24;

  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_NEXT,
    DISPATCH_CHILD,
    DISPATCH_CHILD_WAIT,
    DISPATCH_LOAD,
    DISPATCH_SENT,
    DISPATCH_HOLD,
    DISPATCH_CHAIN
  } dispatch_state_t;

  logic running;
  logic chained;
  logic restart;

  // prefetch iterator
  logic [COUNT_W-1:0] prefetch_line;
  logic [COUNT_W-1:0] prefetch_out;
  logic prefetch_end;
  logic prefetch_load;
  logic [5:0] prefetch_window;
  logic [5:0] prefetch_spare;

  // luma request iterator
  logic [COUNT_W-1:0] request_line;
  logic request_fine;
  logic [ADDR_W-1:0] request_base;
  logic request_end;
  logic request_load;
  logic request_taken;
  logic [OFFSET_W-1:0] request_offset;
  logic [OFFSET_W-1:0] request_tile_offset;
  logic [OFFSET_W-1:0] request_row_offset;
  logic [OFFSET_W-1:0] next_line_offset;
  logic [OFFSET_W-1:0] next_tile_offset;
  logic [OFFSET_W-1:0] next_row_offset;
  logic request_settle;
  logic address_pending;
  logic [OFFSET_W:0] address_low;
  logic [3:0] request_row;
  logic [7:0] request_tile_x;
  logic [7:0] row_tiles;
  logic [7:0] last_tile_x;
  logic [SLOT_W:0] credits;
  logic [SLOT_W:0] reads_open;

  // luma store, 10 bits a pixel
  logic [LUMA_SLOTS-1:0][1:0][79:0] luma_store;
  logic [SLOT_W-1:0] receive_slot;
  logic receive_high;
  logic beat_taken;
  logic line_received;
  logic [SLOT_W:0] lines_ready;
  logic [79:0] beat_luma;

  // dispatch iterator
  dispatch_state_t dispatch_state;
  logic [COUNT_W-1:0] dispatch_line;
  logic [COUNT_W-1:0] dispatch_next;
  logic dispatch_fine;
  logic [SLOT_W-1:0] dispatch_slot;
  logic [LANE_W-1:0] lane;
  logic [TILE_W-1:0] tile;
  logic [3:0] row;
  logic tile_known;
  logic tile_refine;
  logic tile_buf;
  logic dispatched;
  logic [4:0] child_word;
  logic [1:0] child_valid;
  logic [1:0][3:0] child_index;
  logic desc_load;

  // descriptor registers
  logic [COUNT_W-1:0] desc_line;
  logic desc_fine;
  logic desc_refine;
  logic desc_last;
  logic [63:0][LUMA_W-1:0] desc_child;

  assign desc.line = LINE_W'(desc_line);
  assign pf_line = LINE_W'(prefetch_out);
  assign desc.fine = desc_fine;
  assign desc.refine = desc_refine;
  assign desc.last = desc_last;

  // Drive luma straight from its slot, which is not refilled before the line is dispatched.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      desc.luma[p] = luma_store[dispatch_slot][p / 8][10*(p % 8) +: 10];
    end
  end
  assign desc.child = desc_child;

  assign running = !stop && (dispatch_state != DISPATCH_IDLE);
  assign rd_req_len = 4'd1;
  assign rd_ready = 1'b1;
  assign issued = prefetch_end && request_end;
  assign coarse_done = (dispatch_state == DISPATCH_HOLD);
  assign done = (dispatch_state == DISPATCH_IDLE) || (dispatch_state == DISPATCH_CHAIN);

  // a chained frame restarts the iterators but keeps the windows and the luma store
  assign restart = start || chain;
  assign reads_idle = (reads_open == '0) && !rd_req_valid && !address_pending;

  // request conditions
  assign prefetch_load = running && !prefetch_end && (!pf_valid || pf_ready) && (prefetch_window != 6'(PREFETCH_LINES));
  assign request_load = running && !request_end && !request_settle && !address_pending && !rd_req_valid && (credits != (SLOT_W + 1)'(LUMA_SLOTS)) && (prefetch_spare != '0);
  assign request_taken = rd_req_valid && rd_req_ready;
  assign beat_taken = rd_valid && rd_ready;
  assign line_received = beat_taken && rd_last;
  assign dispatched = (dispatch_state == DISPATCH_SENT) && |(desc_valid & desc_ready);

  // keep the low 10 bits of each pixel
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      beat_luma[10*p +: 10] = rd_data[16*p +: 10];
    end
  end

  // Compute the next luma offsets a cycle ahead and send at most one request every third cycle, so that no adder is in the request path.
  always_ff @(posedge clk) begin
    row_tiles <= tiles_x;
    last_tile_x <= tiles_x - 8'd1;
    next_line_offset <= request_offset + (request_fine ? {11'd0, row_tiles, 5'd0} : OFFSET_W'(32));
    next_tile_offset <= request_tile_offset + OFFSET_W'(32);
    next_row_offset <= request_row_offset + {7'd0, row_tiles, 9'd0};
  end

  // Follow the pass one cycle late, so that the high half of the last coarse address still adds the level-2 base.
  always_ff @(posedge clk) begin
    request_base <= request_fine ? fine_base : coarse_base;
  end

  // send prefetches
  always_ff @(posedge clk) begin
    if (reset) begin
      pf_valid <= 1'b0;
      prefetch_end <= 1'b1;
    end else begin
      if (restart) begin
        prefetch_line <= '0;
        prefetch_end <= 1'b0;
      end else if (prefetch_load) begin
        prefetch_line <= prefetch_line + 1'b1;
        prefetch_end <= (prefetch_line == last_line);
      end

      if (stop) begin
        pf_valid <= 1'b0;
      end else if (prefetch_load) begin
        pf_valid <= 1'b1;
        prefetch_out <= prefetch_line;
      end else if (pf_ready) begin
        pf_valid <= 1'b0;
      end
    end
  end

  // luma requests, each after its own prefetch
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req_valid <= 1'b0;
      request_end <= 1'b1;
      request_settle <= 1'b0;
      address_pending <= 1'b0;
    end else begin
      request_settle <= restart || request_load;
      if (restart) begin
        request_line <= '0;
        request_fine <= 1'b0;
        request_end <= 1'b0;
        request_offset <= '0;
        request_tile_offset <= '0;
        request_row_offset <= '0;
        request_row <= '0;
        request_tile_x <= '0;
      end else if (request_load) begin
        request_line <= request_line + 1'b1;
        request_end <= (request_line == last_line);

        // step through rows of a tile, tiles of a row, then tile rows
        if (!request_fine && request_line == coarse_last) begin
          request_fine <= 1'b1;
          request_offset <= '0;
          request_tile_offset <= '0;
          request_row_offset <= '0;
          request_row <= '0;
          request_tile_x <= '0;
        end else if (!request_fine) begin
          request_offset <= next_line_offset;
        end else if (request_row != 4'd15) begin
          request_offset <= next_line_offset;
          request_row <= request_row + 4'd1;
        end else if (request_tile_x != last_tile_x) begin
          request_offset <= next_tile_offset;
          request_tile_offset <= next_tile_offset;
          request_row <= '0;
          request_tile_x <= request_tile_x + 8'd1;
        end else begin
          request_offset <= next_row_offset;
          request_tile_offset <= next_row_offset;
          request_row_offset <= next_row_offset;
          request_row <= '0;
          request_tile_x <= '0;
        end
      end

      // add the base in two steps, low half first
      address_pending <= request_load;
      if (request_load) begin
        address_low <= {1'b0, request_base[OFFSET_W-1:0]} + {1'b0, request_offset};
      end
      if (address_pending) begin
        rd_req_valid <= 1'b1;
        rd_req_addr <= {request_base[ADDR_W-1:OFFSET_W] + (ADDR_W - OFFSET_W)'(address_low[OFFSET_W]), address_low[OFFSET_W-1:0]};
      end else if (request_taken) begin
        rd_req_valid <= 1'b0;
      end
    end
  end

  // count lines in each window
  always_ff @(posedge clk) begin
    if (reset || start) begin
      prefetch_window <= '0;
      prefetch_spare <= '0;
      credits <= '0;
      lines_ready <= '0;
    end else begin
      prefetch_window <= prefetch_window + 6'(prefetch_load) - 6'(dispatched);
      prefetch_spare <= prefetch_spare + 6'(pf_valid && pf_ready) - 6'(request_load);
      credits <= credits + (SLOT_W + 1)'(request_load) - (SLOT_W + 1)'(dispatched);
      lines_ready <= lines_ready + (SLOT_W + 1)'(line_received) - (SLOT_W + 1)'(dispatched);
    end
  end

  // count open luma reads
  always_ff @(posedge clk) begin
    if (reset) begin
      reads_open <= '0;
    end else begin
      reads_open <= reads_open + (SLOT_W + 1)'(request_taken) - (SLOT_W + 1)'(line_received);
    end
  end

  // store arriving luma
  always_ff @(posedge clk) begin
    if (reset || start) begin
      receive_slot <= '0;
      receive_high <= 1'b0;
    end else if (beat_taken) begin
      receive_high <= !rd_last;
      if (rd_last) begin
        receive_slot <= receive_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      luma_store[receive_slot][receive_high] <= beat_luma;
    end
  end

  // dispatch in line order
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_state <= DISPATCH_IDLE;
      desc_valid <= '0;
      act_pop <= 1'b0;
      tb_rd_en <= 1'b0;
    end else begin
      act_pop <= 1'b0;
      tb_rd_en <= 1'b0;

      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (start) begin
            dispatch_state <= DISPATCH_NEXT;
            dispatch_line <= '0;
            dispatch_fine <= 1'b0;
            dispatch_slot <= '0;
            lane <= '0;
            tile <= '0;
            row <= '0;
            tile_known <= 1'b0;
          end else if (chain) begin
            // A commit can arrive in the cycle after the last dispatch of the frame, so it is taken here too.
            dispatch_state <= DISPATCH_CHAIN;
          end
        end

        DISPATCH_NEXT: begin
          if (dispatch_fine && row == '0 && !tile_known) begin
            // act_tile never passes an active tile, so a tile below it is inactive
            if (act_valid && act_tile == tile) begin
              tile_known <= 1'b1;
              tile_refine <= 1'b1;
              tile_buf <= act_buf;
            end else if (act_end || act_tile > tile) begin
              tile_known <= 1'b1;
              tile_refine <= 1'b0;
            end
          end else if (dispatch_fine && tile_refine) begin
            dispatch_state <= DISPATCH_CHILD;
            child_word <= '0;
          end else if (desc_load) begin
            dispatch_state <= DISPATCH_SENT;
            desc_valid[lane] <= 1'b1;
          end
        end

        // read level-0 rows 2r and 2r+1 of the tile
        DISPATCH_CHILD: begin
          tb_rd_en <= 1'b1;
          tb_rd_buf <= tile_buf;
          tb_rd_addr <= {row, child_word[3:0]};
          child_word <= child_word + 5'd1;
          if (child_word == 5'd15) begin
            dispatch_state <= DISPATCH_CHILD_WAIT;
          end
        end

        DISPATCH_CHILD_WAIT: begin
          if (!tb_rd_en && child_valid == '0) begin
            dispatch_state <= DISPATCH_LOAD;
          end
        end

        DISPATCH_LOAD: begin
          if (desc_load) begin
            dispatch_state <= DISPATCH_SENT;
            desc_valid[lane] <= 1'b1;
          end
        end

        DISPATCH_SENT: begin
          if (dispatched) begin
            desc_valid <= '0;
            dispatch_line <= dispatch_next;
            dispatch_slot <= dispatch_slot + 1'b1;
            lane <= (lane == LANE_W'(N_LANES - 1)) ? '0 : lane + 1'b1;
            row <= row + 4'd1;
            if (row == 4'd15) begin
              tile <= tile + 1'b1;
              tile_known <= 1'b0;
              act_pop <= dispatch_fine && tile_refine;
            end
            if (dispatch_line == last_line) begin
              dispatch_state <= (chained || chain) ? DISPATCH_CHAIN : DISPATCH_IDLE;
            end else if (!dispatch_fine && dispatch_line == coarse_last) begin
              dispatch_state <= DISPATCH_HOLD;
            end else begin
              dispatch_state <= DISPATCH_NEXT;
            end
          end
        end

        // hold the fine lines until the refine bitmap and level 0 are ready
        DISPATCH_HOLD: begin
          if (resume) begin
            dispatch_state <= DISPATCH_NEXT;
            dispatch_fine <= 1'b1;
            lane <= '0;
            tile <= '0;
            row <= '0;
            tile_known <= 1'b0;
          end
        end

        // hold the next frame until its passes start
        DISPATCH_CHAIN: begin
          if (resume) begin
            dispatch_state <= DISPATCH_NEXT;
            dispatch_line <= '0;
            dispatch_fine <= 1'b0;
            lane <= '0;
            tile <= '0;
            row <= '0;
            tile_known <= 1'b0;
          end
        end

        default: begin
          dispatch_state <= DISPATCH_IDLE;
        end
      endcase

      if (stop) begin
        dispatch_state <= DISPATCH_IDLE;
        desc_valid <= '0;
      end
    end
  end

  // remember a chained frame until its dispatch starts
  always_ff @(posedge clk) begin
    if (reset || stop || start) begin
      chained <= 1'b0;
    end else if (chain) begin
      chained <= 1'b1;
    end else if (resume && dispatch_state == DISPATCH_CHAIN) begin
      chained <= 1'b0;
    end
  end

  // Increment the line a cycle ahead, which is safe because two dispatches are at least two cycles apart.
  always_ff @(posedge clk) begin
    dispatch_next <= dispatch_line + 1'b1;
  end

  // load the fields with their valid
  assign desc_load = (lines_ready != '0) && ((dispatch_state == DISPATCH_LOAD) || (dispatch_state == DISPATCH_NEXT && !(dispatch_fine && ((row == '0 && !tile_known) || tile_refine))));

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_line <= dispatch_line;
      desc_fine <= dispatch_fine;
      desc_refine <= dispatch_fine && tile_refine;
      desc_last <= (dispatch_line == last_line) || (!dispatch_fine && dispatch_line == coarse_last);
    end
  end

  // track reads for their data two cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      child_valid <= '0;
    end else begin
      child_valid <= {child_valid[0], tb_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    child_index <= {child_index[0], tb_rd_addr[3:0]};
  end

  // even-row words fill children 0, 1 and odd-row words children 2, 3
  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (child_valid[1] && child_index[1] == 4'(w)) begin
        desc_child[8*w + 0] <= tb_rd_data[9:0];
        desc_child[8*w + 1] <= tb_rd_data[25:16];
        desc_child[8*w + 4] <= tb_rd_data[41:32];
        desc_child[8*w + 5] <= tb_rd_data[57:48];
      end
      if (child_valid[1] && child_index[1] == 4'(8 + w)) begin
        desc_child[8*w + 2] <= tb_rd_data[9:0];
        desc_child[8*w + 3] <= tb_rd_data[25:16];
        desc_child[8*w + 6] <= tb_rd_data[41:32];
        desc_child[8*w + 7] <= tb_rd_data[57:48];
      end
    end
  end

  // prefetches stay within the window, also across a chained frame
  assert property (@(posedge clk) disable iff (reset) prefetch_window <= 6'(PREFETCH_LINES));

  // one valid at a time, to the lane of the line
  assert property (@(posedge clk) disable iff (reset) (desc_valid & (desc_valid - 1'b1)) == '0);

endmodule
