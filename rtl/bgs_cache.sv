// State cache

module bgs_cache
  import bgs_pkg::*;
  import bgs_cache_pkg::*;
  import bgs_gmm_pkg::*;
#(
  parameter int N_LANES = 3
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [ADDR_W-1:0] model_base,

  // lanes
  input  lane_to_cache_t [N_LANES-1:0] lane_req,
  output cache_to_lane_t [N_LANES-1:0] lane_rsp,

  // prefetch and control
  input  logic pf_valid,
  output logic pf_ready,
  input  logic [LINE_W-1:0] pf_line,
  input  logic flush_start,
  output logic flush_done,
  input  logic drain,
  output logic idle,
  output logic pinned_any,

  // AXI read client
  output logic rd_req_valid,
  input  logic rd_req_ready,
  output logic [ADDR_W-1:0] rd_req_addr,
  output logic [3:0] rd_req_len,
  input  logic rd_valid,
  output logic rd_ready,
  input  logic [DATA_W-1:0] rd_data,
  input  logic rd_last,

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

  localparam int ENTRIES = 16;
  localparam int ENTRY_W = $clog2(ENTRIES);

  // Lane k reads in phase k and writes in phase k + WRITE_OFFSET. The offset is the read to
  // write distance of a lane (4 + GMM_LAT) modulo 8, so every write lands in the bank of its read.
  localparam int WRITE_OFFSET = (4 + GMM_LAT) % 8;
  localparam logic [7:0] READ_PHASES = lane_phases(0);
  localparam logic [7:0] WRITE_PHASES = lane_phases(WRITE_OFFSET);
  localparam logic [7:0] FILL_PHASES = shared_phases(READ_PHASES | WRITE_PHASES, 1'b0);
  localparam logic [7:0] WB_PHASES = shared_phases(READ_PHASES | WRITE_PHASES, 1'b1);

  // mark the phases of all lanes at an offset
  function automatic logic [7:0] lane_phases(input int offset);
    logic [7:0] mask;

    mask = '0;
    for (int k = 0; k < N_LANES; k++) begin
      mask[(k + offset) % 8] = 1'b1;
    end
    return mask;
  endfunction

  // deal the unused phases to fill and write-back in turn
  function automatic logic [7:0] shared_phases(input logic [7:0] used, input logic second);
    logic [7:0] mask;
    logic turn;

    mask = '0;
    turn = 1'b0;
    for (int q = 0; q < 8; q++) begin
      if (!used[q]) begin
        mask[q] = turn == second;
        turn = !turn;
      end
    end
    return mask;
  endfunction

  logic [2:0] phase;

  // lookup results
  logic [N_LANES-1:0] lookup_taken;
  logic [N_LANES-1:0] lookup_hit;
  logic [N_LANES-1:0] lookup_done;
  logic [N_LANES-1:0] lookup_refused;
  logic [N_LANES-1:0] lane_rd_go;
  logic [N_LANES-1:0][7:0] lane_rd_addr;
  logic [N_LANES-1:0] lane_wr_go;
  logic [N_LANES-1:0][7:0] lane_wr_addr;
  logic [N_LANES-1:0][DATA_W-1:0] lane_wr_data;
  logic [N_LANES-1:0] lane_rd_valid;
  logic [N_LANES-1:0][DATA_W-1:0] lane_rd_data;

  // tag arrays
  logic [1:0] tag_ce;
  logic [1:0] tag_we;
  logic [5:0] tag_addr;
  logic [20:0] tag_wdata;
  logic [1:0][20:0] tag_rdata;

  // miss table
  logic [ENTRIES-1:0][LINE_W-1:0] entry_line;
  logic [ENTRIES-1:0] entry_way;
  logic [ENTRIES-1:0][LINE_W-1:0] entry_victim;
  logic [ENTRIES-1:0] entry_wb_pending;
  logic [ENTRIES-1:0] entry_readout_done;
  logic [ENTRIES-1:0] entry_tag_written;
  logic alloc_valid;
  logic [ENTRY_W-1:0] alloc_entry;
  logic alloc_dirty;
  logic complete_valid;
  logic [ENTRY_W-1:0] complete_entry;
  logic readout_valid;
  logic [ENTRY_W-1:0] readout_entry;
  logic b_valid;
  logic [ENTRY_W-1:0] b_entry;
  logic wb_idle;

  // flush write-backs
  logic flush_wb_valid;
  logic flush_wb_ready;
  logic [LINE_W-1:0] flush_wb_line;
  logic flush_wb_way;

  // fill and write-back bank ports
  logic fill_we;
  logic [2:0] fill_bank;
  logic [7:0] fill_addr;
  logic [DATA_W-1:0] fill_data;
  logic wb_re;
  logic [2:0] wb_bank;
  logic [7:0] wb_addr;
  logic [DATA_W-1:0] wb_rdata;

  // banks
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [7:0][7:0] bank_addr;
  logic [7:0][DATA_W-1:0] bank_wdata;
  logic [7:0][DATA_W-1:0] bank_rdata;

  // lane responses
  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      lane_rsp[k].phase = phase;
      lane_rsp[k].lookup_taken = lookup_taken[k];
      lane_rsp[k].lookup_hit = lookup_hit[k];
      lane_rsp[k].lookup_done = lookup_done[k];
      lane_rsp[k].rd_valid = lane_rd_valid[k];
      lane_rsp[k].rd_data = lane_rd_data[k];
      lane_wr_data[k] = lane_req[k].wr_data;
    end
  end

  bgs_cache_lookup #(
    .N_LANES (N_LANES),
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .clk                (clk),
    .reset              (reset),
    .lane_req           (lane_req),
    .lookup_taken       (lookup_taken),
    .lookup_hit         (lookup_hit),
    .lookup_done        (lookup_done),
    .lookup_refused     (lookup_refused),
    .lane_rd_go         (lane_rd_go),
    .lane_rd_addr       (lane_rd_addr),
    .lane_wr_go         (lane_wr_go),
    .lane_wr_addr       (lane_wr_addr),
    .pf_valid           (pf_valid),
    .pf_ready           (pf_ready),
    .pf_line            (pf_line),
    .flush_start        (flush_start),
    .flush_done         (flush_done),
    .drain              (drain),
    .idle               (idle),
    .pinned_any         (pinned_any),
    .tag_ce             (tag_ce),
    .tag_we             (tag_we),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .tag_rdata          (tag_rdata),
    .entry_line         (entry_line),
    .entry_way          (entry_way),
    .entry_victim       (entry_victim),
    .entry_wb_pending   (entry_wb_pending),
    .entry_readout_done (entry_readout_done),
    .entry_tag_written  (entry_tag_written),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_dirty        (alloc_dirty),
    .complete_valid     (complete_valid),
    .complete_entry     (complete_entry),
    .readout_valid      (readout_valid),
    .readout_entry      (readout_entry),
    .b_valid            (b_valid),
    .b_entry            (b_entry),
    .wb_idle            (wb_idle),
    .flush_wb_valid     (flush_wb_valid),
    .flush_wb_ready     (flush_wb_ready),
    .flush_wb_line      (flush_wb_line),
    .flush_wb_way       (flush_wb_way)
  );

  bgs_cache_xbar #(
    .N_LANES      (N_LANES),
    .WRITE_OFFSET (WRITE_OFFSET),
    .FILL_PHASES  (FILL_PHASES),
    .WB_PHASES    (WB_PHASES)
  ) u_xbar (
    .clk           (clk),
    .reset         (reset),
    .phase         (phase),
    .lane_rd_go    (lane_rd_go),
    .lane_rd_addr  (lane_rd_addr),
    .lane_wr_go    (lane_wr_go),
    .lane_wr_addr  (lane_wr_addr),
    .lane_wr_data  (lane_wr_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_data  (lane_rd_data),
    .fill_we       (fill_we),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .wb_re         (wb_re),
    .wb_bank       (wb_bank),
    .wb_addr       (wb_addr),
    .wb_rdata      (wb_rdata),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata)
  );

  bgs_cache_fill #(
    .PHASES  (FILL_PHASES),
    .ENTRIES (ENTRIES)
  ) u_fill (
    .clk                (clk),
    .reset              (reset),
    .model_page         (model_base[ADDR_W-1:8]),
    .phase              (phase),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .entry_line         (entry_line),
    .entry_way          (entry_way),
    .entry_victim       (entry_victim),
    .entry_wb_pending   (entry_wb_pending),
    .entry_readout_done (entry_readout_done),
    .entry_tag_written  (entry_tag_written),
    .complete_valid     (complete_valid),
    .complete_entry     (complete_entry),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_addr        (rd_req_addr),
    .rd_req_len         (rd_req_len),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_data            (rd_data),
    .rd_last            (rd_last),
    .fill_we            (fill_we),
    .fill_bank          (fill_bank),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data)
  );

  bgs_cache_wb #(
    .PHASES  (WB_PHASES),
    .ENTRIES (ENTRIES)
  ) u_wb (
    .clk            (clk),
    .reset          (reset),
    .model_page     (model_base[ADDR_W-1:8]),
    .phase          (phase),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_dirty    (alloc_dirty),
    .entry_victim   (entry_victim),
    .entry_way      (entry_way),
    .readout_valid  (readout_valid),
    .readout_entry  (readout_entry),
    .b_valid        (b_valid),
    .b_entry        (b_entry),
    .flush_wb_valid (flush_wb_valid),
    .flush_wb_ready (flush_wb_ready),
    .flush_wb_line  (flush_wb_line),
    .flush_wb_way   (flush_wb_way),
    .wb_re          (wb_re),
    .wb_bank        (wb_bank),
    .wb_addr        (wb_addr),
    .wb_rdata       (wb_rdata),
    .wr_req_valid   (wr_req_valid),
    .wr_req_ready   (wr_req_ready),
    .wr_req_addr    (wr_req_addr),
    .wr_req_len     (wr_req_len),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .idle           (wb_idle)
  );

  // tag arrays, one for each way
  bgs_sram #(
    .DEPTH (64),
    .WIDTH (21)
  ) u_tag_0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  bgs_sram #(
    .DEPTH (64),
    .WIDTH (21)
  ) u_tag_1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  // state banks, mixture i of a line in bank i mod 8
  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  bgs_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bank_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // Check the schedule from the first edge, because an elaboration error would need a
  // system task.
  schedule_valid: assert property (@(posedge clk)
    (READ_PHASES & WRITE_PHASES) == '0 && FILL_PHASES != '0 && WB_PHASES != '0);

  // hit latency: count the edges from a lane's first lookup request to its slot
  logic [N_LANES-1:0][2:0] slot_wait;
  logic [N_LANES-1:0][2:0] wait_at_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_wait <= '0;
    end else begin
      for (int k = 0; k < N_LANES; k++) begin
        if (lookup_taken[k] || !lane_req[k].lookup_valid) begin
          slot_wait[k] <= '0;
        end else if (slot_wait[k] != 3'd7) begin
          slot_wait[k] <= slot_wait[k] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N_LANES; k++) begin
      if (lookup_taken[k]) begin
        wait_at_take[k] <= slot_wait[k];
      end
    end
  end

  // A hit read in its tag cycle reaches the lane input register at edge
  // wait + 4 from the first edge that samples lookup_valid.
  logic [N_LANES-1:0] timed_hit;
  logic [N_LANES-1:0][2:0] timed_hit_delay;

  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      timed_hit[k] = lookup_hit[k] && lane_rd_go[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timed_hit_delay <= '0;
    end else begin
      for (int k = 0; k < N_LANES; k++) begin
        timed_hit_delay[k] <= {timed_hit_delay[k][1:0], timed_hit[k]};
      end
    end
  end

  for (genvar k = 0; k < N_LANES; k++) begin : g_latency
    // A lane lookup is never refused, so it waits at most for its own slot.
    slot_in_time: assert property (@(posedge clk) disable iff (reset)
      lane_req[k].lookup_valid |-> !lookup_refused[k] && 32'(slot_wait[k]) <= N_LANES - 1);

    hit_in_time: assert property (@(posedge clk) disable iff (reset)
      timed_hit[k] |-> 32'(wait_at_take[k]) + 4 <= N_LANES + 3);

    data_in_time: assert property (@(posedge clk) disable iff (reset)
      timed_hit_delay[k][2] |-> lane_rsp[k].rd_valid);
  end

endmodule
