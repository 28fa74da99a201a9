// Mask writer

module bgs_mask
  import bgs_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  bgs_cfg_t cfg,
  input  logic frame_slot,
  input  logic frame_start,
  input  logic abort,

  // line results
  input  line_result_t [N_LANES-1:0] result,
  input  logic [N_LANES-1:0] result_valid,
  output logic [N_LANES-1:0] result_ready,

  // pass events
  output logic coarse_results_done,
  output logic fine_results_done,
  output logic frame_done,

  // coarse marks
  output logic mark_valid,
  output logic [LINE_W-1:0] mark_line,
  output logic [15:0] mark_mask,
  output logic mark_last,

  // refine bitmap read port
  output logic bm_rd_en,
  output logic [7:0] bm_rd_addr,
  input  logic bm_rd_valid,
  input  logic [DATA_W-1:0] bm_rd_data,

  // AXI write client
  output logic wr_req_valid,
  input  logic wr_req_ready,
  output logic [ADDR_W-1:0] wr_req_addr,
  output logic [3:0] wr_req_len,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [DATA_W-1:0] wr_data,
  input  logic wr_done
);

  localparam int LANE_W = $clog2(N_LANES);

  // the mask of a slot is under 16 MiB
  localparam int OFFSET_W = 24;

  typedef enum logic [3:0] {
    IDLE,
    COARSE,
    SETUP_LEVEL0,
    SETUP_LEVEL0_HIGH,
    SETUP_BITMAP,
    SETUP_BITMAP_HIGH,
    FINE,
    BITMAP,
    FINISH,
    ABORT
  } phase_t;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_SUM,
    WRITE_ADDR,
    WRITE_DATA
  } write_state_t;

  phase_t phase;
  logic dropping;

  // result intake
  logic [LANE_W-1:0] lane;
  line_result_t head;
  logic head_valid;
  logic accept;
  logic take;
  logic s_beat_end;
  logic z_beat_end;
  logic z_tile_end;

  // level-2 and level-1 stream
  logic [2:0] s_lines;
  logic [ADDR_W-1:0] frame_base;
  logic [OFFSET_W-1:0] s_offset;
  logic [16:0] coarse_count;
  logic [111:0] s_pack;
  logic [DATA_W-1:0] s_push_data;
  logic s_push;
  logic s_push_close;
  logic [OFFSET_W-1:4] s_push_offset;
  logic s_can_push;
  logic s_pop;
  logic [DATA_W-1:0] s_head_data;
  logic [OFFSET_W-1:0] s_head_offset;
  logic s_burst_ready;
  logic [3:0] s_burst_len;
  logic s_empty;

  // level-0 stream
  logic [3:0] fine_row;
  logic [OFFSET_W-1:0] z_offset;
  logic [63:0] z_hold;
  logic [63:0] child_bits;
  logic z_push;
  logic z_can_push;
  logic z_pop;
  logic [DATA_W-1:0] z_head_data;
  logic [OFFSET_W-1:0] z_head_offset;
  logic z_burst_ready;
  logic [3:0] z_burst_len;
  logic z_empty;
  logic stage_clear;

  // refine bitmap copy
  logic [OFFSET_W-1:0] bitmap_offset;
  logic [OFFSET_W-1:0] level0_size;
  logic [OFFSET_W-1:0] bitmap_distance;
  logic setup_carry;
  logic [7:0] bitmap_word;
  logic [1:0] bitmap_wait;
  logic bitmap_more;
  logic bitmap_push;

  // burst writer
  write_state_t write_state;
  logic write_z;
  logic prefer_z;
  logic [3:0] beats_left;
  logic [OFFSET_W-1:0] burst_offset;
  logic [OFFSET_W:0] address_low;
  logic [9:0] responses_due;
  logic beat_sent;

  // packing clock
  logic pack_clk;

  // take results from lane q mod N_LANES
  assign head = result[lane];
  assign head_valid = result_valid[lane];
  assign s_beat_end = (s_lines == 3'd7);
  assign z_beat_end = head.refine && fine_row[0];
  assign z_tile_end = (fine_row == 4'd15);
  assign accept = ((phase == COARSE) || (phase == FINE)) && (!s_beat_end || s_can_push) && (!z_beat_end || z_can_push);
  assign take = head_valid && accept;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      result_ready[i] = dropping || (accept && lane == LANE_W'(i));
    end
  end

  // level-0 bits of rows 2r and 2r+1 in tile order
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      child_bits[2*i +: 2] = head.child_mask[4*i +: 2];
      child_bits[32 + 2*i +: 2] = head.child_mask[4*i + 2 +: 2];
    end
  end

  // packing registers
  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (take) begin
      s_pack <= {head.mask, s_pack[111:16]};
      if (head.refine && !fine_row[0]) begin
        z_hold <= child_bits;
      end
    end
  end

  // stage pushes
  assign s_push_data = (phase == BITMAP) ? bm_rd_data : {head.mask, s_pack};
  assign bitmap_push = (phase == BITMAP) && bm_rd_valid && (bitmap_wait == 2'd3);
  assign s_push = (take && s_beat_end) || bitmap_push;
  assign s_push_offset = (phase == BITMAP) ? bitmap_offset[OFFSET_W-1:4] : s_offset[OFFSET_W-1:4];
  assign s_push_close = (take && head.last && phase == FINE) || (bitmap_push && !bitmap_more);
  assign z_push = take && z_beat_end;
  assign stage_clear = frame_start || (phase == ABORT && write_state == WRITE_IDLE);

  // level-1 mask of 32T bytes, level-0 mask of 128T bytes
  assign level0_size = {4'd0, coarse_count, 3'd0};
  assign bitmap_distance = {2'd0, coarse_count, 5'd0};

  // words of the bitmap left after this one
  assign bitmap_more = ({bitmap_word + 8'd1, 9'd0} < 17'(coarse_count));

  bgs_mask_stage #(
    .DEPTH (4)
  ) u_stage_lines (
    .clk         (clk),
    .reset       (reset),
    .clear       (stage_clear),
    .base_beat   (frame_base[7:4]),
    .push        (s_push),
    .push_data   (s_push_data),
    .push_offset (s_push_offset),
    .push_close  (s_push_close),
    .can_push    (s_can_push),
    .pop         (s_pop),
    .head_data   (s_head_data),
    .head_offset (s_head_offset),
    .burst_ready (s_burst_ready),
    .burst_len   (s_burst_len),
    .empty       (s_empty)
  );

  bgs_mask_stage #(
    .DEPTH (2)
  ) u_stage_tiles (
    .clk         (clk),
    .reset       (reset),
    .clear       (stage_clear),
    .base_beat   (frame_base[7:4]),
    .push        (z_push),
    .push_data   ({child_bits, z_hold}),
    .push_offset (z_offset[OFFSET_W-1:4]),
    .push_close  (z_tile_end),
    .can_push    (z_can_push),
    .pop         (z_pop),
    .head_data   (z_head_data),
    .head_offset (z_head_offset),
    .burst_ready (z_burst_ready),
    .burst_len   (z_burst_len),
    .empty       (z_empty)
  );

  // step through the frame phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      dropping <= 1'b0;
      lane <= '0;
      s_lines <= '0;
      fine_row <= '0;
      coarse_count <= '0;
      bm_rd_en <= 1'b0;
      bitmap_wait <= '0;
      coarse_results_done <= 1'b0;
      fine_results_done <= 1'b0;
      frame_done <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      bm_rd_en <= 1'b0;
      coarse_results_done <= 1'b0;
      fine_results_done <= 1'b0;
      frame_done <= 1'b0;
      mark_valid <= take && (phase == COARSE);

      // advance the line position
      if (take) begin
        lane <= (lane == LANE_W'(N_LANES - 1)) ? '0 : lane + 1'b1;
        s_lines <= s_lines + 3'd1;
        if (s_beat_end) begin
          s_offset <= s_offset + OFFSET_W'(16);
        end
      end

      case (phase)
        COARSE: begin
          if (take) begin
            coarse_count <= coarse_count + 17'd1;
            if (head.last) begin
              phase <= SETUP_LEVEL0;
              lane <= '0;
              coarse_results_done <= 1'b1;
            end
          end
        end

        // Place level 0 after level 1 and the bitmap after level 0, adding in two halves because the sums have a cycle each to spare.
        SETUP_LEVEL0: begin
          {setup_carry, z_offset[11:0]} <= {1'b0, s_offset[11:0]} + {1'b0, level0_size[11:0]};
          phase <= SETUP_LEVEL0_HIGH;
        end

        SETUP_LEVEL0_HIGH: begin
          z_offset[23:12] <= s_offset[23:12] + level0_size[23:12] + 12'(setup_carry);
          phase <= SETUP_BITMAP;
        end

        SETUP_BITMAP: begin
          {setup_carry, bitmap_offset[11:0]} <= {1'b0, z_offset[11:0]} + {1'b0, bitmap_distance[11:0]};
          phase <= SETUP_BITMAP_HIGH;
        end

        SETUP_BITMAP_HIGH: begin
          bitmap_offset[23:12] <= z_offset[23:12] + bitmap_distance[23:12] + 12'(setup_carry);
          fine_row <= '0;
          phase <= FINE;
        end

        FINE: begin
          if (take) begin
            fine_row <= fine_row + 4'd1;
            if (fine_row[0]) begin
              z_offset <= z_offset + OFFSET_W'(16);
            end
            if (head.last) begin
              phase <= BITMAP;
              bitmap_word <= '0;
              fine_results_done <= 1'b1;
            end
          end
        end

        // copy the refine bitmap one word at a time
        BITMAP: begin
          if (bitmap_wait == '0) begin
            if (s_can_push && (bitmap_word != '0 || s_empty)) begin
              bm_rd_en <= 1'b1;
              bm_rd_addr <= bitmap_word;
              bitmap_wait <= 2'd1;
            end
          end else if (bitmap_wait != 2'd3) begin
            bitmap_wait <= bitmap_wait + 2'd1;
          end else begin
            bitmap_wait <= '0;
            if (bitmap_push) begin
              bitmap_word <= bitmap_word + 8'd1;
              bitmap_offset <= bitmap_offset + OFFSET_W'(16);
              if (!bitmap_more) begin
                phase <= FINISH;
              end
            end
          end
        end

        FINISH: begin
          if (s_empty && z_empty && write_state == WRITE_IDLE && responses_due == '0) begin
            phase <= IDLE;
            frame_done <= 1'b1;
          end
        end

        ABORT: begin
          if (write_state == WRITE_IDLE && s_empty && z_empty && responses_due == '0) begin
            phase <= IDLE;
            frame_done <= 1'b1;
          end
        end

        default: begin
        end
      endcase

      // a new frame restarts the line stream
      if (frame_start) begin
        phase <= COARSE;
        dropping <= 1'b0;
        lane <= '0;
        s_lines <= '0;
        coarse_count <= '0;
        s_offset <= '0;
        frame_base <= cfg.mask_base[frame_slot];
      end

      // abort drops results until the next frame
      if (abort) begin
        phase <= ABORT;
        dropping <= 1'b1;
        bitmap_wait <= '0;
      end
    end
  end

  // forward coarse results to propagation
  always_ff @(posedge clk) begin
    if (take) begin
      mark_line <= head.line;
      mark_mask <= head.mask;
      mark_last <= head.last;
    end
  end

  // write one burst at a time
  assign beat_sent = wr_valid && wr_ready;
  assign wr_valid = (write_state == WRITE_DATA);
  assign wr_data = write_z ? z_head_data : s_head_data;
  assign s_pop = beat_sent && !write_z;
  assign z_pop = beat_sent && write_z;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_state <= WRITE_IDLE;
      wr_req_valid <= 1'b0;
      prefer_z <= 1'b0;
      responses_due <= '0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (phase != ABORT && !abort) begin
            if (z_burst_ready && (prefer_z || !s_burst_ready)) begin
              write_state <= WRITE_SUM;
              write_z <= 1'b1;
              burst_offset <= z_head_offset;
              wr_req_len <= z_burst_len;
              beats_left <= z_burst_len;
            end else if (s_burst_ready) begin
              write_state <= WRITE_SUM;
              write_z <= 1'b0;
              burst_offset <= s_head_offset;
              wr_req_len <= s_burst_len;
              beats_left <= s_burst_len;
            end
          end
        end

        // add the frame base in two steps, low half first
        WRITE_SUM: begin
          address_low <= {1'b0, frame_base[OFFSET_W-1:0]} + {1'b0, burst_offset};
          write_state <= WRITE_ADDR;
        end

        WRITE_ADDR: begin
          if (!wr_req_valid) begin
            wr_req_valid <= 1'b1;
            wr_req_addr <= {frame_base[ADDR_W-1:OFFSET_W] + (ADDR_W - OFFSET_W)'(address_low[OFFSET_W]), address_low[OFFSET_W-1:0]};
          end else if (wr_req_ready) begin
            wr_req_valid <= 1'b0;
            write_state <= WRITE_DATA;
          end
        end

        WRITE_DATA: begin
          if (beat_sent) begin
            beats_left <= beats_left - 4'd1;
            if (beats_left == '0) begin
              write_state <= WRITE_IDLE;
              prefer_z <= !write_z;
            end
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase

      // count bursts without their response
      if (wr_req_valid && wr_req_ready && !wr_done) begin
        responses_due <= responses_due + 10'd1;
      end else if (!(wr_req_valid && wr_req_ready) && wr_done) begin
        responses_due <= responses_due - 10'd1;
      end
    end
  end

  // lanes flag their pass
  assert property (@(posedge clk) disable iff (reset) take |-> head.fine == (phase == FINE));

  // every response belongs to a burst of this writer
  assert property (@(posedge clk) disable iff (reset) wr_done |-> responses_due != '0 || (wr_req_valid && wr_req_ready));

endmodule
