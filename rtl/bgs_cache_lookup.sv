// State cache lookup and miss table

module bgs_cache_lookup
  import bgs_pkg::*;
  import bgs_cache_pkg::*;
#(
  parameter int N_LANES = 3,
  parameter int ENTRIES = 12,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int LANE_W = (N_LANES > 1) ? $clog2(N_LANES) : 1
) (
  input  logic clk,
  input  logic reset,

  // lanes
  input  lane_to_cache_t [N_LANES-1:0] lane_req,
  output logic [N_LANES-1:0] lookup_taken,
  output logic [N_LANES-1:0] lookup_hit,
  output logic [N_LANES-1:0] lookup_done,
  output logic [N_LANES-1:0] lookup_refused,
  output logic [N_LANES-1:0] lane_rd_go,
  output logic [N_LANES-1:0][7:0] lane_rd_addr,
  output logic [N_LANES-1:0] lane_wr_go,
  output logic [N_LANES-1:0][7:0] lane_wr_addr,

  // prefetch and control
  input  logic pf_valid,
  output logic pf_ready,
  input  logic [LINE_W-1:0] pf_line,
  input  logic flush_start,
  output logic flush_done,
  input  logic drain,
  output logic idle,
  output logic pinned_any,

  // tag arrays
  output logic [1:0] tag_ce,
  output logic [1:0] tag_we,
  output logic [5:0] tag_addr,
  output logic [20:0] tag_wdata,
  input  logic [1:0][20:0] tag_rdata,

  // miss table
  output logic [ENTRIES-1:0][LINE_W-1:0] entry_line,
  output logic [ENTRIES-1:0] entry_way,
  output logic [ENTRIES-1:0][LINE_W-1:0] entry_victim,
  output logic [ENTRIES-1:0] entry_wb_pending,
  output logic [ENTRIES-1:0] entry_readout_done,
  output logic [ENTRIES-1:0] entry_tag_written,
  output logic alloc_valid,
  output logic [ENTRY_W-1:0] alloc_entry,
  output logic alloc_dirty,

  // fill and write-back events
  input  logic complete_valid,
  input  logic [ENTRY_W-1:0] complete_entry,
  input  logic readout_valid,
  input  logic [ENTRY_W-1:0] readout_entry,
  input  logic b_valid,
  input  logic [ENTRY_W-1:0] b_entry,
  input  logic wb_idle,

  // flush write-backs
  output logic flush_wb_valid,
  input  logic flush_wb_ready,
  output logic [LINE_W-1:0] flush_wb_line,
  output logic flush_wb_way
);

  localparam int PINS = 2 * N_LANES;

  // line state
  logic [63:0][1:0] valid;
  logic [63:0][1:0] dirty;
  logic [63:0] lru;

  // pins, one for each lane and line slot
  logic [PINS-1:0] pin_valid;
  logic [PINS-1:0] pin_ready;
  logic [PINS-1:0][5:0] pin_set;
  logic [PINS-1:0] pin_way;
  logic [PINS-1:0][ENTRY_W-1:0] pin_entry;

  // miss table
  logic [ENTRIES-1:0] entry_active;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_free;

  // lane lookups held for a retry
  logic [N_LANES-1:0] replay_valid;
  logic [N_LANES-1:0][LINE_W-1:0] replay_line;
  logic [N_LANES-1:0] replay_slot;

  // slot rotation
  logic [LANE_W-1:0] slot;
  logic owner_request;
  logic owner_replay;
  logic owner_valid;
  logic [LINE_W-1:0] owner_line;
  logic owner_slot;
  logic [5:0] owner_set;
  logic [5:0] pf_set;
  logic owner_ok;
  logic pf_ok;
  logic take_lane;
  logic take_pf;
  logic take;
  logic [LINE_W-1:0] take_line;

  // tag writes
  logic tag_write_pending;
  logic [ENTRY_W-1:0] tag_write_entry;
  logic tag_write_go;

  // tag stage
  logic stage_valid;
  logic stage_prefetch;
  logic stage_replay;
  logic [LANE_W-1:0] stage_lane;
  logic stage_slot;
  logic [LINE_W-1:0] stage_line;
  logic stage_match;
  logic [ENTRY_W-1:0] stage_match_entry;
  logic slot_match;
  logic [ENTRY_W-1:0] slot_match_entry;
  logic last_alloc_valid;
  logic [LINE_W-1:0] last_alloc_line;
  logic [ENTRY_W-1:0] last_alloc_entry;

  // tag cycle
  logic [5:0] stage_set;
  logic [20:0] stage_tag;
  logic [1:0] way_hit;
  logic hit;
  logic hit_way;
  logic prev_match;
  logic join_fill;
  logic [ENTRY_W-1:0] join_entry;
  logic set_wanted;
  logic room;
  logic miss;
  logic allocate;
  logic replay;
  logic served;
  logic [1:0] stage_usable;
  logic victim;
  logic victim_dirty;
  logic [ENTRY_W-1:0] free_entry;
  logic pick_way;
  logic stage_lane_request;
  logic join_completes;
  logic [PINS-1:0] done_pin;

  // flush
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_READ,
    FLUSH_CAPTURE,
    FLUSH_WAY_0,
    FLUSH_WAY_1,
    FLUSH_WAIT,
    FLUSH_CLEAR
  } flush_state_t;

  flush_state_t flush_state;
  logic [5:0] flush_set;
  logic [1:0][20:0] flush_tag;
  logic flush_active;
  logic flush_read;

  assign flush_active = flush_state != FLUSH_IDLE;
  assign flush_read = flush_state == FLUSH_READ && (dirty[flush_set] & valid[flush_set]) != 2'b00;

  // count busy and free entries
  assign entry_busy = entry_active | entry_wb_pending;
  assign entry_free = ~entry_busy;

  // take the owner's lookup, or give its slot to a tag write or a prefetch
  assign owner_request = lane_req[slot].lookup_valid;
  assign owner_replay = replay_valid[slot];
  assign owner_valid = owner_request || owner_replay;
  assign owner_line = owner_request ? lane_req[slot].lookup_line : replay_line[slot];
  assign owner_slot = owner_request ? lane_req[slot].lookup_slot : replay_slot[slot];
  assign owner_set = owner_line[5:0];
  assign pf_set = pf_line[5:0];

  always_comb begin
    logic [1:0] owner_busy;
    logic [1:0] pf_busy;
    logic owner_need_two;
    logic pf_need_two;
    logic pf_wanted;
    logic two_free;
    logic one_free;

    owner_busy = '0;
    pf_busy = '0;
    pf_wanted = 1'b0;
    for (int k = 0; k < N_LANES; k++) begin
      if (lane_req[k].lookup_valid && lane_req[k].lookup_line[5:0] == pf_set) begin
        pf_wanted = 1'b1;
      end
    end
    for (int p = 0; p < PINS; p++) begin
      if (pin_valid[p] && pin_set[p] == owner_set) begin
        owner_busy[pin_way[p]] = 1'b1;
      end
      if (pin_valid[p] && pin_set[p] == pf_set) begin
        pf_busy[pin_way[p]] = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_active[e] && entry_line[e][5:0] == owner_set) begin
        owner_busy[entry_way[e]] = 1'b1;
      end
      if (entry_active[e] && entry_line[e][5:0] == pf_set) begin
        pf_busy[entry_way[e]] = 1'b1;
      end
    end

    // The lookup in its tag cycle may still pin or allocate a way of the same set,
    // so a second lookup there needs two usable ways.
    owner_need_two = stage_valid && stage_set == owner_set;
    pf_need_two = stage_valid && stage_set == pf_set;
    one_free = entry_free != '0;
    two_free = (entry_free & (entry_free - 1'b1)) != '0;

    owner_ok = (owner_need_two ? owner_busy == 2'b00 : owner_busy != 2'b11)
            && (stage_valid ? two_free : one_free);
    pf_ok = (pf_need_two ? pf_busy == 2'b00 : pf_busy != 2'b11)
         && (stage_valid ? two_free : one_free)
         && !pf_wanted;
  end

  // A new lane lookup is taken in its slot without a check, because it may hit. A replay is
  // retried only when it would find a way and an entry, and prefetches wait while one is held.
  assign take_lane = (owner_request || (owner_replay && owner_ok)) && !flush_active;
  assign tag_write_go = !take_lane && tag_write_pending && !flush_active;
  assign take_pf = !owner_valid && !tag_write_go && pf_valid && pf_ok && replay_valid == '0 && !drain
                && !flush_active;
  assign take = take_lane || take_pf;
  assign take_line = owner_valid ? owner_line : pf_line;
  assign pf_ready = take_pf;

  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      lookup_taken[k] = take_lane && owner_request && slot == LANE_W'(k);
      lookup_refused[k] = owner_request && !take_lane && slot == LANE_W'(k);
    end
  end

  // pick the oldest tag write
  always_comb begin
    tag_write_pending = 1'b0;
    tag_write_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_active[e] && !entry_tag_written[e]) begin
        tag_write_pending = 1'b1;
        tag_write_entry = ENTRY_W'(e);
      end
    end
  end

  // drive the tag arrays
  always_comb begin
    tag_ce = 2'b00;
    tag_we = 2'b00;
    tag_addr = take_line[5:0];
    tag_wdata = entry_line[tag_write_entry][26:6];
    if (flush_read) begin
      tag_ce = 2'b11;
      tag_addr = flush_set;
    end else if (take) begin
      tag_ce = 2'b11;
    end else if (tag_write_go) begin
      tag_ce[entry_way[tag_write_entry]] = 1'b1;
      tag_we[entry_way[tag_write_entry]] = 1'b1;
      tag_addr = entry_line[tag_write_entry][5:0];
    end
  end

  // compare the miss table in the slot cycle
  always_comb begin
    slot_match = 1'b0;
    slot_match_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_active[e] && entry_line[e] == take_line) begin
        slot_match = 1'b1;
        slot_match_entry = ENTRY_W'(e);
      end
    end
  end

  // register the tag stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      slot <= '0;
    end else begin
      stage_valid <= take;
      if (slot == LANE_W'(N_LANES - 1)) begin
        slot <= '0;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_prefetch <= !take_lane;
      stage_replay <= !owner_request;
      stage_lane <= slot;
      stage_slot <= owner_slot;
      stage_line <= take_line;
      stage_match <= slot_match;
      stage_match_entry <= slot_match_entry;
    end
  end

  // compare tags, the table match and the previous allocation
  assign stage_set = stage_line[5:0];
  assign stage_tag = stage_line[26:6];
  assign way_hit[0] = valid[stage_set][0] && tag_rdata[0] == stage_tag;
  assign way_hit[1] = valid[stage_set][1] && tag_rdata[1] == stage_tag;
  assign hit = stage_valid && way_hit != 2'b00;
  assign hit_way = way_hit[1];
  assign prev_match = last_alloc_valid && last_alloc_line == stage_line;
  assign join_fill = stage_valid && way_hit == 2'b00 && (stage_match || prev_match);
  assign join_entry = stage_match ? stage_match_entry : last_alloc_entry;
  assign stage_lane_request = stage_valid && !stage_prefetch;
  assign join_completes = join_fill && complete_valid && complete_entry == join_entry;

  // Hold an allocation in a set that a new lane lookup names. That lookup was counted as a hit
  // when it was raised, and the allocation could evict its line before the lookup's tag cycle.
  always_comb begin
    set_wanted = 1'b0;
    for (int k = 0; k < N_LANES; k++) begin
      if (lane_req[k].lookup_valid && lane_req[k].lookup_line[5:0] == stage_set) begin
        set_wanted = 1'b1;
      end
    end
  end

  // allocate only with a free entry and a usable way, else replay a lane lookup or drop a prefetch
  assign room = entry_free != '0 && stage_usable != 2'b00 && !set_wanted;
  assign miss = stage_valid && way_hit == 2'b00 && !stage_match && !prev_match;
  assign allocate = miss && room;
  assign replay = miss && !room && !stage_prefetch;
  assign served = hit || join_fill || allocate;

  // choose an empty way, else the LRU way, never a pinned or filling one
  always_comb begin
    logic [1:0] busy;
    logic lru_way;

    busy = '0;
    for (int p = 0; p < PINS; p++) begin
      if (pin_valid[p] && pin_set[p] == stage_set) begin
        busy[pin_way[p]] = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_active[e] && entry_line[e][5:0] == stage_set) begin
        busy[entry_way[e]] = 1'b1;
      end
    end
    stage_usable = ~busy;
    lru_way = lru[stage_set];
    if (!valid[stage_set][lru_way] && stage_usable[lru_way]) begin
      victim = lru_way;
    end else if (!valid[stage_set][!lru_way] && stage_usable[!lru_way]) begin
      victim = !lru_way;
    end else if (stage_usable[lru_way]) begin
      victim = lru_way;
    end else begin
      victim = !lru_way;
    end
  end

  assign victim_dirty = valid[stage_set][victim] && dirty[stage_set][victim];

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_entry = ENTRY_W'(e);
      end
    end
  end

  always_comb begin
    if (hit) begin
      pick_way = hit_way;
    end else if (join_fill) begin
      pick_way = entry_way[join_entry];
    end else begin
      pick_way = victim;
    end
  end

  assign alloc_valid = allocate;
  assign alloc_entry = free_entry;
  assign alloc_dirty = victim_dirty;

  // A replay that hits is answered with lookup_done, because its lane already waits.
  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      lookup_hit[k] = hit && stage_lane_request && !stage_replay && stage_lane == LANE_W'(k);
    end
  end

  // hold a lane lookup that found no room until its next slot
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= '0;
    end else begin
      for (int k = 0; k < N_LANES; k++) begin
        if (replay && stage_lane == LANE_W'(k)) begin
          replay_valid[k] <= 1'b1;
        end else if (take_lane && owner_replay && slot == LANE_W'(k)) begin
          replay_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N_LANES; k++) begin
      if (replay && stage_lane == LANE_W'(k)) begin
        replay_line[k] <= stage_line;
        replay_slot[k] <= stage_slot;
      end
    end
  end

  // remember the allocation for the next lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      last_alloc_valid <= 1'b0;
    end else begin
      last_alloc_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      last_alloc_line <= stage_line;
      last_alloc_entry <= free_entry;
    end
  end

  // update valid, dirty and LRU
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      dirty <= '0;
      lru <= '0;
    end else if (flush_state == FLUSH_CLEAR) begin
      valid <= '0;
      dirty <= '0;
    end else begin
      if (complete_valid) begin
        valid[entry_line[complete_entry][5:0]][entry_way[complete_entry]] <= 1'b1;
      end
      if (served) begin
        lru[stage_set] <= !pick_way;
      end
      if (allocate) begin
        valid[stage_set][victim] <= 1'b0;
        dirty[stage_set][victim] <= stage_lane_request;
      end else if (stage_lane_request && served) begin
        dirty[stage_set][pick_way] <= 1'b1;
      end
    end
  end

  // update the miss table
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_active <= '0;
      entry_wb_pending <= '0;
      entry_readout_done <= '0;
      entry_tag_written <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_entry == ENTRY_W'(e)) begin
          entry_active[e] <= 1'b1;
          entry_wb_pending[e] <= victim_dirty;
          entry_readout_done[e] <= !victim_dirty;
          entry_tag_written[e] <= 1'b0;
        end else begin
          if (complete_valid && complete_entry == ENTRY_W'(e)) begin
            entry_active[e] <= 1'b0;
          end
          if (b_valid && b_entry == ENTRY_W'(e)) begin
            entry_wb_pending[e] <= 1'b0;
          end
          if (readout_valid && readout_entry == ENTRY_W'(e)) begin
            entry_readout_done[e] <= 1'b1;
          end
          if (tag_write_go && tag_write_entry == ENTRY_W'(e)) begin
            entry_tag_written[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && free_entry == ENTRY_W'(e)) begin
        entry_line[e] <= stage_line;
        entry_way[e] <= victim;
        entry_victim[e] <= {tag_rdata[victim], stage_set};
      end
    end
  end

  // pin on every lane lookup, ready on a hit or at the end of the fill
  always_comb begin
    for (int p = 0; p < PINS; p++) begin
      done_pin[p] = pin_valid[p] && !pin_ready[p] && complete_valid && pin_entry[p] == complete_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= '0;
      pin_ready <= '0;
      lookup_done <= '0;
    end else begin
      lookup_done <= '0;
      for (int p = 0; p < PINS; p++) begin
        if (done_pin[p]) begin
          pin_ready[p] <= 1'b1;
          lookup_done[p / 2] <= 1'b1;
        end
        if (lane_req[p / 2].release_en && lane_req[p / 2].release_slot == 1'(p % 2)) begin
          pin_valid[p] <= 1'b0;
          pin_ready[p] <= 1'b0;
        end
        if (stage_lane_request && served && stage_lane == LANE_W'(p / 2) && stage_slot == 1'(p % 2)) begin
          pin_valid[p] <= 1'b1;
          pin_ready[p] <= hit || join_completes;
          if (join_completes || (hit && stage_replay)) begin
            lookup_done[p / 2] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PINS; p++) begin
      if (stage_lane_request && served && stage_lane == LANE_W'(p / 2) && stage_slot == 1'(p % 2)) begin
        pin_set[p] <= stage_set;
        pin_way[p] <= pick_way;
        pin_entry[p] <= join_fill ? join_entry : free_entry;
      end
    end
  end

  assign pinned_any = pin_valid != '0;

  // bank accesses of the lanes, with the hit of the tag cycle bypassed
  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      logic rd_pin;
      logic wr_pin;
      logic bypass;

      rd_pin = pin_valid[2 * k + int'(lane_req[k].rd_slot)] && pin_ready[2 * k + int'(lane_req[k].rd_slot)];
      wr_pin = pin_valid[2 * k + int'(lane_req[k].wr_slot)] && pin_ready[2 * k + int'(lane_req[k].wr_slot)];
      bypass = lookup_hit[k] && stage_slot == lane_req[k].rd_slot;
      lane_rd_go[k] = lane_req[k].rd_en && (rd_pin || bypass);
      if (bypass) begin
        lane_rd_addr[k] = {stage_set, hit_way, lane_req[k].rd_half};
      end else begin
        lane_rd_addr[k] = {pin_set[2 * k + int'(lane_req[k].rd_slot)],
                           pin_way[2 * k + int'(lane_req[k].rd_slot)],
                           lane_req[k].rd_half};
      end
      lane_wr_go[k] = lane_req[k].wr_en && wr_pin;
      lane_wr_addr[k] = {pin_set[2 * k + int'(lane_req[k].wr_slot)],
                         pin_way[2 * k + int'(lane_req[k].wr_slot)],
                         lane_req[k].wr_half};
    end
  end

  // write back every dirty line, wait for every B, then invalidate
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
      flush_set <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_READ;
            flush_set <= '0;
          end
        end
        FLUSH_READ: begin
          if (flush_read) begin
            flush_state <= FLUSH_CAPTURE;
          end else if (flush_set == 6'd63) begin
            flush_state <= FLUSH_WAIT;
          end else begin
            flush_set <= flush_set + 1'b1;
          end
        end
        FLUSH_CAPTURE: begin
          flush_state <= FLUSH_WAY_0;
        end
        FLUSH_WAY_0: begin
          if (!flush_wb_valid || flush_wb_ready) begin
            flush_state <= FLUSH_WAY_1;
          end
        end
        FLUSH_WAY_1: begin
          if (!flush_wb_valid || flush_wb_ready) begin
            if (flush_set == 6'd63) begin
              flush_state <= FLUSH_WAIT;
            end else begin
              flush_state <= FLUSH_READ;
              flush_set <= flush_set + 1'b1;
            end
          end
        end
        FLUSH_WAIT: begin
          if (wb_idle) begin
            flush_state <= FLUSH_CLEAR;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
          flush_done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_CAPTURE) begin
      flush_tag <= tag_rdata;
    end
  end

  always_comb begin
    flush_wb_valid = 1'b0;
    flush_wb_way = 1'b0;
    if (flush_state == FLUSH_WAY_0) begin
      flush_wb_valid = valid[flush_set][0] && dirty[flush_set][0];
    end
    if (flush_state == FLUSH_WAY_1) begin
      flush_wb_valid = valid[flush_set][1] && dirty[flush_set][1];
      flush_wb_way = 1'b1;
    end
    flush_wb_line = {flush_tag[flush_wb_way], flush_set};
  end

  // report idle when nothing is allocated, written back or flushed
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= entry_busy == '0 && !allocate && wb_idle && !flush_active && !stage_valid && replay_valid == '0;
    end
  end

  // never a pinned or filling victim
  victim_usable: assert property (@(posedge clk) disable iff (reset)
    allocate |-> stage_usable[victim]);

  // a free entry for every allocation
  entry_available: assert property (@(posedge clk) disable iff (reset)
    allocate |-> entry_free != '0);

  // prefetches always find room, since their slot counts the tag cycle
  prefetch_room: assert property (@(posedge clk) disable iff (reset)
    (miss && stage_prefetch) |-> room || set_wanted);

  // a line in one way only
  single_copy: assert property (@(posedge clk) disable iff (reset)
    stage_valid |-> !(way_hit[0] && way_hit[1]));

  // A flush starts with no pin, no open fill and no lookup in the tag cycle or taken now. Entries
  // that only wait for their victim's B response may stay, because the flush waits for every B.
  flush_when_settled: assert property (@(posedge clk) disable iff (reset)
    flush_start |-> !pinned_any && entry_active == '0 && !stage_valid && !take);

  // a matched fill is still open in the tag cycle
  match_open: assert property (@(posedge clk) disable iff (reset)
    (join_fill && stage_match) |-> entry_active[stage_match_entry]);

  for (genvar k = 0; k < N_LANES; k++) begin : g_lane_check
    // writes only to a line the lane holds
    write_pinned: assert property (@(posedge clk) disable iff (reset)
      lane_req[k].wr_en |-> lane_wr_go[k]);

    // a new lookup only into a free line slot
    lookup_free_slot: assert property (@(posedge clk) disable iff (reset)
      lookup_taken[k] |-> !pin_valid[2 * k + int'(lane_req[k].lookup_slot)]);

    // one lookup of a lane at a time
    replay_alone: assert property (@(posedge clk) disable iff (reset)
      replay_valid[k] |-> !lane_req[k].lookup_valid);

    // no allocation evicts the line of a waiting lane lookup
    asked_line_kept: assert property (@(posedge clk) disable iff (reset)
      (allocate && valid[stage_set][victim] && lane_req[k].lookup_valid)
      |-> lane_req[k].lookup_line != {tag_rdata[victim], stage_set});
  end

endmodule
