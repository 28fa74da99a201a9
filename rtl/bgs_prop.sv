// Tile propagation

module bgs_prop
  import bgs_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  bgs_cfg_t cfg,

  // coarse marks
  input  logic coarse_start,
  input  logic mark_valid,
  input  logic [LINE_W-1:0] mark_line,
  input  logic [15:0] mark_mask,
  input  logic mark_last,

  // dilation
  input  logic dilate_start,
  output logic dilate_done,
  input  logic abort,

  // refine bitmap read ports
  input  logic sched_bm_rd_en,
  input  logic [7:0] sched_bm_rd_addr,
  output logic sched_bm_rd_valid,
  input  logic mask_bm_rd_en,
  input  logic [7:0] mask_bm_rd_addr,
  output logic mask_bm_rd_valid,
  output logic [DATA_W-1:0] bm_rd_data
);

  localparam int ROW_BITS = 240;
  localparam int ROW_PAIRS = ROW_BITS / 2;

  typedef enum logic [2:0] {
    IDLE,
    MARK,
    MARK_FINISH,
    DILATE_ROW,
    DILATE_SOURCE,
    DILATE_COMBINE,
    DILATE_FINISH
  } state_t;

  state_t state;
  logic dilate_pending;

  // frame geometry, registered because it changes only between frames
  logic [7:0] row_tiles;
  logic [6:0] last_pair;
  logic [7:0] last_row;

  always_ff @(posedge clk) begin
    row_tiles <= cfg.tiles_x;
    last_pair <= cfg.tiles_x[7:1] - 7'd1;
    last_row <= cfg.tiles_y - 8'd1;
  end

  // tile-row registers
  logic [ROW_BITS-1:0] collect;
  logic [ROW_BITS-1:0] drain;
  logic [6:0] drain_left;
  logic set_en;
  logic [6:0] set_index;
  logic [1:0] set_bits;
  logic [ROW_BITS-1:0] set_mask;
  logic [ROW_BITS-1:0] collect_set;
  logic [ROW_BITS-1:0] dilated;

  // mark position
  logic [6:0] mark_pair;
  logic [2:0] mark_subrow;
  logic mark_take;
  logic mark_row_end;

  // word packer
  logic [DATA_W-1:0] pack_word;
  logic [5:0] pack_count;
  logic [7:0] pack_addr;
  logic push_en;
  logic [1:0] push_bits;
  logic pad_en;
  logic write_coarse;
  logic write_refine;
  logic [7:0] write_addr;

  // dilation source reader
  logic [7:0] out_row;
  logic [14:0] out_row_bit;
  logic [14:0] above_row_bit;
  logic [7:0] source_row;
  logic [14:0] source_bit;
  logic [6:0] source_pair;
  logic [DATA_W-1:0] word;
  logic [7:0] word_addr;
  logic word_valid;
  logic word_hit;
  logic coarse_rd;
  logic coarse_rd_data;
  logic or_valid;
  logic [1:0] or_bits;
  logic [6:0] or_index;
  logic source_row_end;

  // coarse bitmap port
  logic [DATA_W-1:0] coarse_rdata;
  logic coarse_ce;
  logic [7:0] coarse_addr;
  logic [7:0] coarse_addr_mux;

  // refine bitmap port
  logic refine_rd;
  logic refine_rd_sched;
  logic [7:0] refine_rd_addr;
  logic refine_ce;
  logic [7:0] refine_addr;

  // accept marks
  assign mark_take = (state == MARK) && mark_valid;
  assign mark_row_end = mark_take && (mark_pair == last_pair) && (mark_subrow == 3'd7);

  // select the tile pair to set
  always_comb begin
    set_en = 1'b0;
    set_index = mark_pair;
    set_bits = {|mark_mask[15:8], |mark_mask[7:0]};
    if (mark_take) begin
      set_en = 1'b1;
    end else if (or_valid) begin
      set_en = 1'b1;
      set_index = or_index;
      set_bits = or_bits;
    end
  end

  // decode the pair into the row
  always_comb begin
    for (int i = 0; i < ROW_PAIRS; i++) begin
      set_mask[2*i +: 2] = (set_en && set_index == 7'(i)) ? set_bits : 2'b00;
    end
  end

  assign collect_set = collect | set_mask;

  // spread each tile to its horizontal neighbours
  assign dilated = collect | (collect << 1) | (collect >> 1);

  // feed the packer from the drain register, then pad to a word boundary
  assign pad_en = (state == MARK_FINISH || state == DILATE_FINISH) && (drain_left == '0) && (pack_count != '0);
  assign push_en = (drain_left != '0) || pad_en;
  assign push_bits = (drain_left != '0) ? drain[1:0] : 2'b00;

  // look the source bit up in the held word
  assign word_hit = word_valid && (word_addr == source_bit[14:7]);
  assign source_row_end = (source_pair == last_pair) && word_hit;

  // run marking and dilation
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      state <= IDLE;
      dilate_pending <= 1'b0;
      dilate_done <= 1'b0;
      mark_pair <= '0;
      mark_subrow <= '0;
      collect <= '0;
      drain_left <= '0;
      pack_count <= '0;
      pack_addr <= '0;
      write_coarse <= 1'b0;
      write_refine <= 1'b0;
      word_valid <= 1'b0;
      coarse_rd <= 1'b0;
      coarse_rd_data <= 1'b0;
      or_valid <= 1'b0;
    end else begin
      dilate_done <= 1'b0;
      write_coarse <= 1'b0;
      write_refine <= 1'b0;
      coarse_rd <= 1'b0;
      coarse_rd_data <= coarse_rd;
      or_valid <= 1'b0;

      // collect marks and dilation results
      if (set_en) begin
        collect <= collect_set;
      end

      // shift the drain register into the packer
      if (drain_left != '0) begin
        drain <= drain >> 2;
        drain_left <= drain_left - 7'd1;
      end
      if (push_en) begin
        pack_count <= pack_count + 6'd1;
        if (pack_count == 6'd63) begin
          pack_addr <= pack_addr + 8'd1;
          write_addr <= pack_addr;
          write_coarse <= (state == MARK || state == MARK_FINISH);
          write_refine <= (state != MARK && state != MARK_FINISH);
        end
      end

      // hold a dilation request that arrives during marking
      if (dilate_start) begin
        dilate_pending <= 1'b1;
      end

      // capture a coarse word
      if (coarse_rd_data) begin
        word <= coarse_rdata;
        word_valid <= 1'b1;
      end

      // start marking from any state
      if (coarse_start) begin
        state <= MARK;
        dilate_pending <= 1'b0;
        mark_pair <= '0;
        mark_subrow <= '0;
        collect <= '0;
        drain_left <= '0;
        pack_count <= '0;
        pack_addr <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (dilate_start || dilate_pending) begin
              state <= DILATE_ROW;
              dilate_pending <= 1'b0;
              out_row <= '0;
              out_row_bit <= '0;
              pack_count <= '0;
              pack_addr <= '0;
              word_valid <= 1'b0;
            end
          end

          MARK: begin
            if (mark_take) begin
              mark_pair <= mark_pair + 7'd1;
              if (mark_pair == last_pair) begin
                mark_pair <= '0;
                mark_subrow <= mark_subrow + 3'd1;
              end
              if (mark_last) begin
                state <= MARK_FINISH;
              end
            end

            // hand a finished tile row to the drain register
            if (mark_row_end) begin
              drain <= collect_set;
              collect <= '0;
              drain_left <= row_tiles[7:1];
            end
          end

          MARK_FINISH: begin
            if (drain_left == '0 && pack_count == '0 && !write_coarse) begin
              state <= IDLE;
            end
          end

          DILATE_ROW: begin
            state <= DILATE_SOURCE;
            source_pair <= '0;
            if (out_row == '0) begin
              source_row <= '0;
              source_bit <= '0;
            end else begin
              source_row <= out_row - 8'd1;
              source_bit <= above_row_bit;
            end
          end

          DILATE_SOURCE: begin
            // fetch a missing coarse word
            if (!word_hit && !coarse_rd && !coarse_rd_data) begin
              coarse_rd <= 1'b1;
              coarse_addr <= source_bit[14:7];
              word_addr <= source_bit[14:7];
              word_valid <= 1'b0;
            end

            // pass one tile pair to the row
            if (word_hit) begin
              or_valid <= 1'b1;
              or_bits <= word[source_bit[6:0] +: 2];
              or_index <= source_pair;
              source_pair <= source_pair + 7'd1;
              source_bit <= source_bit + 15'd2;
            end

            // move to the next source row
            if (source_row_end) begin
              source_pair <= '0;
              source_row <= source_row + 8'd1;
              if (source_row == out_row + 8'd1 || source_row == last_row) begin
                state <= DILATE_COMBINE;
              end
            end
          end

          DILATE_COMBINE: begin
            if (!or_valid && drain_left == '0) begin
              drain <= dilated;
              collect <= '0;
              drain_left <= row_tiles[7:1];
              out_row <= out_row + 8'd1;
              out_row_bit <= out_row_bit + 15'(row_tiles);
              above_row_bit <= out_row_bit;
              if (out_row == last_row) begin
                state <= DILATE_FINISH;
              end else begin
                state <= DILATE_ROW;
              end
            end
          end

          DILATE_FINISH: begin
            if (drain_left == '0 && pack_count == '0 && !write_refine) begin
              state <= IDLE;
              dilate_done <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

    end
  end

  // shift pairs into the packer
  always_ff @(posedge clk) begin
    if (push_en) begin
      pack_word <= {push_bits, pack_word[DATA_W-1:2]};
    end
  end

  // register refine reads, scheduler first
  always_ff @(posedge clk) begin
    if (reset) begin
      refine_rd <= 1'b0;
      refine_rd_sched <= 1'b0;
      sched_bm_rd_valid <= 1'b0;
      mask_bm_rd_valid <= 1'b0;
    end else begin
      refine_rd <= sched_bm_rd_en || mask_bm_rd_en;
      refine_rd_sched <= sched_bm_rd_en;
      sched_bm_rd_valid <= refine_rd && refine_rd_sched;
      mask_bm_rd_valid <= refine_rd && !refine_rd_sched;
    end
  end

  always_ff @(posedge clk) begin
    if (sched_bm_rd_en) begin
      refine_rd_addr <= sched_bm_rd_addr;
    end else begin
      refine_rd_addr <= mask_bm_rd_addr;
    end
  end

  // coarse bitmap
  assign coarse_ce = write_coarse || coarse_rd;

  assign coarse_addr_mux = write_coarse ? write_addr : coarse_addr;

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (DATA_W)
  ) u_bitmap_coarse (
    .clk   (clk),
    .ce    (coarse_ce),
    .we    (write_coarse),
    .addr  (coarse_addr_mux),
    .wdata (pack_word),
    .rdata (coarse_rdata)
  );

  // refine bitmap
  assign refine_ce = write_refine || refine_rd;
  assign refine_addr = write_refine ? write_addr : refine_rd_addr;

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (DATA_W)
  ) u_bitmap_refine (
    .clk   (clk),
    .ce    (refine_ce),
    .we    (write_refine),
    .addr  (refine_addr),
    .wdata (pack_word),
    .rdata (bm_rd_data)
  );

  // a finished row never meets a drain in progress
  assert property (@(posedge clk) disable iff (reset) mark_row_end |-> drain_left == '0);

  // marks arrive in line order
  logic [LINE_W-1:0] mark_expect;

  always_ff @(posedge clk) begin
    if (reset || coarse_start) begin
      mark_expect <= '0;
    end else if (mark_take) begin
      mark_expect <= mark_expect + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset) mark_take |-> mark_line == mark_expect);

  // refine reads never meet a dilation write
  assert property (@(posedge clk) disable iff (reset) !(write_refine && refine_rd));

endmodule
