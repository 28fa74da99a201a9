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

// Lookup, replay and allocation rules of the cache
module bgs_tb_lookup_check
  import bgs_cache_pkg::*;
#(
  parameter int N_LANES = 3,
  parameter int PINS = 6,
  parameter int ENTRIES = 16,
  parameter int LINE_W = 27
) (
  input  logic clk,
  input  logic reset,
  input  int slot,
  input  lane_to_cache_t [N_LANES-1:0] lane_req,
  input  logic [N_LANES-1:0] lookup_taken,
  input  logic [N_LANES-1:0] lookup_refused,
  input  logic [N_LANES-1:0] replay_valid,
  input  logic [N_LANES-1:0][LINE_W-1:0] replay_line,
  input  logic take_lane,
  input  logic pf_valid,
  input  logic pf_ready,
  input  logic [LINE_W-1:0] pf_line,
  input  logic drain,
  input  logic flush_active,
  input  logic stage_valid,
  input  logic stage_prefetch,
  input  int stage_lane,
  input  logic [LINE_W-1:0] stage_line,
  input  logic miss,
  input  logic alloc_valid,
  input  logic [PINS-1:0] pin_valid,
  input  logic [PINS-1:0][5:0] pin_set,
  input  logic [PINS-1:0] pin_way,
  input  logic [ENTRIES-1:0] entry_active,
  input  logic [ENTRIES-1:0] entry_wb_pending,
  input  logic [ENTRIES-1:0] entry_tag_written,
  input  logic [ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic [ENTRIES-1:0] entry_way
);

  bit armed = 1'b0;
  bit replay_expected = 1'b0;
  int replay_lane;
  int checked_new = 0;
  int checked_replays = 0;
  int checked_prefetches = 0;
  int checked_misses = 0;

  // Find the ways of a set that no pin holds and no entry fills.
  function automatic bit [1:0] usable_ways(logic [5:0] set);
    bit [1:0] usable;
    usable = 2'b11;
    for (int p = 0; p < PINS; p++) begin
      if (pin_valid[p] && pin_set[p] == set) begin
        usable[pin_way[p]] = 1'b0;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_active[e] && entry_line[e][5:0] == set) begin
        usable[entry_way[e]] = 1'b0;
      end
    end
    return usable;
  endfunction

  // count the entries that neither fill nor wait for a B response
  function automatic int free_entries();
    int free;
    free = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (!entry_active[e] && !entry_wb_pending[e]) begin
        free++;
      end
    end
    return free;
  endfunction

  // A held lookup or a prefetch needs room that the lookup in the tag cycle leaves.
  function automatic bit room_for(logic [5:0] set);
    bit [1:0] usable;
    bit same_set;
    usable = usable_ways(set);
    same_set = stage_valid && stage_line[5:0] == set;
    return (same_set ? usable == 2'b11 : usable != 2'b00) && free_entries() >= (stage_valid ? 2 : 1);
  endfunction

  // Pick a word by a flag, as a string, so that the shorter word is not padded.
  function automatic string choose(bit flag, string if_set, string if_clear);
    return flag ? if_set : if_clear;
  endfunction

  function automatic bit lane_asks(logic [5:0] set);
    for (int k = 0; k < N_LANES; k++) begin
      if (lane_req[k].lookup_valid && lane_req[k].lookup_line[5:0] == set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    armed = armed || reset;
    if (reset || !armed) begin
      replay_expected = 1'b0;
    end else begin
      // take or refuse the owner's new lookup
      if (lane_req[slot].lookup_valid) begin
        checked_new++;
        if (lookup_taken[slot] == flush_active || lookup_refused[slot] != flush_active) begin
          $error("lane %0d lookup of line %0d %s while a flush %s", slot, lane_req[slot].lookup_line,
                 choose(lookup_taken[slot], "taken", "refused"), choose(flush_active, "runs", "does not run"));
        end
      end

      // retry a held lookup only with room
      if (!lane_req[slot].lookup_valid && replay_valid[slot]) begin
        bit expect_retry;
        checked_replays++;
        expect_retry = !flush_active && room_for(replay_line[slot][5:0]);
        if (take_lane != expect_retry) begin
          $error("lane %0d replay of line %0d %s, with usable ways %b, %0d free entries and a lookup of set %0d in the tag cycle",
                 slot, replay_line[slot], choose(take_lane, "retried", "kept back"), usable_ways(replay_line[slot][5:0]),
                 free_entries(), stage_valid ? int'(stage_line[5:0]) : -1);
        end
      end

      // take a prefetch only in a free slot with room, while no lookup is held and no lane asks for its set
      if (pf_valid) begin
        bit tag_write;
        bit expect_take;
        tag_write = (entry_active & ~entry_tag_written) != '0;
        expect_take = !lane_req[slot].lookup_valid && !replay_valid[slot] && !tag_write && replay_valid == '0 && !drain
                   && !flush_active && room_for(pf_line[5:0]) && !lane_asks(pf_line[5:0]);
        checked_prefetches++;
        if (pf_ready != expect_take) begin
          $error("prefetch of line %0d %s, with %0d replays held, usable ways %b and %0d free entries", pf_line,
                 choose(pf_ready, "taken", "kept back"), $countones(replay_valid), usable_ways(pf_line[5:0]),
                 free_entries());
        end
      end

      // allocate a miss with room unless a lane asks for its set, else hold a lane's lookup as a replay
      if (replay_expected && !replay_valid[replay_lane]) begin
        $error("lane %0d lookup found no room and is not held as a replay", replay_lane);
      end
      replay_expected = 1'b0;
      if (stage_valid && miss) begin
        bit expect_alloc;
        checked_misses++;
        expect_alloc = free_entries() > 0 && usable_ways(stage_line[5:0]) != 2'b00 && !lane_asks(stage_line[5:0]);
        if (alloc_valid != expect_alloc) begin
          $error("miss of line %0d %s, with usable ways %b, %0d free entries and a lane %s its set", stage_line,
                 choose(alloc_valid, "allocated", "not allocated"), usable_ways(stage_line[5:0]), free_entries(),
                 choose(lane_asks(stage_line[5:0]), "asking for", "not asking for"));
        end
        if (!expect_alloc && !stage_prefetch) begin
          replay_expected = 1'b1;
          replay_lane = stage_lane;
        end
      end
    end
  end

  final begin
    $display("bound: lookup rules held for %0d new lookups, %0d replay slots, %0d prefetch offers and %0d misses", checked_new,
             checked_replays, checked_prefetches, checked_misses);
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

bind bgs_cache_lookup bgs_tb_lookup_check #(.N_LANES(N_LANES), .PINS(PINS), .ENTRIES(ENTRIES)) u_lookup_check (
  .clk               (clk),
  .reset             (reset),
  .slot              (int'(slot)),
  .lane_req          (lane_req),
  .lookup_taken      (lookup_taken),
  .lookup_refused    (lookup_refused),
  .replay_valid      (replay_valid),
  .replay_line       (replay_line),
  .take_lane         (take_lane),
  .pf_valid          (pf_valid),
  .pf_ready          (pf_ready),
  .pf_line           (pf_line),
  .drain             (drain),
  .flush_active      (flush_active),
  .stage_valid       (stage_valid),
  .stage_prefetch    (stage_prefetch),
  .stage_lane        (int'(stage_lane)),
  .stage_line        (stage_line),
  .miss              (miss),
  .alloc_valid       (alloc_valid),
  .pin_valid         (pin_valid),
  .pin_set           (pin_set),
  .pin_way           (pin_way),
  .entry_active      (entry_active),
  .entry_wb_pending  (entry_wb_pending),
  .entry_tag_written (entry_tag_written),
  .entry_line        (entry_line),
  .entry_way         (entry_way)
);
