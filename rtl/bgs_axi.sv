// AXI4 master

module bgs_axi
  import bgs_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // write address
  output logic [3:0] m_axi_awid,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,

  // write data
  output logic [DATA_W-1:0] m_axi_wdata,
  output logic [15:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,

  // write response
  input  logic [3:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,

  // read address
  output logic [3:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,

  // read data
  input  logic [3:0] m_axi_rid,
  input  logic [DATA_W-1:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // read clients
  input  logic [N_RD-1:0] rd_req_valid,
  output logic [N_RD-1:0] rd_req_ready,
  input  logic [N_RD-1:0][ADDR_W-1:0] rd_req_addr,
  input  logic [N_RD-1:0][3:0] rd_req_len,
  output logic [N_RD-1:0] rd_valid,
  input  logic [N_RD-1:0] rd_ready,
  output logic [DATA_W-1:0] rd_data,
  output logic rd_last,

  // write clients
  input  logic [N_WR-1:0] wr_req_valid,
  output logic [N_WR-1:0] wr_req_ready,
  input  logic [N_WR-1:0][ADDR_W-1:0] wr_req_addr,
  input  logic [N_WR-1:0][3:0] wr_req_len,
  input  logic [N_WR-1:0] wr_valid,
  output logic [N_WR-1:0] wr_ready,
  input  logic [N_WR-1:0][DATA_W-1:0] wr_data,
  output logic [N_WR-1:0] wr_done,

  output logic ev_axi_error
);

  localparam int REQ_W = 2 + ADDR_W + 4;
  localparam int ORDER_DEPTH = 4;

  // tie the fixed attributes
  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_wstrb = '1;

  // arbitrate read addresses
  logic [N_RD-1:0] ar_grant;
  logic ar_in_ready;
  logic ar_fire;
  logic [1:0] ar_client;
  logic [REQ_W-1:0] ar_in_data;
  logic [REQ_W-1:0] ar_out_data;

  bgs_axi_arbiter #(
    .N (N_RD)
  ) u_ar_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (rd_req_valid),
    .advance (ar_fire),
    .grant   (ar_grant)
  );

  always_comb begin
    ar_client = '0;
    for (int client = 0; client < N_RD; client++) begin
      if (ar_grant[client]) begin
        ar_client = 2'(client);
      end
    end
  end

  assign ar_fire = |ar_grant & ar_in_ready;
  assign rd_req_ready = ar_grant & {N_RD{ar_in_ready}};
  assign ar_in_data = {ar_client, rd_req_addr[ar_client], rd_req_len[ar_client]};

  bgs_axi_slice #(
    .WIDTH (REQ_W)
  ) u_ar_slice (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (|ar_grant),
    .in_ready  (ar_in_ready),
    .in_data   (ar_in_data),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_out_data)
  );

  assign m_axi_arid = {2'b00, ar_out_data[REQ_W-1 -: 2]};
  assign m_axi_araddr = ar_out_data[4 +: ADDR_W];
  assign m_axi_arlen = {4'b0000, ar_out_data[3:0]};

  // arbitrate write addresses
  logic [N_WR-1:0] aw_grant;
  logic [N_WR-1:0] aw_request;
  logic aw_in_ready;
  logic aw_fire;
  logic [1:0] aw_client;
  logic [REQ_W-1:0] aw_in_data;
  logic [REQ_W-1:0] aw_out_data;
  logic order_full;

  // hold every write request while the order queue is full
  assign aw_request = order_full ? '0 : wr_req_valid;

  bgs_axi_arbiter #(
    .N (N_WR)
  ) u_aw_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (aw_request),
    .advance (aw_fire),
    .grant   (aw_grant)
  );

  always_comb begin
    aw_client = '0;
    for (int client = 0; client < N_WR; client++) begin
      if (aw_grant[client]) begin
        aw_client = 2'(client);
      end
    end
  end

  assign aw_fire = |aw_grant & aw_in_ready;
  assign wr_req_ready = aw_grant & {N_WR{aw_in_ready}};
  assign aw_in_data = {aw_client, wr_req_addr[aw_client], wr_req_len[aw_client]};

  bgs_axi_slice #(
    .WIDTH (REQ_W)
  ) u_aw_slice (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (|aw_grant),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_data),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out_data)
  );

  assign m_axi_awid = {2'b00, aw_out_data[REQ_W-1 -: 2]};
  assign m_axi_awaddr = aw_out_data[4 +: ADDR_W];
  assign m_axi_awlen = {4'b0000, aw_out_data[3:0]};

  // queue client and length of every granted burst
  logic [ORDER_DEPTH-1:0][5:0] order_entry;
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic order_pop;
  logic [1:0] w_client;
  logic [3:0] w_len;
  logic [3:0] w_beat;
  logic w_active;
  logic w_in_ready;
  logic w_fire;
  logic w_last;

  assign order_full = order_count == 3'(ORDER_DEPTH);
  assign w_active = order_count != 3'd0;
  assign w_client = order_entry[order_head][5:4];
  assign w_len = order_entry[order_head][3:0];
  assign w_last = w_beat == w_len;
  assign w_fire = w_active & wr_valid[w_client] & w_in_ready;
  assign order_pop = w_fire & w_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      w_beat <= '0;
    end else begin
      if (aw_fire) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(aw_fire) - 3'(order_pop);
      if (order_pop) begin
        w_beat <= '0;
      end else if (w_fire) begin
        w_beat <= w_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      order_entry[order_tail] <= {aw_client, wr_req_len[aw_client]};
    end
  end

  // send write data in address order
  always_comb begin
    wr_ready = '0;
    if (w_active) begin
      wr_ready[w_client] = w_in_ready;
    end
  end

  logic [DATA_W:0] w_out_data;

  bgs_axi_slice #(
    .WIDTH (DATA_W + 1)
  ) u_w_slice (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (w_active & wr_valid[w_client]),
    .in_ready  (w_in_ready),
    .in_data   ({w_last, wr_data[w_client]}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_out_data)
  );

  assign m_axi_wlast = w_out_data[DATA_W];
  assign m_axi_wdata = w_out_data[DATA_W-1:0];

  // route read data by ID
  localparam int R_W = 4 + DATA_W + 2 + 1;
  logic r_valid;
  logic r_ready;
  logic [R_W-1:0] r_data;
  logic [3:0] r_id;
  logic [1:0] r_resp;
  logic r_known;

  bgs_axi_slice #(
    .WIDTH (R_W)
  ) u_r_slice (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  (r_data)
  );

  assign r_id = r_data[R_W-1 -: 4];
  assign rd_data = r_data[3 +: DATA_W];
  assign r_resp = r_data[2:1];
  assign rd_last = r_data[0];
  assign r_known = r_id < 4'(N_RD);

  // a beat with an unknown ID is taken and reported as an error
  always_comb begin
    rd_valid = '0;
    r_ready = 1'b1;
    if (r_known) begin
      rd_valid[r_id[1:0]] = r_valid;
      r_ready = rd_ready[r_id[1:0]];
    end
  end

  // route write responses by ID
  logic b_valid;
  logic [5:0] b_data;
  logic [3:0] b_id;
  logic [1:0] b_resp;

  bgs_axi_slice #(
    .WIDTH (6)
  ) u_b_slice (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .out_valid (b_valid),
    .out_ready (1'b1),
    .out_data  (b_data)
  );

  assign b_id = b_data[5:2];
  assign b_resp = b_data[1:0];

  always_comb begin
    wr_done = '0;
    if (b_id < 4'(N_WR)) begin
      wr_done[b_id[1:0]] = b_valid;
    end
  end

  // flag a bad response or an unknown ID
  logic r_error;
  logic b_error;

  assign r_error = r_valid & r_ready & ((r_resp != 2'b00) | !r_known);
  assign b_error = b_valid & ((b_resp != 2'b00) | (b_id >= 4'(N_WR)));

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_axi_error <= 1'b0;
    end else begin
      ev_axi_error <= r_error | b_error;
    end
  end

endmodule
