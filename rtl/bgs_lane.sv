// GMM lane

module bgs_lane
  import bgs_pkg::*;
  import bgs_cache_pkg::*;
  import bgs_gmm_pkg::*;
#(
  parameter int LANE = 0,
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  gmm_param_t param,
  input  line_desc_t desc,
  input  logic desc_valid,
  output logic desc_ready,
  output line_result_t result,
  output logic result_valid,
  input  logic result_ready,
  output lane_to_cache_t cache_req,
  input  cache_to_lane_t cache_rsp
);

  // A mixture is written 4 + GMM_LAT cycles after its read (bank path, lane input and datapath).
  // The write phase trails the read phase by that distance modulo 8, so the write needs no delay
  // to reach the bank it was read from.
  localparam int WRITE_OFFSET = (4 + GMM_LAT) % 8;
  localparam logic [2:0] READ_PHASE = 3'(LANE);
  localparam logic [2:0] WRITE_PHASE = 3'(LANE + WRITE_OFFSET);
  localparam int RESULT_DEPTH = 3;

  // A line stays pinned for its 16 reads and the read to write distance. A third pin is used
  // when the slot fields are two bits wide.
  localparam int SLOT_W = $bits(cache_req.lookup_slot);
  localparam int PINS = (SLOT_W == 1) ? 2 : 3;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_NEW,
    SLOT_LOOKUP,
    SLOT_TAG,
    SLOT_WAIT,
    SLOT_READY,
    SLOT_DRAIN
  } slot_state_t;

  typedef logic [SLOT_W-1:0] slot_t;

  // line slots, one a pin
  slot_state_t slot_state [PINS];
  logic [PINS-1:0] slot_busy;
  logic [PINS-1:0] lookup_pending;
  logic [PINS-1:0] write_done;
  logic [PINS-1:0] result_done;
  logic [PINS-1:0] slot_finish;
  logic [LINE_W-1:0] slot_line [PINS];
  logic [PINS-1:0] slot_fine;
  logic [PINS-1:0] slot_refine;
  logic [PINS-1:0] slot_last;
  logic [PINS-1:0] slot_buffer;
  slot_t in_slot;
  slot_t lookup_slot;
  slot_t result_slot;
  logic lookup_valid;
  logic lookup_busy;
  logic lookup_start;
  logic accept;
  logic busy;
  logic gated_clk;

  // pixel buffers, two lines
  logic [15:0][LUMA_W-1:0] buffer_luma [2];
  logic [63:0][LUMA_W-1:0] buffer_child [2];
  logic [1:0] buffer_busy;
  logic in_buffer;
  logic buffer_free;

  // read issue
  slot_t read_slot;
  logic reading;
  logic [15:0] read_map;
  logic [3:0] read_count;
  logic [2:0] cooldown;
  logic [1:0] reserved;
  logic [1:0] result_count;
  logic result_space;
  logic [2:0] bank_next;
  logic low_done;
  logic high_done;
  logic candidate_ready;
  logic candidate_lookup;
  logic start_read;
  logic continue_read;
  logic issue;
  logic issue_half;
  logic [3:0] issue_index;
  logic issue_last;
  logic issue_refine;
  logic read_en;
  logic read_half;
  logic read_speculative;
  logic read_miss;
  logic read_en_out;

  // read request and its tracking, stages 1 to 3 after the read
  slot_t request_slot;
  logic request_buffer;
  logic [3:0] request_index;
  logic request_last;
  logic request_refine;
  logic [3:1] track_valid;
  slot_t [3:1] track_slot;
  logic [3:1] track_buffer;
  logic [3:1][3:0] track_index;
  logic [3:1] track_last;
  logic [3:1] track_refine;

  // operation issue
  logic [127:0] mixture;
  logic [LUMA_W-1:0] luma;
  logic [LUMA_W-1:0] luma_next;
  logic op_valid;
  logic op_update;
  slot_t op_slot;
  logic op_buffer;
  logic [3:0] op_index;
  logic [1:0] op_child;
  logic op_last;
  logic op_final;
  logic [2:0] child_left;
  logic select_buffer;
  logic [3:0] select_index;
  logic [1:0] select_child;
  logic select_final;
  logic [7:0] op_tag;

  // operation results
  logic gmm_valid;
  logic gmm_update;
  logic [127:0] gmm_mix;
  logic gmm_fg;
  logic [7:0] gmm_tag;
  logic out_final;
  logic [1:0] out_slot;
  logic [3:0] out_index;
  logic [1:0] out_child;
  logic out_last_write;
  logic [15:0] mask;
  logic [15:0] mask_next;
  logic [63:0] child_mask;
  logic [63:0] child_mask_next;
  logic push;
  line_result_t push_result;

  // write back
  logic write_valid;
  slot_t write_slot;
  logic [3:0] write_index;
  logic write_last;
  logic release_en;
  slot_t release_slot;

  // step a slot pointer around the pins
  function automatic slot_t next_slot(input slot_t slot);
    return (slot == slot_t'(PINS - 1)) ? '0 : slot + slot_t'(1);
  endfunction

  // summarize slot states
  for (genvar p = 0; p < PINS; p++) begin : g_busy
    assign slot_busy[p] = slot_state[p] != SLOT_FREE;
    assign lookup_pending[p] = slot_state[p] inside {SLOT_LOOKUP, SLOT_TAG, SLOT_WAIT};
  end

  // gate the wide data registers while idle
  assign busy = desc_valid || slot_busy != '0;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (gated_clk)
  );

  // accept descriptors
  assign buffer_free = !buffer_busy[in_buffer];
  assign desc_ready = slot_state[in_slot] == SLOT_FREE && buffer_free;
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      buffer_luma[in_buffer] <= desc.luma;
      buffer_child[in_buffer] <= desc.child;
      slot_line[in_slot] <= desc.line;
      slot_fine[in_slot] <= desc.fine;
      slot_refine[in_slot] <= desc.refine;
      slot_last[in_slot] <= desc.last;
      slot_buffer[in_slot] <= in_buffer;
    end
  end

  // Keep one lookup without a result at a time, because lookup_done names no slot.
  assign lookup_busy = lookup_pending != '0;
  assign lookup_start = !lookup_busy
                     && (slot_state[lookup_slot] == SLOT_NEW || (accept && in_slot == lookup_slot));

  // request lookups and step pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_slot <= '0;
      in_slot <= '0;
      in_buffer <= 1'b0;
      result_slot <= '0;
    end else begin
      if (lookup_start) begin
        lookup_valid <= 1'b1;
      end else if (cache_rsp.lookup_taken) begin
        lookup_valid <= 1'b0;
      end
      if (lookup_valid && cache_rsp.lookup_taken) begin
        lookup_slot <= next_slot(lookup_slot);
      end
      if (accept) begin
        in_slot <= next_slot(in_slot);
        in_buffer <= !in_buffer;
      end
      if (push) begin
        result_slot <= next_slot(result_slot);
      end
    end
  end

  // finish a slot after its last write and result
  for (genvar p = 0; p < PINS; p++) begin : g_finish
    assign slot_finish[p] = (write_done[p] || (write_valid && write_last && write_slot == slot_t'(p)))
                         && (result_done[p] || (push && result_slot == slot_t'(p)));
  end

  // track slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PINS; p++) begin
        slot_state[p] <= SLOT_FREE;
      end
      write_done <= '0;
      result_done <= '0;
    end else begin
      for (int p = 0; p < PINS; p++) begin
        case (slot_state[p])
          SLOT_FREE: begin
            if (accept && in_slot == slot_t'(p)) begin
              slot_state[p] <= (lookup_start && lookup_slot == slot_t'(p)) ? SLOT_LOOKUP : SLOT_NEW;
            end
          end
          SLOT_NEW: begin
            if (lookup_start && lookup_slot == slot_t'(p)) begin
              slot_state[p] <= SLOT_LOOKUP;
            end
          end
          SLOT_LOOKUP: begin
            if (cache_rsp.lookup_taken) begin
              slot_state[p] <= SLOT_TAG;
            end
          end
          SLOT_TAG: begin
            slot_state[p] <= cache_rsp.lookup_hit ? SLOT_READY : SLOT_WAIT;
          end
          SLOT_WAIT: begin
            if (cache_rsp.lookup_done) begin
              slot_state[p] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (issue && issue_last && read_slot == slot_t'(p)) begin
              slot_state[p] <= SLOT_DRAIN;
            end
          end
          SLOT_DRAIN: begin
            if (slot_finish[p]) begin
              slot_state[p] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[p] <= SLOT_FREE;
          end
        endcase

        if (slot_finish[p]) begin
          write_done[p] <= 1'b0;
          result_done[p] <= 1'b0;
        end else begin
          if (write_valid && write_last && write_slot == slot_t'(p)) begin
            write_done[p] <= 1'b1;
          end
          if (push && result_slot == slot_t'(p)) begin
            result_done[p] <= 1'b1;
          end
        end
      end
    end
  end

  // hold a pixel buffer until its last operation
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept && in_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (select_final && select_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // find the next bank and its unread halves
  assign bank_next = cache_rsp.phase + 3'd1 - READ_PHASE;
  assign low_done = read_map[{1'b0, bank_next}];
  assign high_done = read_map[{1'b1, bank_next}];

  // start a line on a hit, or speculatively in its tag cycle
  assign candidate_lookup = slot_state[read_slot] == SLOT_LOOKUP && cache_rsp.lookup_taken;
  assign candidate_ready = slot_state[read_slot] == SLOT_READY || candidate_lookup;
  assign result_space = 3'(result_count) + 3'(reserved) < 3'(RESULT_DEPTH);

  assign start_read = !reading && cooldown == '0 && candidate_ready && result_space && !read_miss;
  assign continue_read = reading && cooldown == '0 && !(low_done && high_done) && !read_miss;
  assign issue = start_read || continue_read;
  assign issue_half = continue_read && low_done;
  assign issue_index = {issue_half, bank_next};
  assign issue_last = continue_read && read_count == 4'd15;
  assign issue_refine = slot_refine[read_slot];

  // issue reads
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= '0;
      reading <= 1'b0;
      read_map <= '0;
      read_count <= '0;
      cooldown <= '0;
      reserved <= '0;
      read_en <= 1'b0;
      read_speculative <= 1'b0;
      read_miss <= 1'b0;
    end else begin
      if (read_miss) begin
        reading <= 1'b0;
        cooldown <= '0;
      end else if (issue) begin
        reading <= !issue_last;
        read_map <= (start_read ? 16'd0 : read_map) | (16'd1 << issue_index);
        read_count <= start_read ? 4'd1 : read_count + 4'd1;
        cooldown <= issue_refine ? 3'd4 : 3'd0;
        if (issue_last) begin
          read_slot <= next_slot(read_slot);
        end
      end else if (cooldown != '0) begin
        cooldown <= cooldown - 3'd1;
      end

      reserved <= reserved + 2'(start_read) - 2'(read_miss) - 2'(push);
      read_en <= issue;
      read_speculative <= start_read && candidate_lookup;
      read_miss <= read_en && read_speculative && !cache_rsp.lookup_hit;
    end
  end

  // register the read request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_half <= 1'b0;
      request_slot <= '0;
    end else if (issue) begin
      read_half <= issue_half;
      request_slot <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_buffer <= slot_buffer[read_slot];
      request_index <= issue_index;
      request_last <= issue_last;
      request_refine <= issue_refine;
    end
  end

  // drop the read that follows a missed speculative one
  assign read_en_out = read_en && !read_miss;

  assign cache_req.lookup_valid = lookup_valid;
  assign cache_req.lookup_line = slot_line[lookup_slot];
  assign cache_req.lookup_slot = lookup_slot;
  assign cache_req.rd_en = read_en_out;
  assign cache_req.rd_slot = request_slot;
  assign cache_req.rd_half = read_half;

  // follow reads through the bank path
  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid[3:1] <= '0;
    end else begin
      track_valid[1] <= read_en_out;
      track_valid[2] <= track_valid[1] && !read_miss;
      track_valid[3] <= track_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    track_slot[1] <= request_slot;
    track_buffer[1] <= request_buffer;
    track_index[1] <= request_index;
    track_last[1] <= request_last;
    track_refine[1] <= request_refine;
    for (int i = 2; i < 4; i++) begin
      track_slot[i] <= track_slot[i-1];
      track_buffer[i] <= track_buffer[i-1];
      track_index[i] <= track_index[i-1];
      track_last[i] <= track_last[i-1];
      track_refine[i] <= track_refine[i-1];
    end
  end

  // capture read data
  always_ff @(posedge gated_clk) begin
    if (cache_rsp.rd_valid) begin
      mixture <= cache_rsp.rd_data;
    end
  end

  // select the pixel or child of the next operation
  assign select_buffer = track_valid[3] ? track_buffer[3] : op_buffer;
  assign select_index = track_valid[3] ? track_index[3] : op_index;
  assign select_child = 2'(3'd4 - child_left);
  assign select_final = track_valid[3] ? track_last[3] && !track_refine[3]
                                       : op_last && child_left == 3'd1;
  assign luma_next = track_valid[3] ? buffer_luma[select_buffer][select_index]
                                    : buffer_child[select_buffer][{select_index, select_child}];

  always_ff @(posedge gated_clk) begin
    luma <= luma_next;
  end

  // issue one update, then four child compares on refine lines
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      child_left <= '0;
    end else if (track_valid[3]) begin
      op_valid <= 1'b1;
      child_left <= track_refine[3] ? 3'd4 : 3'd0;
    end else if (child_left != '0) begin
      op_valid <= 1'b1;
      child_left <= child_left - 3'd1;
    end else begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    op_final <= select_final;
    if (track_valid[3]) begin
      op_update <= 1'b1;
      op_slot <= track_slot[3];
      op_buffer <= track_buffer[3];
      op_index <= track_index[3];
      op_child <= 2'd0;
      op_last <= track_last[3];
    end else begin
      op_update <= 1'b0;
      op_child <= select_child;
    end
  end

  // Updates carry their slot in the tag and compares their child number in the same field.
  // Results are pushed in line order, so a compare needs no slot.
  assign op_tag = op_update ? {op_final, 2'(op_slot), op_index, op_last}
                            : {op_final, op_child, op_index, 1'b0};

  bgs_gmm u_gmm (
    .clk        (clk),
    .reset      (reset),
    .param      (param),
    .in_valid   (op_valid),
    .in_update  (op_update),
    .in_mix     (mixture),
    .in_luma    (luma),
    .in_tag     (op_tag),
    .out_valid  (gmm_valid),
    .out_update (gmm_update),
    .out_mix    (gmm_mix),
    .out_fg     (gmm_fg),
    .out_tag    (gmm_tag)
  );

  assign out_final = gmm_tag[7];
  assign out_slot = gmm_tag[6:5];
  assign out_index = gmm_tag[4:1];
  assign out_child = gmm_tag[6:5];
  assign out_last_write = gmm_update && gmm_tag[0];

  // collect foreground bits
  always_comb begin
    mask_next = mask;
    child_mask_next = child_mask;
    if (gmm_update) begin
      mask_next[out_index] = gmm_fg;
    end else begin
      child_mask_next[{out_index, out_child}] = gmm_fg;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (gmm_valid) begin
      mask <= mask_next;
      child_mask <= child_mask_next;
    end
  end

  // finish the line on its last operation
  assign push = gmm_valid && out_final;
  assign push_result.line = slot_line[result_slot];
  assign push_result.fine = slot_fine[result_slot];
  assign push_result.refine = slot_refine[result_slot];
  assign push_result.last = slot_last[result_slot];
  assign push_result.mask = mask_next;
  assign push_result.child_mask = slot_refine[result_slot] ? child_mask_next : 64'd0;

  bgs_lane_results #(
    .DEPTH (RESULT_DEPTH)
  ) u_results (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .reset        (reset),
    .push         (push),
    .push_result  (push_result),
    .result       (result),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .count        (result_count)
  );

  // write updated mixtures in the lane's write phase
  assign write_valid = gmm_valid && gmm_update;
  assign write_slot = slot_t'(out_slot);
  assign write_index = out_index;
  assign write_last = out_last_write;

  // Clear the write fields between writes, because the datapath tag is unknown while it is empty.
  assign cache_req.wr_en = write_valid;
  assign cache_req.wr_slot = write_valid ? write_slot : '0;
  assign cache_req.wr_half = write_valid && write_index[3];
  assign cache_req.wr_data = gmm_mix;

  // release the pin in the cycle after the last write
  always_ff @(posedge clk) begin
    if (reset) begin
      release_en <= 1'b0;
      release_slot <= '0;
    end else begin
      release_en <= write_valid && write_last;
      if (write_valid && write_last) begin
        release_slot <= write_slot;
      end
    end
  end

  assign cache_req.release_en = release_en;
  assign cache_req.release_slot = release_slot;

  // check one operation, so one write, a cycle
  check_one_operation : assert property (@(posedge clk) disable iff (reset)
    !(track_valid[3] && child_left != '0));

  // check read data against performed reads
  check_read_return : assert property (@(posedge clk) disable iff (reset)
    cache_rsp.rd_valid == track_valid[3]);

  // check reads of looked up lines only
  check_read_pinned : assert property (@(posedge clk) disable iff (reset)
    cache_req.rd_en |-> slot_state[cache_req.rd_slot] inside {SLOT_TAG, SLOT_READY, SLOT_DRAIN});

  // check each write lands in the bank of its read
  check_write_bank : assert property (@(posedge clk) disable iff (reset)
    cache_req.wr_en |-> cache_rsp.phase - WRITE_PHASE == write_index[2:0]);

  // check writes of pinned lines only
  check_write_pinned : assert property (@(posedge clk) disable iff (reset)
    cache_req.wr_en |-> slot_state[cache_req.wr_slot] inside {SLOT_READY, SLOT_DRAIN});

  // check lines finish in order
  check_line_order : assert property (@(posedge clk) disable iff (reset)
    push && gmm_update |-> out_slot == 2'(result_slot));

  // check release follows the last write
  check_release : assert property (@(posedge clk) disable iff (reset)
    cache_req.release_en |-> $past(write_valid && write_last) && $past(write_slot) == cache_req.release_slot);

  // check the read and write phases of all lanes apart
  check_phases : assert property (@(posedge clk)
    WRITE_OFFSET >= N_LANES && WRITE_OFFSET + N_LANES <= 8);

endmodule
