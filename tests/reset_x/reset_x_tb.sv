// Reset X check bench

`timescale 1ns/1ps

module reset_x_tb;

  // minimum reset lengths (Lampwork-BGS interface, Resets), in rising edges from the start
  localparam int CORE_RESET_CLK = 40;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_PCLK = 4;
  localparam int RUN_CLK = 1000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bgs_top dut (.*);

  // core clock 1 GHz, APB clock 100 MHz
  always #0.5 clk = !clk;
  always #5 pclk = !pclk;

  // Hold the design's assertions off until both resets have ended. Their disable iff terms read the
  // synchronized resets, which are unknown for the first two edges of a start from X.
  initial begin
    $assertoff(0, dut);
    wait (rst_n && presetn);
    $asserton(0, dut);
  end

  // release each reset on a falling edge after its minimum length
  int clk_edges = 0;
  int pclk_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  initial begin
    wait (clk_edges >= CORE_RESET_CLK && pclk_edges >= CORE_RESET_PCLK);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %0t ps after %0d clk and %0d pclk edges", $time, clk_edges, pclk_edges);
  end

  initial begin
    wait (pclk_edges >= APB_RESET_PCLK);
    @(negedge pclk);
    presetn = 1'b1;
    $display("reset_x: presetn released at %0t ps after %0d pclk edges", $time, pclk_edges);
  end

  // check the outputs of each domain mid-cycle once its reset has ended
  int samples = 0;
  int faults = 0;

  int unknown_samples [string];
  realtime first_unknown [string];

  task automatic report(string name, string value);
    faults++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name] = $realtime;
      $display("reset_x: %s = %s unknown at %0t ps", name, value, $time);
    end
    unknown_samples[name]++;
  endtask

  `define CHECK(signal) if ($isunknown(signal)) report(`"signal`", $sformatf("%b", signal));

  always @(negedge clk) begin
    if (rst_n) begin
      samples++;
      `CHECK(isp_tready)
      `CHECK(m_axi_awvalid)
      `CHECK(m_axi_wvalid)
      `CHECK(m_axi_bready)
      `CHECK(m_axi_arvalid)
      `CHECK(m_axi_rready)
      if (m_axi_awvalid === 1'b1) begin
        `CHECK(m_axi_awid)
        `CHECK(m_axi_awaddr)
        `CHECK(m_axi_awlen)
        `CHECK(m_axi_awsize)
        `CHECK(m_axi_awburst)
        `CHECK(m_axi_awcache)
        `CHECK(m_axi_awprot)
      end
      // WLAST belongs to the W payload, which AXI qualifies by WVALID, so it is judged with it
      if (m_axi_wvalid === 1'b1) begin
        `CHECK(m_axi_wlast)
      end
      if (m_axi_arvalid === 1'b1) begin
        `CHECK(m_axi_arid)
        `CHECK(m_axi_araddr)
        `CHECK(m_axi_arlen)
        `CHECK(m_axi_arsize)
        `CHECK(m_axi_arburst)
        `CHECK(m_axi_arcache)
        `CHECK(m_axi_arprot)
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn && rst_n) begin
      samples++;
      `CHECK(apb_pready)
      `CHECK(apb_pslverr)
      `CHECK(irq)
    end
  end

  // count the cycles in which the address checks apply
  int awvalid_cycles = 0;
  int arvalid_cycles = 0;
  always @(negedge clk) begin
    if (rst_n && m_axi_awvalid === 1'b1) awvalid_cycles++;
    if (rst_n && m_axi_arvalid === 1'b1) arvalid_cycles++;
  end

  // run, then judge
  initial begin
    wait (rst_n && presetn);
    repeat (RUN_CLK) @(posedge clk);
    @(negedge pclk);
    $display("reset_x: %0d samples over %0d clk cycles after reset, AW valid in %0d and AR valid in %0d of them",
             samples, RUN_CLK, awvalid_cycles, arvalid_cycles);
    foreach (unknown_samples[name]) begin
      $display("reset_x: %s unknown in %0d samples from %0t ps", name, unknown_samples[name], first_unknown[name]);
    end
    if (faults == 0 && samples > 0) begin
      $display("RESET_X PASS");
    end else begin
      $error("reset_x: %0d unknown control outputs", faults);
      $display("RESET_X FAIL");
    end
    $finish;
  end

  // give up if the design never leaves reset
  initial begin
    #100us;
    $error("reset_x: time-out");
    $display("RESET_X FAIL");
    $finish;
  end

endmodule
