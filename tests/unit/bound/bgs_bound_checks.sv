// Timing rules bound into design units

`timescale 1ns/1ps

// A gated clock rises only after a cycle in which its enable, its reset or the scan enable was high.
module bgs_tb_gate_check (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  input  logic gated_clk
);

  bit open_next = 1'b1;
  bit armed = 1'b0;

  // take the enable at the falling edge, where it has settled for the next rising edge
  always @(negedge clk) begin
    open_next = enable || reset || test_enable;
    armed = armed || reset;
  end

  always @(posedge gated_clk) begin
    if (armed && !open_next) begin
      $error("gated clock ran while its enable was low");
    end
  end

endmodule

// A lane frees a line slot in the cycle after the line's last mixture write and its result.
module bgs_tb_lane_check #(
  parameter int PINS = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic write_valid,
  input  logic write_last,
  input  logic [1:0] write_slot,
  input  logic push,
  input  logic [1:0] result_slot,
  input  logic [PINS-1:0] slot_busy
);

  bit [PINS-1:0] written = '0;
  bit [PINS-1:0] reported = '0;
  bit [PINS-1:0] due = '0;
  bit armed = 1'b0;

  always @(negedge clk) begin
    armed = armed || reset;
    if (reset || !armed) begin
      written = '0;
      reported = '0;
      due = '0;
    end else begin
      for (int p = 0; p < PINS; p++) begin
        bit write_now;
        bit result_now;

        // judge the slot finished in the cycle before
        if (due[p] && slot_busy[p]) begin
          $error("slot %0d still busy in the cycle after its last write and result", p);
        end
        due[p] = 1'b0;

        // follow the last write and the result of the slot's line
        write_now = write_valid && write_last && int'(write_slot) == p;
        result_now = push && int'(result_slot) == p;
        if ((written[p] || write_now) && (reported[p] || result_now)) begin
          due[p] = 1'b1;
          written[p] = 1'b0;
          reported[p] = 1'b0;
        end else begin
          written[p] = written[p] || write_now;
          reported[p] = reported[p] || result_now;
        end
      end
    end
  end

endmodule

// The pyramid builder reports each frame that it takes once, as ready or as cancelled.
module bgs_tb_report_check (
  input  logic clk,
  input  logic reset,
  input  logic take_valid,
  input  logic take_slot,
  input  logic frame_ready_valid,
  input  logic frame_ready_slot,
  input  logic frame_cancel_valid,
  input  logic frame_cancel_slot
);

  bit [1:0] waiting = '0;
  bit armed = 1'b0;

  always @(negedge clk) begin
    armed = armed || reset;
    if (reset || !armed) begin
      waiting = '0;
    end else begin
      if (frame_ready_valid || frame_cancel_valid) begin
        int slot;
        string kind;
        slot = frame_ready_valid ? int'(frame_ready_slot) : int'(frame_cancel_slot);
        kind = frame_ready_valid ? "ready" : "cancelled";
        if (!waiting[slot]) begin
          $error("slot %0d reported %s with no frame of the slot waiting", slot, kind);
        end
        waiting[slot] = 1'b0;
      end
      if (take_valid) begin
        waiting[take_slot] = 1'b1;
      end
    end
  end

endmodule

// The sequencer sets a frame's last coarse line (4 T - 1) and last fine line (20 T - 1) before its line
// stream starts.
module bgs_tb_stream_check #(
  parameter int COUNT_W = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic [7:0] tiles_x,
  input  logic [7:0] tiles_y,
  input  logic lines_start,
  input  logic lines_chain,
  input  logic [COUNT_W-1:0] coarse_last,
  input  logic [COUNT_W-1:0] fine_last
);

  bit armed = 1'b0;

  always @(negedge clk) begin
    armed = armed || reset;
    if (armed && !reset && (lines_start || lines_chain)) begin
      int tiles;
      tiles = int'(tiles_x) * int'(tiles_y);
      if (int'(coarse_last) != 4 * tiles - 1 || int'(fine_last) != 20 * tiles - 1) begin
        $error("line stream starts with last lines %0d and %0d, expected %0d and %0d", coarse_last, fine_last,
               4 * tiles - 1, 20 * tiles - 1);
      end
    end
  end

endmodule

// A lane's lookup is refused in its slot exactly when its set has no usable way or the miss table no free
// entry, where a lookup of the same set in the tag cycle takes a way and any lookup there an entry.
module bgs_tb_refuse_check #(
  parameter int PINS = 4,
  parameter int ENTRIES = 16,
  parameter int LINE_W = 27
) (
  input  logic clk,
  input  logic reset,
  input  logic owner_valid,
  input  logic [LINE_W-1:0] owner_line,
  input  logic refused,
  input  logic taken,
  input  int slot,
  input  logic flush_active,
  input  logic stage_valid,
  input  logic [LINE_W-1:0] stage_line,
  input  logic [PINS-1:0] pin_valid,
  input  logic [PINS-1:0][5:0] pin_set,
  input  logic [PINS-1:0] pin_way,
  input  logic [ENTRIES-1:0] entry_active,
  input  logic [ENTRIES-1:0] entry_wb_pending,
  input  logic [ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic [ENTRIES-1:0] entry_way
);

  bit armed = 1'b0;

  always @(negedge clk) begin
    armed = armed || reset;
    if (armed && !reset && owner_valid) begin
      logic [5:0] set;
      bit [1:0] usable;
      bit same_set;
      int free;
      bit expect_take;

      // find the usable ways of the set and the free entries
      set = owner_line[5:0];
      usable = 2'b11;
      for (int p = 0; p < PINS; p++) begin
        if (pin_valid[p] && pin_set[p] == set) begin
          usable[pin_way[p]] = 1'b0;
        end
      end
      free = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_active[e] && entry_line[e][5:0] == set) begin
          usable[entry_way[e]] = 1'b0;
        end
        if (!entry_active[e] && !entry_wb_pending[e]) begin
          free++;
        end
      end

      same_set = stage_valid && stage_line[5:0] == set;
      expect_take = !flush_active && (same_set ? usable == 2'b11 : usable != 2'b00) && free >= (stage_valid ? 2 : 1);
      if (taken != expect_take || refused == expect_take) begin
        string outcome;
        string tag_cycle;
        outcome = taken ? "taken" : "refused";
        tag_cycle = same_set ? "in its set" : "elsewhere";
        $error("lane %0d lookup of line %0d %s, with usable ways %b, %0d free entries and the tag cycle %s", slot,
               owner_line, outcome, usable, free, tag_cycle);
      end
    end
  end

endmodule

// Check each gate against its unit's own enable and the block's scan enable.
bind bgs_lane bgs_tb_gate_check u_gate_check (
  .clk         (clk),
  .enable      (busy),
  .test_enable (scan_en),
  .reset       (reset),
  .gated_clk   (gated_clk)
);

bind bgs_mask bgs_tb_gate_check u_gate_check (
  .clk         (clk),
  .enable      (take),
  .test_enable (scan_en),
  .reset       (reset),
  .gated_clk   (pack_clk)
);

bind bgs_pyramid bgs_tb_gate_check u_gate_check (
  .clk         (clk),
  .enable      (pipe_active),
  .test_enable (scan_en),
  .reset       (reset),
  .gated_clk   (data_clk)
);

bind bgs_lane bgs_tb_lane_check #(.PINS(PINS)) u_lane_check (
  .clk         (clk),
  .reset       (reset),
  .write_valid (write_valid),
  .write_last  (write_last),
  .write_slot  (2'(write_slot)),
  .push        (push),
  .result_slot (2'(result_slot)),
  .slot_busy   (slot_busy)
);

bind bgs_pyramid_writer bgs_tb_report_check u_report_check (
  .clk                (clk),
  .reset              (reset),
  .take_valid         (take_valid),
  .take_slot          (take_slot),
  .frame_ready_valid  (frame_ready_valid),
  .frame_ready_slot   (frame_ready_slot),
  .frame_cancel_valid (frame_cancel_valid),
  .frame_cancel_slot  (frame_cancel_slot)
);

bind bgs_seq bgs_tb_stream_check #(.COUNT_W(COUNT_W)) u_stream_check (
  .clk         (clk),
  .reset       (reset),
  .tiles_x     (cfg.tiles_x),
  .tiles_y     (cfg.tiles_y),
  .lines_start (lines_start),
  .lines_chain (lines_chain),
  .coarse_last (coarse_last),
  .fine_last   (fine_last)
);

bind bgs_cache_lookup bgs_tb_refuse_check #(.PINS(PINS), .ENTRIES(ENTRIES)) u_refuse_check (
  .clk              (clk),
  .reset            (reset),
  .owner_valid      (owner_valid),
  .owner_line       (owner_line),
  .refused          (|lookup_refused),
  .taken            (|lookup_taken),
  .slot             (int'(slot)),
  .flush_active     (flush_active),
  .stage_valid      (stage_valid),
  .stage_line       (stage_line),
  .pin_valid        (pin_valid),
  .pin_set          (pin_set),
  .pin_way          (pin_way),
  .entry_active     (entry_active),
  .entry_wb_pending (entry_wb_pending),
  .entry_line       (entry_line),
  .entry_way        (entry_way)
);
