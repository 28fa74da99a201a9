// Mask writer unit testbench

`timescale 1ns/1ps

module tb_mask;
  import bgs_pkg::*;

  localparam int N_LANES = 2;
  localparam int TILES_X = 4;
  localparam int TILES_Y = 1;
  localparam int TILES = TILES_X * TILES_Y;
  localparam int COARSE_LINES = 4 * TILES;
  localparam int FINE_LINES = 16 * TILES;
  localparam logic [ADDR_W-1:0] MASK_BASE = 40'h12_3400_0000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.5 clk = !clk;

  bgs_cfg_t cfg;
  logic frame_start = 1'b0;
  line_result_t [N_LANES-1:0] result;
  logic [N_LANES-1:0] result_valid = '0;
  logic [N_LANES-1:0] result_ready;
  logic coarse_results_done;
  logic fine_results_done;
  logic frame_done;
  logic mark_valid;
  logic [LINE_W-1:0] mark_line;
  logic [15:0] mark_mask;
  logic mark_last;
  logic bm_rd_en;
  logic [7:0] bm_rd_addr;
  logic bm_rd_valid = 1'b0;
  logic [DATA_W-1:0] bm_rd_data;
  logic wr_req_valid;
  logic wr_req_ready = 1'b1;
  logic [ADDR_W-1:0] wr_req_addr;
  logic [3:0] wr_req_len;
  logic wr_valid;
  logic wr_ready = 1'b1;
  logic [DATA_W-1:0] wr_data;
  logic wr_done = 1'b0;

  bgs_mask #(.N_LANES(N_LANES)) dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .cfg                 (cfg),
    .frame_slot          (1'b0),
    .frame_start         (frame_start),
    .abort               (1'b0),
    .result              (result),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .coarse_results_done (coarse_results_done),
    .fine_results_done   (fine_results_done),
    .frame_done          (frame_done),
    .mark_valid          (mark_valid),
    .mark_line           (mark_line),
    .mark_mask           (mark_mask),
    .mark_last           (mark_last),
    .bm_rd_en            (bm_rd_en),
    .bm_rd_addr          (bm_rd_addr),
    .bm_rd_valid         (bm_rd_valid),
    .bm_rd_data          (bm_rd_data),
    .wr_req_valid        (wr_req_valid),
    .wr_req_ready        (wr_req_ready),
    .wr_req_addr         (wr_req_addr),
    .wr_req_len          (wr_req_len),
    .wr_valid            (wr_valid),
    .wr_ready            (wr_ready),
    .wr_data             (wr_data),
    .wr_done             (wr_done)
  );

  int errors = 0;
  int conflicts = 0;
  logic [15:0] line_mask [COARSE_LINES + FINE_LINES];
  logic [DATA_W-1:0] bitmap [2];
  logic [DATA_W-1:0] written [longint];

  function automatic void fail(string text);
    $display("ERROR %t %s", $realtime, text);
    errors++;
  endfunction

  // Refine bitmap port as the propagation unit serves it: the data and the valid flag come two edges after
  // the request, and a request that meets a scheduler read gets the scheduler's word without the flag.
  logic request_1 = 1'b0;
  logic lost_1 = 1'b0;
  logic [7:0] address_1;

  always @(posedge clk) begin
    bit lose;
    lose = bm_rd_en && conflicts > 0;
    if (lose) begin
      conflicts--;
      $display("%t bitmap read of word %0d meets a scheduler read", $realtime, bm_rd_addr);
    end
    request_1 <= bm_rd_en;
    lost_1 <= lose;
    address_1 <= lose ? 8'd1 : bm_rd_addr;
    bm_rd_valid <= request_1 && !lost_1;
    bm_rd_data <= bitmap[address_1[0]];
  end

  // AXI write slave with one beat a cycle and the B response a few cycles after the last beat
  logic [ADDR_W-1:0] burst_addr [$];
  int beat = 0;

  always @(posedge clk) begin
    wr_done <= 1'b0;
    if (wr_req_valid && wr_req_ready) begin
      burst_addr.push_back(wr_req_addr);
      beat <= 0;
    end
    if (wr_valid && wr_ready) begin
      written[longint'(burst_addr[0]) + 16 * beat] = wr_data;
      beat <= beat + 1;
      if (beat == int'(wr_req_len)) begin
        void'(burst_addr.pop_front());
        fork
          begin
            repeat (4) @(posedge clk);
            wr_done <= 1'b1;
          end
        join_none
      end
    end
  end

  // Offer one line result to the lane that owns it and wait until it is taken.
  task automatic offer(int lane, int line, bit fine, bit last, logic [15:0] mask);
    result[lane] = '0;
    result[lane].line = LINE_W'(line);
    result[lane].fine = fine;
    result[lane].last = last;
    result[lane].mask = mask;
    result_valid[lane] = 1'b1;
    do begin
      @(posedge clk);
    end while (!result_ready[lane]);
    #0.1;
    result_valid[lane] = 1'b0;
  endtask

  // Check each 16-byte word of the level-2 and level-1 masks and the refine bitmap.
  task automatic check_region();
    for (int b = 0; b < (COARSE_LINES + FINE_LINES) / 8; b++) begin
      logic [DATA_W-1:0] expect_word;
      longint address;
      for (int i = 0; i < 8; i++) begin
        expect_word[16 * i +: 16] = line_mask[8 * b + i];
      end
      address = longint'(MASK_BASE) + 16 * b;
      if (!written.exists(address)) begin
        fail($sformatf("mask word at 0x%010h not written", address));
      end else if (written[address] !== expect_word) begin
        fail($sformatf("mask word at 0x%010h is %h, expected %h", address, written[address], expect_word));
      end
    end
    begin
      longint address;
      address = longint'(MASK_BASE) + 168 * TILES;
      if (!written.exists(address)) begin
        fail($sformatf("refine bitmap at 0x%010h not written", address));
      end else if (written[address] !== bitmap[0]) begin
        fail($sformatf("refine bitmap at 0x%010h is %h, expected %h", address, written[address], bitmap[0]));
      end
    end
  endtask

  initial begin
    string test;
    int seed = 1;
    if (!$value$plusargs("TEST=%s", test)) begin
      test = "plain";
    end
    void'($value$plusargs("SEED=%d", seed));
    $timeformat(-9, 1, " ns", 10);
    void'($urandom(seed));
    conflicts = (test == "bitmap_conflict") ? 1 : 0;
    $display("mask writer test %s, %0d x %0d tiles", test, TILES_X, TILES_Y);

    cfg = '0;
    cfg.tiles_x = 8'(TILES_X);
    cfg.tiles_y = 8'(TILES_Y);
    cfg.mask_base[0] = MASK_BASE;
    bitmap[0] = {$urandom, $urandom, $urandom, $urandom};
    bitmap[1] = ~bitmap[0];
    for (int q = 0; q < COARSE_LINES + FINE_LINES; q++) begin
      line_mask[q] = 16'($urandom);
    end
    result = '0;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    frame_start = 1'b1;
    @(posedge clk);
    #0.1;
    frame_start = 1'b0;

    // coarse results, then fine results, each pass from lane 0
    for (int q = 0; q < COARSE_LINES; q++) begin
      offer(q % N_LANES, q, 1'b0, q == COARSE_LINES - 1, line_mask[q]);
    end
    $display("%t coarse results taken", $realtime);
    for (int q = 0; q < FINE_LINES; q++) begin
      offer(q % N_LANES, COARSE_LINES + q, 1'b1, q == FINE_LINES - 1, line_mask[COARSE_LINES + q]);
    end
    $display("%t fine results taken", $realtime);

    fork
      begin
        wait (frame_done);
        $display("%t frame done", $realtime);
      end
      begin
        repeat (2000) @(posedge clk);
        fail("no frame_done within 2,000 cycles of the last result");
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);
    check_region();
    if (conflicts != 0) begin
      fail("the bitmap read never met the scheduler read");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
