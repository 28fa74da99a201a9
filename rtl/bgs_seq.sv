// Frame sequencer

module bgs_seq
  import bgs_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic reset,
  input  bgs_cfg_t cfg,

  // commands and status
  input  logic cmd_abort,
  input  logic cmd_flush,
  input  logic l0_done_valid,
  input  logic [FRAME_W-1:0] l0_done_frame,
  input  logic [FRAME_W-1:0] frame_started_num,
  input  logic frame_begin_valid,
  input  logic frame_begin_slot,
  input  logic frame_ready_valid,
  input  logic frame_ready_slot,
  input  logic frame_cancel_valid,
  input  logic frame_cancel_slot,
  output logic [1:0] slot_busy,
  output logic busy,
  output logic [1:0] pass,
  output logic flush_active,
  output logic abort_active,
  output logic [1:0] l0_ready,
  output logic [FRAME_W-1:0] frame_done_num,
  output logic ev_frame_done,
  output logic ev_flush_done,
  output logic ev_flush_refused,
  output logic ev_abort_done,

  // luma reads
  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [ADDR_W-1:0] rd_req_addr,
  output logic [3:0] rd_req_len,
  input  logic rd_valid,
  output logic rd_ready,
  input  logic [DATA_W-1:0] rd_data,
  input  logic rd_last,

  // cache
  output logic pf_valid,
  input  logic pf_ready,
  output logic [LINE_W-1:0] pf_line,
  output logic cache_flush_start,
  input  logic cache_flush_done,
  output logic cache_drain,
  input  logic cache_idle,
  input  logic pinned_any,

  // lanes
  output line_desc_t desc,
  output logic [N_LANES-1:0] desc_valid,
  input  logic [N_LANES-1:0] desc_ready,

  // pass control
  output logic frame_slot,
  output logic coarse_start,
  output logic fine_start,
  output logic mask_frame_start,
  input  logic coarse_results_done,
  input  logic fine_results_done,
  input  logic mask_frame_done,
  output logic dilate_start,
  input  logic dilate_done,
  output logic pass_abort,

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

  // model lines of a frame, 20 * 32,400 at most
  localparam int COUNT_W = 20;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_BUILDING,
    SLOT_READY,
    SLOT_ACTIVE
  } slot_state_t;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    SETUP_LINES,
    SETUP_START,
    COARSE,
    COARSE_WAIT,
    DILATE,
    LEVEL0_WAIT,
    FINE,
    FINE_WAIT,
    ABORT
  } state_t;

  state_t state;

  // frame slots
  slot_state_t [1:0] slot_state;
  logic [1:0][FRAME_W-1:0] slot_frame;
  logic [1:0] slot_ready;
  logic oldest_ready;
  logic begin_pending;
  logic begin_slot;
  logic start_frame;
  logic start_slot;
  logic chain_frame;
  logic next_committed;

  // tile count by shift and add
  logic [2:0] setup_step;
  logic [TILE_W-1:0] tile_count;
  logic [TILE_W-1:0] addend;
  logic [7:0] multiplier;
  logic [7:0] row_tiles;
  logic [COUNT_W-1:0] coarse_last;
  logic [COUNT_W-1:0] fine_lines;
  logic [COUNT_W-1:0] fine_last;

  // pass events seen
  logic coarse_results_seen;
  logic fine_results_seen;
  logic mask_done_seen;

  // abort and flush
  logic flush_accept;
  logic [3:0] idle_cycles;
  logic abort_finish;

  // line engine
  logic lines_start;
  logic lines_resume;
  logic lines_chain;
  logic lines_issued;
  logic [ADDR_W-1:0] coarse_base;
  logic [ADDR_W-1:0] fine_base;
  logic lines_coarse_done;
  logic lines_done;
  logic reads_idle;

  // slot status
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = (slot_state[s] != SLOT_FREE);
      slot_ready[s] = (slot_state[s] == SLOT_READY);
    end
  end

  // Start a committed frame, or else the oldest ready one. Every frame in a slot was taken while CTRL.enable was set, and it runs whatever enable is now.
  assign start_frame = (state == IDLE) && !cmd_abort && (next_committed || (!flush_active && !cmd_flush && (slot_ready != '0)));
  assign start_slot = next_committed ? !frame_slot : (slot_ready == 2'b11) ? oldest_ready : slot_ready[1];

  // Commit to the other slot's frame once every read of this frame is issued, so that its first reads overlap the end of this frame.
  assign chain_frame = (state == FINE) && lines_issued && !lines_done && !next_committed && slot_ready[!frame_slot] && !cmd_abort;

  // A flush needs an idle engine with nothing pinned. The abort command is tested besides abort_active, which rises a cycle later, so that an abort and a flush in one write refuse the flush.
  assign flush_accept = cmd_flush && (state == IDLE) && !next_committed && !flush_active && !abort_active && !cmd_abort && !pinned_any;

  // abort ends once reads, cache, pyramid, scheduler and mask writer are quiet
  assign abort_finish = (state == ABORT) && reads_idle && (idle_cycles == 4'd15) && mask_done_seen && act_end &&
                        (slot_state[0] != SLOT_BUILDING) && (slot_state[1] != SLOT_BUILDING);

  assign busy = (state != IDLE) && (state != ABORT);

  always_comb begin
    case (state)
      SETUP, SETUP_LINES, SETUP_START, COARSE, COARSE_WAIT: pass = 2'd1;
      DILATE, LEVEL0_WAIT: pass = 2'd2;
      FINE, FINE_WAIT: pass = 2'd3;
      default: pass = 2'd0;
    endcase
  end

  // frame width, registered because it changes only between frames
  always_ff @(posedge clk) begin
    row_tiles <= cfg.tiles_x;
  end

  // frame slots and level-0 handover
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      l0_ready <= '0;
      oldest_ready <= 1'b0;
      begin_pending <= 1'b0;
    end else begin
      begin_pending <= frame_begin_valid;

      // Take the frame number a cycle after the pulse, because the pyramid may update it in the same cycle.
      if (frame_begin_valid) begin
        slot_state[frame_begin_slot] <= SLOT_BUILDING;
        begin_slot <= frame_begin_slot;
        l0_ready[frame_begin_slot] <= 1'b0;
      end
      if (begin_pending) begin
        slot_frame[begin_slot] <= frame_started_num;
      end

      if (frame_ready_valid && slot_state[frame_ready_slot] == SLOT_BUILDING) begin
        slot_state[frame_ready_slot] <= SLOT_READY;
        if (!slot_ready[!frame_ready_slot]) begin
          oldest_ready <= frame_ready_slot;
        end
      end

      if (frame_cancel_valid && slot_state[frame_cancel_slot] == SLOT_BUILDING) begin
        slot_state[frame_cancel_slot] <= SLOT_FREE;
        l0_ready[frame_cancel_slot] <= 1'b0;
      end

      // a level-0 write naming a frame not in a slot is ignored
      if (l0_done_valid) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_state[s] != SLOT_FREE && slot_frame[s] == l0_done_frame) begin
            l0_ready[s] <= 1'b1;
          end
        end
      end

      if (start_frame) begin
        slot_state[start_slot] <= SLOT_ACTIVE;
        oldest_ready <= !start_slot;
      end

      if (state == FINE_WAIT && fine_results_seen && mask_done_seen) begin
        slot_state[frame_slot] <= SLOT_FREE;
        l0_ready[frame_slot] <= 1'b0;
      end

      // abort abandons the active frame and every ready one
      if (abort_finish) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_state[s] == SLOT_ACTIVE || slot_state[s] == SLOT_READY) begin
            slot_state[s] <= SLOT_FREE;
            l0_ready[s] <= 1'b0;
          end
        end
      end
    end
  end

  // step through the passes
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      frame_slot <= 1'b0;
      coarse_start <= 1'b0;
      fine_start <= 1'b0;
      mask_frame_start <= 1'b0;
      dilate_start <= 1'b0;
      pass_abort <= 1'b0;
      lines_start <= 1'b0;
      lines_resume <= 1'b0;
      lines_chain <= 1'b0;
      next_committed <= 1'b0;
      abort_active <= 1'b0;
      cache_drain <= 1'b0;
      ev_frame_done <= 1'b0;
      ev_abort_done <= 1'b0;
      frame_done_num <= '0;
      coarse_results_seen <= 1'b0;
      fine_results_seen <= 1'b0;
      mask_done_seen <= 1'b0;
      idle_cycles <= '0;
    end else begin
      coarse_start <= 1'b0;
      fine_start <= 1'b0;
      mask_frame_start <= 1'b0;
      dilate_start <= 1'b0;
      pass_abort <= 1'b0;
      lines_start <= 1'b0;
      lines_resume <= 1'b0;
      lines_chain <= 1'b0;
      ev_frame_done <= 1'b0;
      ev_abort_done <= 1'b0;

      if (coarse_results_done) begin
        coarse_results_seen <= 1'b1;
      end
      if (fine_results_done) begin
        fine_results_seen <= 1'b1;
      end
      if (mask_frame_done) begin
        mask_done_seen <= 1'b1;
      end

      case (state)
        // a committed frame has its line counts and bases already
        IDLE: begin
          if (start_frame && next_committed) begin
            state <= COARSE;
            frame_slot <= start_slot;
            next_committed <= 1'b0;
            lines_resume <= 1'b1;
            coarse_start <= 1'b1;
            mask_frame_start <= 1'b1;
            coarse_results_seen <= 1'b0;
            fine_results_seen <= 1'b0;
            mask_done_seen <= 1'b0;
          end else if (start_frame) begin
            state <= SETUP;
            frame_slot <= start_slot;
            coarse_start <= 1'b1;
            mask_frame_start <= 1'b1;
            coarse_results_seen <= 1'b0;
            fine_results_seen <= 1'b0;
            mask_done_seen <= 1'b0;
            setup_step <= '0;
            tile_count <= '0;
            addend <= TILE_W'(row_tiles);
            multiplier <= cfg.tiles_y;
          end
        end

        SETUP: begin
          if (multiplier[0]) begin
            tile_count <= tile_count + addend;
          end
          addend <= addend << 1;
          multiplier <= multiplier >> 1;
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'd7) begin
            state <= SETUP_LINES;
          end
        end

        // coarse lines 0 .. 4T-1, fine lines 4T .. 20T-1
        SETUP_LINES: begin
          coarse_last <= COUNT_W'({tile_count, 2'b00}) - 1'b1;
          fine_lines <= COUNT_W'({tile_count, 4'b0000});
          state <= SETUP_START;
        end

        // Run both passes as one line stream, so that the fine prefetches and luma reads fill the gap at the pass boundary.
        SETUP_START: begin
          state <= COARSE;
          lines_start <= 1'b1;
          fine_last <= fine_lines + coarse_last;
          coarse_base <= cfg.l2_base[frame_slot];
          fine_base <= cfg.l1_base[frame_slot];
        end

        COARSE: begin
          if (lines_coarse_done) begin
            state <= COARSE_WAIT;
          end
        end

        COARSE_WAIT: begin
          if (coarse_results_seen && !pinned_any) begin
            state <= DILATE;
            dilate_start <= 1'b1;
          end
        end

        DILATE: begin
          if (dilate_done) begin
            state <= LEVEL0_WAIT;
          end
        end

        LEVEL0_WAIT: begin
          if (l0_ready[frame_slot]) begin
            state <= FINE;
            fine_start <= 1'b1;
            lines_resume <= 1'b1;
          end
        end

        FINE: begin
          if (chain_frame) begin
            next_committed <= 1'b1;
            lines_chain <= 1'b1;
            coarse_base <= cfg.l2_base[!frame_slot];
            fine_base <= cfg.l1_base[!frame_slot];
          end
          if (lines_done && !lines_resume) begin
            state <= FINE_WAIT;
          end
        end

        FINE_WAIT: begin
          if (fine_results_seen && mask_done_seen) begin
            state <= IDLE;
            ev_frame_done <= 1'b1;
            frame_done_num <= slot_frame[frame_slot];
          end
        end

        // Wait for 15 cycles in a row without cache work or pins, so that a lane that has just taken a line has made its lookup.
        ABORT: begin
          if (cache_idle && !pinned_any && idle_cycles != 4'd15) begin
            idle_cycles <= idle_cycles + 4'd1;
          end else if (!cache_idle || pinned_any) begin
            idle_cycles <= '0;
          end
          if (abort_finish) begin
            state <= IDLE;
            abort_active <= 1'b0;
            cache_drain <= 1'b0;
            ev_abort_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // abort stops new requests and drains everything in flight
      if (cmd_abort && state != ABORT) begin
        state <= ABORT;
        abort_active <= 1'b1;
        cache_drain <= 1'b1;
        pass_abort <= 1'b1;
        next_committed <= 1'b0;
        mask_done_seen <= 1'b0;
        idle_cycles <= '0;
      end
    end
  end

  // flush the cache when idle
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_active <= 1'b0;
      cache_flush_start <= 1'b0;
      ev_flush_done <= 1'b0;
      ev_flush_refused <= 1'b0;
    end else begin
      cache_flush_start <= flush_accept;

      // refuse a flush, but ignore a second one while a flush runs
      ev_flush_refused <= cmd_flush && !flush_accept && !flush_active;

      ev_flush_done <= flush_active && cache_flush_done;
      if (flush_accept) begin
        flush_active <= 1'b1;
      end else if (cache_flush_done) begin
        flush_active <= 1'b0;
      end
    end
  end

  bgs_seq_lines #(
    .N_LANES (N_LANES),
    .COUNT_W (COUNT_W)
  ) u_lines (
    .clk          (clk),
    .reset        (reset),
    .tiles_x      (cfg.tiles_x),
    .start        (lines_start),
    .coarse_last  (coarse_last),
    .last_line    (fine_last),
    .coarse_base  (coarse_base),
    .fine_base    (fine_base),
    .chain        (lines_chain),
    .resume       (lines_resume),
    .stop         (abort_active),
    .issued       (lines_issued),
    .coarse_done  (lines_coarse_done),
    .done         (lines_done),
    .reads_idle   (reads_idle),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_len   (rd_req_len),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .pf_valid     (pf_valid),
    .pf_ready     (pf_ready),
    .pf_line      (pf_line),
    .desc         (desc),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .act_valid    (act_valid),
    .act_tile     (act_tile),
    .act_buf      (act_buf),
    .act_end      (act_end),
    .act_pop      (act_pop),
    .tb_rd_en     (tb_rd_en),
    .tb_rd_buf    (tb_rd_buf),
    .tb_rd_addr   (tb_rd_addr),
    .tb_rd_data   (tb_rd_data)
  );

  // Fine lines wait for the level-0 handover, and a chained frame for its own start. A descriptor may still be offered in the first cycle of an abort.
  assert property (@(posedge clk) disable iff (reset) (desc_valid != '0 && desc.fine) |-> (state == ABORT) || (state == FINE && l0_ready[frame_slot]));
  assert property (@(posedge clk) disable iff (reset) (desc_valid != '0 && !desc.fine) |-> (state == ABORT) || (state == COARSE));

endmodule
