// State cache unit testbench

module tb_cache #(
  parameter int N_LANES = 3
);
  import bgs_pkg::*;
  import bgs_cache_pkg::*;
  import bgs_gmm_pkg::*;

  // a lane writes a mixture this many cycles after its read
  localparam int WRITE_DISTANCE = 4 + GMM_LAT;
  localparam logic [ADDR_W-1:0] MODEL_BASE = 40'h3_4000_0000;

  logic clk = 0;
  logic reset = 1;
  always #1 clk = !clk;

  lane_to_cache_t [N_LANES-1:0] lane_req;
  cache_to_lane_t [N_LANES-1:0] lane_rsp;
  logic pf_valid;
  logic pf_ready;
  logic [LINE_W-1:0] pf_line;
  logic flush_start;
  logic flush_done;
  logic drain;
  logic idle;
  logic pinned_any;
  logic rd_req_valid;
  logic rd_req_ready;
  logic [ADDR_W-1:0] rd_req_addr;
  logic [3:0] rd_req_len;
  logic rd_valid;
  logic rd_ready;
  logic [DATA_W-1:0] rd_data;
  logic rd_last;
  logic wr_req_valid;
  logic wr_req_ready;
  logic [ADDR_W-1:0] wr_req_addr;
  logic [3:0] wr_req_len;
  logic wr_valid;
  logic wr_ready;
  logic [DATA_W-1:0] wr_data;
  logic wr_done;

  bgs_cache #(.N_LANES(N_LANES)) dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .model_base   (MODEL_BASE),
    .lane_req     (lane_req),
    .lane_rsp     (lane_rsp),
    .pf_valid     (pf_valid),
    .pf_ready     (pf_ready),
    .pf_line      (pf_line),
    .flush_start  (flush_start),
    .flush_done   (flush_done),
    .drain        (drain),
    .idle         (idle),
    .pinned_any   (pinned_any),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_len   (rd_req_len),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .wr_req_valid (wr_req_valid),
    .wr_req_ready (wr_req_ready),
    .wr_req_addr  (wr_req_addr),
    .wr_req_len   (wr_req_len),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_done      (wr_done)
  );

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // reference contents of every line touched
  logic [15:0][DATA_W-1:0] golden [int];
  logic [15:0][DATA_W-1:0] memory [int];

  function automatic logic [DATA_W-1:0] initial_mixture(int line, int index);
    return {32'(line), 32'(index), 64'hC0DE_0000_5EED_0000};
  endfunction

  function automatic void touch(int line);
    if (!golden.exists(line)) begin
      for (int i = 0; i < 16; i++) begin
        golden[line][i] = initial_mixture(line, i);
      end
    end
  endfunction

  function automatic logic [DATA_W-1:0] memory_word(int line, int index);
    if (memory.exists(line)) begin
      return memory[line][index];
    end
    return initial_mixture(line, index);
  endfunction

  // memory model: 16-beat reads after a latency, writes that land with their B
  int read_latency = 150;
  int b_latency = 20;
  logic hold_aw = 0;
  logic hold_w = 0;
  int reads_of_line [int];

  typedef struct {
    int line;
    int due;
  } read_job_t;

  read_job_t read_jobs [$];
  int read_beat = 0;
  logic [DATA_W-1:0] read_words [16];
  logic read_loaded = 0;

  typedef struct {
    int line;
    int due;
    logic [DATA_W-1:0] words [16];
  } write_job_t;

  int aw_lines [$];
  write_job_t b_jobs [$];
  logic [DATA_W-1:0] w_words [16];
  int w_beat = 0;
  int unanswered_writes [int];

  assign rd_req_ready = !reset;
  assign wr_req_ready = !reset && !hold_aw;
  assign wr_ready = !reset && !hold_w;

  always @(posedge clk) begin
    if (reset) begin
      rd_valid <= 0;
      rd_last <= 0;
      wr_done <= 0;
    end else begin
      // take read requests
      if (rd_req_valid && rd_req_ready) begin
        read_job_t job;
        job.line = int'((rd_req_addr - MODEL_BASE) >> 8);
        job.due = cycle + read_latency;
        if (rd_req_len != 4'd15 || rd_req_addr[7:0] != 0) fail("bad read request");
        if (unanswered_writes.exists(job.line) && unanswered_writes[job.line] > 0)
          fail($sformatf("read of line %0d before the B of its write-back", job.line));
        if (!reads_of_line.exists(job.line)) reads_of_line[job.line] = 0;
        reads_of_line[job.line]++;
        read_jobs.push_back(job);
      end

      // return read beats
      if (rd_valid && rd_ready) begin
        read_beat++;
        if (read_beat == 16) begin
          read_beat = 0;
          read_loaded = 0;
          void'(read_jobs.pop_front());
        end
      end
      if (read_jobs.size() > 0 && read_jobs[0].due <= cycle) begin
        if (!read_loaded) begin
          for (int i = 0; i < 16; i++) read_words[i] = memory_word(read_jobs[0].line, i);
          read_loaded = 1;
        end
        rd_valid <= 1;
        rd_data <= read_words[read_beat];
        rd_last <= read_beat == 15;
      end else begin
        rd_valid <= 0;
        rd_last <= 0;
      end

      // take write requests and data
      if (wr_req_valid && wr_req_ready) begin
        int line;
        line = int'((wr_req_addr - MODEL_BASE) >> 8);
        if (wr_req_len != 4'd15 || wr_req_addr[7:0] != 0) fail("bad write request");
        aw_lines.push_back(line);
        if (!unanswered_writes.exists(line)) unanswered_writes[line] = 0;
        unanswered_writes[line]++;
      end
      if (wr_valid && wr_ready) begin
        w_words[w_beat] = wr_data;
        w_beat++;
        if (w_beat == 16) begin
          write_job_t job;
          w_beat = 0;
          job.line = aw_lines.pop_front();
          job.due = cycle + b_latency;
          job.words = w_words;
          b_jobs.push_back(job);
        end
      end
      wr_done <= 0;
      if (b_jobs.size() > 0 && b_jobs[0].due <= cycle) begin
        write_job_t job;
        job = b_jobs.pop_front();
        for (int i = 0; i < 16; i++) memory[job.line][i] = job.words[i];
        unanswered_writes[job.line]--;
        wr_done <= 1;
      end
    end
  end

  // lane models: look up a line, read and rewrite its 16 mixtures, release it
  int lane_busy [N_LANES];
  // Lines given to each lane, in a ring. An array of queues is avoided, because the simulator
  // loses pushes into one when it is indexed by a task argument.
  int lane_ring [N_LANES][256];
  int lane_head [N_LANES];
  int lane_tail [N_LANES];
  int lane_lines_done [N_LANES];
  int worst_latency = 0;
  int refused_hits = 0;
  int hits = 0;
  int misses = 0;

  for (genvar k = 0; k < N_LANES; k++) begin : g_lane
    typedef enum {IDLE, ASK, TAG, WAIT, READ, DRAIN} lane_state_t;
    lane_state_t state = IDLE;
    int line;
    logic slot = 0;
    int reads = 0;
    int writes = 0;
    int first_edge;
    logic latency_open;
    logic refused;
    int write_countdown [$];
    int write_index [$];
    logic [DATA_W-1:0] expect_data [$];
    logic rd_en_now;
    logic rd_half_now;

    always @(posedge clk) begin
      logic issue;
      logic [2:0] bank;

      if (reset) begin
        lane_req[k] <= '0;
        state = IDLE;
        lane_busy[k] = 0;
      end else begin
        // check returned data
        if (lane_rsp[k].rd_valid) begin
          if (latency_open) begin
            if (cycle - first_edge > worst_latency) worst_latency = cycle - first_edge;
            if (cycle - first_edge > N_LANES + 3) fail($sformatf("lane %0d hit latency %0d", k, cycle - first_edge));
            latency_open = 0;
          end
          if (expect_data.size() == 0) fail($sformatf("lane %0d unexpected read data", k));
          else if (lane_rsp[k].rd_data !== expect_data.pop_front())
            fail($sformatf("lane %0d line %0d read wrong data", k, line));
        end

        // record the read of the cycle that ended
        issue = lane_req[k].rd_en && (state == READ || (state == TAG && lane_rsp[k].lookup_hit));
        if (issue) begin
          int index;
          bank = lane_rsp[k].phase - 3'(k);
          index = int'(bank) + 8 * int'(lane_req[k].rd_half);
          expect_data.push_back(golden[line][index]);
          write_countdown.push_back(WRITE_DISTANCE);
          write_index.push_back(index);
          reads++;
        end

        // issue due writes
        lane_req[k].wr_en <= 0;
        lane_req[k].release_en <= 0;
        for (int j = 0; j < write_countdown.size(); j++) write_countdown[j]--;
        if (write_countdown.size() > 0 && write_countdown[0] == 0) begin
          int index;
          void'(write_countdown.pop_front());
          index = write_index.pop_front();
          golden[line][index] = golden[line][index] + 1;
          lane_req[k].wr_en <= 1;
          lane_req[k].wr_slot <= slot;
          lane_req[k].wr_half <= index >= 8;
          lane_req[k].wr_data <= golden[line][index];
          writes++;
          if (writes == 16) begin
            lane_req[k].release_en <= 1;
            lane_req[k].release_slot <= slot;
            lane_lines_done[k]++;
            lane_busy[k] = 0;
            state = IDLE;
          end
        end

        // step the lookup
        lane_req[k].rd_en <= 0;
        case (state)
          IDLE: begin
            if (lane_tail[k] != lane_head[k]) begin
              line = lane_ring[k][lane_head[k] % 256];
              lane_head[k]++;
              touch(line);
              slot = !slot;
              reads = 0;
              writes = 0;
              lane_busy[k] = 1;
              lane_req[k].lookup_valid <= 1;
              lane_req[k].lookup_line <= LINE_W'(line);
              lane_req[k].lookup_slot <= slot;
              state = ASK;
              refused = 0;
              first_edge = cycle + 1;
            end
          end
          ASK: begin
            if (dut.lookup_refused[k]) refused = 1;
            if (lane_rsp[k].lookup_taken) begin
              lane_req[k].lookup_valid <= 0;
              lane_req[k].rd_en <= 1;
              lane_req[k].rd_slot <= slot;
              lane_req[k].rd_half <= 0;
              state = TAG;
            end
          end
          TAG: begin
            if (lane_rsp[k].lookup_hit) begin
              if (verbose) $display("  cycle %0d lane %0d hit line %0d first edge %0d", cycle, k, line, first_edge);
              hits++;
              latency_open = !refused;
              if (refused) refused_hits++;
              state = READ;
            end else begin
              misses++;
              latency_open = 0;
              state = WAIT;
            end
          end
          WAIT: begin
            if (lane_rsp[k].lookup_done) begin
              state = READ;
            end
          end
          default: ;
        endcase
        if (state == READ && reads < 16) begin
          lane_req[k].rd_en <= 1;
          lane_req[k].rd_slot <= slot;
          lane_req[k].rd_half <= reads >= 8;
        end
        if (state == READ && reads == 16) begin
          state = DRAIN;
        end
      end
    end
  end

  // prefetch driver
  int pf_queue [$];

  always @(posedge clk) begin
    if (reset) begin
      pf_valid <= 0;
    end else begin
      if (pf_valid && pf_ready) begin
        void'(pf_queue.pop_front());
      end
      if (pf_queue.size() > 0) begin
        pf_valid <= 1;
        pf_line <= LINE_W'(pf_queue[0]);
      end else begin
        pf_valid <= 0;
      end
    end
  end

  // scenario coverage from inside the cache
  int cover_join = 0;
  int cover_prev_alloc = 0;
  int cover_join_last_beat = 0;
  int cover_pf_refused = 0;
  int cover_fill_waits_readout = 0;
  int cover_read_waits_b = 0;
  int cover_fill_before_b = 0;
  int cover_replay_held = 0;
  int cover_replay_taken = 0;
  int cover_replay_same_set = 0;
  int cover_tag_write_in_replay_slot = 0;
  int cover_victim_kept = 0;
  int cover_prefetch_waits_lane = 0;
  int cover_same_set_hit = 0;
  int cover_table_short_hit = 0;
  logic taken_same_set = 0;
  logic taken_table_short = 0;

  always @(posedge clk) begin
    if (reset) begin
      taken_same_set <= 0;
      taken_table_short <= 0;
    end else begin
      if (dut.u_lookup.join_fill) cover_join++;
      if (dut.u_lookup.join_fill && !dut.u_lookup.stage_match) cover_prev_alloc++;
      if (dut.u_lookup.join_completes) cover_join_last_beat++;
      if (dut.u_lookup.pf_valid && !dut.u_lookup.pf_ok) cover_pf_refused++;
      if (rd_valid && !rd_ready && dut.u_fill.return_count != 0
          && !dut.entry_readout_done[dut.u_fill.return_entry]) cover_fill_waits_readout++;
      if (dut.u_fill.request_count != 0 && dut.u_fill.blocked) cover_read_waits_b++;
      if ((dut.entry_wb_pending & ~dut.u_lookup.entry_active) != 0) cover_fill_before_b++;

      // replays held, retried, kept back by a lookup of their set, and giving their slot to a tag write
      if (dut.u_lookup.replay) cover_replay_held++;
      if (dut.u_lookup.take_lane && dut.u_lookup.owner_replay && !dut.u_lookup.owner_request) cover_replay_taken++;
      if (dut.u_lookup.owner_replay && !dut.u_lookup.owner_request && !dut.u_lookup.take_lane
          && dut.u_lookup.stage_valid && dut.u_lookup.stage_set == dut.u_lookup.owner_set) cover_replay_same_set++;
      if (dut.u_lookup.tag_write_go && dut.u_lookup.owner_replay) cover_tag_write_in_replay_slot++;

      // allocations held with room, whose victim is the line of a waiting lane request
      for (int k = 0; k < N_LANES; k++) begin
        if (dut.u_lookup.miss && dut.u_lookup.set_wanted && dut.u_lookup.entry_free != '0
            && dut.u_lookup.stage_usable != 2'b00
            && dut.u_lookup.valid[dut.u_lookup.stage_set][dut.u_lookup.victim] && lane_req[k].lookup_valid
            && lane_req[k].lookup_line == {dut.u_lookup.tag_rdata[dut.u_lookup.victim], dut.u_lookup.stage_set})
          cover_victim_kept++;
        if (pf_valid && !pf_ready && lane_req[k].lookup_valid && lane_req[k].lookup_line[5:0] == pf_line[5:0])
          cover_prefetch_waits_lane++;
      end

      // New lane lookups taken where a replay would wait, behind a lookup of their set or with the
      // table short of entries, which then hit in their tag cycle.
      taken_same_set <= dut.u_lookup.owner_request && dut.u_lookup.take_lane && !dut.u_lookup.owner_ok
          && dut.u_lookup.stage_valid && dut.u_lookup.stage_set == dut.u_lookup.owner_set;
      taken_table_short <= dut.u_lookup.owner_request && dut.u_lookup.take_lane
          && $countones(dut.u_lookup.entry_free) < (dut.u_lookup.stage_valid ? 2 : 1);
      if (taken_same_set && dut.u_lookup.hit) cover_same_set_hit++;
      if (taken_table_short && dut.u_lookup.hit) cover_table_short_hit++;
    end
  end

  task automatic require(string name, int count);
    $display("  covered %s: %0d", name, count);
    if (count == 0) fail($sformatf("scenario not reached: %s", name));
  endtask

  // helpers for the tests
  task automatic give(int k, int line);
    lane_ring[k][lane_tail[k] % 256] = line;
    lane_tail[k]++;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_lanes(int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      int busy;
      busy = 0;
      for (int k = 0; k < N_LANES; k++) busy += lane_busy[k] + lane_tail[k] - lane_head[k];
      if (busy == 0 && (pf_queue.size() == 0 || drain)) return;
      @(posedge clk);
    end
    fail("lanes did not finish");
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!idle) begin
      if (cycle - start > limit) begin
        fail("cache did not become idle");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic flush_and_check();
    int start;
    int last_b;
    wait_idle(5000);
    @(posedge clk);
    flush_start <= 1;
    @(posedge clk);
    flush_start <= 0;
    start = cycle;
    last_b = 0;
    while (!flush_done) begin
      if (wr_done) last_b = cycle;
      if (cycle - start > 20000) begin
        fail("flush did not end");
        return;
      end
      @(posedge clk);
    end
    if (b_jobs.size() != 0 || aw_lines.size() != 0) fail("flush_done before the last B response");
    foreach (golden[line]) begin
      for (int i = 0; i < 16; i++) begin
        if (memory_word(line, i) !== golden[line][i])
          fail($sformatf("line %0d mixture %0d not in memory after the flush", line, i));
      end
    end
    $display("  flush took %0d cycles, memory matches %0d lines", cycle - start, golden.size());
  endtask

  function automatic int line_of(int set, int tag);
    return set + 64 * tag;
  endfunction

  // tests
  string test;
  bit verbose = 0;

  initial begin
    lane_req = '0;
    pf_valid = 0;
    flush_start = 0;
    drain = 0;
    if (!$value$plusargs("TEST=%s", test)) test = "basic";
    verbose = $test$plusargs("VERBOSE");
    $display("TEST %s", test);
    repeat (5) @(posedge clk);
    reset <= 0;
    repeat (3) @(posedge clk);

    case (test)
      // hits, misses and evictions over three lanes and the prefetch
      "basic": begin
        for (int pass = 0; pass < 3; pass++) begin
          $display("  pass %0d", pass);
          for (int n = 0; n < 36; n++) begin
            int line;
            line = line_of(n % 12, (n / 12 + pass) % 4);
            if (pass > 0 && n % 3 == 0) pf_queue.push_back(line_of((n + 3) % 12, (n / 12 + pass) % 4));
            give(n % N_LANES, line);
          end
          wait_lanes(100000);
        end
        $display("  hits %0d misses %0d worst hit latency %0d", hits, misses, worst_latency);
        flush_and_check();
      end

      // all lanes restart in one cycle on lines that hit
      "restart": begin
        for (int k = 0; k < N_LANES; k++) give(k, line_of(k, 1));
        wait_lanes(10000);
        wait_idle(1000);
        for (int round = 0; round < 8; round++) begin
          hits = 0;
          worst_latency = 0;
          wait_cycles(round);
          for (int k = 0; k < N_LANES; k++) give(k, line_of(k, 1));
          wait_lanes(1000);
          if (hits != N_LANES) fail($sformatf("restart round %0d: %0d hits", round, hits));
          $display("  round %0d: %0d hits, worst hit latency %0d", round, hits, worst_latency);
        end
        flush_and_check();
      end

      // a lane looks a line up during its fill and in the cycle after its allocation
      "during_fill": begin
        int n;
        n = 0;
        for (int pre = 0; pre < 3; pre++) begin
          for (int offset = -2; offset < 4; offset++) begin
            int line;
            line = line_of(n, 2);
            n++;
            wait_cycles(pre);
            if (offset >= 0) begin
              pf_queue.push_back(line);
              wait_cycles(offset);
              give(0, line);
            end else begin
              give(0, line);
              wait_cycles(-offset);
              pf_queue.push_back(line);
            end
            wait_lanes(2000);
            if (reads_of_line[line] != 1) fail($sformatf("line %0d read %0d times", line, reads_of_line[line]));
          end
        end
        for (int offset = 40; offset <= 200; offset += 40) begin
          int line;
          line = line_of(n, 2);
          n++;
          pf_queue.push_back(line);
          wait_cycles(offset);
          give(1, line);
          wait_lanes(2000);
          if (reads_of_line[line] != 1) fail($sformatf("line %0d read %0d times", line, reads_of_line[line]));
        end
        $display("  misses %0d hits %0d", misses, hits);
        require("join", cover_join);
        require("prev_alloc", cover_prev_alloc);
        flush_and_check();
      end

      // a lane joins a fill in the cycle of its last beat
      "join_last_beat": begin
        for (int offset = 120; offset < 200; offset++) begin
          int line;
          line = line_of(offset % 64, 3 + offset / 64);
          pf_queue.push_back(line);
          wait_cycles(offset);
          give(offset % N_LANES, line);
          wait_lanes(2000);
          if (reads_of_line[line] != 1) fail($sformatf("line %0d read %0d times", line, reads_of_line[line]));
        end
        require("join_last_beat", cover_join_last_beat);
        flush_and_check();
      end

      // a prefetch takes the last usable way while a lane looks up the same set
      "last_way": begin
        // sweep the second lookup over six cycles, from both slot parities
        for (int offset = 0; offset < 12; offset++) begin
          int set;
          set = 20 + offset;
          give(1, line_of(set, 1));
          wait_lanes(2000);
          give(1, line_of(set, 2));
          wait_lanes(2000);
          give(0, line_of(set, 1));
          wait_cycles(2 + offset / 6);
          pf_queue.push_back(line_of(set, 3));
          wait_cycles(offset % 6);
          give(N_LANES - 1, line_of(set, 2));
          wait_lanes(4000);
        end
        require("victim_kept", cover_victim_kept);
        require("replay_held", cover_replay_held);
        require("replay_taken", cover_replay_taken);
        flush_and_check();
      end

      // A replay whose set has one way pinned and the other filling in entry 11 waits for the pin's release
      // and is retried at once after it. Entries 0 to 10 are kept open, so that the prefetch takes entry 11.
      "busy_way": begin
        for (int round = 0; round < 2; round++) begin
          int set;
          int present;
          int held_start;
          int release_cycle;
          int early;
          set = 50 + round;

          // fill both ways, and point the LRU bit at way 0 in round 0 and at way 1 in round 1
          give(1, line_of(set, 1));
          wait_lanes(2000);
          give(1, line_of(set, 2));
          wait_lanes(2000);
          present = line_of(set, 2);
          if (round == 1) begin
            give(1, line_of(set, 1));
            wait_lanes(2000);
            present = line_of(set, 1);
          end
          wait_idle(2000);

          // open entries 0 to 10 elsewhere, then let a prefetch fill the LRU way in entry 11
          read_latency = 600;
          for (int i = 0; i < 11; i++) pf_queue.push_back(line_of(30 + i, 1 + round));
          pf_queue.push_back(line_of(set, 3));
          while (pf_queue.size() > 0) @(posedge clk);
          wait_cycles(2);
          if (!dut.u_lookup.entry_active[11] || dut.u_lookup.entry_line[11] != LINE_W'(line_of(set, 3))
              || dut.u_lookup.entry_way[11] != 1'(round))
            fail($sformatf("round %0d: entry 11 does not fill way %0d of set %0d", round, round, set));

          // pin the present line in lane 0 and ask for a fourth line in lane 1
          give(0, present);
          wait_cycles(4);
          give(1, line_of(set, 4));
          held_start = cycle;
          while (!dut.u_lookup.replay_valid[1] && cycle - held_start < 20) @(posedge clk);
          if (!dut.u_lookup.replay_valid[1]) fail($sformatf("round %0d: lane 1 lookup not held", round));

          // no retry while the pin holds, a retry within two slots of the release
          early = 0;
          release_cycle = -1;
          while (dut.u_lookup.replay_valid[1] && cycle - held_start < 2000) begin
            if (dut.u_lookup.take_lane && dut.u_lookup.owner_replay && dut.u_lookup.slot == 1) begin
              if (release_cycle < 0) early++;
            end
            if (lane_req[0].release_en && release_cycle < 0) release_cycle = cycle;
            @(posedge clk);
          end
          $display("  round %0d: entry 11 fills way %0d, replay retried %0d times while pinned, taken %0d cycles after the release",
                   round, round, early, cycle - release_cycle);
          if (early > 0) fail($sformatf("round %0d: replay retried while its set had no usable way", round));
          if (release_cycle < 0 || cycle - release_cycle > 2 * N_LANES + 1)
            fail($sformatf("round %0d: replay not retried within two slots of the release", round));
          read_latency = 150;
          wait_lanes(6000);
          wait_idle(6000);
        end
        require("replay_held", cover_replay_held);
        require("replay_taken", cover_replay_taken);
        flush_and_check();
      end

      // both ways pinned: the prefetch of a third line waits
      "pinned": begin
        int start;
        give(0, line_of(9, 1));
        give(1, line_of(9, 2));
        wait_lanes(2000);
        read_latency = 600;
        give(0, line_of(9, 3));
        give(1, line_of(9, 4));
        wait_cycles(30);
        pf_queue.push_back(line_of(9, 5));
        start = cycle;
        while (!(pf_valid && pf_ready)) @(posedge clk);
        $display("  prefetch waited %0d cycles", cycle - start);
        if (cycle - start < 400) fail("prefetch taken while both ways were pinned");
        read_latency = 150;
        wait_lanes(4000);
        require("pf_refused", cover_pf_refused);
        flush_and_check();
      end

      // fill data before the victim is read out, and a fill that completes before its write-back
      "early_fill": begin
        for (int t = 1; t <= 4; t++) give(t % N_LANES, line_of(5, t));
        wait_lanes(4000);
        read_latency = 2;
        hold_w = 1;
        hold_aw = 1;
        give(0, line_of(5, 7));
        wait_cycles(300);
        hold_aw = 0;
        wait_cycles(50);
        hold_w = 0;
        give(1, line_of(5, 8));
        wait_lanes(4000);
        read_latency = 150;
        require("fill_waits_readout", cover_fill_waits_readout);
        flush_and_check();
      end

      // a dirty line evicted and looked up again before its B
      "refetch": begin
        b_latency = 400;
        give(0, line_of(7, 1));
        give(1, line_of(7, 2));
        wait_lanes(4000);
        give(N_LANES - 1, line_of(7, 3));
        wait_lanes(4000);
        give(0, line_of(7, 1));
        give(1, line_of(7, 2));
        wait_lanes(8000);
        b_latency = 20;
        require("read_waits_b", cover_read_waits_b);
        require("fill_before_b", cover_fill_before_b);
        flush_and_check();
      end

      // a lane joins a prefetch's fill, rewrites the line, and the line is evicted
      "join_dirty": begin
        pf_queue.push_back(line_of(11, 1));
        wait_cycles(20);
        give(N_LANES - 1, line_of(11, 1));
        wait_lanes(4000);
        give(0, line_of(11, 2));
        give(1, line_of(11, 3));
        wait_lanes(4000);
        give(0, line_of(11, 4));
        wait_lanes(4000);
        wait_idle(2000);
        for (int i = 0; i < 16; i++) begin
          if (memory_word(line_of(11, 1), i) !== golden[line_of(11, 1)][i])
            fail("joined line lost its update on eviction");
        end
        require("join", cover_join);
        flush_and_check();
      end

      // lanes held as replays while tag writes are still pending
      "tag_write_starved": begin
        for (int round = 0; round < 4; round++) begin
          int set;
          set = 30 + round;
          pf_queue.push_back(line_of(set, 1));
          pf_queue.push_back(line_of(set, 2));
          wait_cycles(round);
          give(0, line_of(set, 3));
          give(1, line_of(set, 4));
          give(N_LANES - 1, line_of(set, 5));
          wait_lanes(6000);
        end
        require("replay_held", cover_replay_held);
        require("replay_same_set", cover_replay_same_set);
        require("tag_write_in_replay_slot", cover_tag_write_in_replay_slot);
        flush_and_check();
      end

      // a lane looks up the valid way of a set while the other way fills for another lane
      "other_way": begin
        for (int offset = -2; offset < 10; offset++) begin
          int set;
          set = 16 + offset + 2;
          give(1, line_of(set, 1));
          wait_lanes(2000);
          if (offset < 0) begin
            give(1, line_of(set, 1));
            wait_cycles(-offset);
            give(0, line_of(set, 2));
          end else begin
            give(0, line_of(set, 2));
            wait_cycles(offset);
            give(1, line_of(set, 1));
          end
          wait_lanes(2000);
        end
        for (int offset = 40; offset <= 120; offset += 40) begin
          int set;
          set = 40 + offset / 40;
          give(1, line_of(set, 1));
          wait_lanes(2000);
          give(0, line_of(set, 2));
          wait_cycles(offset);
          give(1, line_of(set, 1));
          wait_lanes(2000);
        end

        $display("  worst hit latency without prefetches: %0d cycles", bgs_tb_hit_latency_pkg::worst);

        // Prefetches of lane 1's line start with its lookup in the first four rounds, where they must wait
        // for the request, and one cycle ahead of it in the last four. A prefetch taken in a slot of lane 0
        // is then in its tag cycle when lane 1's lookup is taken, with the other way still filling.
        for (int round = 0; round < 8; round++) begin
          int set;
          set = 44 + round;
          give(1, line_of(set, 1));
          wait_lanes(2000);
          give(0, line_of(set, 2));
          wait_cycles(40 + round % 4);
          for (int n = 0; n < 4; n++) pf_queue.push_back(line_of(set, 1));
          wait_cycles(round / 4);
          give(1, line_of(set, 1));
          wait_lanes(2000);
        end
        require("prefetch_waits_lane", cover_prefetch_waits_lane);
        require("same_set_hit", cover_same_set_hit);
        flush_and_check();
      end

      // a lane looks up a present line while the miss table has one free entry or none
      "table_full": begin
        give(0, line_of(40, 1));
        give(1, line_of(41, 1));
        wait_lanes(2000);
        read_latency = 600;
        for (int busy = 15; busy <= 16; busy++) begin
          for (int offset = 0; offset < 2; offset++) begin
            for (int n = 0; n < busy; n++) pf_queue.push_back(line_of(n, 2 + 2 * (busy - 15) + offset));
            while (pf_queue.size() > 0) @(posedge clk);
            wait_cycles(4 + offset);
            $display("  %0d entries busy, lanes start at cycle %0d", busy, cycle);
            give(0, line_of(41, 1));
            give(1, line_of(40, 1));
            wait_lanes(4000);
            wait_idle(4000);
          end
        end
        read_latency = 150;
        require("table_short_hit", cover_table_short_hit);
        flush_and_check();
      end

      // random lines over a few sets with random memory timing
      "random": begin
        int seed;
        if (!$value$plusargs("SEED=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int step = 0; step < 40; step++) begin
          read_latency = 20 + $urandom_range(0, 280);
          b_latency = $urandom_range(1, 300);
          for (int k = 0; k < N_LANES; k++) begin
            for (int n = 0; n < 4; n++) give(k, line_of($urandom_range(0, 7), k + 3 * $urandom_range(0, 2)));
          end
          for (int n = 0; n < 6; n++) pf_queue.push_back(line_of($urandom_range(0, 7), $urandom_range(0, 8)));
          for (int n = 0; n < 40; n++) begin
            hold_aw = $urandom_range(0, 3) == 0;
            hold_w = $urandom_range(0, 3) == 0;
            wait_cycles($urandom_range(1, 20));
          end
          hold_aw = 0;
          hold_w = 0;
          wait_lanes(20000);
        end
        $display("  hits %0d (refused first %0d) misses %0d worst hit latency %0d", hits, refused_hits, misses, worst_latency);
        flush_and_check();
      end

      // flush with slow B responses
      "flush": begin
        b_latency = 300;
        for (int n = 0; n < 60; n++) give(n % N_LANES, line_of(n, 1 + n % 2));
        wait_lanes(20000);
        flush_and_check();
        b_latency = 20;
        hits = 0;
        misses = 0;
        give(0, line_of(0, 1));
        wait_lanes(2000);
        if (misses != 1) fail("line still valid after the flush");
        flush_and_check();
      end

      // drain: no prefetch taken, lanes served, every miss completed
      "drain": begin
        for (int n = 0; n < 20; n++) pf_queue.push_back(line_of(n, 5));
        wait_cycles(12);
        drain <= 1;
        wait_cycles(2);
        for (int n = 0; n < 6; n++) give(n % N_LANES, line_of(40 + n, 1));
        begin
          int start;
          start = cycle;
          while (cycle - start < 3000) begin
            if (pf_valid && pf_ready) fail("prefetch taken during drain");
            @(posedge clk);
          end
        end
        wait_lanes(1000);
        wait_idle(2000);
        if (read_jobs.size() != 0 || b_jobs.size() != 0 || aw_lines.size() != 0) fail("idle with traffic open");
        $display("  drained with %0d prefetches left", pf_queue.size());
        pf_queue.delete();
        wait_cycles(2);
        drain <= 0;
        flush_and_check();
      end

      default: fail("unknown test");
    endcase

    wait_cycles(10);
    bgs_tb_hit_latency_pkg::report();
    errors += bgs_tb_hit_latency_pkg::errors;
    if (errors == 0) $display("PASS %s (%0d cycles)", test, cycle);
    else $display("FAIL %s (%0d errors)", test, errors);
    $finish;
  end

  // give up on a hang
  initial begin
    #4000000;
    $display("FAIL %s (time-out)", test);
    $finish;
  end

endmodule
