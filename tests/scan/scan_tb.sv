// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH;
  localparam int LONE_ONE_SPACING = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic isp_tvalid = 1'b0;
  logic isp_tready;
  logic [63:0] isp_tdata = '0;
  logic isp_tlast = 1'b0;
  logic isp_tuser = 1'b0;

  logic [3:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [3:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [3:0] m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bgs_top dut (.*);

  // both clocks at the 100 MHz shift rate, in phase
  always #5 clk = !clk;
  always #5 pclk = !pclk;

  int length [CHAINS];
  int longest;
  int cycles;
  int pattern_end;
  logic stream_in [CHAINS][MAX_CYCLES];
  logic stream_out [CHAINS][MAX_CYCLES];

  // Shift 0011 until every chain is full of it, then zeros with one lone 1 at a place of each
  // chain's own. The lone 1 fixes the delay exactly, which the period of 0011 cannot.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < pattern_end) begin
      return logic'((cycle % 4) >= 2);
    end
    return logic'(cycle == pattern_end + 8 + LONE_ONE_SPACING * chain);
  endfunction

  // expected output after the edge of a cycle, from a chain of the given length and inversion
  function automatic logic expected_bit(int chain, int cycle, int delay, logic invert);
    return stream_in[chain][cycle - delay + 1] ^ invert;
  endfunction

  function automatic int mismatches(int chain, int delay, logic invert);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (stream_out[chain][cycle] !== expected_bit(chain, cycle, delay, invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    // read the chain lengths of the stitch
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $error("scan_shift: no usable +length%0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_end = longest + 8;
    cycles = pattern_end + 8 + LONE_ONE_SPACING * CHAINS + longest + 8;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // shift: drive on the falling edge, sample just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_in[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = stream_in[chain][cycle];
      end
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
      end
      @(negedge clk);
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d of %0d cycles at %0t ps", cycle + 1, cycles, $time);
      end
    end

    // judge each chain against its listed length and one inversion per flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      int errors;
      int first_error;
      invert = logic'(length[chain] % 2);
      errors = mismatches(chain, length[chain], invert);
      if (errors == 0) begin
        passed++;
        $display("scan_shift: chain %2d  %4d flops  %s  %4d bits compared  %s  PASS", chain, length[chain],
                 chain == 15 ? "pclk" : "clk ", cycles - length[chain] + 1, invert ? "inverting" : "in phase ");
      end else begin
        string found;
        failed++;
        first_error = -1;
        for (int cycle = length[chain] - 1; cycle < cycles && first_error < 0; cycle++) begin
          if (stream_out[chain][cycle] !== expected_bit(chain, cycle, length[chain], invert)) begin
            first_error = cycle;
          end
        end
        found = "no length or polarity fits its output";
        for (int delay = 1; delay <= longest + 8; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (mismatches(chain, delay, logic'(polarity)) == 0) begin
              found = $sformatf("its output fits %0d flops, %s", delay, polarity ? "inverting" : "in phase");
            end
          end
        end
        $display("scan_shift: chain %2d  %4d flops  %s  %4d bits wrong, first in cycle %0d (expected %b, got %b); %s  FAIL",
                 chain, length[chain], chain == 15 ? "pclk" : "clk ", errors, first_error,
                 expected_bit(chain, first_error, length[chain], invert), stream_out[chain][first_error], found);
      end
    end

    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan_shift: %0d chains failed", failed);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
